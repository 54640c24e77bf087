========================
CBR renderer: releases
========================

Each release is a layout built by ``make signoff`` from a clean checkout of
its release commit, named in the README and tagged. A tag, once set, is
never moved: a release that is built again takes the next number (such as
v1.5.1). The tags stand at ``v1.0`` 2105c6f, ``v1.1`` 01a8dfc, ``v1.2``
a9ac464, ``v1.3`` and ``v1.4`` 02ea97e, and ``v1.5`` d8ee9a1. This note
lists what each release holds, what is known to be weak and what was not
run.

Release 1.5: the derivative ``cbr_short``
=========================================

Release 1.5 is the derivative ``cbr_short``: the ECO 1 revision laid out
anew in the nine-renderer chip's slot of exactly 396.000 x 89.100 um, at
1.45 GHz (specification, section 16). The slot replaces requirement 5 for
the derivative alone, and every target of requirement 6 stands. Route-12,
the ECO 1 layout and their four configurations are unchanged: with this
release's scripts route-12's ``final.def`` rebuilds byte for byte (sha256
``148d8cec``) and the ECO 1 layout's as well (``3075eb32``).

- The derivative is ``flow/short_settings.tcl``, sourced last by the
  base's settings, and its own folder ``build/cbr_short``; ``flow/short.mk``
  gives its targets (``make short-layout``, ``short-handoff``,
  ``short-checks``, ``short-signoff``). Its sign-off configuration is
  ``signoff/cbr_short.toml`` with the locked ``cbr_short.limits.toml`` and
  its own feed file.
- Floorplan: 7,233 sites with 2.709 um margins; the floorplan stage makes
  the rows again on the off-grid core edge and moves the tracks with them.
  Regions from route-12's placed densities, the bank block's four channels
  3 um wider than the base's (``runs/short.rst``).
- Grid: M5 straps at 2.7 um, half the base's pitch; M6 and M7 as the base.
- Clock tree: the base's; the north input capture registers arrive within
  10 ps of the mean (``runs/short.rst``, section 3).
- Spares: route-12's method with groups on a quarter-pitch lattice, runs
  of gated spare flops ending within 100 um, and a clock buffer for a run
  end beyond 70 um; 89 groups, 1,588 cells.
- Routed repair: slews mended with 20% to spare, the scan enable's nets
  among them.
- Hand-off: ``build/cbr_short/handoff``, files ``cbr_short.*`` without the
  1.6 GHz constraints; the cell stays ``cbr``.
- CI adds the derivative's configuration check, its placement with the
  outline check, and the early checks of its placed layout. Its routing,
  own checks, hand-off and sign-off are left to make.

Results
-------

