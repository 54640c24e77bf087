==========
Run record
==========

Each row is a flow run of the full design (LANES = 32, 22 macros) that
decided something. Timing is setup at SS in ``func`` with 5% OCV and 20 ps
uncertainty, from the layout tool's own timing. Area is standard cells and
macros from the synthesized netlist for the placement runs, and standard
cells alone from the layout for the later ones. Sign-off's own figures are
in the records.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-full-adders
     - Placement
     - -83
     - -559
     - not run
     - not run
     - not run
     - not recorded
     - ``place_adder_cells.rst``
   * - place-1
     - Placement
     - -15.6
     - -22.9
     - not run
     - not run
     - not run
     - 21,635
     - ``place_adder_cells.rst``
   * - route-1, clock tree
     - Clock tree
     - -61.5
     - -93.7
     - 10.0
     - not run
     - not run
     - 13,615
     - ``first_route.rst``
   * - route-1, routed
     - Detailed routing
     - -46.3
     - -67.0
     - 3.7
     - 0
     - 2,223
     - 13,836
     - ``first_route.rst``
   * - route-1, repaired
     - Repair on the routed database
     - -46.3
     - -67.0
     - 10.9
     - 0
     - 2,363
     - 13,988
     - ``first_route.rst``
   * - route-2, placed
     - Placement
     - -97.1
     - -1,508.1
     - 3.2
     - not run
     - not run
     - 12,679
     - ``pin_access.rst``
   * - route-2, repaired
     - Repair on the routed database
     - 24.3
     - 0
     - 10.1
     - 0
     - 2,632
     - 14,107
     - ``pin_access.rst``
   * - route-3, routed
     - Detailed routing
     - 21.9
     - 0
     - 6.4
     - 0
     - 0
     - 13,955
     - ``pin_access.rst``
   * - route-3, repaired
     - Repair on the routed database
     - 21.9
     - 0
     - 10.0
     - 0
     - 0
     - 14,107
     - ``pin_access.rst``
   * - route-4, repaired
     - Repair on the routed database
     - 22.6
     - 0
     - 11.6
     - 0
     - 0
     - 13,930
     - ``power_grid.rst``
   * - route-5, repaired
     - Repair on the routed database
     - 24.3
     - 0
     - 11.4
     - 0
     - 0
     - 13,976
     - ``power_grid.rst``
   * - route-6, repaired
     - Repair on the routed database
     - 22.1
     - 0
     - 11.1
     - 0
     - 0
     - 13,919
     - ``power_grid.rst``
   * - route-7, repaired
     - Repair on the routed database
     - 15.3
     - 0
     - 11.0
     - 0
     - 0
     - 13,980
     - ``power_grid.rst``
   * - route-8, repaired (V9 and Pad kept)
     - Repair on the routed database
     - 22.9
     - 0
     - 10.4
     - 0
     - 0
     - 14,013
     - ``power_grid.rst``, ``signoff-record-8.txt``
   * - route-9, repaired (Pad kept, release 1.1)
     - Repair on the routed database
     - 22.9
     - 0
     - 10.4
     - 0
     - 0
     - 14,013
     - ``power_grid.rst``, ``signoff-record-9.txt``
   * - attempt A (synthesis and layout at 625 ps)
     - Global route, stopped
     - -56.4
     - -2,511.7 *
     - 5.4
     - 6,261
     - not routed
     - 14,251
     - ``speed_grade.rst``
   * - attempt C (A with a detector region)
     - Global route, stopped
     - -180.8 *
     - -67,143.1 *
     - -23.3 *
     - 152,790
     - not routed
     - 13,787
     - ``speed_grade.rst``
   * - attempt B (release 1.1 netlist, layout at 625 ps)
     - Global route, stopped
     - -34.3
     - n/a
     - 3.2
     - 0
     - not routed
     - 13,833
     - ``speed_grade.rst``
   * - route-10, repaired (release 1.2)
     - Repair on the routed database
     - 9.6 at 625 ps, 74.2 at 689.6 ps
     - 0
     - 10.8
     - 0
     - 0
     - 14,287
     - ``speed_grade.rst``
   * - spares-1 to spares-9, spares stage on route-10
     - Spare cells placed, tied, clocked and stitched; new nets routed
     - -7.9 to +10.6 at 625 ps
     - 0
     - -65.3 to +7.5
     - 0
     - 0 or 4
     - 14,516 to 14,523
     - ``spares.rst``
   * - route-11 (release 1.3)
     - Spares stage on route-10
     - 10.2 at 625 ps, 74.8 at 689.6 ps
     - 0
     - 7.7
     - 0
     - 0
     - 14,523
     - ``spares.rst``
   * - eco1-1 to eco1-8, ECO stage on route-11
     - ECO 1 from spare cells, changed nets routed on M2 to M4
     - -330.5 to +7.6 at 625 ps
     - n/a
     - 7.7
     - 0
     - 0
     - 14,523
     - ``eco1.rst``
   * - eco1-9, the ECO 1 layout (release 1.4)
     - ECO stage on route-11
     - 10.3 at 625 ps, 74.9 at 689.6 ps
     - 0
     - 7.7
     - 0
     - 0
     - 14,523
     - ``eco1.rst``
   * - spares-12 to spares-17, spares stage on route-10
     - Gated spare flops that feed a design register moved to the ungated
       branch, then gathered into runs; delay cells for hold
     - +4.5 to +9.7 at 625 ps (spares-12 and spares-17 stopped in the
       plan)
     - 0
     - -42.6 to +6.0
     - 0
     - 0
     - 14,531 to 14,544
     - ``spares.rst``
   * - route-12 (release 1.3, the tape-out database)
     - Spares stage on route-10, runs of gated spare flops
     - 10.1 at 625 ps, 74.7 at 689.6 ps
     - 0
     - 8.3
     - 0
     - 0
     - 14,533
     - ``spares.rst``
   * - short-1, derivative, first regions
     - Detailed route; filler placement stopped
     - 44.1 at global route
     - 0
     - 10.0
     - 0
     - not counted
     - not recorded
     - ``short.rst``
   * - short-2, derivative, slot's rows
     - Spares stage, stopped
     - 39.2
     - 0
     - 10.0
     - 0
     - 0
     - not recorded
     - ``short.rst``
   * - short-grid2, M5 at 2.7 um
     - Spares stage, stopped
     - 48.2
     - 0
     - 10.8
     - 0
     - 0
     - not recorded
     - ``short.rst``
   * - short-3, bank channels +1.5 um, capture buffers
     - Spares stage, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - ``short.rst``
   * - short-4, bank channels +3 um
     - Spares stage, stopped at a run end
     - 46.1
     - 0
     - 10.0
     - 0
     - 0
     - not recorded
     - ``short.rst``
   * - short-5, run ends within 100 um
     - Final; sign-off FAIL (clocks, electrical)
     - 44.2
     - 0
     - 8.6
     - 0
     - 0
     - 14,364
     - ``short.rst``
   * - short-7, the derivative (release 1.5)
     - Final; SIGNOFF PASS
     - 44.0 at 689.6 ps
     - 0
     - 9.2
     - 0
     - 0
     - 14,364
     - ``short.rst``
   * - route-13a, placed
     - Placement; slot enables waited on the windows
     - -105.0
     - -195,085
     - not run
     - not run
     - not run
     - not recorded
     - ``route13.rst``
   * - route-13c, spares
     - Spares stage stopped: 8 points short
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``route13.rst``
   * - route-13, placed
     - Placement
     - -79.4
     - -2,422
     - 3.2
     - not run
     - not run
     - 13,887
     - ``route13.rst``
   * - route-13, the layout of the repaired RTL
     - Final; SIGNOFF OPEN (the interval goal)
     - 88.5 at 689.6 ps, 23.9 at 625 ps
     - 0
     - 7.9
     - 0
     - 0
     - 16,074
     - ``route13.rst``
   * - short-8a
     - Final; sign-off FAIL (slack, clocks)
     - 32.3
     - 0
     - 1.0
     - 0
     - 0
     - 15,529
     - ``route13.rst``
   * - short-8, the derivative of the repaired RTL
     - Final; SIGNOFF OPEN (the interval goal)
     - 32.6
     - 0
     - 7.3
     - 0
     - 0
     - 15,529
     - ``route13.rst``
   * - route-14, the layout with the queue of waiting vertices
     - Final; SIGNOFF PASS at 1.45 and 1.6 GHz
     - 68.8 at 689.6 ps, 4.2 at 625 ps
     - 0
     - 6.3
     - 0
     - 0
     - 16,695
     - ``route13.rst``
   * - short-9, its derivative
     - Final; SIGNOFF PASS
     - 63.5
     - 0
     - 9.9
     - 0
     - 0
     - 16,433
     - ``route13.rst``
   * - route-15a, the detector's queue of vertex words
     - Global route; stopped at the gate
     - -189.6 at 625 ps
     - not recorded
     - not recorded
     - 4,155
     - not run
     - 17,170 (after the tree)
     - ``route15.rst``
   * - route-15b (trial t7), input region widened
     - Spares stage
     - 37.1 at 689.6 ps, -27.5 at 625 ps
     - not recorded
     - 9.8
     - 0
     - 0
     - 17,756
     - ``route15.rst``
   * - route-15, the beat copy and the repair margin
     - Final; SIGNOFF PASS at 1.45 and 1.6 GHz
     - 104.4 at 689.6 ps, 39.8 at 625 ps
     - 0
     - 10.1
     - 0
     - 0
     - 17,580
     - ``route15.rst``
   * - short-10, its derivative
     - Final; SIGNOFF PASS
     - 37.1
     - 0
     - 10.1
     - 0
     - 0
     - 17,296
     - ``route15.rst``
   * - eco1-10, ECO stage on spares-16
     - The rules of eco1-9
     - -2.8 at 625 ps, 61.8 at 689.6 ps
     - n/a
     - 6.0
     - 0
     - 0
     - 14,537
     - ``eco1.rst``
   * - eco1-11, ECO stage on spares-16
     - Gates that read a base net placed first
     - 9.9 at 625 ps, 74.5 at 689.6 ps
     - 0
     - 6.0
     - 0
     - 0
     - 14,537
     - ``eco1.rst``
   * - eco1-12, the ECO 1 layout (release 1.4)
     - ECO stage on route-12
     - 10.1 at 625 ps, 74.7 at 689.6 ps
     - 0
     - 8.3
     - 0
     - 0
     - 14,533
     - ``eco1.rst``

