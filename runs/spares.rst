===============================
Spare cells: the spares stage
===============================

This record follows the spares stage (specification, section "Spare
cells") from its first run on route-10, the release 1.2 layout, to
route-11. Each run read route-10's database (``eco.odb``) and wrote a
layout of its own; the figures are the stage's own (``spares.txt`` and
the summaries of its timing on extracted wires, setup at SS, hold at FF)
unless a sign-off run is named. Route-10 itself, timed the same way by the
routed repair: 1.45 GHz setup +74.2 ps, 1.6 GHz setup +9.6 ps, hold
+10.8 ps, no router violation.

1. Runs of the stage
====================

.. list-table:: Runs of the spares stage on route-10
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What changed
     - Result and cause
   * - spares-1
     - Groups of 18 cells on the 22 x 4 grid plus 41 groups added for
       capacity (97 in all, planned on points 2 um apart); each group's
       cells placed at its point and legalized by the placer; each flop on
       the nearest ungated leaf net, measured to the net's driver; each
       flop into the link that it lengthens least.
     - Stopped by its own capacity check: 3 points short. The legalizer took
       the cells of group 9_8, in the full channel between two register
       files, 21 um away.
   * - spares-2
     - The stage places each cell itself, widest first, in the free sites
       nearest to its group's point.
     - Capacity met. One ungated leaf net took 39 spare flops: their clock
       arrived at 400 ps with 177 ps of slew, and the shift paths into them
       missed hold by 65.3 ps; 1.6 GHz setup -0.9 ps. Four router
       violations.
   * - spares-3
     - At most 2 spare flops a leaf net, distance to the nearest register;
       past 20 um, the nearest gated register leaf net; a link whose flops
       hang on another leaf net counted as 20 um more wire.
     - 105 of 194 flops on gated leaf nets, up to 103 um away. Hold -14.4 ps,
       between spare flops chained to each other on different leaf nets;
       1.6 GHz setup +2.4 ps.
   * - spares-4
     - Links matched by the neighbours' clock arrival at FF within 5 ps,
       from route-10's extraction.
     - Hold -8.5 ps: a spare and its neighbour on different clock gates
       differ by the derates' spread (25 ps between early and late arrival
       of one flop at FF) that arrivals alone do not show; 1.6 GHz +10.6 ps.
   * - spares-5
     - Links only between design flops, preferring both flops on the
       spare's own leaf net (190 of 194 so), then the first.
     - Hold -4.1 ps at a spare in the patch library's channels. 1.6 GHz
       setup -7.9 ps: spare 42_0's flops, 65 um from their gated leaf net,
       delayed the clock of the ``patch_rows`` registers that launch the
       lanes' worst paths.
   * - spares-6
     - Macro clock nets as leaf nets, after ungated register leaf nets.
     - The library macros are clocked 7 ps later at FF than the library's
       registers, and the flops' chain links there missed hold by 6.5 ps;
       1.6 GHz setup -8.1 ps, spare 42_0 again on a far gated leaf net. Not
       kept.
   * - spares-7
     - Past 20 um, only a gated leaf net whose registers keep 80 ps of setup
       and 15 ps of hold.
     - Flops up to 184 um from their leaf net; 1.6 GHz setup -42.1 ps: the
       scan link from a lane register to a far spare put a long wire on the
       register's functional output (117 ps clock to output at 151 ps of
       slew).
   * - spares-8
     - A group whose lattice node has no design register within 20 um holds
       no flops (10 groups); the flop part of the capacity rule is judged
       where a register lies within 20 um; up to 3 spare flops a leaf net;
       a group added for capacity only where two groups fit within 3 um.
     - No flop farther than 22 um from its leaf net's nearest register.
       1.45 GHz +75.0 ps, 1.6 GHz +10.4 ps, hold -0.7 ps at one link in the
       library's channel that matched neither neighbour's leaf net.
   * - spares-9
     - A spare's own links stay open to the next spare, so that a second
       spare on a leaf net follows the first.
     - Every link on the spare's leaf net. Hold +7.5 ps, 1.6 GHz +10.4 ps.
       Four router violations on M4 at a register file's pin: the stage
       routed without the pin column obstructions of the routing stage.
   * - route-11
     - Capacity planned and checked at points 1 um apart (the 2 um points
       missed the 1.9 um strip of rows between the two queue macros, which
       the floorplan check then found short); the pin column obstructions
       during the stage's routing (``flow/pin_columns.tcl``).
     - 103 groups, no router violation: 1.45 GHz +74.8 ps, 1.6 GHz
       +10.2 ps, hold +7.7 ps. Kept.

