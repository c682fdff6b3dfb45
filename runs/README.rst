Runs
====

Each row is one run of the flow that decided something. Setup slack is at
the slow corner (SS) with 5% derates and 30 ps of uncertainty, hold slack at
the fast corner (FF) once a clock tree exists, else at SS with ideal clocks.
Area is standard-cell area. Figures from before the first commit of the
RTL rest on the working copy of that time and say so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``r01_first_synthesis``
     - before ``6aa206a``
     - synthesis
     - 13 (estimate)
     -
     -
     -
     -
     - 60,146
     - 9,968
   * - ``r02_trial_placement``
     - before ``6aa206a``
     - placement, ENTRIES 8
     - -104.8
     - -4,031
     - 10.7
     -
     -
     - 59,988
     - 9,003
   * - ``r03_placement_entries5``
     - ``8814920``
     - placement, ENTRIES 5
     - 3.4
     - 0.0
     - 6.1
     -
     -
     - 50,101
     - 7,732
   * - ``r05_routed``
     - ``dad837f``
     - GDS
     - 114.3
     - 0.0
     - 6.2
     - 0
     - 0
     - 59,707
     - 8,537
   * - ``r06_first_signoff``
     - ``dad837f`` layout
     - whole sign-off, both modes, SS TT FF
     - 118.5
     - 0.0
     - 3.7
     - 0
     - 0
     - 59,707
     - 8,537
   * - ``r07_frozen_signoff``
     - ``8c355b2`` layout
     - whole sign-off and own checks, both modes, SS TT FF
     - 107.3
     - 0.0
     - 6.3
     - 0
     - 0
     - 59,002
     - 8,462
   * - ``r08_make_signoff``
     - ``8c355b2`` layout
     - ``make signoff``: whole sign-off and own checks
     - 107.3
     - 0.0
     - 6.3
     - 0
     - 0
     - 59,002
     - 8,462
   * - ``r10_repeatable_build``
     - ``c56c509``, same layout
     - two builds from synthesis compared, ``make signoff``
     - 107.3
     - 0.0
     - 6.3
     - 0
     - 0
     - 59,002
     - 8,462
   * - ``r11_release_1_0``
     - ``325104a``, fresh clone
     - release run: ``make signoff`` with the release bars, views and their check
     - 107.3
     - 0.0
     - 6.3
     - 0
     - 0
     - 59,002
     - 8,462

   * - ``r12_eco_1_1``
     - ``b220864``, checkout
     - release 1.1 ECO on the 1.0 database, its sign-off and own checks
     - 107.2
     - 0.0
     - 6.9
     - 0
     - 0
     - 59,182
     - 8,482

   * - ``r13_release_1_1``
     - ``a538be2``, fresh clone
     - release run: ``make signoff`` with the release bars for 1.0 and 1.1
     - 107.2
     - 0.0
     - 6.9
     - 0
     - 0
     - 59,182
     - 8,482

   * - ``r15_grade_release_1_1_rtl``
     - ``7bf9a74``, checkout
     - release 1.1's RTL at 833 ps through the whole flow, sign-off timing
     - 25.8
     - 0.0
     - 2.5
     - 0
     -
     -
     -

   * - ``r16_grade_signoff``
     - ``c2ac793``, checkout
     - release 2.0 at 833 ps, its sign-off and own checks
     - 34.6
     - 0.0
     - 7.7
     - 0
     - 0
     - 60,292
     - 8,566

   * - ``r18_release_2_0``
     - ``7f87aeb``, fresh clone
     - release run: ``make signoff`` with the release bars for 1.0, 1.1 and 2.0
     - 34.6
     - 0.0
     - 7.7
     - 0
     - 0
     - 60,292
     - 8,566

   * - ``r19_deep_first_route``
     - before ``68ea52b``, checkout
     - release 3.0's first layout; detailed routing left 705 violations
     - 21.3 (after the tree's repair)
     - 0.0
     - 9.7
     - 0
     - 705
     -
     -

   * - ``r20_deep_first_signoff``
     - before ``68ea52b``, checkout
     - release 3.0 on the pair grid, its first sign-off (frozen and record failed)
     - 29.4
     - 0.0
     - 5.3
     - 0
     - 0
     - 60,187
     - 8,590

   * - ``r21_deep_signoff``
     - ``f42a660``, checkout
     - release 3.0, its sign-off and own checks
     - 13.3
     - 0.0
     - 7.2
     - 0
     - 0
     - 60,383
     - 8,584

   * - ``r22_rebuild``
     - ``68ea52b``, checkout
     - releases 1.0, 1.1 and 2.0 rebuilt with the derivative's settings, to their sums
     -
     -
     -
     -
     -
     -
     -

   * - ``r24_release_3_0``
     - ``4c56111``, fresh clone
     - release run: ``make signoff`` with the release bars for 1.0, 1.1, 2.0 and 3.0
     - 13.3
     - 0.0
     - 7.2
     - 0
     - 0
     - 60,383
     - 8,584
   * - ``r25_spares_first``
     - ``d8df76d``
     - spares on 3.0's routed database, sign-off (40 clusters)
     - 13.4
     - 0.0
     - 7.2
     - 0
     - 0
     - 61,001
     - 8,669
   * - ``r26_spares_signoff``
     - ``eb1e0b5``, ``182e9eb``
     - spares (33 clusters), sign-off and own checks of 3.1
     - 13.4
     - 0.0
     - 7.2
     - 0
     - 0
     - 60,903
     - 8,655
   * - ``r27_mutant_proofs_width``
     - ``87c6710``
     - mutant proofs of 3.0 with the width check, survivor 13
     -
     -
     -
     -
     -
     -
     -
   * - ``r28_release_3_1_streams``
     - ``8064271``, fresh clone
     - release run in two streams, failed: 2.0's frozen check before 1.1's layout
     -
     -
     -
     -
     -
     -
     -
   * - ``r29_release_3_1``
     - ``713f665``, fresh clone
     - release run: ``make signoff`` with the release bars for 1.0 to 3.1
     - 13.4
     - 0.0
     - 7.2
     - 0
     - 0
     - 60,903
     - 8,655
   * - ``r30_metal_testbench``
     - ``7feea3f``
     - 3.2 testbench, directed case on the 3.2 and 3.1 RTL; two faults found
     -
     -
     -
     -
     -
     -
     -
   * - ``r31_metal_edit``
     - ``1fd1646``
     - release 3.2's metal edit, routed on M2 to M4
     -
     -
     -
     - 0
     - 0
     - 60,903
     - 8,655
   * - ``r32_metal_signoff``
     - ``1fd1646``, ``7feea3f``
     - release 3.2 sign-off and own checks in the checkout
     - 13.4
     - 0.0
     - 7.2
     - 0
     - 0
     - 60,903
     - 8,655
   * - ``r33_release_3_2``
     - ``daec198``, fresh clone
     - release run: ``make signoff`` with the release bars for 1.0 to 3.2
     - 13.4
     - 0.0
     - 7.2
     - 0
     - 0
     - 60,903
     - 8,655
   * - ``r34_ci_time``
     - ``2ed6a77`` to ``0787a3c``, fresh clones
     - CI with the 3.2 copy: 1,730 s in series, 1,162 s in the new order
     -
     -
     -
     -
     -
     -
     -
   * - ``r35_power_split_3_2``
     - ``93255fb``
     - power split of release 3.2's sign-off (``r33``): 97.82 mW, macros 67.90
     -
     -
     -
     -
     -
     -
     -
   * - ``r36_lp_rtl``
     - ``f97c75a``
     - release 4.0 RTL: bench, mutants 27 of 30, coverage, mutant proofs
     -
     -
     -
     -
     -
     - 50,440 (synthesis)
     - 9,210 (synthesis)
   * - ``r37_lp_layout``
     - ``f97c75a``
     - release 4.0 layout; first global route 1 edge over, placement by routing demand
     - +36.3
     - 0.0
     - 6.6
     - 1, then 0
     - 0
     - 60,475
     - 8,568
   * - ``r38_lp_attempt_1``
     - ``f97c75a``
     - whole sign-off, power 90.01 mW against 75.0
     - 39.2
     - 0.0
     - 7.4
     - 0
     - 0
     - 60,475
     - 8,568
   * - ``r39_lp_attempt_2``
     - ``321a87e``
     - accumulator slice gates; power and slack only, 89.93 mW
     - 26.0
     - 0.0
     - 9.4
     - 0
     - 0
     - 59,725
     - 8,521
   * - ``r40_lp_attempt_3``
     - ``321a87e`` and a flow setting not kept
     - power recovery after the tree; power and slack only, 90.24 mW
     - 32.1
     - 0.0
     - 8.8
     - 0
     - 0
     - 59,752
     - 8,598
   * - ``r41_lp_signoff``
     - ``568e9a7``, record ``160fbb6``
     - release 4.0 sign-off and own checks in the checkout, on ``r39``'s layout
     - 26.0
     - 0.0
     - 9.4
     - 0
     - 0
     - 59,725
     - 8,521
   * - ``r42_cleanup_3_2``
     - ``765fbbe``, ``a87561d``
     - repeated code merged, 3.0 to 3.2 at their checksums; leftover bad cases
     -
     -
     -
     -
     -
     -
     -
   * - ``r43_release_4_0``
     - ``29ae25a``, fresh clone
     - release run: ``make signoff`` with the release bars for 1.0 to 4.0, 4.0 fails on its open goal
     - 26.0
     - 0.0
     - 9.4
     - 0
     - 0
     - 59,725
     - 8,521
   * - ``r44_ci_time``
     - ``29ae25a``, fresh clone
     - CI with the 4.0 copy beside ``r43``: 15 passed in 1,311 s
     -
     -
     -
     -
     -
     -
     -
   * - ``r45_lp_repairs_bench``
     - ``72f4580`` and ``ae55e6b``
     - release 4.0's reset handshake repairs on the testbench: each new test fails before the repair and passes after it
     -
     -
     -
     -
     -
     -
     -
   * - ``r46_lp_repairs_signoff``
     - ``74b2cb8``
     - release 4.0 with its repairs laid out again, sign-off and own checks in the checkout; open on the power goal alone
     - 42.0
     - 0.0
     - 8.6
     - 0
     - 0
     - 61,206
     - 8,630
   * - ``r47_ci_repairs``
     - ``74b2cb8``, fresh clone
     - CI beside ``r46``: 15 passed in 743 s
     -
     -
     -
     -
     -
     -
     -
   * - ``r48_lp_handshake_eco``
     - ``493276e``
     - release 4.0's repairs as an ECO on ``r39``'s layout, sign-off in the checkout; fails on 19 ring inputs read ahead of their buffers
     - 16.5
     - 0.0
     - 6.2
     - 0
     - 0
     - 60,359
     - 8,602
   * - ``r49_lp_handshake_signoff``
     - ``2c3eed2``
     - the ECO with the ports read behind their buffers, sign-off and own checks in the checkout; open on the power goal alone
     - +19.9
     - 0.0
     - +9.3
     - 0
     - 0
     - 60,349
     - 8,602
   * - ``r50_ci_handshake``
     - ``6cfb8f3``, fresh clone
     - CI: 15 passed in 578 s
     -
     -
     -
     -
     -
     -
     -
   * - ``r51_lp_gate_patch``
     - ``b11f826``
     - release 4.0's repairs as a gate-level patch of ``r39``'s netlist with derived step flags; ``equiv``, ``rtl``, bench and power groups only, slack from the ECO report
     - +18.0
     - 0.0
     - +2.8
     - 0
     - 0
     -
     -
   * - ``r52_lp_gate_patch_signoff``
     - ``b11f826``
     - the gate-level ECO, sign-off and own checks in the checkout; fails on the mutant score (25 of 30) and is open on the power goal
     - +25.4
     - 0.0
     - +9.4
     - 0
     - 0
     - 60,273
     - 8,595
   * - ``r53_ci_gate_patch``
     - ``f735d56``, fresh clone
     - CI: 15 passed in 539 s, release 4.0's mutant score open
     -
     -
     -
     -
     -
     -
     -
   * - ``r54_lp_step_test_signoff``
     - ``2758d6a``
     - a test of the writer's first step after a front-end reset behind a core reset, the mutant proofs on the derived flags, sign-off and own checks in the checkout; open on the power goal alone
     - +25.4
     - 0.0
     - +9.4
     - 0
     - 0
     - 60,273
     - 8,595
   * - ``r55_ci_step_test``
     - ``f7a47af``, fresh clone
     - CI: 15 passed in 534 s, release 4.0's mutant check passed
     -
     -
     -
     -
     -
     -
     -
   * - ``r56_release_run``
     - ``601b49d``, fresh clone
     - release run: ``make signoff`` of 1.0 to 4.0 from an empty build folder, 4.0 open on its power goal alone, 1.0 to 3.2 at ``r43``'s checksums
     - +25.4
     - 0.0
     - +9.4
     - 0
     - 0
     - 60,273
     - 8,595
   * - ``r57_ci_release_run``
     - ``601b49d``, fresh clone
     - CI beside ``r56``: 15 passed in 1,261 s
     -
     -
     -
     -
     -
     -
     -
   * - ``r58_realign_window``
     - ``6f3a896``, checkout
     - scratch simulation of release 4.0's RTL, no flow: the window of the first-step rule and the dropped-flit counter at overlapping resets, for the interface specification
     -
     -
     -
     -
     -
     -
     -
   * - ``r59_ci_realign_window``
     - ``9410989``, fresh clone
     - CI: 15 passed in 940 s
     -
     -
     -
     -
     -
     -
     -

``r04_mutants`` records the mutant run and its survivors, and
``r09_mutant_proofs``, ``r14_mutant_proofs_1_1``, ``r17_mutant_proofs_2_0``
and ``r23_mutant_proofs_3_0`` the proofs for four of them on the 1.0, 1.1,
2.0 and 3.0 RTL; none is a flow run.
``signoff.csv`` holds the figures of ``r07``, which ``r08``, ``r10``,
``r11`` and ``r13`` repeated, under ``ftc``, those of ``r12``, which
``r13`` repeated, under ``ftc_eco1``, those of ``r16``, which ``r18``
repeated, under ``ftc_1200``, those of ``r21``, which ``r24`` repeated,
under ``ftc_deep``, those of ``r26``, which ``r29`` repeated, under
``ftc_deep_spares``, and those of ``r32``, which ``r33`` repeated, under
``ftc_deep_metal``, and those of ``r49`` under ``ftc_deep_lp``. In ``r15`` the setup and hold figures are those of the
sign-off's timing checks alone, at 833 ps.

Release 1.1 targets
-------------------

The targets of release 1.1, from runs ``r12`` and ``r13``, which the README's
table no longer carries:

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
   * - setup, ``func`` at SS
     - +107.2 ps
   * - hold, both modes, SS, TT and FF
     - +6.9 ps
   * - TT hold check, ``func`` and ``shift``
     - +10.5, +8.4 ps
   * - throughput, depth, latency
     - 3.999 cycles a flit, 18 flits (16-flit buffer), assertion holds
   * - size, starting utilization
     - 49,953 cells, 52.9%
   * - insertion at SS, latest register (``sclk``)
     - 290.3 ps
   * - skew at SS, ``func`` and ``shift``
     - 28.5, 52.1 ps
   * - clock slew at SS, clock pins
     - 72.6 ps at five pins
   * - hold buffers, SLVT share
     - 2.94%, 2.2%
   * - scan
     - 632 to 638 flops a chain
   * - static IR drop, DRC
     - 1.68%, 0

Open items
----------

These items stay open after release 4.0. Only the first two stand in
``signoff/pending``.

- Release 4.0's power goal: 89.93 mW on the workload against 75.0 mW
  (89.932 in ``r51_lp_gate_patch``), with the reset repairs brought in as a
  gate-level ECO on the layout of ``r39_lp_attempt_2`` (89.934 mW, the best
  of ``r38`` to ``r40``). A new layout of the repaired RTL took 90.29 mW
  (``r46_lp_repairs_signoff``) and the ECO of copied cones 89.95 mW
  (``r49_lp_handshake_signoff``). Every beat is written into and read from
  all eight macros, so with their clocks gated to their accesses the macros
  still take 39.2 mW on their clock pins and 60.5 mW with the adder
  (``r35_power_split_3_2``, design review W6).
- Release 4.0's standard-cell power: 29.40 mW against 26.9 mW (29.396 in
  ``r51``), 29.399 mW before the reset repairs. The three attempts moved
  it by -0.44, -0.09 and +0.31 mW. The clock tree (4.7 mW), the wide
  pipeline registers, which load in most cycles at link rate, and the
  dictionary's compare logic (6.3 mW) set it, and holding the lane fields
  at the banks that do not use them needs more area than the 53% band
  leaves (review W3).
