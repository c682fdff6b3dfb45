r04: mutants and the testbench
==============================

``signoff run signoff/ftc.toml --only design,bench,mutants -j 4`` on the RTL
of ``8814920`` drew 52 mutants. The bars were met (26 of 30 over all
modules, 14 of 20 in control logic), with six survivors.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 0
     - ``ftc_counters``: carry out of a counter's 16-bit low part inverted
     - killed: the conflict run now drives the counters past 2^16 and
       2^17 and checks all 48 bits of the final snapshot
   * - 7
     - ``ftc_ring_node``: ring reset flag to the core inverted
     - survives. The flag only clears the acknowledge toggle while both
       resets are active, and both toggles end up equal either way. Each
       core-reset round now applies other settings first, which catches the
       related mutant that gives a spurious apply.
   * - 23
     - ``ftc_ingress``: beat count stuck at 1 where an open flit closes
     - survives, argued unreachable: the count is read only while a flit
       is open, and opening one sets it
   * - 26
     - ``ftc_packer``: reset value of a select copy
     - survives, argued unreachable: the slot it selects is overwritten by
       the first record's first group before anything leaves it
   * - 91, 105
     - ``ftc_packer``: cleared bit and byte-keep term of accumulator slots
       1 and 2
     - survive, argued unreachable under the packer's own occupancy
       assertions

The arguments for 7, 23, 26, 91 and 105 were made by reading the RTL and
tracing values in simulation. None of them is a proof, so these five stand
as known weaknesses of the testbench. After the change the same draw gives
45 caught, 5 survivors and 2 proved equivalent by the sign-off command. All
twelve runs take 7.4 s together in Verilator.
