==============
Project checks
==============

The sign-off command judges most of the design. Ten further checks are the
project's own. Each prints one ``PASS`` or ``FAIL`` line and exits non-zero
on failure. A check that cannot run fails as well, whether a file, a report
or a tool is missing, an input cannot be read, or the run times out. The
checks write only into ``build/checks/`` and use at most four threads.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Checks
     - Bad inputs
   * - ``scripts/check_scan``
     - Scan-stitched netlist, the kit's cell models
     - Every chain runs from ``scan_in[i]`` to ``scan_out[i]`` and every
       scan flop lies on one chain. A random pattern shifted into all 16
       inputs with ``scan_en`` = 1 at 200 MHz leaves each chain after
       exactly its traced length, with its traced inversion parity.
     - ``scan_crossed.v``, ``scan_shortened.v``, ``scan_gate_off.v``
   * - ``scripts/check_reset``
     - RTL, the memory and clock gate models
     - Four-state run from an unknown start. After 16 reset cycles with
       ``in_valid`` low and ``out_ready`` random, ``in_ready``,
       ``out_valid`` and ``out_last`` are never unknown from the eighth
       cycle after ``rst_n`` rises, for 2000 cycles that carry one patch
       load and one tile with one vertex. ``in_ready`` and ``out_valid``
       are low from assertion edge 2 to release edge 4, and ``in_ready`` is
       high after release edge 4.
     - ``reset_entry_valid_unreset.patch``
   * - ``scripts/check_slvt``
     - DEF
     - SLVT cells are at most 32% of the standard-cell instances.
     - ``slvt_over.def``, ``slvt_empty.def``
   * - ``scripts/check_layers``
     - GDS, DEF and LEF abstract, the kit's KLayout technology file
     - Nothing is drawn on M8, M9, V7 or V8, and no via to them is used.
     - ``layers_m8.def``, ``layers_m8.lef`` and a GDS written at run time
   * - Equivalence (``check-equivalence``)
     - Netlist, RTL, the stages of synthesis
     - The netlist is proved equal to the RTL with ``scan_en`` held at 0.
     - Synthesized netlist with ``in_ready`` inverted, made at run time
   * - ``scripts/check_assertions`` (``check-assertions``)
     - RTL, the bench and its cases, the property files in ``tb/formal/``
     - Every run of the bench passes in the simulator with the property
       files bound into the input unit, the vertex queue and the tile
       buffer, and no assertion fails.
     - ``props_parser_count_kept.patch``, ``props_queue_count_doubled.patch``,
       ``props_drain_extra_read.patch``, ``props_fill_skips_word.patch``,
       ``props_release_other_buffer.patch``
   * - Scan bench (``check-scan-assertions``)
     - RTL, ``tb/unit/scan_assert_tb.sv``, a bench case, the property files
       in ``tb/formal/``
     - With the property files bound in, traffic, then ``scan_en`` high for
       32 cycles with random ``scan_in``, then a 16-cycle reset and traffic
       again: no assertion fails, every output beat after the reset is as
       expected, and the assertions are active again after the reset.
     - ``props_scan_checks_on.patch`` (in ``make test-properties``); the
       RTL and tile-buffer property file from before the assertions stood
       aside in shift, run by hand (28 and 7 failures)
   * - ``scripts/check_intervals`` (``check-intervals``)
     - RTL, the bench, ``test=crowded`` and ``test=interval``
     - Every interval of each measured segment is at most 268 cycles, the
       run ends with ``BENCH PASS``, and the case's control file names as
       many measured segments as the run reports.
     - ``intervals_one_pick.patch``, ``mutant_take_incoming_off.patch``,
       ``mutant_drop_keeps_mask.patch`` (in ``make test-intervals``)
   * - ``model/detector_queues.py`` (``check-queues``)
     - The detector's queue sizes
     - No stream of two tiles of up to 32 vertices, up to 32 in a beat,
       holds the pixel input.
     - The search with 5 slots (in ``make test-queues``)
   * - ``scripts/check_proofs`` (``proofs``)
     - RTL, the property files and SymbiYosys scripts in ``tb/formal/``
     - The input unit and tile buffer properties hold in every cycle after a
       reset, by k-induction. Undecided or timed-out proofs fail.
     - ``props_parser_count_kept.patch``, ``props_drain_extra_read.patch``

The bad inputs lie in ``tests/cases/``. ``scripts/check_bad_inputs.py`` runs
every check on them and passes only when each fails with the expected
message, and when the good small inputs pass.

Scan chains
===========

