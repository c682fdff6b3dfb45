r38: release 4.0, first power attempt, whole sign-off
======================================================

The layout of run ``r37`` (commit ``f97c75a`` with the routing fix, macro
and dictionary lane gates) had the whole sign-off of
``signoff/ftc_deep_lp.toml`` in the checkout, eight jobs, in 25 minutes::

    PASS  slack        36 of 36 items passed, 385 s
    PASS  power        5 of 5 items passed, 713 s
    PASS  clocks       16 of 16 items passed, 1489 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 90.014 (at most 75)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ftc_deep_lp (not signed off): 28 passed; failed: goals, record

Every other check passed: the bench and both netlists' runs, coverage,
mutants (27 of 30, 18 of 20), ``equiv`` and ``rtl``, crossings, frozen
(ports, pin order and outline against release 3.2), DRC, LVS, IR drop
(1.29% VDD, 1.51% VSS), electrical limits and the clocks. The record check
wants a row of figures, which is written once the release's figures stand.

Power
-----

The sign-off gave 90.014 mW, the macros 60.526 mW and the standard cells
29.488 mW (release 3.2: 97.821, 67.898 and 29.923 mW)::

    POWER SPLIT 4.0 attempt 1 (r38) over 9203 ns
    unit              macro clock pins       macro other     clock network             flops     combinational     total
    u_buffer                    39.226             1.300             0.048             0.000             0.659    41.233
    u_dictionary                 0.000             0.000             0.138             2.774             6.424     9.336
    u_packer                     0.000             0.000             0.045             3.474             3.913     7.432
    clock tree                   0.000             0.000             4.472             0.000             0.000     4.472
    macro rclk: 11048 cycles, 8387 rising edges and 8673 cycles with the enable high per macro
    macro wclk: 9202 cycles, 8387 rising edges and 8387 cycles with the enable high per macro

The macro gates took each macro from 10,717 read and 9,202 write edges to
8,387 of each, one for every beat, and the macro clock pins from 46.577 to
39.226 mW (-7.35 mW, the estimate of ``r35`` was 7.4 mW). The dictionary's
lane data registers now clock in 71% of the ``cclk`` cycles (97% before),
and its flops fell from 3.125 to 2.774 mW (-0.35 mW), while its new gates
and the 16 macro gates add 0.12 mW to the clock network. The tree fell from
4.809 to 4.472 mW. The standard cells fell by 0.44 mW in all.

Cause of the miss
-----------------

The macros stay at 60.5 mW because every beat is still written to and
read from all eight of them: 39.2 mW of clock pin energy at the typical
view's 1.345 pJ a transition, 20.0 mW of adder and 1.3 mW of leakage and
pins. The goal of 75.0 mW leaves 14.5 mW for the standard cells, which take
29.5 mW. That is the premise fault of review W6. Two further attempts
follow in runs ``r39`` and ``r40``.