After route-11's first whole sign-off run (section 3) left 55 spare flops
behind stage clock gates undecided in sign-off's equivalence check, two more
runs tried to clock every spare flop from the ungated branch. Neither was
kept; section 4 gives the runs that led to route-12, which replaces
route-11.

.. list-table:: Runs with every spare flop on the ungated branch
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What changed
     - Result and cause
   * - spares-10
     - Spare flops only on ungated register leaf nets within 20 um (up to
       12 a net); a group holds flops only where such a net has room, and
       the flop part of the capacity rule is judged within 10 um of a
       register of an ungated leaf net.
     - Stopped in the plan: in the west of the lanes one ungated leaf net of
       14 registers serves an area about 60 um wide, and no free node near
       (276, 44) um could take flops once it was full. East of about
       x = 290 um the ungated branch has two leaf nets of one register each,
       so the lanes and the library would carry no spare flop.
   * - spares-11
     - As route-11, but a flop with no ungated leaf net in reach takes the
       nearest ungated leaf net that carries a spare flop already (at most
       two far ones a net) and follows that spare in its chain, so that its
       long scan wire loads no output of the design.
     - 74 flops on far leaf nets, up to 349 um from the net's nearest
       register: clock wires of that length would break the tree's slew and
       move the registers of 50 leaf nets. Stopped before routing.

2. Route-11
===========

From ``spares.txt`` of route-11: the rows outside the keep-outs hold
26,109 um2 (65 groups at one per 400 um2); the grid keeps 56 of its 88
points; 47 groups are added for capacity; 103 groups, 1,834 cells,
236.0 um2 of cells. The farthest cell lies 11.8 um from its group's point.
Of the 186 spare flops, 105 hang on ungated leaf nets and 81 on gated ones,
97 leaf nets carry up to 3 spare flops each, and the farthest flop is
22.2 um from its leaf net's nearest register; 184 flops split a link whose
two flops hang on their leaf net, 2 one whose first flop does. 613 nets are
new or changed, of which 324 had wires to remake. At every one of 26,109
points 1 um apart the groups within 30 um hold at least 4 flops (at the
25,009 points with a register within 20 um), 8 AOI22, 8 inverters, 4 NAND2
and 4 NOR2: the rule is met with nothing to spare.

The floorplan check passes on route-11 (``make check-final``), and fails on
each of the five faults that ``make test-spares`` plants.

3. Sign-off of route-11 at both grades
======================================

