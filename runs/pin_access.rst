==============================================
Register-file pin access and the port reset
==============================================

Two runs followed the first routed layout. Run route-2 rebuilt the design
after the port handshake registers were moved from ``rst_n`` to the reset
synchronizer, with the flow unchanged. Run route-3 added routing
obstructions over the register files' pin columns and reran routing and
repair on the same clock tree.

1. Port reset and the flow's timing
===================================

In route-1 the flow's own timing gave -46.3 ps on ``rst_n`` through one gate
to ``out_valid``, a path that a 40% input budget and a 300 ps output budget
leave about 94 ps for. With ``rst_n`` reaching only the synchronizer, the
path is gone, and route-2 met setup in the flow's timing at every stage
after the clock tree.

.. code-block:: text

   route-1 repaired   setup_wns_ps  -46.3   worst rst_n -> out_valid
   route-2 repaired   setup_wns_ps   24.3   worst register to register

Placement alone showed -97.1 ps in route-2, on lane paths from the
horizontal shift of one patch row to the vertical shift of the next, with
weak drivers on long wires. Repair after the clock tree brought them to
+28.7 ps, as in route-1.

2. Register-file pins
=====================

Route-2 left 2,607 router violations after detailed routing and 2,632 after
repair, all beside the 16 ``fakeregfile_128x64`` macros or in the crowded
M6 area over the north bank macros. Each violating pin had been reached by
a via dropped from M5 onto the 24 nm M4 pin. The pin stands 24 nm from the
end of the macro's own 96 nm M4 supply stripe, whose end-of-line rule asks
for 72 nm, and the via's landing is wider than the pin. Of the 3,328
register-file pins, 868 were reached by such a via, 562 of them with a
violation, and 2,460 on M4 from the side, none with a violation. The M6
shorts came from the same via escapes in the densest area.

Route-3 places an M5 obstruction over each register file's pin column,
48 nm beyond the outermost pins, after the repair on global routes, so the
router reaches those pins on M4 from the channel. The repair stage removes
the obstructions before the layout is saved, since a spacing check of the
saved layout would read each one as metal. Put in before global routing
instead, in a trial on the same clock tree, they moved global routes over
the north macros and cost the port paths 13.6 ps of final setup slack.
The router's own via-in-pin layer limits changed nothing (2,223 violations
with and without them on the route-1 tree).

.. list-table:: Routing before and after
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Router violations after routing
     - 2,607
     - 0
   * - Router violations after repair
     - 2,632
     - 0
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS, flow (ps)
     - 24.3
     - 21.9
   * - Hold WNS, flow (ps)
     - 10.1
     - 10.0
   * - Instances after repair
     - 94,367
     - 94,370

3. Sign-off
===========

The whole sign-off run on route-3, in both modes, passed every check that
applies. Its verdict lines are in ``signoff-route-3.txt``, and a few of them
are below.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS cbr: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Setup slack was +28.5 ps at SS, on ``in_data[245]`` to its input register,
and hold slack +6.4 ps over both modes and corners. Power on the workload was
258.7 mW, and the static drop 1.44% on VDD and 1.60% on VSS. Of the power,
189.9 mW is counted for the 22 macros: 151.9 mW from their Liberty views
and 38.0 mW of the specification's stated figures added on top, so the
macros are counted five times over (``power_grid.rst``). The deck ran on 81 of the die's 405 windows,
as sign-off draws them, and its 42,430 markers lie in the 13 rules that
stock blocks break too. The run recorded its figures in ``signoff.csv``.

``make signoff`` from a fresh clone of commit ``83f00c2`` rebuilt the same
layout with the same figures, and its sign-off run also passed the record
check against ``signoff.csv`` (``signoff-clean.txt``).
