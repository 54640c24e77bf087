===========================================
Power grid: macro power and the chip's feed
===========================================

The M7 straps were extended to the north and south die edges in route-4, so
that the neighbours' M7 straps can continue them. Fed at those edges alone,
the 0.544 um straps at a 10.8 um pitch gave far too much drop, and route-5
and route-6 tried 2.16 and 3.24 um straps, wider than the DRC deck allows.
Route-7, the release layout, has 0.576 um straps at a 3.6 um pitch. This
record explains the macro power that the sign-off power figure holds, and
gives the feed study that decided the straps.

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
is scaled to the stated figures (``scripts/macro_power_lib``), and every
net takes an activity of 0.15, at which the cells of route-7 draw 73 mW
against the 69 mW they drew on the sign-off workload of route-3. The study
drew 115 mW in all, with 41.7 mW in the macros (38.0 mW stated and 2.8 mW
of leakage that the scaled views keep).

The first study runs used Liberty macro power and a flat activity on the
inputs alone, at which the cells drew 103 to 135 mW, and are not comparable
with the table. On them the 0.544 um straps of route-4 dropped 13.3% fed
at the edges, six times the drop fed along the straps. The 2.16 and 3.24 um
straps of route-5 and route-6 brought that to 3.15% and 2.77%, but the
deck's rule M7.W.2 allows M7 no wider than 640 nm, and a sign-off ``drc``
run of route-6 failed on 65 markers of it. The straps then kept a width
under the rule and gained metal from the pitch.

The table gives the worst drop of each rail in percent of 0.7 V, from
``make ir-feed`` with the activity of 0.15. Route-7 is the release layout;
the two trials differ from it in the M7 pitch alone and were built in
trial folders, not kept.

.. list-table:: Static drop by feed pattern (VDD and VSS, %)
   :header-rows: 1

   * - Feed of each M7 strap
     - route-7, 3.6 um pitch
     - trial, 2.7 um pitch
     - trial, 2.4 um pitch
   * - Along its length, every 2 um
     - 1.52, 1.60
     - 1.62, 1.72
     - 1.75, 1.75
   * - Every 30 um
     - 1.64, 1.73
     - 1.72, 1.81
     - 1.83, 1.83
   * - Every 45 um (edges and mid-height)
     - 1.94, 2.01
     - 1.97, 2.03
     - 2.05, 2.03
   * - At the north and south edges alone
     - 3.36, 3.39
     - 3.02, 3.08
     - 3.02, 3.01

Fed at the edges alone, route-7 misses the 3% limit by an estimated 0.4
point. A denser M7 grid barely helps, since about half of the drop lies in
the M6 straps, vias and rails that feeding along the straps leaves, and
the denser straps take M7 tracks (68% of M7 at the 2.4 um pitch). Fed at
mid-height as well, the block stays at 2.0%. The integration notes state
the feed that the block needs.

The flow's timing and the router's violations did not decide between the
layouts.

.. list-table:: Layouts of the grid changes
   :header-rows: 1

   * - Layout
     - M7 straps
     - Setup (ps)
     - Hold (ps)
     - Router DRC
     - Deck
   * - route-4
     - 0.544 um, 10.8 um pitch, to the die edges
     - +22.6
     - +11.6
     - 0
     - not run
   * - route-5
     - 2.16 um, 10.8 um pitch
     - +24.3
     - +11.4
     - 0
     - not finished
   * - route-6
     - 3.24 um, 10.8 um pitch
     - +22.1
     - +11.1
     - 0
     - fails M7.W.2 (65 markers)
   * - route-7
     - 0.576 um, 3.6 um pitch
     - +15.3
     - +11.0
     - 0
     - in the release sign-off
   * - trial
     - 0.576 um, 2.7 um pitch
     - +19.1
     - +10.7
     - 0
     - not run
   * - trial
     - 0.576 um, 2.4 um pitch
     - +28.9
     - +10.7
     - 0
     - not run

Setup and hold are the flow's own after the repair on the routed database.

3. Not checked
==============

The study uses one activity on every net, not the workload's, and the
sign-off IR check was not run with the feed at the edges, because it
would count the macros at five times their power. Electromigration was not
checked, since the kit gives no current limits.
