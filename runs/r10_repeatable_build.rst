r10: a build that repeats exactly, the margins, and the port windows
====================================================================

We looked for every step whose result could hang on wall time or thread
timing, bounded it by a count where it was not, then built the layout from
synthesis twice in empty build folders and compared the results by
checksum. One ``make signoff`` on the same layout followed, with the new
bench runs for the reset cases S4 and S5 and the port windows for S6.

Steps that could depend on time
-------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Bound before
     - Bound now, and what the logs show
   * - synthesis
     - none by time
     - The synthesis tool gives the same netlist at any thread count, and
       both builds gave the same file.
   * - global placement
     - seed 1, ends at the overflow target
     - unchanged; finished at iteration 259 in both builds
   * - timing repair (``repair_design``, ``repair_timing``)
     - counts of passes; no time limit
     - unchanged; each call took under 11 s
   * - clock trees
     - none by time
     - unchanged
   * - global routing
     - 50 congestion iterations
     - unchanged; 4 extra iterations ran, and no edge overflowed
   * - detailed routing
     - 3,600 s of wall time
     - 64 iterations (``flow(route_iterations)``). The route closed at its
       sixth iteration in about 5 s, so the old limit never bound, but a
       loaded machine could have reached it.
   * - layout tool's deadline and checkpoint
     - taken from the caller's environment if set
     - cleared by the layout call
   * - GDS
     - the writer put the date into the library header
     - written without dates

The old note that the flow's repair was bounded by time was wrong: the
repair has no time limit, and the only wall-time bound was the router's.

Two builds from synthesis
-------------------------

Each pair ran ``make final THREADS=8`` from a fresh clone into two empty
build folders, one build after the other, while other work loaded the
machine. The first pair ran at ``8e997a5`` (314 and 346 s), the second at
``ddfc264`` (344 and 390 s), and the build of ``make signoff`` below ran at
``c56c509``. Every file matched, every stage database too.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, every build
   * - ``synth/ftc.v``
     - ``539d3cb9dcc2a259af8f1a8ac6bd8b1f761d3feac6c653971067d7a48bc16ed3``
   * - ``pnr/final.def``
     - ``92b5b3af8b09e590e1a313f064f448bb5a8816a03bfe176dac2b185997be812b``
   * - ``pnr/final.v``
     - ``5cb6ca08d4d02547a797e08c19e174c5699cc99cd7398016e7cc7b04ae9a7211``
   * - ``pnr/final.gds``
     - ``e320933e0576b5a075f6ab5c6337e473d24d62a6a13dddd0cccfbd9b1a962240``

The DEF and the netlist also equal those of the frozen layout (``8c355b2``,
runs ``r07`` and ``r08``), whose GDS differed only in its header date. The
layout did not change, so every figure of ``r07`` stands, and the sign-off
below repeats them.

Sign-off on commit ``c56c509``
------------------------------

``make signoff`` rebuilt synthesis and the layout (the flow's inputs had
changed), ran the whole sign-off, the own checks and the port windows, and
ended with exit 0 after 39 minutes. Every figure equals that of ``r07``.

::

    PASS  bench        18 of 18 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  slack        36 of 36 items passed, 608 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 16 chains, 833 edges
    reset-x rtl: pass
    reset-x netlist: pass
    check-targets: 6 bad cases failed as they must

``goals`` now holds the die area (19,424.2 um2) to the fixed outline's
19,425 um2. The mutant survivors are the same five as before (7, 23, 26, 91
and 104), and the new bench runs caught none of them.

Bench runs for S4 and S5
------------------------

``test=reset_fclk`` and ``test=reset_cclk`` now end with the cases S4 and
S5 of the review table. Their lines from the sign-off's bench run::

    S4 fclk: 13 waiting flits discarded, no drop mark for them
    S4 cclk: egr_valid 0 after 4 cycles, 17 flits in egress, core or buffer discarded with no drop mark for them, 9 dropped during the reset
    S4 cclk: first record after the reset marks 9 with bit 6 set, dropped-flit counter 27 (26 to 36), 103 records after the reset decoded
    S5: after the core reset STATUS reads 00000004, the registers keep the programmed settings, 92 records use the reset settings
    S5: after core_reset_seen was cleared and an apply without rewrites, 11 records use the programmed settings and STATUS reads 00000000

Each new check failed on a copy of the bench that expected the opposite (a
drop mark for the discarded flits, the programmed map after the reset, a
count of the discarded flits, and so on). One check never fires: after an
``fclk`` reset alone the writer re-aligns inside the 40 cycles of the reset,
so no flit is refused and the rule that refused flits count in the next
mark is checked with a count of 0 only. The runs pass with seeds 1 to 80.

Where the margins are
---------------------