Route-8 and route-9 differ from route-7 in the set-up alone (release 1.1);
the RTL and the flow settings are unchanged. Sign-off counts 72,605
synthesized cells on both, and the layout has 93,183 instances against
93,047 on route-7.
The sign-off figures that release 1.1's changes moved, power from 257.7 to
109.9 mW and the drop fed at the strap ends from the study's 3.36% and
3.39% to sign-off's 2.23% and 2.24%, are in the before-and-after tables
of ``power_grid.rst``, sections 1 and 2.

From route-10 on, the flow closes the 1.6 GHz grade's functional
constraints (625 ps) and the WNS column is taken at 625 ps unless a row
says otherwise; route-10 is given under both grades. The attempts before
route-10 stopped at the route stage's gate, before detailed routing; their
figures are after the repair on global routes, those marked * before it,
and their TNS was not kept where marked n/a. Each attempt and its cause are
in ``speed_grade.rst``, section 2. Sign-off gives route-10 +14.4 ps at
625 ps (record-10-1g6) and +79.0 ps at 689.6 ps (record-10).

Route-11 is route-10 with the spare cells (release 1.3): its timing is the
spares stage's on extracted wires, and every instance of route-10 keeps its
place. The spares runs before it and the two after it that tried to clock
every spare flop from the ungated branch (spares-10 and spares-11, stopped
before routing) are in ``spares.rst``. Sign-off gives route-11 +16.0 ps at
625 ps (route11-1g6) and +80.6 ps at 689.6 ps (route11-cbr), with the
equivalence check's open rows of ``signoff/pending``.