- Release 4.0's power figures rest on the macros' typical view, which
  charges a gated-off clock edge as much as an access, so the macros'
  share and its saving are estimates. The accumulator slice
  gates of ``r39`` save nothing measurable but stay in the RTL, because
  their layout had the lowest power.

- Releases 1.0 to 3.2 keep the faults that release 4.0 repairs (design
  review H1 to H4, ``r45_lp_repairs_bench``): both ends of the command
  crossing clear their toggles on delayed views of each other's reset, a
  re-aligning pointer can be cleared and stepped in successive cycles at
  either end, and a core reset clears the snapshot registers while the
  ring node may read them; and from 1.1 on ``u_counters.settings_wanted``
  has no crossing bound. Their RTL, constraints and layouts are not
  changed. In 1.0 to 3.1 the node's request also follows the answer during
  its reset (design review F7).
- The interface's account of release 3.1 says that after an ``rclk``
  reset alone a stale answer of the toggle chase can end the node's apply
  so that the core never takes it (design review F7, ``r30``). A scratch
  simulation of the 1.1 and 3.0 RTL, made while the interface was
  completed, did not reproduce it: the core took the node's apply in every
  case that it ran. Run ``r30``'s own case was not run again, so the text
  stands unconfirmed.
- Release 4.0's ECO. The patch stage's new failures (a register marked
  reclock whose gate does not change, a new gate's leaf in another
  domain, a layout pin whose net the patched netlist lacks), the route
  stage's failure on a cell of the start moved by the repair on extracted
  wires, and the netlist edit script's failures (a missing cell, pin or
  driver, a name shared by a cell and a net) were not seen to fail on a bad
  input, and the stage's bad cases of release 1.1 run on release 1.1 alone.
  The cone check and the sign-off's ``equiv`` and ``rtl`` judge the patched
  logic. The copied cones of ``r49`` (``eco/handshake/endpoints.txt``) run
  at commit ``6cfb8f3`` and are outside the build. The snapshot
  registers keep a reset term in their data inputs that never acts,
  because their gate no longer opens in reset.