From a clean checkout of the release commit ``d8ee9a1``, ``make
short-signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` (53 minutes) rebuilt
short-7 byte for byte (sha256 ``59948e12``), passed the hand-off checks and
the own checks, and gave SIGNOFF PASS for ``cbr_short``, 29 passed, release
true, nothing open (release-short, ``runs/signoff-release-1.5.txt``): setup
+50.0 ps, hold +8.6 ps, 109.8 mW (macros 41.6), drop 1.52% VDD at
``clkmacro_3`` and 1.59% VSS at ``clkbuf_0__018296_``, utilization 68.87%
placed and 73.86% routed (route-12: 61.5% and 66.02%), tile interval
262.89 cycles, pop to write 13. The working run short7-signoff gave the
same figures (``runs/signoff-short-7.txt``). The own checks of ``make
short-checks`` were scan shift through 16 chains, reset on the patched RTL,
SLVT, layers in GDS, DEF and abstract, equivalence to the ECO 1 RTL, the
routed stage, feed points, and the floorplan and spare check with the
slot's outline. ``make eco1`` from the same checkout rebuilt route-12 and
the ECO 1 layout byte for byte in 20 minutes; their four configurations
were not run again. CI passed its 29 steps in 29.5 minutes from a fresh
clone with an empty ``HOME``, beside those runs.

Short-7 holds 96,755 instances: 95,011 of the design, 1,588 spare cells
(164 flops, 63 of them behind clock gates), 155 delay cells and one clock
buffer. SLVT cells are 4.58% of its 96,733 logic cells (route-12: 7.42% of
97,871).

Weaknesses: 921 hold buffers on the north input paths (route-12: 1,557).
The 38 ps that route-12's report shows on them is mostly the constraints'
5% derates on the clock paths that the port's reference register and the
capture register do not share, and four attempts to clock the capture
registers earlier were outside sign-off's 34.5 ps port-register rule or no
better (``runs/short.rst``, section 3). One run end of spare flops stands
99.7 um from its leaf net behind a BUFx4. The grid was judged on routed
layouts, since sign-off cannot extract a placed one. The 1.6 GHz grade is
not offered on the derivative.

Releases 1.3 and 1.4 on route-12
================================

The first builds of releases 1.3 (commit ``be6f4e4``) and 1.4 (``851c5a8``)
signed off OPEN: sign-off's equivalence check left undecided the next state
of 55 spare flops that hung behind stage clock gates and fed a design
register's scan input. Route-12 mends the cause in the spares stage, and
both releases are built again from one commit on it: release 1.3 is
route-12, the tape-out database, and release 1.4 is route-12 with ECO 1 in
metal only. Tags ``v1.3`` and ``v1.4`` name that commit; the first builds
stay in the history at the commits above.

- The spares stage (``flow/spares.tcl``, ``flow/spare_settings.tcl``)
  gathers the spare flops behind clock gates into runs that end in a spare
  flop on the ungated branch, so that no gated spare feeds a design
  register (specification, section 14.1, row "Runs"): 45 tails joined
  runs, 11 run ends hang on ungated leaf nets that drive no tree buffer,
  up to 67.3 um away (9 that feed clock gates, 2 register leaf nets; no
  macro clock net), and 139
  delay cells (BUFx2, ``scan_delay*``) hold the shift paths' hold. 116
  spare flops are on the ungated branch, 70 behind gates. Route-12 has
  97,893 instances; groups, spare cells and places are route-11's.
- The floorplan check holds every gated spare flop to feeding only spare
  flops (``spare runs``); ``make test-spares`` gains a sixth fault, a spare
  flop that feeds a design register moved behind a clock gate.
- The ECO stage (``scripts/eco_plan``) gives a spare first to each mapped
  gate that reads a base net, then to the latest gates: on route-12 the
  rules of route-11's ECO put a tap's inverter 33 um away and cost the
  1.6 GHz grade 12.5 ps on a design path (``runs/eco1.rst``, section 6).
  ECO 1 on route-12 uses 34 spare cells in 6 groups (3 SDFHx1, 11
  AOI22x1, 15 INVx2, 5 BUFx4) and changes 60 nets; the masks remade are
  M2, V1, V2, M3, V3 and M4, as before.
- ``signoff/pending`` is empty: the four ``tool:`` rows of the equivalence
  item are gone.

Results
-------

From a clean checkout of the release commit, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` rebuilt route-12 (its DEF byte
for byte the working build's, sha256 ``148d8cec``) and the ECO 1 layout,
passed the hand-off checks, the own checks on both layouts, the model check
and the clock-view check, and gave SIGNOFF PASS with release true and
nothing open for all four configurations (``runs/signoff-release-1.4.txt``):

- ``cbr`` (release-cbr): 29 passed; setup +80.2 ps, hold +7.7 ps, power 111.0 mW, drop 2.32% / 2.61%.
- ``cbr_1g6`` (release-1g6): 29 passed; setup +15.6 ps, hold +7.7 ps, power 122.2 mW, drop 2.56% / 2.88%.
- ``cbr_eco1`` (release-eco1): 30 passed, the frozen items (12 of 12) and no cell added,
  removed, resized or moved among them; setup +79.7 ps, hold +7.7 ps, power 111.0 mW, drop 2.32% / 2.61%; 60 nets rerouted.
- ``cbr_eco1_1g6`` (release-eco1-1g6): 30 passed; setup +15.1 ps, hold +7.7 ps, power 122.2 mW, drop 2.56% / 2.88%.

Each whole run was made once, with ``--release``, and the four took 171
minutes; no separate plain run was made on that checkout. CI (``.ci/run``)
passed its 26 steps in 25 minutes from a fresh clone of the release commit
with an empty ``HOME``, beside the release run. On route-12 the placement
gave 61.5% utilization (``make utilization``), ``make check-slvt`` 7.42%
SLVT of 97,871 logic cells and ``make check-layers`` no shape on M8, M9, V7
or V8 in GDS, DEF and abstract. The model check passed every port group at
both grades, and the views' clock tree arcs equal the tree's latency
without derates.

Of route-12's 186 spare flops, 70 run only while their stage's clock gate
is open (and always in shift). A change that uses one for logic outside
that stage must gate the stage's enable to suit, or use an ungated spare.

Release 1.4, first build
========================

Release 1.4 of ``cbr`` is two layouts: route-11 as taped out (release 1.3,
unchanged) and the ECO 1 layout, route-11 with engineering change 1 made in
metal only (specification, section 15). The frozen design's RTL, bench,
model, cases and scripts are release 1.3's, so ``make`` still rebuilds
route-11, whose DEF is byte for byte release 1.3's (sha256 ``f79936cd``).

- ``eco/eco1/`` holds the patches of the input unit, the reference model
  and the case generator; ``make eco1-sources`` applies them to copies under
  ``build/cbr_eco1/src`` and generates the ECO's cases there. The bench
  needed no change, and ``make eco1-bench`` runs it on the patched RTL with
  the ECO's cases. The ECO's design files are ``design_eco1.json`` and
  ``design_eco1_1g6.json``.
- The ECO stage (``make eco1``; ``scripts/eco_plan``, ``scripts/eco_cone.py``,
  ``scripts/eco_def``, ``flow/eco1*.tcl``) finds the changed registers by
  signature, rectifies the detector's threshold registers at an input of
  their own hold multiplexers, maps the rest onto spare cells with the
  layout's times, makes the connections, trims or reroutes the changed nets
  on M2 to M4 with every other wire held, and writes the ECO layout, its
  GDS and views. It uses 33 spare cells in 7 groups and changes 60 nets.
- ``signoff/cbr_eco1.toml`` and ``signoff/cbr_eco1_1g6.toml`` judge the ECO
  layout with the locked limits and feed of ``cbr`` and ``cbr_1g6`` and a
  ``[frozen]`` table against route-11's DEF: base layers, pins, pin order,
  outline, ports and clock tree kept, M5 to M7 and V4 to V6 unchanged, and
  goals of no cell added, removed, resized or moved.
- ``make eco1-checks`` runs the own checks on the ECO layout: equivalence to
  the patched RTL, the routed stage's timing, layers, scan shift through all
  16 chains, SLVT share and the reset check on the patched RTL. ``make
  signoff`` judges all four configurations and runs both layouts' checks;
  CI builds the ECO layout after route-11 and runs its equivalence, route
  and layer checks and ``signoff run --only lock,design,bench`` on
  ``cbr_eco1``.
- ``make eco1-handoff`` writes the ECO's hand-off set with its manifest,
  the spares that it uses and the list of masks remade: M2, V1, V2, M3, V3
  and M4 (integration notes, section 11.1).

Results
-------

Whole sign-off runs of the ECO 1 layout, eco1-full-2 (``cbr_eco1``) and
eco1-1g6 (``cbr_eco1_1g6``, ``runs/signoff-eco1.txt``), passed 28 checks
each, the frozen items and the goals of no cell added, removed, resized or
moved among them, and left ``equiv`` open on the same 55 unused spare flops
behind stage clock gates as route-11, held by ``tool:`` rows of
``signoff/pending``. Both give ``SIGNOFF OPEN``: setup +80.3 ps and
+15.7 ps, hold +7.1 ps, power 111.0 mW and 122.2 mW, static drop 2.32% /
2.61% and 2.56% / 2.88% (VDD / VSS), tile interval 262.89 cycles and pop to
write 13, 60 nets rerouted. The first whole run of the ECO (eco1-full-1)
failed the slew limit at 19 pins of a tapped enable net, which the stage's
slew rule then avoided (``runs/eco1.rst``). The own checks of the ECO
layout pass: equivalence to the patched RTL, route, layers, scan shift
through all 16 chains, SLVT 7.43% and the reset check on the patched RTL.

Route-11 is unchanged; its release 1.3 runs (route11-cbr, route11-1g6)
stand, and a whole run of ``cbr`` on it in this release is in
``runs/signoff-eco1.txt``. The release is not signed off: every
configuration is OPEN on the equivalence rows. ``make signoff`` from a clean
checkout of the release commit and ``--release`` were not run.

Known weaknesses
----------------

- The 55 unused spare flops behind stage clock gates leave sign-off's
  equivalence open at every configuration, as in release 1.3.
- The ECO's directed cases ride in three of the twelve bench runs that
  sign-off allows (``config``, ``bias``, ``reset_min``); the early-header
  case is held at the ports only by the cycle gap that the bench measures.
- The mapping's wire margin (120 ps) and the slew rule for taps (120 ps)
  were set from the runs of ``runs/eco1.rst``, not derived.
- ``make signoff`` was not run from a clean checkout of the release commit,
  and ``--release`` was not run.

Release 1.3, first build
========================

Release 1.3 of ``cbr`` is the layout route-11, the tape-out database:
route-10 with 103 groups of spare cells for a metal-only change
(specification, section 14), from commit ``be6f4e4``; the tag ``v1.3``
stands on the later release commit ``02ea97e``.

- The routed repair writes ``eco.odb`` (route-10); the ``spares`` stage
  (``flow/spares.tcl``, settings in ``flow/spare_settings.tcl``) locks every
  instance of it, plans the groups on a 22 x 4 grid and where the capacity
  rule falls short, places each cell in the free sites nearest its group's
  point, ties the inputs low, hangs each spare flop on a register leaf net
  within 20 um and stitches it into a chain link on that net, routes only
  the new and changed nets and times both grades.
- ``make check-final`` holds route-11 to the plan and to route-10's places;
  ``make test-spares`` plants five faults that it fails on; CI and
  ``make checks`` run both.
- The hand-off set gains ``cbr_spares.tsv``, which ``check_handoff`` holds
  to the layout; the scan chain tables carry the spare flops.
- The layout stages share the register files' pin column obstructions
  (``flow/pin_columns.tcl``); the routed stages share their timing
  (``flow/routed_timing.tcl``). Route-10 rebuilds unchanged: its repair
  stage gives the same figures (+74.2 ps, +9.6 ps, hold +10.8 ps).

Results
-------

Whole sign-off runs of route-11, route11-cbr and route11-1g6
(``runs/signoff-route-11.txt``), passed 28 checks each, the record among
them, and failed ``equiv``: its ``registers`` item leaves the next state of
55 spare flops undecided, those on leaf nets behind a stage clock gate,
which no register of the synthesized netlist matches. Every output, every
design register's clock and reset and every macro input is proved. The two
rows of ``signoff/pending`` hold the item open with a reason that starts
``tool:``; the project's own equivalence check (registers free) and the
spare check stand in, and pass. Release 1.3 is therefore not signed off,
and ``--release`` was not run.

From a clean checkout of commit ``be6f4e4``, ``make signoff`` rebuilt
route-11 (its DEF equal byte for byte to the working build's), built and
checked the hand-off set, passed the own checks, the model check under both
grades and the clock-view check, and gave ``SIGNOFF OPEN cbr`` and
``SIGNOFF OPEN cbr_1g6``: 28 checks passed each, the record among them,
and ``equiv`` open on the two rows of ``signoff/pending``, in 103 minutes
(``runs/signoff-release-1.3.txt``). CI passed 19 of 19 steps from a fresh
clone of the same commit with an empty ``HOME`` in 27 minutes 46 seconds,
beside that run. The own checks (scan shift through all 16
chains with the spare flops, four-state reset, SLVT, layers, equivalence,
route under both grades' keys, floorplan and spares, feed points) and the
hand-off checks pass on route-11. The Liberty views match the routed
design's port timing within 0.6 ps at SS and FF under either grade's
constraints (``runs/timing_model.rst``, ``runs/timing_model_1g6.rst``).

.. list-table:: Release 1.3 figures, route-11 (runs route11-cbr, route11-1g6)
   :header-rows: 1

   * - Figure
     - 1.45 GHz grade (``cbr``)
     - 1.6 GHz grade (``cbr_1g6``)
   * - Setup at SS, both modes, OCV
     - +80.6 ps
     - +16.0 ps
   * - Hold at SS and FF, both modes
     - +7.1 ps
     - +7.1 ps
   * - Power at TT on the workload
     - 111.0 mW (41.6 mW in the macros)
     - 122.2 mW (45.7 mW in the macros)
   * - Static drop, fed at the strap ends, VDD / VSS
     - 2.32% / 2.61%
     - 2.56% / 2.88%
   * - SLVT share
     - 7.43% of 97,732 logic cells (one layout)
     - the same
   * - Instances; spares; synthesized cells
     - 97,754; 1,834 in 103 groups (186 flops); 72,605 (one layout)
     - the same
   * - Router DRC, deck DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Tile interval, pop to write (cycles)
     - 262.89, 13
     - the same

Known weaknesses and what was not run
-------------------------------------

- Sign-off's equivalence check is open on 55 gated spare flops (above). The
  plan hung every spare flop on the ungated branch; in the lanes and the
  patch library no ungated leaf net comes near, and 81 spare flops hang on
  gated leaf nets, which run only while their stage's clock gate is open
  (and always in shift).
- The capacity rule's flop part is judged at the points with a design
  register within 20 um (25,009 of 26,109 points); the 10 groups in the
  library's channels and the south-west corner hold no flops.
- Hold at FF is +7.1 ps, 2.1 ps less than route-10's, on a path into a
  library macro's enable pin, which rests on the macro's typical-only view.
- At 1.6 GHz the VSS drop is 2.88% against 3%; the layout tool's solver
  and ``make ir-common`` were not run on route-11.
- The worst path at 1.6 GHz is a north input at +16.0 ps; its cause (the
  capture register clocked 38.0 ps before the port's reference, and six
  hold buffers) is recorded in ``runs/speed_grade.rst``, section 6, and was
  not fixed, since the fix changes the tape-out layout's tree and cells.
- The model check's and the clock record's tables were made again on
  route-11 after the release commit (``make model-record``, ``make
  clock-record``, in the records commit); the prose of those records that
  compares earlier layouts was not revised beyond the layout's name.
- The chains gain 2 to 31 spare flops each; a full load takes 1,072 shift
  cycles, 31 more than route-10.

Release 1.2
===========

Release 1.2 of ``cbr`` is the layout route-10, from commit ``a9ac464``,
tagged ``v1.2``. It adds a 1.6 GHz speed grade, signed off on the same RTL,
netlist, layout and GDS as the 1.45 GHz grade (specification, section 13).

- The grade: ``constraints/cbr_func_1g6.sdc`` (625 ps, the same absolute
  port budgets, test pins at 276 ps), ``design_1g6.json`` and
  ``signoff/cbr_1g6.toml`` (name ``cbr_1g6``), which includes the locked
  limits of the grade and the feed file.
- The layout stages close the grade's constraints; synthesis keeps the
  1.45 GHz constraints, so the netlist is release 1.1's. The layout tool's
  own settings lower its price of area against period and raise its repair
  effort (``tools/pnr_settings.tcl``). The RTL, pipeline, cycle bounds,
  outline, macro places, grid and every pin but the 32 scan pins are those
  of release 1.1.
- The routed stage is timed under each grade's constraints, and the route
  check reads each under keys of its own (``flow_*``, ``flow_1g6_*``).
- The hand-off set carries ``cbr_func_1g6.sdc`` beside ``cbr_func.sdc``;
  the model check, the clock record and the worst paths are made under
  each grade's constraints; ``make signoff`` runs both grades.

Results
-------

The whole sign-off runs of route-10 gave ``SIGNOFF PASS cbr`` (record-10)
and ``SIGNOFF PASS cbr_1g6`` (record-10-1g6), 28 checks passed each, and
recorded ``runs/signoff.csv``; the project's own checks (scan, reset, SLVT,
layers, equivalence, route under both grades' keys, feed points), the
hand-off checks, the model check under both grades and the clock-view
check passed on the same build.

From a clean checkout of commit ``a9ac464``, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt route-10 (its DEF equal byte for byte to
the recorded build's), passed the hand-off and own checks and the model
check under both grades, and gave ``SIGNOFF PASS cbr`` and ``SIGNOFF PASS
cbr_1g6`` with 29 checks passed each, the record within tolerance, release
true and nothing open (``runs/signoff-release-1.2.txt``). Each grade was
run whole once, with the release bars; no separate plain run was made on
that checkout. CI passed 19 of 19 steps from a fresh clone of the same
commit.

.. list-table:: Release 1.2 figures, route-10
   :header-rows: 1

   * - Figure
     - 1.45 GHz grade (``cbr``)
     - 1.6 GHz grade (``cbr_1g6``)
   * - Setup at SS, both modes, OCV
     - +79.0 ps
     - +14.4 ps
   * - Hold at SS and FF, both modes
     - +9.2 ps
     - +9.2 ps
   * - Power at TT on the workload
     - 110.6 mW (41.6 mW in the macros)
     - 121.7 mW (45.7 mW in the macros)
   * - Static drop, fed at the strap ends, VDD / VSS
     - 2.32% / 2.64%
     - 2.55% / 2.91%
   * - SLVT share
     - 7.58% of 95,898 logic cells (one layout)
     - the same
   * - Instances after tree and repairs; synthesized cells
     - 95,920; 72,605 (one layout)
     - the same
   * - Router DRC, deck DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Tile interval, pop to write (cycles)
     - 262.89, 13
     - 262.89, 13
   * - Whole sign-off run recorded in ``runs/signoff.csv``
     - record-10
     - record-10-1g6

Before and after (release 1.1, route-9, to release 1.2, route-10): setup at
1.45 GHz +30.6 to +79.0 ps; at 1.6 GHz -34.0 ps (run g6-route9) to
+14.4 ps; hold +9.0 to +9.2 ps; power at 1.45 GHz 109.9 to 110.6 mW;
drop at 1.45 GHz 2.23% / 2.24% to 2.32% / 2.64%; cell area
14,013.2 to 14,287.3 um2; instances 93,183 to 95,920; SLVT 7.67% to 7.58%.

Known weaknesses
----------------

- The drop at the 1.6 GHz grade leaves little margin: 2.91% on VSS against
  3%, worst at a macro clock buffer at x = 196.5 um, half-way up the
  block, the farthest point from the edge feed. The layout tool's solver,
  which read 40% more than sign-off's on the common case of release 1.1,
  was not run on route-10.
- The worst path at the grade is a north input (+14.4 ps), whose budget is
  absolute; the input paths lost 17 ps against route-9 and why was not
  examined.
- Hold stays at +9.2 ps at FF.
- The weaknesses of release 1.1 below stand.
- Release 1.1's commit still builds, but its sign-off ``lock`` check now
  fails: the locked files gained ``signoff/cbr_1g6.limits.toml``, which
  that commit does not hold (``signoff lock`` on a checkout of ``v1.1``).

Not run
-------

As for release 1.1. Placement guidance, useful skew and the RTL fallbacks
of the plan were not tried, since the flow closed the grade without them.

Release 1.1
===========

Release 1.1 of ``cbr`` is the layout route-9, from commit ``01a8dfc``,
tagged ``v1.1``. The RTL, the constraints, the outline
and the grid are those of release 1.0. What changed is how sign-off judges
the block, and the set-up:

- Sign-off feeds the supplies only at both ends of every M7 strap, on the
  north and south die edges, the only place where a chip without metal
  above M7 meets the block (``signoff/cbr.feed.toml``, from
  ``scripts/feed_points``; ``make check-feed-points``).
- Sign-off takes each macro at the specification's power, through power
  views without the kit's internal power (``make power-views``, compared
  arc by arc with the kit's views).
- The set-up keeps Pad and removes V9 with M8, M9, V7 and V8, because the
  sign-off router refuses a cut layer with no via (specification,
  section 10).
- The feed study is replaced by one case in common with sign-off
  (``make ir-common``).

Results
-------

From a clean checkout of commit ``01a8dfc``, ``make signoff`` passed the
own checks and gave ``SIGNOFF PASS cbr`` (29 passed), and
``signoff run signoff/cbr.toml --release`` gave ``SIGNOFF PASS cbr``; both excerpts are
in ``runs/signoff-release-1.1.txt``. CI passed 18 of 18 steps from a fresh
clone of the same commit. The figures are those of the whole run
``record-9`` in ``runs/signoff.csv``: setup +30.6 ps, hold +9.0
ps, power 109.9 mW at TT on the workload (41.6 mW in the macros),
static drop 2.23% on VDD and 2.24% on VSS fed at the strap ends, router
DRC 0, deck DRC and LVS passing. Power, drop and slack at the SRAM pins
are estimates, as they rest on the specification's SRAM figures and the
macros' typical-only views. The hand-off set, its contents and the other
results are as for release 1.0 below, on route-9.

Known weaknesses
----------------

- The margin under the 3% drop limit rests on sign-off's solver. The
  layout tool's solver gives 3.14% and 3.18% on the same layout, feed,
  powers and resistances (``runs/power_grid.rst``, section 3); which
  solver's network is nearer to silicon was not settled.
- The weaknesses of release 1.0 below stand, except its first two, which
  this release fixes.

Not run
-------

As for release 1.0, and no dynamic drop.

Release 1.0
===========

Release 1.0 of ``cbr`` is the layout route-7, built by ``make signoff``
from a clean checkout of commit ``2105c6f``, tagged ``v1.0``.

1. Contents
-----------

The repository holds the RTL (``rtl/``), the testbench and its cases
(``tb/``, ``tests/cases/``), the reference model (``model/``), the
constraints of both modes (``constraints/``), the synthesis script and tool
include (``tools/``), the floorplan, grid, scan, placement, clock tree,
routing and repair scripts (``flow/``), the project's own checks
(``scripts/``), the sign-off configuration (``signoff/``) and the documents
(``doc/``). Nothing built is committed.

``make handoff`` builds the set that chip integration takes into
``build/cbr/handoff/``, with a manifest of checksums and the commit.

.. list-table:: Hand-off set
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``cbr.gds``, merged, with no shape on M8, M9, V7 or V8
   * - Abstract
     - ``cbr.lef``, pins and blockages up to M7, supply pins on M7 from
       edge to edge
   * - Netlists
     - ``cbr.v`` for simulation and timing, ``cbr_lvs.v`` with every cell
       and the supply pins for chip LVS
   * - Timing
     - ``cbr_ss.lib``, ``cbr_tt.lib``, ``cbr_ff.lib`` (``func`` mode),
       ``cbr_ss.spef``, ``cbr_tt.spef``, ``cbr_ff.spef``,
       ``cbr_func.sdc``, ``cbr_shift.sdc``
   * - Scan
     - ``cbr_scan_chains.tsv``, ``cbr_scan_flops.tsv``
   * - Technology set-up
     - ``platform/``, as ``scripts/platform.py`` derives it from the
       installed kit

2. Results
----------

The figures of the release are in the README's targets table and in
``runs/signoff.csv`` as they stand at the release commit, from the runs
named there. Every timing figure that
includes a path to or from an SRAM pin rests on the macros' typical-only
view and is an estimate, as are power and static drop, which rest on the
specification's SRAM figures.

3. Known weaknesses
-------------------

- The sign-off power counts the macros' own Liberty power and adds the
  specification's stated figures on top, five times the stated power in
  all (``runs/power_grid.rst``). Its power and static drop are upper
  bounds.
- Sign-off feeds the M7 straps along their length. Fed only at the north
  and south edges, as a seven-layer chip can, the feed study estimates
  3.36% on VDD and 3.39% on VSS, over the 3% limit. With a feed near
  mid-height as well it gives 1.94% and 2.01%, but the block reserves no
  pad sites for one. The chip's power plan must settle this.
- The scan check cannot see a reordering inside one chain that keeps its
  length and both ends. The SRAMs are not tested by scan, and the block has
  no memory built-in self-test.
- The other weaknesses of verification are listed in the verification
  status, section 4: the reset allowance of one edge later is not
  exercised, the directed reset cuts are stricter than the specification
  on input flow control, and the early-header case is inferred from a
  cycle gap.
- The Liberty views are of the ``func`` mode only, and their TT view and
  the ``shift`` mode were not compared with the routed design.

4. Not run
----------

- No antenna check beyond the layout tool's report, since the kit has no
  antenna rules, and no electromigration check, since ASAP7 gives no
  current limits.
- No DRC or LVS inside the SRAM macros, which have no layout. The DRC deck
  runs on the windows that sign-off draws, and LVS traces metal to the
  cells' pins, as the kit has no LVS deck.
- No gate-level simulation with delays, no ATPG, and no flat timing with
  the neighbours, which are not part of this repository.
