r51: release 4.0's repairs as a gate-level patch of the start
==============================================================

Run ``r49`` brought the reset handshake repairs into run ``r39``'s layout
by copying the fan-in cones of 117 endpoints from a synthesis of the
repaired RTL. That synthesis restructured the pointer logic, so the ECO
added 598 cells and removed 508, and release 4.0 stayed 0.017 mW above
``r39``. This run applies the repairs to the start's own synthesized
netlist instead, and derives the repairs' step flags from registers that
the design already has.

Cause and fix
-------------

Each repair changes one signal of the start's logic: the clear condition of
each pointer (``_025197_`` in the writer, ``_025320_`` in the reader), the
command bits where the core reads them, three clock gate enables, the
node's toggle in reset and its read mask. ``eco/handshake/gates.tcl`` adds
the new gates at those signals and moves the pins that read them, and
``flow/eco/netlist_edit.tcl`` writes the patched netlist and the ECO's
endpoints. The ECO stage takes every other net from the start's cells: a
start gate whose input an earlier endpoint moved now lends its output, so
the logic behind it is not copied.

The first ECO of this kind kept the two step registers of ``r49``:

::

    cells_added 20, cells_removed 3, nets_rerouted 62
    fail power_mw: 89.935 (at most 75)
    fail registers: 2 of 10154 registers' next states differ from the RTL: u_ingress.room, u_ingress.wr_gray[0]

The two registers and the clock load that they add took 3.9 uW, more than
the 2.7 uW that the rest of the repairs save. The equivalence failure came
from the start's layout, which had merged the writer's hold term with the
gate after it (``remap6780``), so that this gate read the old clear
condition as well. The patch now moves that pin too (``layout_pin`` in
``gates.tcl``, an endpoint that only the layout has).

The step flags need no register: a clear needs the other side's hold, which
``writer_halted`` and ``reader_halted`` show one cycle late, and a step
needs it low at the reader and, at the writer, reset or the reader's hold low, which
``reset_age[0]`` and ``writer_halted`` show. ``eco/handshake/rtl.patch``
now derives ``stepped`` from ``step_wait`` and these registers, and
``gates.tcl`` does the same with three gates at each end. The mutant proof
patch of release 4.0, whose one line compared the removed register, is
gone.

Result
------

At commit ``b11f826``, in the checkout, with ``make lp`` and sign-off runs
of single groups, each in its own folder:

::

    cells_added 17, cells_removed 3, cells_resized 0, cells_moved 0, nets_rerouted 49
    whole block, extracted: setup_ss +18.0, setup_ff +158.0, hold_ss +11.6, hold_ff +2.8 ps
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  power        5 of 5 items passed
            fail power_mw: 89.932 (at most 75)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r41`` (``r39``'s layout, no repairs)
     - ``r49`` (copied cones, two registers)
     - first gate patch (two registers)
     - ``r51`` (gate patch, derived flags)
   * - power on the workload (mW)
     - 89.934
     - 89.951
     - 89.935
     - 89.932
   * - standard cells (mW)
     - 29.399
     - 29.416
     - 29.400
     - 29.396
   * - cells added, removed
     -
     - 598, 508
     - 20, 3
     - 17, 3

By instance against ``r41``: the snapshot registers take 3.27 uW and their
tree 1.54 uW less, because they no longer clock in reset, the start's cells
around the moved pins and wires take 2.08 uW more, and the 16 added gates
take 0.016 uW, since they switch only around resets.

Not run here
------------

The whole sign-off and own checks of this ECO are run ``r52``. The bench
ran on the RTL only in this run, and mutants, coverage and the four-state
reset check ran first in ``r52``. eqcheck on the patched netlist against
the repaired RTL, outside the sign-off, ended undecided (its snapshot
registers keep a reset term that only their gate's enable makes inert,
which that job does not take as an enable), so it proves nothing here; the
sign-off's ``equiv`` and ``rtl`` do.