- Release 4.0's new tests. The re-alignment test sets the pointers by
  traffic from reset and cannot see them, and before the repair it failed
  at one offset of its sweep only. The four-state runs with the resets
  released in five orders (``r45``) are not part of ``make``, whose
  ``reset-x`` check reads the control outputs alone. The draw of the
  repaired RTL with derived step flags catches 26 of 30 (``r54``). Mutants
  13, 23 and 27 survive and are proved to change no port, with all 16 jobs
  of the proofs as expected on the derived flags (``r54``). Mutant 6
  survives with no test: with both clocks running a scratch simulation saw
  no port differ and two proofs gave no verdict, and it shows only when
  ``cclk`` stands still through an ``rclk`` reset with a command in flight,
  where the interface gives no outcome (``r54``). Mutant 16 is caught by a
  case that checks the edge of the writer's first step, a rule that the interface specification
  gained with it and that rests on scratch simulations (8,270 cases, a
  smallest margin of 0 edges, ``r54``; 7,200 rounds, ``r58``) and a count
  of synchronizer stages, not on a proof. The rule holds only when
  ``fclk_rst_n`` falls at most 12 ``fclk`` cycles after ``cclk_rst_n``
  rises and no apply command comes meanwhile, a window taken from the count
  of stages (``r58``). The first simulation started both copies from zeros
  only. A flit refused while the writer re-aligns may or may not count in
  the dropped-flit counter whatever ``cclk`` reset overlaps, which the
  testbench leaves free.