The chains are traced in the netlist from each ``scan_in`` bit through the
``SI`` and ``QN`` pins of the scan flops, passing buffers and inverters. The
scan flop has only a ``QN`` output, so each flop inverts, and so does each
inverter that the stitch placed on a link. The parity of a chain is the
count of both, modulo 2.

The simulation is what makes the trace count. It sees a clock gate that
stays closed in shift, a flop whose ``SE`` pin is not driven by
``scan_en``, or a link that the trace read wrongly. The cell models are the
kit's, renamed for the LVT and SLVT flavours at run time, and the netlist
runs from an unknown state.

Two chains whose links cross end on each other's ``scan_out`` bit, and the
check fails on both the trace and the shift. A reordering inside one chain
that keeps its length and its two ends cannot be seen at the ports and is not
detected. The specification gives no pairing of inputs and outputs, so the
check takes chain i as running from ``scan_in[i]`` to ``scan_out[i]``.

SLVT share
==========

Taps, fill and decap cells carry no logic and their number depends on the
layout stage, so they are left out of both counts. Their number, and the
share with them counted, are printed beside the result. Macros are all
instances whose master is not a cell of the ASAP7 library.

Removed layers
==============

The GDS layer numbers are read from the LEF/DEF layer map of the kit's
KLayout technology file (M8 80, M9 90, V7 75, V8 85), and every datatype on
those layers counts. In the DEF and the LEF, any word that names a removed
layer fails the check, as does any via whose definition in the file or in
the kit's technology LEF holds a removed layer.

Equivalence
===========

The reference is written from the RTL with ``scan_out`` removed, and a copy
of the netlist has ``scan_out`` turned into an internal wire, since the RTL
drives it with zeros until the chains are stitched. ``scan_en`` is held at
0 and ``clk`` is the only clock. The proof takes the stages that synthesis
keeps in ``build/cbr/synth_stages`` as hints. The commands and the job file
stand in ``tools/``.

Make targets
============

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``check-scan``
     - ``check_scan`` on the stitched netlist
   * - ``check-reset``
     - ``check_reset`` on the RTL
   * - ``check-slvt``
     - ``check_slvt`` on the final DEF
   * - ``check-layers``
     - ``check_layers`` on the final GDS, DEF and LEF abstract
   * - ``check-equivalence``
     - Equivalence of the final netlist with the RTL
   * - ``test-checks``
     - ``check_bad_inputs.py`` for the scan, reset, SLVT and layer checks
   * - ``test-equivalence``
     - ``check_bad_inputs.py`` for the equivalence check

Results
=======

The figures below come from the runs named in the first column, on the
build of the current RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``check_scan``
     - Netlists written by OpenROAD's ``write_verilog`` from
       ``build/cbr/place.def`` and ``build/cbr/cts.def``
     - Passed on both with 16,641 scan flops on 16 chains of 1,040 and 1,041
       flops, in 1,105 shift cycles, in 9 s and 12 s
   * - ``check_reset``
     - RTL
     - Passed for seeds 1 to 8, with 267 input beats, 257 output beats, one
       vertex applied and no unknown control output
   * - ``check_slvt``
     - ``build/cbr/place.def`` and ``build/cbr/cts.def``
     - Passed with 7,637 SLVT cells of 78,316 logic cells (9.75%) after
       placement and 6,725 of 90,427 (7.44%) after the clock tree, with
       6,149 taps left out
   * - ``check_layers``
     - DEF after clock tree synthesis
     - The DEF passes. The final GDS and the LEF abstract are not yet
       written, so the check fails on them as missing.
   * - Equivalence
     - ``build/cbr/synth.v``
     - Proved equal in 21 s
   * - Equivalence
     - Netlists written from ``build/cbr/place.def`` and
       ``build/cbr/cts.def``, chains stitched
     - Proved equal in 20 s and 19 s, with the 6,149 taps dropped
   * - ``check_bad_inputs.py``
     - All groups
     - 13 passed and 0 failed. The inverted ``in_ready`` was refuted in
       100 s.

Hand-off and layout reports
===========================

