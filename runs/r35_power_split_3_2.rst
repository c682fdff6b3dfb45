r35: where release 3.2's workload power goes
============================================

``scripts/power_split.py`` reads one sign-off folder: the power table of
every instance, the routed netlist, the workload's switching activity, its
cycle counts and the macro's view. It gives each cell a unit (a register,
clock gate or macro by its name, any other cell by the units of the cells
that it drives), puts each cell in a class (macro clock pins, other macro
pins and leakage, clock network, flops, combinational) and counts each
macro's clock edges and accesses. Its sums must give the sign-off's macro
figure, and it fails on a missing file or a line that it cannot read.
``tests/cases/power_split_truncated.sh`` cuts one field from line 1,000 of
the table, and the script failed there as it must::

    POWER SPLIT FAIL: .../power/instances.tsv:1000: 5 fields: FILLER_100_3608	FILLER_ASAP7_75t_R	0.0	0.0	0.0

It was run on the release run's sign-off of release 3.2 (``r33``).

Split
-----

::

    POWER SPLIT 3.2 (r33) over 9203 ns
    unit              macro clock pins       macro other     clock network             flops     combinational     total
    u_buffer                    46.577             1.321             0.000             0.000             0.661    48.559
    u_dictionary                 0.000             0.000             0.064             3.125             6.528     9.718
    u_packer                     0.000             0.000             0.038             3.508             3.805     7.351
    clock tree                   0.000             0.000             4.809             0.000             0.000     4.809
    u_parser                     0.000             0.000             0.022             2.352             0.360     2.734
    u_egress                     0.000             0.000             0.009             1.503             0.818     2.331
    u_ingress                    0.000             0.000             0.012             1.042             0.248     1.303
    ports                        0.000             0.000             0.000             0.000             0.579     0.579
    u_counters                   0.000             0.000             0.012             0.254             0.019     0.285
    u_reader                     0.000             0.000             0.012             0.071             0.014     0.097
    u_ring                       0.000             0.000             0.001             0.005             0.012     0.018
    all (mW)                    46.577             1.321             4.988            11.873            13.062    77.821
    macros 67.898 mW: clock pins 46.577, other pins 0.290, leakage 1.031, adder 20.000
    standard cells 29.923 mW, clock network 4.988 mW
    sign-off: power_mw 97.821, macro_power_mw 67.898, clock_power_mw 4.988
    macro rclk: 11048 cycles, 10717 rising edges and 8673 cycles with the enable high per macro
    macro wclk: 9202 cycles, 9202 rising edges and 8387 cycles with the enable high per macro

Rows under 0.01 mW (the reset synchronizers, clock muxes and tie cells) are
left out here. The class sums equal the sign-off's clock, sequential and
combinational figures. Cells without a unit of their own that drive only
ports count as ``ports``; the tree's buffers count as ``clock tree``.

The plan's premise does not hold
--------------------------------

The plan (section Power recovery after release 3.2) took the workload to
carry 1,202 flits, so that a macro would be read in 44% of the ``cclk``
cycles and written in 52% of the ``fclk`` cycles. The run's own log says
``flits sent 2097`` over 9,204 ns, and the activity agrees: the write
enable is high in 91.1% of the ``fclk`` cycles (8,387 of 9,202) and the read
enable in 78.5% of the ``cclk`` cycles (8,673 of 11,048). The read enable
stays high through a stalled cycle, in which the read stage's gate passes no
edge, so the reads are fewer: each of the 8,388 beats is read once (release
4.0's gated read edges, which its assertions tie to the reads, count 8,387
in run ``r38``). The link runs at its full rate less the SKP gaps, and
every beat is written into and read from all eight macros, so the accesses
are set by the traffic.

Each clock pin takes 1.345 pJ on each rising and each falling transition.
Clocked only on an access, the eight macros save
8 x 2 x 1.345 pJ x ((10,717 - 8,387) + (9,202 - 8,387)) / 9,203 ns = 7.4 mW,
not the 22.8 mW of the plan. The macros then take about 60.5 mW with the
adder, and the block about 90.5 mW with release 3.2's standard cells. The
goal of 75.0 mW would need the standard cells at about 14.5 mW, less than
half of today's 29.9 mW, which no change below reaches.

Changes ranked by measured gain
-------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate from this split
     - Decision
   * - Clock gate on each macro's ``rclk`` and ``wclk``, enabled by the macro's own enable
     - 7.4 mW (2,330 read and 815 write edges a macro fewer)
     - Done first.
   * - Dictionary lane data (``resolve_field``, ``resolve_other``, ``pk_field``, ``pk_other``: 1,024 flops, 2.44 mW) clocked only when the lane takes a valid slot
     - about 0.5 mW: their clock runs in 97% of the ``cclk`` cycles, the parser's lane registers in 77%
     - Done, one gate a lane and stage.
   * - Gate nearer the core pipeline's root, open while any stage holds a flit
     - near 0 mW on the workload: at 91% of link rate a flit arrives every 4.8 cycles and takes up to 15 to leave, so the pipeline is never empty while traffic runs
     - Not done.
   * - Each lane's field held at the five banks that do not use it
     - the largest combinational share (6.5 mW in the dictionary) but 134 um2 or more, above the area band
     - Not done (review W3).
   * - Threshold swap by slack
     - standard-cell leakage at TT is 0.03 mW of the 1.06 mW (the macros have the rest)
     - No gain at the workload's corner.

The registers that run in most cycles without a gate of their own, by this
split and the activity:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Power (mW)
     - Clock edges a ``cclk`` cycle
   * - ``u_packer.accumulator_slot[].data``
     - 1,536
     - 1.94
     - 0.60
   * - ``u_egress.fifo_entry[].stored``
     - 2,176
     - 1.49
     - 0.20
   * - ``u_packer.compact_data``
     - 544
     - 1.14
     - 0.77
   * - ``u_parser.held_data``
     - 512
     - 1.03
     - 0.77
   * - ``u_ingress.in_data`` (``fclk``)
     - 512
     - 0.97
     - 0.77
   * - ``u_dictionary.pk_other``, ``resolve_field``, ``pk_field``, ``resolve_other``
     - 1,024
     - 2.44
     - 0.97

This table was made from the same files by a short query that is not kept.