- Mutants. Mutant 6 of the 1.1 copy survives in 1.1, 2.0, 3.0 and 3.1. It
  changes only ``STATUS.busy`` for a few ring cycles when a ring reset
  overlaps a core reset, which the interface leaves free. In the 3.2 copy
  it is caught, but only by the directed case's setup check, which finds
  no leftover under the mutant; the specification allows both outcomes, so
  the kill is not a functional one (``r30_metal_testbench``). Mutants 23, 27, 92
  and 104 are proved to change nothing at the ports on each copy
  (``r14_mutant_proofs_1_1``, ``r17_mutant_proofs_2_0``,
  ``r23_mutant_proofs_3_0``, and again with the width check in
  ``r27_mutant_proofs_width``). The survivor 13 of 3.0, which holds the read
  enable of macro 0 at 1, is proved to reach no port in ``r27``, by three
  jobs that meet at the parser's and the dictionary's outputs; two of them
  are one-cycle induction checks, a method the earlier proofs did not use.
  A port width mismatch in a proof harness now fails the job's read
  (``r27``). The proofs of 1.0 to 2.0 were not run again, only their reads.
  The first 4.0 copy had the same survivors, and every proof passed on it
  (``r36_lp_rtl``); mutant 6 was again caught only by the directed case's
  setup check, and survivor 13 now sits on a macro pin whose read clock the
  same net gates.
