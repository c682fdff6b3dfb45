r48: release 4.0's reset handshake repairs as an ECO on run r39's layout
========================================================================

The new layout of the repaired RTL (run ``r46``) took 90.29 mW on the
workload and 29.76 mW in the standard cells, against 89.93 and 29.40 mW
for run ``r39``'s layout before the repairs. The repairs change 171 cells
of the synthesized netlist, and the new layout placed, clocked and repaired
every cell again: the dictionary, whose RTL did not change, took 0.37 mW
more, the hold buffers grew from 271.9 to 316.2 um2 and the SLVT share from
2.14% to 3.22%. The cause is the layout's change, not the repairs, so
release 4.0 now goes on from ``r39``'s database and brings the repairs in
as an ECO.

Start
-----

``lp/rtl.patch`` is again the power patch alone. Its base layout and spare
stage rebuild ``r39``'s database in the checkout: synthesis ``aa53b412``
and final DEF ``c1c72c3a``, as in release run ``r43``. A scratch sign-off
of its power gave 89.934 mW, as in ``r41``.

ECO
---

The repairs are ``eco/handshake/rtl.patch``, with the testbench and proof
harness patches of run ``r46``. The ECO stages of release 1.1 copy the
fan-in cones of the 117 endpoints in ``eco/handshake/endpoints.txt`` into
the start. Three ECO runs in a worktree, each followed by a scratch
``--only power,slack,frozen`` on its result:

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added, removed
     - power (mW)
     - setup at SS (ps)
     - hold at FF (ps)
   * - whole cones copied
     - 851, 518
     - 89.963
     - +28.1
     - +5.8
   * - cones reuse the start's matching nets
     - 615, 515
     - 89.950
     - -6.6
     - +6.2
   * - and a repair of the added cells on extracted wires
     - 615, 515
     - 89.950
     - +16.5
     - +6.2

Copying whole cones doubled logic that the start shares with other
registers. With reuse, a copied cone takes every net of the start whose
logic matches gate for gate. The failing path of the second run ran
through the reader's copied pointer logic::

    fail setup/func/SS: -0.006579 ns (at least 0), u_reader.u_wr_sync.stage2[4]$_DFF_P_/QN to u_reader.rd_gray[4]$_DFF_P_/D

The patch stage repairs on placement estimates, which read the block's
own dictionary paths 84 ps below zero, so its repair went by those paths,
which it may not touch, and swapped thresholds only. The third run repairs
the added cells once more on extracted wires after the route, every cell of
the start held: 4 cells resized, 16 nets routed again, the endpoints'
setup at SS from -24.7 to -1.2 ps by the flow's extraction.

The snapshot flag moves from the command gate's tree to the nearest leaf of
the status gate's tree. The snapshot registers keep the reset term in their
data inputs, because their gate no longer opens in reset; the sign-off's
``equiv`` proves them through the gate's enable.

Sign-off in the checkout
------------------------

``make signoff-lp -o signoff-metal SIGNOFF_FLAGS=--record`` at commit
``493276e``, beside release 3.2's sign-off of the same session
(``SIGNOFF PASS ftc_deep_metal: 30 passed``)::

    FAIL  electrical   12 of 13 items passed, 441 s
            fail port_buffers: 19 ports meet logic with no buffer or pad between: ring_in_data[10], ring_in_data[16], ring_in_data[17], ring_in_data[19], ring_in_data[1] and 14 more
    OPEN  goals        9 of 10 items passed, 0 s
    SIGNOFF FAIL ftc_deep_lp (not signed off): 27 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, ``equiv`` and ``rtl`` among them, and every own
check but the listed standard-cell power (29.415 mW). The copied cones
read 22 ring inputs on the port's own net: in the start, a hold buffer
stands between each port and its input buffer, and the copy step took a
port behind its buffer only where the port had a single buffer as its
load. With reuse on, a port is now read behind its whole chain of single
buffers, and no net that a port drives is reused (``5c7ed98``). Run
``r49`` signs that off.

Not done
--------

The pointer logic's copies take more than the cones that they replace: the
reader's and the writer's copied cells take 8.5 and 11.1 uW against 13.7 uW
for all 515 removed gates, because the synthesis of the repaired RTL
restructured the pointer arithmetic and few of its nets match the start's.
A hand edit of the start's pointer logic, which would keep its cones, was
not tried.
