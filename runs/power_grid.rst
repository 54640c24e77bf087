==========================================
Power grid: macro power and the chip's feed
==========================================

The M7 straps were extended to the north and south die edges in route-4, so
that the neighbours' M7 straps can continue them, and widened from 0.544 to
2.16 um in route-5 and to 3.24 um in route-6. This record explains the
macro power that the sign-off power figure holds, and gives the feed study
that decided the strap width.

1. Macro power in the sign-off figure
=====================================

The sign-off power check of route-3 gave 258.7 mW on ``test=workload`` at
TT, of which it counted 189.9 mW for the 22 macros. Its per-instance table
shows what that is. Each macro's Liberty view carries a clock energy of
1.345 pJ per edge on every clock pin, which at 1.45 GHz is 3.9 mW a clock
pin: 7.97 mW for each ``fakeregfile_128x64`` (two clock pins) and 4.05 and
4.04 mW for each ``fakeram_256x128`` and ``fakeram7_256x34``, with
0.129 mW of leakage each. The 22 macros sum to 151.9 mW in that table.
The check then adds the specification's stated figures, 38.0 mW in all
(16 x 1.5 + 4 x 3 + 2 x 1), to each instance, as its ``macro_mw`` setting
does, which gives the 189.9 mW.

.. code-block:: text

   macro_power_mw        189.9   (sign-off figures of route-3)
   internal_power_mw     192.3
   sequential_power_mw    32.2
   combinational_power_mw 26.6
   clock_power_mw         10.1
   note: the power of fakeram_256x128, fakeregfile_128x64, fakeram7_256x34
         is only what Liberty and power.macro_mw state

The specification takes the macros' power as the stated figures alone, so
the sign-off power and its static drop count the macros at five times
their stated power. That is a matter of the sign-off command, not of the
design: the figures it gives are upper bounds, and the IR check passes on
them. With the macros at their stated power the block would draw about
107 mW (69 mW of cells and 38 mW of macros) on the same workload; that
figure was not run.

2. Feed of the chip's grid
==========================

The chip has no metal above M7, so its grid can meet the block's straps
only where their M7 continues, at the north and south die edges, or
through supply pads on them. Sign-off feeds every M7 strap along its whole
length, the best case. ``make ir-feed`` (``flow/ir_feed.tcl``) computes the
static drop of each rail with the feed at points along each strap, every
30 um, every 45 um (the two edges and mid-height) and at the two edges
alone. The macros take run-time copies of their views whose clock energy
is scaled to the stated figures (``scripts/macro_power_lib``), and the
cells take a flat activity of 0.02, at which they draw 103 to 115 mW, 1.5
to 1.7 times the 69 mW they draw on the sign-off workload. The drops of the study are
therefore high for the cells and right for the macros.

The table gives the worst drop of each rail in percent of 0.7 V, from
``make ir-feed`` on route-5 (2.16 um straps) and route-6 (3.24 um).

.. list-table:: Static drop by feed pattern
   :header-rows: 1

   * - Feed of each M7 strap
     - route-5 VDD
     - route-5 VSS
     - route-6 VDD
     - route-6 VSS
   * - Along its length, every 2 um
     - 1.53
     - 1.62
     - 1.53
     - 1.58
   * - Every 30 um
     - 1.60
     - 1.69
     - 1.61
     - 1.64
   * - Every 45 um (edges and mid-height)
     - 2.00
     - 1.92
     - 1.92
     - 2.01
   * - At the north and south edges alone
     - 3.15
     - 3.08
     - 2.77
     - 2.86

The power in these runs was 144 mW on route-5 and 156 mW on route-6, with
103 and 115 mW in the cells and 40.9 mW in the macros (38.0 mW stated, and
2.8 mW of leakage that the scaled views keep).

.. code-block:: text

   make ir-feed      (route-6)
   VDD    edges      1000.0       82       2.77
   VSS    edges      1000.0       82       2.86

Fed at the edges alone, the 0.544 um straps of route-4 dropped 13.3% with
the Liberty macro power and the flat activity of 0.1 of the first study
run, six times the drop fed along the straps. The vertical path had to
carry the whole current over half the block's height, and the straps gave
it too little conductance (the specification's section 10 works this
out). The 2.16 um straps of route-5 came to 3.15% and 3.08% at the edges,
over the limit with the study's high cell power, and the 3.24 um straps of
route-6 to 2.77% and 2.86%, under it. The flow's timing and the router's
violations did not change with the width (route-4 +22.6 ps setup and
+11.6 ps hold, route-5 +24.3 and +11.4, route-6 +22.1 and +11.1, no
violation in any).

3. Not checked
==============

The study uses a flat activity, not the workload's, and the sign-off IR
check was not run with the feed at the edges, because it would count the
macros at five times their power. Electromigration was not checked, since
the kit gives no current limits.