- Testbench limits since 1.1. After an ``fclk`` reset alone no flit is
  refused, so a refused count above 0 is checked only after core resets.
  ``egr_ready`` at the fourth edge after a core reset is seen only as
  ``egr_valid`` staying 0. The random start states come from a simulator
  option that the sign-off's runs do not take. The sweep of a second core
  reset is placed from the first accepted flit.
- Clock slew at SS. In 1.1 the ring status gate drives five clock pins at
  72.6 ps, and in 2.0 five inputs of the tree's buffers reach up to
  63.5 ps. Our check runs in ``make signoff`` for 2.0 (clock pins), 3.0 and
  3.1 (every tree pin) only. The worst tree buffer input of 3.0 is 0.5 ps under
  the 60 ps limit.
- Checks at their figure. The drain figure of 2.0 and 3.0 is exactly 4.000,
  and the drain check sees only all-literal and all-hit records. The depth
  check of 3.0 expects exactly 34, and its D3 case does not check that the
  pointers really stepped 32 times.
- The 1.1 ECO stage was not tried on an output port without a buffer, on
  constants or assignments in the patched netlist, or on a register that a
  patch removes. Its retry on an unreachable pin never ran. It cannot tell
  when a changed register is missing from ``eco/endpoints.txt``, which the
  sign-off's ``equiv`` check can.
