=======================================
First routed layout and its sign-off
=======================================

The first pass took the full design from placement through scan stitching,
clock tree, routing and repair to a GDS and the hand-off views (run route-1
in the run table). The flow then reran from a clean build in about 15
minutes. The whole sign-off run on that layout is recorded here.

1. Clock tree
=============

Putting the four patch-library macros on the nearest leaf net of the
register tree gave them 705 ps of clock latency, because they stand about
100 um from any flop. Each macro now gets its own leaf buffer beside it,
fed from the register tree, and the macros' clock pins are no longer in
the macro tree that the tree builder makes on its own. Hold repair added
about 11,000 buffers after the tree and 1,892 in the repair stage, about
5,400 of them on scan inputs.

The first sign-off run stopped in every check that reads the final netlist,
because the macro leaf buffers and their nets had the same names
(``clkmacro_0``). The nets are now named with a ``_clock`` suffix.

2. Routing
==========

Every macro first sat off the M4 track grid, and detailed routing found no
access to any of their 4,428 pins. Macros are now moved by less than one
track so that their pins land on tracks. With a quarter of the tracks held
back, global routing overflowed by 931 tracks over the patch library and at
its channel mouths, and it now counts every track. Global routing then had
no overflow.

Detailed routing leaves 2,223 violations, and 2,363 after the repair stage.
All lie within 1.2 um of the 16 ``fakeregfile_128x64`` macros. The
macro's abstract places its signal pins as 24 nm squares on the left edge,
113 of them within 48 nm of its own M4 supply stripes, so a wire that
reaches such a pin on M4 breaks the end-of-line and corner spacing to the
stripe. The violations by rule are listed below.

.. code-block:: text

   860  Metal Spacing          569  Lef58SpacingEndOfLine
   368  Lef58EolKeepOut        305  Short
   210  Corner Spacing          51  Cut Spacing
   1,916 of them on M4

3. Sign-off
===========

The whole run, on the layout saved as it was routed, gave the lines below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 7 items passed
           fail rule/M6.S.2: 9 of 'Min. horizontal spacing between M6 : 40nm' ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 97 shorts: VDD to VSS to _003718_ to _003723_, ...
   FAIL  routing      4 of 26 items passed
           fail rules/Lef58SpacingEndOfLine/M4: 469 ...

Setup slack at SS was +1.0 ps and hold slack +10.1 ps over both modes.
Power on the workload was 257.5 mW, 189.9 mW of it counted for the macros
(their Liberty power plus the specification's stated figures, as
``power_grid.rst`` explains), and the static drop 1.46% a rail (10.2 mV).
The deck found 22 markers on 81 of the die's 405 windows, at the router's faults and at one
pair of grid vias. The excerpt ``signoff-route-1.txt`` holds every verdict
line of the run. The
layout tool's own timing of the same layout gives -46.3 ps on the path from
``rst_n`` through one gate to ``out_valid``, and -20.7 ps to ``in_ready``.
That difference is not explained yet. The LVS shorts are the router's
shorts beside the register-file macros.

4. Next
=======

The router violations are the one open fault of the layout. They need the
register-file pins reached without an M4 wire beside the supply stripes,
which was not tried in this pass.
