==========================================================
The derivative ``cbr_short``: the ECO 1 revision in a slot
==========================================================

The derivative is a new layout of the ECO 1 revision in the nine-renderer
chip's slot of exactly 396.000 x 89.100 um (specification, section 16).
Its stages are the base's with ``flow/short_settings.tcl`` sourced last and
its own folder, ``build/cbr_short`` (``make short-layout``). This record
gives each run: what changed, the cause read from the reports, and the
figures. Runs named ``short-N`` were whole flows into ``build/cbr_short``;
trials of one stage ran on a copy of a run's database in a folder of their
own, with a settings file that sources the derivative's and changes the
item named. Flow figures (setup and hold at SS and FF with the scan flops,
clock gates, OCV derates and uncertainties of ``constraints/cbr_func.sdc``)
are the stage summaries'; the drop is sign-off's own solver.

1. Runs
=======

short-1: the first floorplan
----------------------------

- Regions from route-12's placed densities, all of the length out of the
  lanes (116.68 um), the input unit (52.00) and the clock entry (11.67);
  the bank block (130.61) and the patch library (79.62) as the base's. The
  base's grid.
- The floorplan tool snapped the core's west edge from 2.709 um to the
  site grid at 2.754 um and made 7,232 sites a row, one short of the slot's
  7,233 (the tool's messages are in ``tools/README.rst``). Fix, from short-2 on: the floorplan stage makes the
  326 rows again at 2.709 um with 7,233 sites, sets the core to them and
  moves every layer's tracks east by the 0.009 um that the edge stands off
  the grid.
- Placed: setup -16.8 ps at the placement estimate. Global route: no
  overflow, setup +44.1 ps, hold +10.0 ps. Detailed routing ended, and
  filler placement stopped on rows outside the snapped core, the cause
  fixed above.

short-2: the slot's rows
------------------------

- As short-1, with the rows, core and tracks of the fix.
- Placed utilization 68.92% (the plan's estimate: 69.3%). Placed density
  by region (cells by centre over each region's rows less the macros and
  their halo): entry 34.5%, input 61.5%, bank 68.6%, lanes 59.9%, library
  43.6%; the placer spread the lanes' cells into the patch library's
  channels. After the routed repair: 36.7, 67.0, 87.2, 63.5 and 56.3%.
- Routed: setup +39.2 ps, hold +7.7 ps, no router violation; routed repair
  +39.2 and +10.0 ps, 97,060 instances before spares. 936 hold buffers lie
  on the north input paths after the clock tree.
- Drop at the base's grid, ``signoff run signoff/cbr_short.toml --only
  power,ir`` on the routed repair's layout (no spares yet): 110.6 mW,
  VDD 2.25% at ``clkmacro_4`` (121.0, 31.6) um, VSS 2.19% at
  ``hold48856`` (88.9, 56.7) um. The plan's estimate for this grid was
  3.07%. The same run on the placed layout stopped: sign-off extracts the
  routed wires, and a placed layout has none ("extraction found no routed
  net"), so the grid was judged on routed layouts.
- The spares stage stopped: no lattice node within 27 um of (76.2, 88.0)
  um had free rows for a group. That is the north end of the bank block's
  first channel, 92.7% full between y = 60 and 88.5 um (route-12's same
  box: 46.8%); the north input capture registers, 98 um2 of hold buffers
  and the bank's own logic fill it. The ``in_*`` pins stand over the input
  unit and the channels' north ends, since the macros along the north edge
  are closed to pins.

short-grid2: M5 at half the pitch
---------------------------------

- short-2 with M5 straps at a 2.7 um pitch (the base's 5.4 um), M6 and M7
  unchanged, in ``build/cbr_short_grid2``.
- Routed: setup +48.2 ps, hold +5.5 ps, no router violation; routed repair
  +48.2 and +10.8 ps.
- Drop, the same sign-off run: 110.0 mW, VDD 1.74% at ``clkmacro_16``
  (109.1, 57.0) um, VSS 1.64% at ``clkmacro_15`` (141.9, 56.7) um: 0.51 and
  0.55 points below the base's grid. The worst points moved from the
  channel's cells to macro clock buffers at mid-height, where the M7 straps
  are farthest from both feeds. Kept from short-4 on.
- The spares stage stopped at the same point as short-2's.

short-3: wider bank channels, and the capture registers' clock
----------------------------------------------------------------

- Regions: input 50.00 um, bank 136.61 (1.5 um more in each channel),
  lanes 112.68. The base's grid.
- The north input capture registers of each leaf net moved to BUFx4
  buffers of their own (at most twelve registers each) fed from the net
  that feeds the leaf buffer, to clock them a part of a stage earlier.
  They came out up to 19 ps after the mean at SS instead, most of them later than before: a BUFx4 with
  twelve loads is slower than the BUFx8 leaf buffer with forty, and the
  hold buffers on the north input paths rose to 1,082.
- Routed repair: no router violation. The spares stage stopped near the
  first channel's north end again, (88.2, 88.0) um.

Trials of the clock tree stage on short-3's placement (section 3):

.. list-table:: North input capture registers against the mean arrival
   :header-rows: 1

   * - Trial
     - Capture buffers
     - SS (ps)
     - FF (ps)
     - Hold buffers on north input paths
   * - short-1 (none)
     - the tree's leaves
     - -6 to +8
     - -5 to +11
     - 936 (short-2)
   * - short-3
     - BUFx4, 12 loads, beside the leaf buffer
     - -5 to +19
     - -4 to +12
     - 1,082
   * - cts-a
     - BUFx12, 8 loads, beside the leaf buffer
     - -9 to +44
     - -3 to +29
     - 1,631
   * - cts-b
     - BUFx12, 12 loads, beside the leaf buffer
     - -8 to +29
     - -3 to +21
     - 1,187
   * - cts-c
     - BUFx4, 12 loads, a stage up
     - -47 to -16
     - -18 to +1
     - 582
   * - cts-d
     - as cts-c, a buffer beyond -28 ps moved back a stage
     - -58 to +28
     - -33 to +23
     - not counted
   * - cts-e
     - none, hold repair margin 3 ps
     - not measured
     - not measured
     - 662

Trials of the spares stage on short-3's routed layout: with groups on a
lattice of a quarter of the grid's pitch it stopped at the first channel's
north end; with that and room for one group near a node instead of two, at
the second channel's, (108.2, 83.0) um; with room for half a group, at
(108.2, 87.0) um. The second channel's north 27 um were 85 to 92% full,
146.5 um2 of them hold buffers.

short-4: the bank channels at 20.06 um
--------------------------------------

- Regions: input 48.00 um, bank 142.61 (3 um more in each channel than the
  base's), lanes 108.68 (planned at 71.1%). M5 at 2.7 um. Spare groups
  added for capacity on the quarter-pitch lattice, where the rows near a
  node hold one group.
- Placed density by region: entry 37.0%, input 59.3%, bank 66.6%, lanes
  61.2%, library 35.0%. Placed setup -28.8 ps; after the clock tree
  +51.5 ps, hold +9.9 ps. Global route: no overflow, setup +27.2 ps.
  Routed: +46.0 ps, hold +2.4 ps, 72 router violations on M5, M6, V5 and V6
  over the first channel's east macro; the routed repair's routing left
  none, +46.1 and +10.0 ps.
- The spares stage placed 89 groups (44 at the grid's points, 45 for
  capacity), and stopped where it ends runs of gated spare flops: no
  ungated leaf net with room lay within 70 um of a spare flop at (332.9,
  86.5) um, in the patch library's channels. The derivative has 97 ungated
  register leaf nets and 8 leaf nets of clock gates; the base has 109 and
  25.
- short-h5, the same with a hold repair margin of 5 ps, in a folder of its
  own: 621 hold buffers on the north input paths, routed +67.0 and +4.6 ps,
  and the same stop in the spares stage.
- Trial of the spares stage on short-4's repaired layout with runs ending
  within 100 um: every spare check passed; the farthest run end is 99.7 um
  from its leaf net's nearest register, and the final layout routed with
  no router violation, +44.2 and +8.6 ps.

short-5: runs ending within 100 um
-----------------------------------

- short-4 with runs of gated spare flops ending within 100 um: 89 groups,
  1,588 spare cells (164 flops, 63 behind clock gates), 9 run ends, 50
  tails moved into runs, 156 delay cells on 69 shift paths; final layout
  +44.2 ps, hold +8.6 ps, no router violation, 96,749 instances; routed
  utilization 73.86%. Every own check passed (``make short-checks``).
- Sign-off (``short5-signoff``, ``signoff run signoff/cbr_short.toml``):
  SIGNOFF FAIL on two checks and the record. Setup +50.0 ps and hold
  +7.4 ps, 109.8 mW, VDD 1.52% at ``clkmacro_3`` (159.3, 32.7) um, VSS
  1.58% at ``clkbuf_0__018296_`` (143.9, 35.1) um, tile interval 262.89
  cycles, pop to write 13.

  - ``clocks``: 73.8 ps of clock slew at TT on ``spare_68_15_sdf1/CLK``,
    four pins over 60 ps: the run ends 99.7 um from their leaf net, and the
    wire alone carried the clock that far.
  - ``electrical``: 0.3285 ns of slew at SS on 40 scan enable pins of
    ``u_input.skid_data``, over 0.32 ns: a BUFx2 drove 35 loads, and the
    spares stage put four spare flops' scan enables on the same net.
  - ``record``: the run was not made with ``--record``.

short-6 and short-7: the fixes
------------------------------

- short-6 (``build/cbr_short_s6``): the routed repair mends slews with 20%
  to spare. It changed one instance (95,006 before spares).
- Trial of the spares stage on short-6 with a BUFx4 beside the leaf net's
  nearest sink for a run end beyond 70 um (one run end): the same layout
  as short-5 elsewhere, and sign-off's ``electrical`` alone
  (``--only clocks,electrical``) still failed, 0.3266 ns on the same 40
  scan enable pins. The functional constraints hold the scan enable at 0,
  and the timer repairs no slew on a constant net.
- Trial of the routed repair on short-6's routed layout with the case on
  the scan enable lifted during the slew repair: it found 9 slews within
  the margin, resized 9 cells and put in 6 buffers (the 35-load net is now
  driven by a BUFx3 beside its loads), then the spares stage as above.
- short-7 (``build/cbr_short``): the flow with both fixes, byte for byte
  the trial's final layout (section 2).

2. Short-7 against route-12
===========================

Sign-off's figures are from run short7-signoff of short-7 (SIGNOFF PASS,
28 passed, ``signoff-short-7.txt``) and from release-cbr of route-12
(``signoff-release-1.4.txt``), both at 1.45 GHz. The placed figures are
the layout tool's on each ``place.def``; route-12's placed utilization is
the specification's. The region densities count cells by their centre over
each region's rows less the macros and their 1 um halo, with each layout's
own regions (section 16.3 of the specification); the hold buffers on the
north input paths were counted on each final database from the north
ports through logic to the capture registers.

.. list-table:: The derivative against route-12
   :header-rows: 1

   * - Figure
     - short-7
     - route-12
   * - Die, core
     - 396.000 x 89.100 um (35283.6 um2), core 34,379 um2
     - 445.50 x 89.10 um (39,694 um2), core 38,738 um2
   * - Utilization placed, routed
     - 68.87%, 73.86%
     - 61.5%, 66.02%
   * - Placed density by region: entry, input, bank, lanes, library
     - 37.0, 59.3, 66.6, 61.2, 35.0%
     - 17.4, 51.8, 66.9, 49.0, 15.1%
   * - Global-route overflow
     - 0
     - 0
   * - Wire length
     - 667222 um
     - 694845 um
   * - Setup, hold func SS
     - +50.0 ps, +25.4 ps
     - +80.2 ps, +24.2 ps
   * - Setup, hold func TT
     - +178.6 ps, +15.4 ps
     - +170.6 ps, +13.8 ps
   * - Setup, hold func FF
     - +224.4 ps, +8.6 ps
     - +213.9 ps, +7.7 ps
   * - Setup, hold shift SS
     - +2694.3 ps, +25.4 ps
     - +2660.6 ps, +24.2 ps
   * - Setup, hold shift TT
     - +2777.9 ps, +15.4 ps
     - +2761.3 ps, +13.8 ps
   * - Setup, hold shift FF
     - +2822.6 ps, +8.6 ps
     - +2815.2 ps, +7.7 ps
   * - Power (macros)
     - 109.8 mW (41.6)
     - 111.0 mW (41.6)
   * - Drop VDD (3%), worst point
     - 1.5193 %, 10.6 mV at clkmacro_3 (159.255, 32.67)
     - 2.324 %, 16.3 mV at clkmacro_2 (196.506, 32.67)
   * - Drop VSS (3%), worst point
     - 1.5941 %, 11.2 mV at clkbuf_0__018296_ (143.865, 35.1)
     - 2.611 %, 18.3 mV at clkmacro_10 (196.506, 56.7)
   * - Tile interval (268), pop to write (14)
     - 262.89, 13
     - 262.89, 13
   * - Synthesized cells
     - 72221
     - 72605
   * - Logic cells placed
     - 96733
     - 97871
   * - Cell area (um2)
     - 14364.1285
     - 14533.3877
   * - Mean clock latency (ns)
     - 0.3136
     - 0.3159
   * - Port-register skew, worst (ns)
     - 0.0113
     - 0.0157
   * - SLVT share (limit 32%)
     - 4.58% of 96,733
     - 7.42% of 97,871
   * - Instances
     - 96,755 (95,011 of the design, 1,588 spares, 155 delay cells, 1 clock buffer)
     - 97,893 (95,920 of the design, 1,834 spares, 139 delay cells)
   * - Spares
     - 89 groups (44 grid, 45 for capacity), 164 flops, 63 behind gates, 9 run ends up to 99.7 um
     - 103 groups (56 grid, 47 for capacity), 186 flops, 70 behind gates, 11 run ends up to 67.3 um
   * - Scan chains
     - 16 of 1,040 to 1,064 flops with the spares, 16,808 flops
     - 16 of 1,040 to 1,071 flops with the spares, 16,827 flops
   * - Hold buffers on north input paths
     - 921
     - 1,557

3. The north inputs
===================

In route-12's sign-off report the worst setup path at SS was a north input
with 38.3 ps of skew against it: the port's reference register clocked at
337.7 ps late and the capture register at 299.3 ps early. Read without the
constraints' 5% derates, the two arrive within 7 ps of each other; the
rest, about 31 ps, is the late and early derates on the clock paths that
the reference register and the capture register do not share, which no
pessimism removal takes back for a port's reference. The same derates at
FF put the capture register's late clock about 20 ps after the reference's
early one, and hold repair fills the north input paths with buffers.

The derivative's tree is built anew (short-2 to short-7). Measured with the
layout tool on the final database and its extraction, mid-way between
early and late, the 517 north input capture registers arrive 9.6 ps before
to 4.1 ps after the mean at SS (route-12: 6.9 before to 8.1 after) and
6.1 before to 1.1 after at FF (route-12: 11.5 before to 8.7 after), within
sign-off's port-register rule of 34.5 ps, which sign-off reports at 11.4 ps
for the worst port register. The north input paths have +92.1 ps of setup
at SS and +21.7 ps of hold at FF (the layout tool on the hand-off
parasitics), and are no longer among the five worst setup paths of
sign-off at SS, which are the lanes' adders at +50.0 ps. They carry 921
hold buffers, against route-12's 1,557.

Moving the capture registers' clock earlier, to give the FF derate back,
was tried four ways (section 1, trials cts-a to cts-e): buffers of their
own beside the leaf buffer came out later, and a stage up came out 16 to
47 ps early at SS, beyond the 34.5 ps rule for some; the tree's stage of
about 45 ps at SS is coarser than the window the rule leaves. The plan
kept is the tree's own balance, and the hold buffers stay; this is listed
as a weakness.

4. Not checked
==============

- Sign-off's power and drop checks could not read a placed layout, so the
  grid was judged on routed layouts before the spares (short-2,
  short-grid2), not before routing; the drop case that ``make ir-common``
  holds for the base was not run on the derivative.
- The trials of section 1 were single stages on copies of a run's
  database; their figures are the stage's own.
- The capture registers' arrivals are the layout tool's; sign-off reports
  only the worst port register.
