r15: release 1.1 at 833 ps, before any change
==============================================

Before changing anything for the 1.2 GHz grade we timed what release 1.1
gives at 833 ps, in two ways.

The release 1.1 layout
----------------------

The routed release 1.1 database was timed with sign-off's own timing script
and parasitics, with only the ``cclk`` period of the functional constraints
at 833 ps (SS, 5% derates, 30 ps setup uncertainty, 200 paths a group). The
worst ``cclk`` families (slack, paths among the 200, start and end):

::

    -59.8    7  u_counters.count_carry -> u_counters.snap_drop
    -56.2    8  u_counters.count_carry -> u_counters.count_high
    -54.6    4  u_counters.count_high -> u_counters.snap_conflict
    -47.9    8  u_parser.held_index -> u_parser.lane_type
    -47.3    1  u_counters.count_low -> u_counters.count_carry
    -44.8    1  u_dictionary.pk_lane_valid -> u_packer.compact_words
    -38.6    3  u_reader.beat_valid -> u_parser.lane_type
    -35.7    3  u_dictionary.resolve_bank -> u_dictionary.pk_tag
    -27.9    3  egr_ready -> u_egress.fifo_entry.entry_gate
    -22.7   68  u_dictionary.pk_tag -> u_packer.compact_data
    -15.3   10  u_dictionary.pk_lane_valid -> u_packer.select_high

154 of the 200 reported paths failed. The counter, type decode and word
threshold paths are deep (the counter carry into the snapshot takes 21
gates), and their fix is in ``grade_1200/rtl.patch`` (run ``r16``).

The release 1.1 RTL through the grade's flow
--------------------------------------------

We then synthesized the release 1.1 RTL at 833 ps and ran the whole 1.0
flow on it with ``CCLK_PERIOD=833`` (commit ``7bf9a74`` with the grade's
make rules in the working tree), on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
   * - synthesis (ideal clocks, no wires)
     - -320.4 ps (an ``fclk`` path; 49,931 cells)
     -
   * - global placement (ideal clocks)
     - -128.0 ps
     - 15.2 ps
   * - after the tree and its repair (propagated clocks)
     - +20.5 ps
     - 9.7 ps
   * - routed and filled (the flow's extraction)
     - +18.1 ps
     - 6.8 ps
   * - sign-off timing (``--only timing``)
     - +25.8 ps
     - +2.5 ps (``shift`` FF)

The starting utilization was 52.73%, inside the band. At placement the
dictionary's compare paths (``lane_field`` to ``resolve_distance``, 15 to
17 cells) failed by up to 128 ps; the repair after the tree recovered them,
as design review G4 expected. The first synthesis' worst paths are ``fclk``
paths with unbuffered fan-out that the flow buffers.

The sign-off run's port windows (``make port-windows`` on its parasitics)
showed what timing alone does not:

::

    interface  side least setup (corner)   least hold (corner)    window_ps
    ingress    in      236.1 (SS sign-off)      7.8 (SS own     ) -7.8 to +236.1
    egr_ready  in       29.4 (SS own     )     35.0 (FF sign-off) -35.0 to +29.4
    egress     out      72.6 (SS sign-off)     32.9 (FF own     ) -72.6 to +32.9
    ring_in    in     4762.6 (SS sign-off)      7.2 (FF sign-off) -7.2 to +4762.6

The trace writer's early edge (``egr_ready`` hold, 35.0 ps) fell short of
release 1.1's 49.3 ps, and the ring and ingress hold edges (7.2 and 7.8 ps)
were narrower than release 1.1's 7.6 and 9.3 ps. The hold repair works to
one 10 ps margin on every path and ended these paths near it.

Decided
-------

- The paths that logic depth made fail are fixed in the RTL, as a patch on
  release 1.1: the counters, the type decode, the word thresholds and the
  ``egr_ready`` next state.
- The flow's constraints give ``egr_ready``, the ring inputs and the
  ingress bus less minimum input delay at 1.2 GHz, so that hold repair keeps
  their release 1.1 edges.
- Synthesis at 833 ps stays, since the utilization is inside the band.

Not run: the rest of sign-off on this layout, and the own checks.