- Estimates. The buffer macros have a typical view only, so paths, power and
  IR drop through them are estimates.
- Limits of the checks. ASAP7 has no LVS deck, and the metal is only traced
  to the cells' pins. The IR drop is fed over the M7 supply pins, the scan
  shift runs at zero delay and the four-state reset drives idle ports only.
  The two timers of the view check differ by up to 2.7 ps, which is a
  listed known difference in 2.0 and 3.0.
- Integration risk. A ring neighbour clocked more than 7.6 ps before the
  block's mean register clock fails hold at FF in 1.1 (6.9 ps in 1.0,
  9.9 ps in 2.0 and 10.4 ps in 3.0). Except in 3.0 this is below the 10 ps
  hold uncertainty. The integration notes give the windows (sections
  Interface windows, Release 1.1, Release 2.0 and Release 3.0).
- Coverage leaves four lines and three branches unreached in the 1.1 copy
  and after: the writer's step up, the reader's step down, and the ring word
  that is never clocked.
- Release 3.1 (``r26_spares_signoff``). The writer's farthest register is
  19.81 um from a complete cluster, 0.19 um inside the 20 um reach. The tie
  wires add coupling that moves single endpoint slacks by up to 2.6 ps at
  SS, on paths with large slack. The TT hold of ``shift`` moved by 1.03 ps,
  because the port budgets' reference register changed when the mean clock
  arrival moved by 3.6 fs. The port-window and crossing-slack scripts read
  the constraints before the parasitics, where sign-off reads the
  parasitics first, so their port figures can differ from sign-off's by up
  to 0.3 ps (``egr_ready`` 35.6 against 35.9 ps on 3.0); the windows take
  the smaller figure. Spares are
  placed only where their inputs keep a free M2 track, a rule of the stage
  that the router's final check, not the spare report, confirms. The worst
  setup at SS into the command transfer was 179.8 ps in ``r26`` and
  179.0 ps in the release run ``r29`` on the same layout; the cause was not
  found (``r29_release_3_1``).
- Releases 1.1 to 3.1 can lose the node's own apply after an ``rclk``
  reset alone, in the phase of the toggle chase in which an answer is still
  in the synchronizer as the reset ends; the ring then reads back settings
  that the core does not use until the next apply (design review F7,
  ``r30_metal_testbench``). Release 3.2 holds the toggle in reset; the
  earlier releases are not changed.
- Release 3.2 (``r31_metal_edit``, ``r32_metal_signoff``). The changed cone
  and the edited netlist were compared with the 3.2 synthesis by biased
  random simulation in a scratch script that is not kept; the sign-off's
  ``equiv`` check proves the edit. The holds of ``shift`` at SS and TT
  moved by 0.42 and 0.40 ps, on ``ring_in_data[11]``, for a cause not
  traced. The ring node's spare cluster is no longer complete after the fix
  (one NAND2, INV and AOI21 short); the reach over the spares left is
  reported, not checked. The report of the slacks through the changed nets
  has no bad case, since it judges nothing. Of the directed case's
  leftover messages, ``F4 leftover model`` cannot be reached by an RTL
  fault, and the snapshot message's branch for a read that never happens
  was not tried (``r42_cleanup_3_2``).
