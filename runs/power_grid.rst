===================================================
Power grid: macro power, the chip's feed, the drop
===================================================

Release 1.1 is signed off with the static drop judged under the feed that
the chip can give, and with the macros at the specification's power. The
grid is that of release 1.0: M7 straps of 0.576 um at a 3.6 um pitch, from
the south to the north die edge (specification, section 10). The layout is
route-9, built on the set-up that keeps Pad and removes V9 (specification,
section 10); its flow figures equal those of route-8, built with V9 kept.

1. Macro power
==============

Release 1.0's sign-off power (route-3, and route-7 after it) counted
189.9 mW for the 22 macros. Each macro's Liberty view carries a clock
energy of 1.345 pJ per edge on every clock pin, 151.9 mW for the 22 macros
at 1.45 GHz, and the locked limits' ``power.macro_mw`` added the
specification's stated figures, 38.0 mW in all (16 x 1.5 + 4 x 3 + 2 x 1),
on top: five times the stated power.

Sign-off now reads each macro through a power view: the kit's Liberty view
with its ``internal_power`` groups removed and nothing else changed,
derived at build time by ``scripts/macro_view`` (``make power-views``,
never committed) and named under each ``[[macro]]`` for every corner.
``macro_view compare`` parses the kit's view and the power view and holds
every pin attribute, every timing arc and every other attribute equal:

.. code-block:: text

   fakeregfile_128x64.lib: 9 pins and 13 timing arcs equal the kit's view; 9 internal_power groups removed; leakage kept
   fakeram_256x128.lib: 6 pins and 9 timing arcs equal the kit's view; 6 internal_power groups removed; leakage kept
   fakeram7_256x34.lib: 6 pins and 9 timing arcs equal the kit's view; 6 internal_power groups removed; leakage kept

``make test-power-views`` shows the comparison fail on a view with one arc
changed, one with a pin capacitance changed and the kit's own view. The
stated figure is then the macro's whole dynamic power, and the view's
leakage (0.129 mW a macro) stays.

.. list-table:: Sign-off power, before and after
   :header-rows: 1

   * - Run
     - Layout
     - Macro views
     - Power (mW)
     - Macros (mW)
     - Setup, hold (ps)
   * - record-7 (release 1.0)
     - route-7
     - kit's Liberty views
     - 257.7
     - 189.9
     - +22.4, +10.7
   * - kit-9, ``--only slack``
     - route-9
     - kit's Liberty views
     - not run
     - not run
     - +30.6, +9.0
   * - record-9 (release 1.1)
     - route-9
     - power views
     - 109.9
     - 41.6
     - +30.6, +9.0

In record-9 the macros draw 38.0 mW stated, 2.8 mW of leakage and 0.8 mW
of switching on the nets of their pins. The slack with the power views
equals the slack with the kit's views on the same layout, as the comparison
of the views implies.

2. The chip's feed
==================

The chip has no metal above M7, and the set-up joins nothing to M7 from
above, so the chip's grid meets the block only at the ends of its M7
straps, on the north and south die edges. ``signoff/cbr.toml`` includes
``signoff/cbr.feed.toml``, which ``scripts/feed_points`` writes from the
grid settings (``make feed-points``): a source on both ends of every M7
strap, half a strap width inside the die, 244 points a rail. Sign-off
feeds each rail over a square of one strap width at each point.
``make check-feed-points`` holds the file to the settings and the routed
DEF (every point on the middle of a strap of its net, every strap fed at
both ends) and fails on the bad cases of ``make test-feed-points``.

.. list-table:: Sign-off static drop, before and after
   :header-rows: 1

   * - Run
     - Layout
     - Macro power
     - Feed
     - Power (mW)
     - VDD
     - VSS
   * - record-7 (release 1.0)
     - route-7
     - Liberty and stated
     - along every M7 strap
     - 257.7
     - 1.24%
     - 1.29%
   * - along-9, ``--only power,ir``
     - route-9
     - stated and leakage
     - along every M7 strap
     - 109.9
     - 1.27%
     - 1.36%
   * - edge-8, ``--only power,ir``
     - route-8
     - stated and leakage
     - both strap ends
     - 109.9
     - 2.23%
     - 2.24%
   * - record-9 (release 1.1)
     - route-9
     - stated and leakage
     - both strap ends
     - 109.9
     - 2.23%
     - 2.24%

Fed at the strap ends, each rail stays under the 3% limit, so the block
needs nothing of the chip but the abutting M7 straps. The feed adds about
one point to the drop fed along the straps, the part that the vertical
straps carry. The specification's estimate of that part for an even load,
I H / (8 G), is 1.2% at 153 mA (section 10).

3. The feed study against sign-off
==================================

Release 1.0's feed study (``make ir-feed``) gave 1.52% at 115 mW fed along
the straps where sign-off gave 1.24% at 257.7 mW, about 2.7 times more drop
a milliwatt, and 3.36% and 3.39% fed at the edges. Before its figures were
set beside sign-off's, one common case was set up, with the margin stated
beforehand: the study's solution agrees with sign-off's if its worst drop
on each rail is within 5% of sign-off's in millivolts.