The worst setup path in ``func`` at SS is the carry of the dropped-flit
counter into its snapshot register, 24 gates deep::

    Startpoint: u_counters.count_carry[3]$_DFF_P_ (cclk)
    Endpoint: u_counters.snap_drop[46]$_DFF_P_ (cclk)
      0.2619 ^ u_counters.count_carry[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.3677 v u_counters.count_carry[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      ...  21 OR, NOR and NAND stages
      1.0884 v u_counters.snap_drop[46]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
      1.2182 ^ u_counters.snap_drop[46]$_DFF_P_/CLK, clock at 1.0 ns
     -0.0300   clock uncertainty
      1.1957   data required time
      0.1073   slack (MET)

The five worst hold paths in each mode at FF and TT, from the sign-off's
reports, with their class:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Slack (ps)
     - Path
     - Class
   * - ``func`` FF
     - 6.9, 6.9
     - ``ring_in_data[18]`` to ``u_ring.slot_map0[18]`` and ``slot_map1[18]``, D
     - port (ring)
   * - ``func`` FF
     - 8.6, 8.8, 8.9
     - ``u_egress.fifo_entry[3].stored[*]`` to ``fifo_entry[2].stored[*]``, SI
     - scan link
   * - ``func`` TT
     - 10.5, 11.6, 11.7, 11.9, 12.2
     - ``ing_data[138]``, ``[56]``, ``[272]``, ``[249]``, ``[63]`` to ``u_ingress.in_data[*]``, D
     - port (ingress)
   * - ``shift`` FF
     - 6.3, 6.3
     - ``ring_in_data[18]`` to ``u_ring.slot_map0[18]`` and ``slot_map1[18]``, D, on ``sclk``
     - port (ring)
   * - ``shift`` FF
     - 8.6, 8.8, 8.9
     - the egress scan links of ``func`` FF, on ``sclk``
     - scan link
   * - ``shift`` TT
     - 7.8, 7.8, 15.7, 15.8
     - ``ring_in_data[18]`` to ``slot_map0/1[18]``; ``ring_in_addr[14]``, ``[3]`` to ``u_ring.ring_out_addr[*]``, D
     - port (ring)
   * - ``shift`` TT
     - 16.1
     - ``u_parser.lane_field[23]`` to ``lane_field[25]``, SI
     - scan link

No macro pin and no crossing timed on ``sclk`` is among them. The worst hold
path (+6.3 ps, ``shift`` at FF) is a ring input with its minimum input delay
of 0, the same path that is worst in ``func``. Nothing in these paths is
wrong: each meets the 10 ps hold uncertainty and the budgets as specified.
The ports' narrow early edges are a matter for the chip's tree and are
listed below.

The hold-buffer report by cause now counts the buffers of the cause other
by what their worst hold path serves::

    cause             count   area_um2   share
    domain_crossing      50       3.21   0.04%
    macro_pin           527      41.41   0.49%
    scan_path          1850     109.01   1.29%
    other              1476      94.83   1.12%
    total              3903     248.46   2.94%
    other, by the port interface or unit of the worst hold path
      egress port               798      48.03
      ingress port              515      37.15
      ring_in port               23       1.49
      u_counters                 49       2.86
      u_dictionary               41       2.39
      u_packer                   11       0.64
      u_parser                   39       2.27

Nine tenths of the other buffers serve the ports: the egress outputs, for
the 40 ps of hold that the trace writer needs, and the ingress bus, for its
30 ps minimum input delay. The rest sit on short register-to-register paths
in the core.

Port windows
------------

``make port-windows`` gave, from the sign-off run's timing and our own
timing of the port paths alone::

    interface  side least setup (corner)   least hold (corner)    window_ps
    ingress    in      255.3 (SS sign-off)      9.3 (SS own     ) -9.3 to +255.3
    egr_ready  in      138.7 (SS sign-off)     48.7 (FF sign-off) -48.7 to +138.7
    egress     out     181.5 (SS own     )     24.3 (FF own     ) -181.5 to +24.3
    ring_in    in     4916.0 (SS own     )      6.9 (FF sign-off) -6.9 to +4916.0
    ring_out   out    5730.0 (SS sign-off)     49.1 (FF own     ) -5730.0 to +49.1

    ring          -6.9 to +49.1 ps, width 56.0 ps
    trace_writer  -48.7 to +24.3 ps, width 73.0 ps
    front_end     -9.3 to +255.3 ps, width 264.6 ps

The two sources differ by up to 5 ps, because our session picks its own
reference register for the mean arrival. The narrowest window, the ring's,
is 56 ps wide, but its early edge (6.9 ps) and the front end's (9.3 ps) lie
below the 10 ps hold uncertainty. doc/integration.rst lists that as a risk
for the chip's tree. The script failed as it must when a corner's report was
missing or lacked an interface.

Not run or not checked
----------------------

- The two pairs of builds ran on one machine and one set of tool
  versions; another host was not tried.
- The stage databases were compared as files, the reports and logs were
  not.
- The port windows cover ``func`` only; the scan ports in ``shift`` run on
  a test clock whose source the chip sets.