Runs route11-cbr and route11-1g6: ``signoff run signoff/cbr.toml`` and
``signoff run signoff/cbr_1g6.toml`` on route-11, one after the other
(``runs/signoff-route-11.txt``). Each passed 28 checks, the record among
them (within 2% of route-10's recorded figures), and failed one:
``equiv`` left the next state of 55 spare flops undecided, those behind a
stage clock gate that no register of the synthesized netlist matches. The
rows ``cbr:equiv:registers`` and ``cbr_1g6:equiv:registers`` in
``signoff/pending`` hold it open, with the own checks that stand in
(specification, section 14.3). Every other bar of release 1.2 holds.

.. list-table:: Route-10 (runs record-10, record-10-1g6) against route-11 (runs route11-cbr, route11-1g6)
   :header-rows: 1

   * - Figure
     - Route-10
     - Route-11
   * - 1.45 GHz setup, func, SS / TT / FF
     - +79.0 / not recorded / not recorded
     - +80.6 / +170.5 / +213.9 ps
   * - 1.6 GHz setup, func, SS / TT / FF
     - +14.4 / not recorded / not recorded
     - +16.0 / +105.9 / +149.3 ps
   * - Hold, func, SS / TT / FF (both grades)
     - worst +9.2 ps
     - +27.3 / +17.1 / +7.1 ps, worst at ``u_patch.library_enable[0]`` into
       a library macro's ``ce_in``
   * - Setup and hold, shift, SS / FF
     - not recorded
     - +2,661.0 / +2,815.3 ps setup; +27.3 / +9.3 ps hold
   * - Power at TT on the workload, 1.45 / 1.6 GHz
     - 110.6 / 121.7 mW
     - 111.0 / 122.2 mW (41.6 / 45.7 mW in the macros)
   * - Static drop, 1.45 GHz, VDD / VSS
     - 2.32% / 2.64%
     - 2.32% / 2.61%, worst at clkmacro_2 (196.5, 32.7) and clkmacro_10
       (196.5, 56.7) um
   * - Static drop, 1.6 GHz, VDD / VSS
     - 2.55% / 2.91%
     - 2.56% / 2.88%, at the same points
   * - SLVT share (``make check-slvt``)
     - 7.58% of 95,898 logic cells
     - 7.43% of 97,732 logic cells
   * - Instances; synthesized cells
     - 95,920; 72,605
     - 97,754 (1,834 spares); 72,605
   * - Cell area; utilization (sign-off's, macros and taps included)
     - 14,287.3 um2; not recorded
     - 14,523.3 um2; 66.0%
   * - Router DRC, deck DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Route-10's hold (+9.2 ps) and its worst setup at TT and FF are from the
records of release 1.2, which give the worst of each check only. The
group at the drop's hot spot near (196.5, 56.7) um did not need to move:
the VSS drop there fell by 0.03 points at each grade, since the spares add
leakage and clock load only.

4. Route-12: runs of gated spare flops that end on the ungated branch
=====================================================================

Section 3's sign-off run left undecided exactly the gated spare flops whose
scan output fed a design register (55 of 56); the 25 gated spare flops that
fed another spare flop were all decided (``build/signoff/cbr/equiv/points.txt``
of run route11-cbr, read against route-11's netlist). In functional mode a
spare flop that feeds only spares reaches no compared point, and one on the
ungated branch has next state 0. Route-12 keeps route-11's plan and
placement and changes only the clocks and links of those spare flops. Each
run below read route-10's database (``eco.odb``); figures are the stage's
own (setup at SS, hold at FF on extracted wires).

.. list-table:: Runs of the spares stage towards route-12
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What changed
     - Result and cause
   * - spares-12
     - Every spare flop that route-11 hangs behind a gate moves to the
       nearest leaf net of the ungated branch within 60 um, clock-gate input
       nets included (38 such nets), at most 8 and then 16 spare flops a net.
     - Stopped in the plan: no such net with room near (309.2, 0.9) um at 8
       a net, nor near (325.2, 87.1) um at 16; the lanes' gates hang on six
       nets.
   * - spares-13
     - Only the 56 gated spare flops that feed a design register move (up
       to 8 a clock-gate net, 2 a macro's clock net, 3 a register leaf net,
       within 60 um); delay cells (BUFx2) before the next scan input until
       its hold slack at FF, before routing, reaches 15 ps.
     - 279 delay cells. Hold -42.6 ps (SS) / -28.1 ps (FF), setup +69.1 ps,
       1.6 GHz +4.5 ps: the added clock wire delayed the gates' inputs by up
       to 35 ps (``u_patch.g_stage[2]``'s gate 165.1 to 199.6 ps at FF), and
       the paths into the moved spares missed hold.
   * - spares-14
     - Runs: a tail of gated spares that would feed a design register joins
       the nearest run end within 30 um (at most 8 a run) and its old link
       closes; else its last spare ends a new run on a far ungated leaf (at
       most 3 a clock-gate net, 1 a macro's); delay cells into and out of
       each run end, target 25 ps.
     - 16 run ends, 40 tails moved, 106 delay cells. Hold -6.6 ps between
       spare flops of a run on different leaf nets.
   * - spares-15
     - Delay cells before the scan input of every spare flop of a run.
     - 186 delay cells; hold +2.3 ps at ``u_patch.g_lib[0]``'s ``ce_in``:
       a run end on the macro's clock net ``clkmacro_21_clock`` loaded it
       with 34 fF (45.6 ps in its buffer at SS).
   * - spares-16
     - No macro clock nets for run ends (their limit was not applied when
       no spare hung on the net yet, now mended); delay cells named
       ``scan_delay*``.
     - 16 run ends, 40 tails moved, 185 delay cells on 77 shift paths:
       +74.3 ps, 1.6 GHz +9.7 ps, hold +6.0 ps; sign-off's equivalence
       check passed (``--only equiv``). Its whole sign-off run failed
       ``clocks``: 86.1 ps of slew at TT (limit 60 ps) at three run ends,
       two on ``clknet_leaf_0_clk`` and one on ``clknet_leaf_28_clk``, nets
       that also drive tree buffers.
   * - spares-17
     - Run ends only on leaf nets that drive no tree buffer, at most 3 and
       then 6 spare flops a clock-gate net.
     - Stopped in the plan: no such net with room within 60 um of
       (295.5, 77.4) um, at the top of the lanes.
   * - route-12
     - A tail joins a run end within 45 um, up to 12 spare flops a run;
       far reach 70 um; at most 6 spare flops a clock-gate net.
     - 11 run ends, 45 tails moved, 139 delay cells on 82 shift paths, no
       overflow, no router violation: 1.45 GHz +74.7 ps, 1.6 GHz
       +10.1 ps, hold +8.3 ps (func and shift). Kept.

From ``spares.txt`` of route-12: 103 groups and 1,834 spare cells as in
route-11; 116 spare flops on the ungated branch (105 on register leaf nets
within 22.2 um, 11 run ends on leaf nets that drive no tree buffer, up to
67.3 um away: 9 on nets that feed clock gates, 2 on register leaf nets), 70
behind gates, each feeding only spare flops; 756 nets new or changed, 320
with wires to remake; 97,893 instances, 14,533.4 um2 of cells. The
floorplan check passes on route-12, and fails on each of the six faults of
``make test-spares``.

5. Sign-off of route-12 at both grades
======================================

Runs release-cbr and release-1g6: ``signoff run signoff/cbr.toml --release``
and ``signoff run signoff/cbr_1g6.toml --release``, made by ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of the release commit, whose
build gave route-12's DEF byte for byte as in the working build (sha256
``148d8cec``). Both gave SIGNOFF PASS, 29 checks passed, the record among
them, with nothing pending and release true (``runs/signoff-release-1.4.txt``).

.. list-table:: Route-11 (runs route11-cbr, route11-1g6) against route-12 (runs release-cbr, release-1g6)
   :header-rows: 1

   * - Figure
     - Route-11
     - Route-12
   * - 1.45 GHz setup, func, SS / TT / FF
     - +80.6 / +170.5 / +213.9 ps
     - +80.2 / +170.6 / +213.9 ps
   * - 1.6 GHz setup, func, SS / TT / FF
     - +16.0 / +105.9 / +149.3 ps
     - +15.6 / +106.0 / +149.3 ps
   * - Hold, func and shift, SS / TT / FF (both grades)
     - +27.3 / +17.1 / +7.1 ps
     - +24.2 / +13.8 / +7.7 ps; at TT and FF the shift path from spare
       flop ``spare_38_7_sdf0`` into ``u_patch.library_enable[0]``, at SS a
       lane register's into ``u_patch.read_upper``
   * - Setup, shift, SS / TT / FF
     - +2,661.0 / not recorded / +2,815.3 ps
     - +2,660.6 / +2,761.3 / +2,815.2 ps
   * - Power at TT on the workload, 1.45 / 1.6 GHz
     - 111.0 / 122.2 mW (41.6 / 45.7 mW in the macros)
     - 111.0 / 122.2 mW (41.6 / 45.7 mW in the macros)
   * - Static drop, 1.45 GHz, VDD / VSS
     - 2.32% / 2.61%
     - 2.32% / 2.61%, worst at clkmacro_2 (196.5, 32.7) and clkmacro_10
       (196.5, 56.7) um
   * - Static drop, 1.6 GHz, VDD / VSS
     - 2.56% / 2.88%
     - 2.56% / 2.88%, at the same points
   * - SLVT share (``make check-slvt``)
     - 7.43% of 97,732 logic cells
     - 7.42% of 97,871 logic cells
   * - Instances; synthesized cells
     - 97,754 (1,834 spares); 72,605
     - 97,893 (1,834 spares, 139 delay cells); 72,605
   * - Cell area; utilization (sign-off's)
     - 14,523.3 um2; 66.0%
     - 14,533.4 um2; 66.0%
   * - Router DRC, deck DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Equivalence (``equiv``)
     - 55 spare flops undecided (open)
     - pass, every register decided

The scan shift simulation through all 16 chains, the reset check, the layer
check, the own equivalence check and the floorplan check passed on route-12
in the same ``make signoff``.
