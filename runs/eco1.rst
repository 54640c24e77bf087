======================================================
Engineering change 1: the ECO stage on route-11 and 12
======================================================

This record follows engineering change 1 (specification, section 15) from
its first plan to the ECO layout. Every run of sections 2 to 5 read
route-11, the first release 1.3 database (``build/cbr/final.odb`` and its DEF), and wrote a layout of its
own under ``build/cbr_eco1``; no cell was added, removed, moved or resized
in any of them; section 6 gives the runs on route-12, which replaced
route-11 as the tape-out database. The figures are the stage's own (``eco1_summary.txt`` and
``eco1_1g6_summary.txt``: setup at SS, hold at FF, on extracted wires)
unless a sign-off run is named. Route-11 timed the same way by the spares
stage: 1.45 GHz setup +74.8 ps, 1.6 GHz setup +10.2 ps, hold +7.7 ps.

1. Method
=========

The patched RTL goes through the project's synthesis (``eco1-synth``); that
netlist is sign-off's functional reference. Random-simulation signatures of
every net, with registers, macro outputs and ports as shared inputs and
``scan_en`` held low, compare the next state of each register of the patched
netlist with route-11's netlist: the eight registers of ``u_detect.threshold``
changed, and ``u_input.own_threshold`` and ``u_input.own_threshold_high[1:0]``
are new. The patch touches ``cbr_input`` alone, so that module is also
synthesized alone; its ports are the points where the change can enter the
layout.

For each changed register the plan searches the inputs of its own D logic,
three levels deep, for one that, driven by an output of the patched module,
gives the new next state while every other register, macro pin and port
that the gate reaches keeps its function. Each detector threshold register
is so rectified at an input of its hold multiplexer, by
``u_input.hdr_threshold[i]``, and the base multiplexers stay in use. The
logic of those module outputs and of the three new registers' next states
is cut wherever a route-11 net carries the same function or its complement,
and only nets that lie on the remade masks (M1 to M4, V1 to V3), that no
rectified gate drives and whose slew is under 120 ps may be tapped. The rest
is mapped by synthesis onto the spare kinds that each group holds at least
twice (AOI22x1, INVx2, NAND2x1, NOR2x1, and BUFx4, which the mapper needs),
with each input at its tap's arrival on route-11 and each output at its
required time less 120 ps, at most four loads a net.

New registers take spare flops on ungated leaf nets whose D and output nets
lie on the remade masks, halfway between what feeds them and the gates that
the change drives. Each mapped gate takes the nearest free spare of its kind
to its relaxed place, the latest gates first, from groups whose tie net lies
on the remade masks.

The layout stage (``flow/eco1.tcl``) makes the connections, keeps the dont
touch of the spares it edits, and leaves a displaced gate in place with its
output net unloaded. A changed net that gained pins, or that lies on the
remade masks, loses its wires and is routed again; a net on the frozen
masks that only lost pins keeps them, and ``scripts/eco_def trim`` takes off
its dangling branches on M1 to M3 and the vias up to V3, leaving each via's
enclosure where a held wire needs it. Routing follows sign-off's closing
notes on ECOs: a scratch session reads the patched DEF, turns every other
routed net into special wiring of the same shapes, routes the changed nets
on M2 to M4 and writes DEF, and only those nets' wiring is spliced back.

2. Runs
=======

