r39: release 4.0, second power attempt
======================================

After run ``r38`` the largest register group that still clocked in most
cycles without need seemed to be the packer's accumulator, 1,536 flops and
1.91 mW with their clock in 60% of the ``cclk`` cycles. A write into a word
keeps every byte below the fill, so the second attempt (``321a87e``) gives
each 16-byte slice of each of the three words a gate of its own, open when
a write reaches the slice (``write_high``, or ``write_low`` with the fill
below the slice's end) or the word shifts. The estimate was 0.4 to 0.6 mW.

The locked testbench passed on the RTL (18 of 18 items). The layout ran in
a worktree with its own build folder, and ``--only power,slack`` on it::

    PASS  slack        36 of 36 items passed, 469 s
    PASS  power        5 of 5 items passed, 523 s
    figures: power_mw=89.934 period_ns=0.833 setup_slack_ns=0.025988 hold_slack_ns=0.009444

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1 (``r38``)
     - Attempt 2
   * - power (mW)
     - 90.014
     - 89.934
   * - standard cells (mW)
     - 29.488
     - 29.399
   * - packer flops (mW)
     - 3.474
     - 3.484
   * - dictionary flops and logic (mW)
     - 9.198
     - 9.068
   * - clock tree (mW)
     - 4.472
     - 4.648
   * - setup at SS, hold at FF (ps)
     - +39.2, +7.35
     - +26.0, +9.44
   * - cells after synthesis, area (um2)
     - 50,440, 9,209.6
     - 50,353, 9,207.5

The slices saved nothing measurable: the packer's flops did not fall.
Nearly every write into a word comes with a shift of the words, as the
head word leaves every fourth group, and a shift clocks every slice, so the
gates are open in almost the same cycles as before. The 0.09 mW that the
standard cells fell lies within the change from one placement to the next
(the dictionary and the tree moved by more, in both directions). The
attempt's layout has the lowest power of the three and passes setup and
hold, so it is the one that release 4.0 takes on.
