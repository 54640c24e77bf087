========================
CBR renderer: releases
========================

Each release is a layout built by ``make signoff`` from a clean checkout of
its release commit, named in the README and tagged. This note lists what
each release holds, what is known to be weak and what was not run.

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
``runs/signoff.csv``, from the runs named there. Every timing figure that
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