.. list-table:: Runs of the ECO stage on route-11
   :header-rows: 1
   :widths: 10 48 42

   * - Run
     - What changed
     - Result and cause
   * - eco1-1
     - Cone of the flat patched netlist from each changed register's D pin,
       mapped for area onto all spare kinds, each tap at its first base net.
     - The connections stopped at the edit: the D nets of the eight
       threshold registers run on M5 to M7, so routing them anew would remake
       frozen masks. Trimming them instead left lone V4 enclosures (9
       minimum-area violations), and a spare's pins under the M2 of a tie
       net on M5 had no access point. With trimming kept to M1 to M3,
       enclosure patches and spares only from groups whose tie net is low,
       it routed with no violation: 39 gates (16 NAND2), setup -100.2 ps and
       -164.8 ps. A header enable net took 10 new loads at 236 ps of slew.
   * - eco1-2
     - Mapping under the layout's arrival times, each input pin on the
       nearest of the equal base nets, at most three new loads on each.
     - Setup -265.9 ps and -330.5 ps. The nearest copy of the enable was an
       INVx8 net with 71 loads, and the NAND2s spread over eight groups.
   * - eco1-3
     - Rectification at the hold multiplexers' inputs from the patched
       module's ports; only spare kinds that a group holds twice.
     - 22 gates (11 AOI22, 11 INVx2); setup -205.1 ps and -269.7 ps. The
       new flag register sat on a spare flop 40 um west, at group 5_5.
   * - eco1-4
     - New registers placed between their inputs and the rectified gates.
     - +41.0 ps and -23.6 ps: the flag drove ten loads (178 ps) and its
       inverter nine.
   * - eco1-5
     - At most four loads a mapped net.
     - +74.9 ps and +10.3 ps, but sign-off's equivalence found loops and
       five threshold registers unequal: the new logic tapped the outputs
       of the rectified inverters themselves.
   * - eco1-6
     - No tap on a net that a rectified gate drives.
     - -1.2 ps and -65.8 ps: 19 inverters, and one mux inverter took a
       spare at group 5_7.
   * - eco1-7
     - Inputs that take the module output as it is before inverted ones,
       the deepest first.
     - +17.5 ps and -47.1 ps: the new registers' hold gates took AOI22s at
       group 5_5, since the multiplexers had taken the near ones.
   * - eco1-8
     - The latest gates take the nearest spares first.
     - +72.2 ps and +7.6 ps. Whole sign-off run eco1-full-1 failed only
       ``electrical``: 19 pins of the header enable net (an INVx1 with 16
       loads) at 326.4 ps of slew against 320 ps, after three new loads.
   * - eco1-9
     - No new load on a base net already over 120 ps of slew; its
       complement through a spare inverter serves instead.
     - The ECO layout: +74.9 ps and +10.3 ps, hold +7.7 ps, no router
       violation. Sign-off: section 4.

3. The ECO layout
=================

The change uses 33 spare cells in 7 groups: 30 gates (11 AOI22x1,
19 INVx2) and 3 spare flops. One gate of route-11 is displaced (``_091945_``,
an INVx1 of the stream threshold, whose output net is left without loads),
and one tap is an existing inverter's output in place of a mapped one. The
stage's record (``eco1_edit.txt``, ``eco1_nets.tsv``) gives every connection,
each changed net with its layers and the spares by group.

.. list-table:: Spare cells used by group (group column_row)
   :header-rows: 1

   * - Group
     - Cells
     - Role
   * - 9_4
     - 2 AOI22x1, 4 INVx2, 1 SDFHx1
     - ``own_threshold_high[0]``, its hold gate, threshold select
   * - 9_5
     - 4 AOI22x1, 4 INVx2, 1 SDFHx1
     - ``own_threshold``, hold gates, flag buffers
   * - 9_6
     - 4 AOI22x1, 4 INVx2, 1 SDFHx1
     - ``own_threshold_high[1]``, threshold selects
   * - 12_6
     - 1 AOI22x1, 2 INVx2
     - Threshold select near the detector
   * - 12_5, 5_5, 5_7
     - 2, 2 and 1 INVx2
     - Inverters of the flag and of taps

The table below gives the nets that the change touches.