The ECO 1 layout is route-11 with M1 to M4 and V1 to V3 remade (release
1.4); no cell moved, and the cell area is route-11's, the spares counted in
it as before. Its runs and the change's own paths are in ``eco1.rst``.

Route-12 replaces route-11 as the tape-out database (release 1.3): the
same spare groups, with the gated spare flops gathered into runs that end
on the ungated branch and 139 delay cells on their shift paths, so that
sign-off's equivalence check decides every spare flop (``spares.rst``,
section 4). The ECO 1 layout of release 1.4 is route-12 with M1 to M4 and
V1 to V3 remade (eco1-12, ``eco1.rst``, section 6). Sign-off gives
route-12 +15.6 ps at 625 ps and +80.2 ps at 689.6 ps, and the ECO 1 layout
+15.1 ps and +79.7 ps, all four configurations SIGNOFF PASS with release
true (release-1g6, release-cbr, release-eco1-1g6, release-eco1,
``signoff-release-1.4.txt``).

The derivative's runs (release 1.5) are timed under the 1.45 GHz grade's
constraints (689.6 ps) alone; their figures are the routed repair's or the
spares stage's, and each run and trial is in ``short.rst``. Sign-off gives
short-7 +50.0 ps of setup and +8.6 ps of hold at 689.6 ps (short7-signoff,
``signoff-short-7.txt``).

Route-13 and short-8 are the layouts of the RTL with the three repairs of
``route13.rst`` and the tile's own threshold, and route-14 and short-9 those
of the same RTL with the detector's queue of waiting vertices; their runs,
trials and sign-off runs are in that record. Route-15 and short-10 are the
layouts of the RTL whose detector hands on four vertices a cycle, with
their runs, trials and sign-off runs in ``route15.rst``.