The common case (``make ir-common``, ``flow/ir_common.tcl``) takes the
build's layout (route-8), sign-off's feed file and the per-instance powers
of sign-off run edge-8 (``power/instances.tsv``, with each macro's stated
figure added as sign-off adds it, 109.94 mW in all). It reads no cell view,
so the solver adds no power of its own, and it sets the layers' resistances
from the kit's layer settings, which it prints: 1.268, 0.832, 0.654, 0.487,
0.463, 0.380 and 0.401 ohm a square on M1 to M7, 17.2 ohm a cut on V1 to
V3, 11.8 on V4 and V5 and 8.2 on V6, the values of sign-off's drop script.
The same script runs in the layout tool and in OpenROAD, the solver that
sign-off runs.

.. list-table:: Common case: route-8, edge feed, powers of edge-8 (worst drop, mV)
   :header-rows: 1

   * - Solver
     - VDD
     - VSS
     - Resistors (VDD)
   * - Sign-off, run edge-8
     - 15.6 (2.23%)
     - 15.65 (2.24%)
     - 927,586
   * - OpenROAD, ``make ir-common``
     - 15.62 (2.23%)
     - 15.65 (2.24%)
     - 927,586
   * - Layout tool, ``make ir-common``
     - 21.95 (3.14%)
     - 22.28 (3.18%)
     - 295,746

OpenROAD reproduces sign-off within 0.2%, inside the margin. The layout
tool gives 40% more on the same layout, feed, powers and resistances. Its
network has a third of the resistors; by the counts of each layer's
resistors in the two solvers' current files it has a third of the M1 rail
segments and a seventh of the M7 segments of OpenROAD's network, so it
lumps the cells' currents onto fewer rail nodes and puts M7 nodes only at
the V6 arrays. How that raises the drop was not traced further. The excerpts of both solvers' reports are in the tools
folder (``tools/logs/ir_common.txt``).

So the study departed from sign-off in three places, and not in the
resistances:

- The solver. The study ran in the layout tool, whose solution is 1.4
  times OpenROAD's on the same inputs.
- The current. The study set one activity of 0.15 on every net, at which
  the cells drew 73 mW spread over every net, and the macros at their
  stated power. Sign-off's 257.7 mW held 151.9 mW of macro clock energy,
  drawn at the macros' M4 supply pins rather than in the cell rows, so a
  drop a milliwatt of the whole block compared unlike loads.
- Setting powers by hand. With cell views loaded, ``set_pdnsim_inst_power``
  in OpenROAD added the given power to the timer's own (the common case
  drew 321 mA of the 157 mA that its powers give), so the common case reads
  no cell view.

Sign-off takes the kit's resistances and its solution is reproduced by the
project's own script in the same solver, so sign-off is not found to depart
from the kit and no item is pending. Which of the two solvers' networks is
nearer to silicon was not settled here: the layout tool's solution is over
3% on this case. That is listed as a weakness in the README and the
release notes.

4. Release 1.0's feed study (superseded)
=========================================

The table below is the feed study of route-7, release 1.0, made by
``make ir-feed`` at commit ``2105c6f`` in the layout tool, with the macros
scaled to their stated power and an activity of 0.15 on every net
(115 mW). It is superseded by the sign-off runs of section 2, and the study
was removed with release 1.1. The trials differ from route-7 in the M7
pitch alone and were not kept.

.. list-table:: Static drop by feed pattern, release 1.0 study (VDD and VSS, %)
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

The grid changes of release 1.0 and their flow figures:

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
     - in the release 1.0 sign-off

Setup and hold are the flow's own after the repair on the routed database.

5. Release 1.2: both speed grades on route-10
=============================================

Route-10 has release 1.1's grid, outline and macro places; the flow closes
the 1.6 GHz grade, and sign-off judges the same layout at each grade's
power, under the same edge feed (``signoff/cbr.feed.toml``).

.. list-table:: Power and static drop, edge feed
   :header-rows: 1

   * - Run
     - Layout, grade
     - Power (mW)
     - Macros (mW)
     - VDD
     - VSS
   * - record-9
     - route-9, 1.45 GHz
     - 109.9
     - 41.6
     - 2.23%
     - 2.24%
   * - record-10
     - route-10, 1.45 GHz
     - 110.6
     - 41.6
     - 2.32%
     - 2.64%
   * - record-10-1g6
     - route-10, 1.6 GHz
     - 121.7
     - 45.7
     - 2.55%
     - 2.91%

On route-10 the worst point of each rail is at a macro clock buffer,
``clkmacro_2`` at (196.5, 32.7) um on VDD and ``clkmacro_10`` at
(196.5, 56.7) um on VSS, half-way up the block where the straps are
farthest from both feeds. The power rose 0.6% at 1.45 GHz from route-9,
and the VSS drop 0.40 points, so the rise is local to where the tree and
repair put cells, not in the total. At 1.6 GHz the VSS margin is 0.09
points. The layout tool's solver and ``make ir-common`` were not run on
route-10.

6. Not checked
==============

Electromigration was not checked, since the kit gives no current limits.
The drop is static; no dynamic drop was computed. The block's drop is
judged with ideal sources at the strap ends; the chip's own drop up to
them is the chip's.