The checks below read the built layout and views. Each was seen to fail on
the bad input named, and they run in CI after the flow.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bad inputs
   * - ``check-floorplan``, ``check-final``
     - The die and core are the frozen 445.50 x 89.10 um and
       440.10 x 88.02 um at (2.70, 0.54) um; the outline holds the freeze
       netlist at the starting utilization of 62% and one row fewer would
       not; the placed utilization is stated; with the macro, pin, keep-out,
       scan and layer targets
     - ``floorplan_bad.def`` (a 426.6 x 85.32 um die), ``scan_chains_bad.def``,
       ``floorplan_freeze_large.tcl``, ``floorplan_freeze_small.tcl``,
       ``floorplan_floor.tcl`` on ``floorplan_sizing.def``
   * - ``check-final`` with ``--spares`` (``scripts/spares.py``)
     - The final layout's spare cells against the plan of
       ``flow/spare_settings.tcl`` (specification, section 14): groups,
       cells and names; a group at every grid point outside the keep-outs;
       the capacity rule at every point of the standard-cell area 1 um
       apart; every spare input tied to its group's tie cell and none
       floating; no spare gate output loaded; every spare flop clocked from
       the tree, on the scan enable and in a chain; every instance of the
       repaired layout (``eco.def``) with its master, place and orientation.
       The chain balance counts the design's flops; the spares are reported
       a chain
     - ``test-spares`` (``scripts/check_cases.py spares``), on copies of the
       final layout: a gate input taken off its tie, the grid's first group
       removed, a spare flop cut out of its chain, a spare output put on a
       design net, a design instance moved by one site
   * - ``check-route`` (``scripts/check_route``)
     - The final layout (the spares stage's timing) has no overflow and no
       router DRC, and meets setup and hold under each grade's functional
       constraints, read from the grade's own summary under keys of its own: ``flow_overflow``,
       ``flow_drc``, ``flow_setup``, ``flow_hold`` (1.45 GHz) and
       ``flow_1g6_setup``, ``flow_1g6_hold`` (1.6 GHz). A key listed in
       ``signoff/pending`` stands open; any other miss fails
     - ``test-route``: a summary with DRC and a setup miss; a grade's miss
       with the 1.45 GHz keys passing (fails on ``flow_1g6_setup`` alone,
       open when that key is listed); a 1.45 GHz miss with the grade's key
       listed (fails)
   * - ``model-check``
     - Each port arc of the SS and FF Liberty views is within 2 ps or 2% of
       the routed design's own timing in the same port environment, under
       each grade's functional constraints, and the clock-tree arcs of the
       tree's latency without derates
     - ``test-model-check``: a model written from the placed database
   * - ``check-clock-views``
     - The clock report (``flow/clock_report.tcl``) finds a propagated
       clock, a built tree and an arrival at every sink, and the views'
       clock-tree arcs equal its earliest and latest arrival without
       derates, within 2 ps or 2%
     - ``test-clock-report`` (no propagated clock, the placed database, a
       cut leaf buffer, a flop off the tree), ``test-clock-record``
       (shifted views, no views)
   * - ``handoff``
     - Every file of the manifest is present with its checksum, the SDC
       files name no outside file, the GDS and abstract are clear of M8,
       M9, V7 and V8, the LVS netlist holds every cell of the DEF, and the
       scan tables hold 16 traced chains
     - the ``handoff`` group of ``scripts/check_cases.py``

Set-up and sign-off inputs
==========================

These checks hold the files that the flow and sign-off take from the kit,
and the feed that sign-off is given. Each was seen to fail on the bad
inputs named, which ``make tests`` runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bad inputs
   * - ``platform`` (``scripts/platform.py check``)
     - The technology LEF is the kit's without M8, M9, V7 and V8 and the
       vias and via rules that use one of them, every other block unchanged
       and in the kit's order; V9, left with no via, goes too, Pad stays,
       and no via or via rule joins it to M7; the tracks, layer settings and extraction rules
       are the kit's less the removed layers
     - ``test-platform``: a LEF that keeps M8, one that keeps V8, one that
       keeps V9, one that drops Pad, M7 changed, tracks on M8, extraction
       rules with M9
   * - ``power-views`` (``scripts/macro_view compare``)
     - Each macro's power view, derived from the kit's Liberty view at
       build time, has no internal power and the kit's leakage, and every
       pin attribute, timing arc and other attribute equals the kit's
     - ``test-power-views``: one arc changed, one pin capacitance changed,
       internal power kept
   * - ``check-feed-points`` (``scripts/feed_points``)
     - ``signoff/cbr.feed.toml`` is what the grid settings give, every
       point lies on the middle half of an M7 strap of its net within a
       strap width of the die edge, and every strap is fed at both ends
     - ``test-feed-points``: a point between straps, a strap fed at one
       end (``feed_grid.def``, ``feed_*.toml``)

``scripts/grade_paths`` is a record, not a check: it counts the failing
end points of a sign-off timing folder by class and gives the margin at
each group of ports. It fails on a missing table or an unreadable slack
row (``test-grade-paths``).

``make ir-common`` is a record, not a check: it solves the static drop of
the build's layout under sign-off's feed at the powers of a sign-off run,
in the layout tool and in OpenROAD, and prints both beside sign-off's
figure. It stops if an instance of the layout has no power in the table,
or if a rail has no feed point.