.. list-table:: Changed nets
   :header-rows: 1

   * - Nets
     - Count
     - Layers of their wires in the ECO layout
   * - New nets of the change
     - 30
     - M1 (via enclosures at pins) to M4, V1 to V3
   * - Existing nets routed anew (taps, tie nets, spare flop outputs,
       rectified inputs)
     - 29
     - M1 to M4 and V1 to V3, or M1 to M3 and V1 to V2; one left with its
       driver alone (the displaced gate's output)
   * - Existing net trimmed (``_036075_``)
     - 1
     - Keeps its wires on M1 to M5 and V1 to V4, but for its dangling
       branches on M1 to M3 and V1 to V3, which were taken off

Compared shape by shape with route-11's GDS (``scripts/gds_layers``, the
hand-off set's ``cbr_eco1_masks.tsv``), the ECO layout differs on M2, V1, V2,
M3, V3 and M4 alone, six of the seven masks that may be remade; M1, the base
layers and M5 to M7 with V4 to V6 are unchanged.

4. Timing before and after
==========================

The table below compares route-11 with the ECO layout in the layout tool's
timing on extracted wires.

.. list-table:: Route-11 and the ECO layout, the stage's timing
   :header-rows: 1

   * - Figure
     - Route-11
     - ECO 1
   * - 1.45 GHz setup, SS
     - +74.8 ps
     - +74.9 ps
   * - 1.6 GHz setup, SS
     - +10.2 ps
     - +10.3 ps
   * - Hold, FF (both grades)
     - +7.7 ps
     - +7.7 ps
   * - Shift hold at the scan inputs, FF
     - +10.2 ps
     - +10.2 ps
   * - Instances, cell area
     - 97,754, 14,523.3 um2
     - 97,754, 14,523.3 um2

Sign-off's whole runs of the ECO layout, eco1-full-2 (``cbr_eco1``) and
eco1-1g6 (``cbr_eco1_1g6``), beside route-11's runs of release 1.3
(route11-cbr, route11-1g6), are compared below; excerpts are in
``signoff-eco1.txt``.

.. list-table:: Route-11 and the ECO layout, sign-off
   :header-rows: 1

   * - Figure
     - Route-11, 1.45 GHz
     - ECO 1, 1.45 GHz
     - Route-11, 1.6 GHz
     - ECO 1, 1.6 GHz
   * - Setup, worst of both modes
     - +80.6 ps
     - +80.3 ps
     - +16.0 ps
     - +15.7 ps
   * - Hold, worst of both modes
     - +7.1 ps
     - +7.1 ps
     - +7.1 ps
     - +7.1 ps
   * - Power on the workload (macros)
     - 111.0 mW (41.6)
     - 111.0 mW (41.6)
     - 122.2 mW (45.7)
     - 122.2 mW (45.7)
   * - Static drop, VDD / VSS
     - 2.32% / 2.61%
     - 2.32% / 2.61%
     - 2.56% / 2.88%
     - 2.56% / 2.88%
   * - Frozen items, cells added, removed, resized, moved
     - n/a
     - 12 of 12; 0, 0, 0, 0
     - n/a
     - 12 of 12; 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - n/a
     - 60
     - n/a
     - 60
   * - Tile interval, pop to write
     - 262.89, 13 cycles
     - 262.89, 13 cycles
     - 262.89, 13 cycles
     - 262.89, 13 cycles
   * - Verdict
     - OPEN (equiv)
     - OPEN (equiv), 28 passed
     - OPEN (equiv)
     - OPEN (equiv), 28 passed

Both ECO runs pass every check but ``equiv``, whose ``registers`` item
leaves the same 55 unused spare flops behind stage clock gates undecided as
on route-11; the three spare flops that hold the new registers and every
other register are proved equal to the patched RTL. The rows
``cbr_eco1:equiv:registers`` and ``cbr_eco1_1g6:equiv:registers`` of
``signoff/pending`` hold the item open with a reason that starts
``tool:``. The project's own check (``make eco1-check-equivalence``) proves
the ECO netlist equal to the patched RTL in about 25 s. The change's own
paths (``eco1_own_paths.txt``, 11 endpoints) have +85.4 ps of setup at
1.6 GHz and +64.9 ps of hold.

5. Not done
===========

The wire margin of the mapping (120 ps) and the slew rule for taps (120 ps)
were set from these runs, not derived. The ECO netlist is simulated by
sign-off's gate simulation alone (24 items passed in each run). ``make
signoff`` was not run from a clean checkout of the release commit.

6. The ECO on route-12
======================

Route-12 replaces route-11 as the tape-out database (``runs/spares.rst``,
section 4): the same groups and spare cells in the same places, 56 spare
flops' clocks and links changed and 139 delay cells added on the spares'
shift paths. The ECO stage ran again on it with the patches unchanged;
the first two runs below read spares-16, the candidate for route-12 that
failed sign-off's clock slew limit (``runs/spares.rst``, section 4), the
last route-12 itself. The figures are the stage's own, as in section 2;
spares-16 timed by the spares stage: +74.3 ps at 1.45 GHz, +9.7 ps at
1.6 GHz, hold +6.0 ps; route-12: +74.7 ps, +10.1 ps, hold +8.3 ps.

.. list-table:: Runs of the ECO stage on route-12
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What changed
     - Result and cause
   * - eco1-10
     - The rules of eco1-9 on spares-16.
     - The mapping, with route-12's arrival times, took 5 BUFx4 and 15
       INVx2 in place of 19 INVx2. 1.45 GHz +61.8 ps, 1.6 GHz -2.8 ps from
       ``u_input.beat_data[5]`` into the detector: the inverter on that
       tap took a spare at group 5_7, 33 um away, since the gates placed
       before it had taken the near ones, and the tap's net grew from 10.9
       to 109.8 um of wire (207 ps of slew at the flop's output).
   * - eco1-11
     - The gates that read a base net take their spares first, then the
       latest gates: a tap's wire loads a net of the design and slows the
       design's own paths.
     - +74.5 ps and +9.9 ps, hold +6.0 ps; the new registers' own paths
       +101.2 ps and +36.6 ps, hold +51.7 ps; the tap's net 26.1 um; no
       router violation.
   * - eco1-12
     - The rules of eco1-11 on route-12.
     - The ECO 1 layout: +74.7 ps and +10.1 ps, hold +8.3 ps, as route-12;
       the new registers' own paths +104.2 ps and +39.6 ps, hold +51.6 ps;
       the same mapping and spares as eco1-11, the tap's net 26.1 um; no
       router violation.

The change on route-12 uses 34 spare cells in 6 groups: 31 gates (11
AOI22x1, 15 INVx2, 5 BUFx4) and the same 3 spare flops as on route-11
(``spare_9_4_sdf0``, ``spare_9_5_sdf0``, ``spare_9_6_sdf0``, each on an
ungated leaf net). The same gate ``_091945_`` is displaced and the same net
``_036075_`` trimmed; 59 nets are routed anew, 60 changed in all.

.. list-table:: Spare cells used by group on route-12 (group column_row)
   :header-rows: 1

   * - Group
     - Cells
   * - 9_4
     - 2 AOI22x1, 1 BUFx4, 4 INVx2, 1 SDFHx1
   * - 9_5
     - 4 AOI22x1, 1 BUFx4, 4 INVx2, 1 SDFHx1
   * - 9_6
     - 4 AOI22x1, 1 BUFx4, 4 INVx2, 1 SDFHx1
   * - 12_5
     - 1 BUFx4, 1 INVx2
   * - 12_6
     - 1 AOI22x1, 1 BUFx4
   * - 5_5
     - 2 INVx2

Sign-off of the ECO 1 layout on route-12: runs release-eco1 and
release-eco1-1g6 (``runs/signoff-release-1.4.txt``), from the clean
checkout of the release commit, both SIGNOFF PASS with release true and
nothing open: setup +79.7 ps and +15.1 ps, hold +7.7 ps, power 111.0 and 122.2 mW, static drop
2.32% / 2.61% and 2.56% / 2.88% (VDD / VSS), the frozen items and no cell added,
removed, resized or moved, 60 nets rerouted, tile interval 262.89 cycles
and pop to write 13. Route-12 itself gives +80.2 ps and +15.6 ps (release-cbr,
release-1g6).
