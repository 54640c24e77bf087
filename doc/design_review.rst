=====================================
CBR renderer: design review findings
=====================================

The architecture plan was reviewed against the requirements alone, before any
design work, by reviewers who had no part in the plan, and a second review of
the plan followed after the first layout. Each finding below was shown with a
failing case. The table gives the case, its severity, the fix now in the
specification and the bench run or flow run that covers it. Bench runs are
named by their plusargs. Items R1 to R7 come from the first review, R8 to
R11 from the second, R12 and R13 from a reading of the signed-off
layout, its constraints and documents against the chip's seven-layer
stack, R14 to R16 from a reading of release 1.0's sign-off set-up
against the chip's feed and the specification's figures, R17 to R21
from the review of the plan for the 1.6 GHz grade (specification,
section 13), and R23 to R25 from the review of the plan for the spare
cells (specification, section 14). That review's R22, R26 and the part of
R25 on a functional change concern engineering change 1 (specification,
section 15). R27 to R31 come from the review of the plan for the derivative
``cbr_short`` (specification, section 16), R32 to R34 from a reading of
the function at the ports, and R35 from tiles whose vertices crowd their
last pixel beats.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a tile hand-over, the last vertex of tile n (rows 32 to 47) writes
       buffer 0 while the first vertex of tile n+1 (rows 44 to 59, same
       columns) reads buffer 1. A tag of bank and word alone forwards tile
       n's pixels into tile n+1.
     - Serious
     - Every in-flight write tag carries the buffer index, and forwarding
       needs buffer, bank and word to match.
     - ``test=forward``
   * - R2
     - Row 62 is evaluated after the last beat of the tile, when the next
       tile's header and bias map may already be registered, so corners on
       the last rows take the next tile's gain and threshold.
     - Serious
     - The detector keeps its own copy of the bias map and threshold and
       switches them at its own tile boundary.
     - ``test=bias``
   * - R3
     - The vertical shift of patch row 0 mixes in a held register, which is
       unknown for the first vertex after reset.
     - Serious
     - The row above patch row 0 is forced to zero.
     - ``test=first`` from a random start, and the four-state reset run
   * - R4
     - During the synchronizer latency, beats are accepted and lost,
       ``out_valid`` drops mid-tile, and after release a pixel beat can be
       parsed as a header.
     - Serious
     - The ports close before the logic is reset and open only after it is
       released (see R9 for how they close). The specification states that
       cut packets are lost and the sender resumes at a packet boundary.
     - ``test=reset_min``, ``test=reset``
   * - R5
     - 3 x 3 windows and patches at tile seams either notch lines or need
       rows of the neighbouring tiles, which deadlocks against a
       configuration packet between tiles.
     - Serious
     - Each tile is processed alone, windows only where they lie inside the
       tile, patch pixels outside it dropped. The integration notes require
       tiles to overlap by 9 pixels.
     - ``test=seams``
   * - R6
     - The upright 84 um patch macros fix a 312-row core, which 62%
       utilization cannot fill with the planned cells.
     - Serious
     - The outline is the 312-row 5:1 floor or larger. A shortfall is listed
       with its cause, never padded.
     - Placement run and the utilization script
   * - R7
     - The patch phase and its tail, with fill and drain, make the tile
       interval about 264 cycles, not 260.
     - Minor
     - Header beats go to per-buffer registers ahead of the fill. Planned
       interval 264 cycles, limit 268.
     - ``test=workload``, ``test=interval``
   * - R8
     - Tile A (variant 0, 100 vertices) is patched in buffer 0 for about
       800 cycles while tile B fills buffer 1. The header of tile C
       (variant 3) is accepted next and, written to buffer 0's header
       registers, gives A's remaining vertices variant 3 patches and A's
       output header C's position.
     - Serious
     - Already met by the design. An accepted header waits in a staging
       register of its buffer and moves to the tile's registers only when
       its own fill completes, which is after the previous tile's release
       and drain header. The rule is stated in the specification.
     - ``test=bias``, segment 1
   * - R9
     - ``rst_n`` falls just before a clock edge while a tile drains. A
       clear from the pin changes ``out_valid`` and ``in_ready`` inside the
       neighbours' setup window, so their registers may disagree or go
       metastable. Neither RTL simulation nor the port budgets show it.
     - Serious
     - The synchronizer output clears the port handshake registers at a
       clock edge, two cycles before the internal reset, and the ports stay
       closed until the internal reset has released. ``rst_n`` reaches only
       the synchronizer.
     - ``test=reset``, ``test=reset_min``, and the sign-off timing of
       ``rst_n``
   * - R10
     - Tiles overlapping by 9 pixels leave columns 119 to 127 of the left
       tile without a complete value in either tile, because each tile
       lacks the vertices beyond its own edge. Single-tile tests pass.
     - Serious
     - A pixel is complete only in columns 8 to 118 and rows 8 to 54 of a
       tile, so adjacent tiles overlap by at least 17 pixels, with a pitch
       of at most 111 columns and 47 rows. The specification and the
       integration notes state it.
     - Model test of a stripe cut at those pitches, ``test=seams``
   * - R11
     - The renderer alone is reset after the header and 100 pixel beats of
       a tile have left. The comparator takes the next tile's header as
       pixel beat 101 and stays misaligned, since the stream has no start
       marker.
     - Serious
     - The first output beat after a reset is a header, and the
       comparator must reset its receive framing with the same reset and
       drop the partial tile. The specification and the integration notes
       state it.
     - ``test=reset``, segments 5 and 6
   * - R12
     - The chip has no metal above M7, so its grid meets the block's M7
       straps only at the north and south die edges. The straps stopped
       0.54 um inside the die, out of reach of a neighbour's strap, and
       fed at the edges the 0.544 um straps dropped 13.3% (route-4, feed
       study), against the 3% limit.
     - Serious
     - The M7 straps run to both die edges, so the neighbours' straps
       continue them, and are 0.576 um wide at a 3.6 um pitch, the most M7
       metal that the kit's 0.64 um width rule and the signal tracks
       allow. The feed study then gave 3.4% fed at the edges alone; R14
       replaced it with sign-off's own judgement of that feed, which the
       block meets without a feed near mid-height.
     - feed study on route-7 (release 1.0), sign-off ``ir``, ``drc`` and
       ``lvs``
   * - R13
     - A netlist that grows in an ECO moves the outline, since the
       floorplan derived the core rows from the synthesized cell area on
       every run.
     - Moderate
     - The frozen die, core and margins stand in the flow settings. The
       floorplan stage stops if the cells no longer fit at the placement
       density, and never resizes.
     - ``make check-floorplan``, sign-off ``goals`` (die area)
   * - R14
     - Release 1.0 passed sign-off's static drop, 1.24% (VDD) and 1.29%
       (VSS), with sign-off's default feed along the whole length of every
       M7 strap, which a chip without metal above M7 cannot give. Fed at
       the north and south die edges alone, the feed study gave 3.36% and
       3.39% on the same layout, over the 3% limit, while sign-off passed.
     - Serious
     - Sign-off feeds each rail only at both ends of every M7 strap
       (``signoff/cbr.feed.toml``, 244 points a rail, written by
       ``scripts/feed_points`` from the grid settings and checked against
       the routed DEF). On route-9 it gives 2.23% and 2.24% at 109.9 mW.
       The study's higher figure came from the layout tool's solver, which
       gives 40% more drop than OpenROAD, sign-off's solver, on the same
       layout, feed, powers and resistances (``make ir-common``).
     - sign-off ``ir`` (runs edge-8 and record-8), ``check-feed-points``,
       ``test-feed-points``, ``make ir-common``
   * - R15
     - Sign-off counted 189.9 mW for the 22 macros, 151.9 mW of the kit's
       Liberty clock energy with the specification's 38.0 mW added on top
       by ``macro_mw``: five times the stated power, in both the power
       figure handed to the chip and the drop.
     - Moderate
     - Each ``[[macro]]`` names a power view, derived at build time from
       the kit's Liberty view without its internal power, so that the
       stated figure is the macro's whole dynamic power and the view's
       leakage stays. Its pins and timing arcs are compared with the kit's.
       Sign-off now counts 41.6 mW for the macros (38.0 stated, 2.8 of
       leakage and 0.8 of switching on their pins) and 109.9 mW in all.
     - ``test-power-views``, sign-off ``power`` (record-8)
   * - R16
     - The set-up script removed every layer above M7, V9 and Pad too,
       where the requirements remove M8, M9, V7 and V8 and change nothing
       else (its log: "removed V7 M8 V8 M9 V9 Pad").
     - Minor
     - The script removes the four layers and the vias and via rules that
       use one of them, and keeps Pad as the kit defines it. The kit uses
       V9 only with M9, so nothing joins M7 to Pad, which the specification
       gives as the reason the chip meets the block only at the strap ends.
       V9 goes as well, since OpenROAD's detailed router, run by sign-off's
       routing check, stops on a cut layer with no via (DRT-0233, run
       record-8); the specification and the README state it. The layout is
       built on that set-up (route-9).
     - ``test-platform`` (a set-up that drops Pad, or keeps V8 or V9),
       sign-off ``drc`` and ``lvs`` (record-8), ``check-layers``
   * - R17
     - The ``out_ready`` input misses setup at the grade: on route-9 at
       625 ps, ``out_ready`` into ``u_output.shown[1]`` has -20.6 ps (run
       g6-route9), and the plan's levers named the lanes alone.
     - Serious
     - ``out_ready`` paths are a class of their own in the grade's path
       counts (``scripts/grade_paths``), measured first. The layout repair
       at 625 ps, with the layout tool's area price lowered, closed it at
       +23.2 ps on route-10 (run g6-route10); no placement guidance and no
       RTL change (registering ``out_ready`` with one more output entry)
       was needed.
     - Runs g6-route9 and g6-route10 (``runs/speed_grade.rst``), the
       grade's whole sign-off run record-10-1g6
   * - R18
     - The project's own route check read one setup figure under one set of
       functional constraints and failed unless the pending list named
       ``flow_setup``; a miss at the grade could not be listed without
       opening the 1.45 GHz grade too.
     - Serious
     - The routed stage is timed under each grade's functional constraints
       into summaries of its own, and ``check_route`` reads them under keys
       of their own (``flow_*`` at 1.45 GHz, ``flow_1g6_*`` at 1.6 GHz);
       overflow and DRC are the layout's and read once. The locked pending
       list is the row ``*``; the project's own list stays empty.
     - ``make test-route`` (a grade key fails while the 1.45 GHz keys pass;
       listed, it stands open; a 1.45 GHz miss fails even with the grade's
       key listed), ``make check-route`` on route-10, sign-off ``lock``
   * - R19
     - One spare stage cannot cover two failing adder classes: at 625 ps
       the vertical-shift adders read -34.0 ps and the bias-gain adders
       -33.4 ps (run g6-route9), and pop to write is 13 of 14 cycles.
     - Serious
     - The flow closed both adder classes together (lanes +35.6 ps on
       route-10, run g6-route10), so the spare stage was not spent and the
       multiply pipeline is unchanged; pop to write stays 13 cycles and the
       tile interval 262.89 cycles.
     - Runs g6-route10 and record-10-1g6 (bench figures), the locked bench
   * - R20
     - One detector path of threshold compare and classification lies
       within 5 ps of the worst lane path (-29.5 ps at 625 ps, run
       g6-route9), outside the pop-to-write bound, and the plan named no
       lever for it.
     - Serious
     - The detector is a class of its own in the grade's path counts. The
       layout repair closed it at +25.6 ps on route-10 (run g6-route10);
       no register was added between compare and classification, so the
       threshold switch at the tile boundary and the tile interval are
       unchanged.
     - Runs g6-route9 and g6-route10, ``test=bias`` and ``test=interval``
       in the locked bench
   * - R21
     - Minor: the plan gave only the 65 ps that every path loses, not the
       34 ps that the worst needs; the test pins at 40% of the period
       would be 25.8 ps kinder at 625 ps; the lock copy leaves the locked
       pending row out; ``cells = 160000`` reads as twice the planned size.
     - Minor
     - The specification (section 13) and the grade's record give both
       figures; ``constraints/cbr_func_1g6.sdc`` holds the test pins at an
       absolute 276 ps; the project keeps its own pending list, which is
       empty; the cell ceiling is the locked limits' and the count is
       recorded (sign-off's size check).
     - Sign-off ``sdc``, ``lock`` and ``size`` of record-10-1g6
   * - R23
     - A full re-layout for the spares (creating them after global placement)
       reruns legalization, the tree, repair and routing, while route-10
       keeps +14.4 ps at 625 ps and 0.09 points of VSS drop, and the last
       re-layout moved the drop by 0.40 points and the north inputs by
       17 ps.
     - Serious
     - The ``spares`` stage works on route-10's database after the routed
       repair: every instance locked, groups in free row space, spare flops
       on existing leaf nets with no new tree buffer, only the new and
       changed nets routed, both grades timed; groups and flops that broke a
       bar were moved or left out (runs spares-1 to route-11). Route-11's
       81 spare flops behind stage clock gates left sign-off's equivalence
       check undecided on the 55 that fed a design register; route-12
       gathers the gated spare flops into runs that end in a spare flop on
       the ungated branch, with delay cells for hold (runs spares-12 to
       route-12).
     - ``make check-final`` (unmoved against route-10; spare runs, which
       ``make test-spares`` breaks by moving a spare flop that feeds a
       design register behind a clock gate), the spares stage's record,
       and whole sign-off of ``cbr`` and ``cbr_1g6`` on route-12
   * - R24
     - Spare flops outside the chains fail the project's scan check, and
       a used spare flop outside every chain makes its logic untestable.
     - Serious
     - Spare flops are the design's scan flop, SDFHx1, D tied low, each
       stitched into a link of a chain on its own clock leaf net; a spare
       behind a clock gate links only into other spare flops, and each such
       run ends in an ungated spare flop before a design flop.
     - ``make check-final`` (spare chains; ``make test-spares`` cuts a spare
       flop out of its chain and the check fails), and ``check-scan``'s
       shift simulation through all 16 chains with the 186 spare flops
   * - R25 (spares)
     - The planned group mix and spacing do not give a change of about 26
       cells, 11 of them AOI22, within reach of every point.
     - Serious
     - Each group holds 4 AOI22 and an XOR2x1, and 4 INVx2 (section 14:
       two groups then meet every part of the rule); the capacity rule is
       checked at every point 1 um apart, and the groups that it needs
       are added to the grid's. Spare flops stand only where a register
       lies within 20 um, and the flop part of the rule is judged there.
     - ``make check-final`` (capacity; ``make test-spares`` removes a grid
       group and the check fails), the spare table of the hand-off set
   * - R22
     - Tile-header bit 5 was ignored, and the project's own case generator
       set it at random: 67 of the 129 tiles of the committed cases set it,
       and 53 of those would get another vertex list under ECO 1, which
       would also push the workload from 32 to about 34 vertices a tile.
     - Serious
     - The specification (section 15.2) and the integration notes state
       the contract change; the patched generator clears bit 5 in its
       random fill, the ECO's cases are generated anew under ``build/``
       and keep 32 vertices a tile; directed cases cover own thresholds;
       the base's cases are listed as invalid traffic for the ECO revision.
     - ``make eco1-bench`` and sign-off's ``bench`` and ``gatesim`` of
       ``cbr_eco1`` and ``cbr_eco1_1g6`` (tile interval 262.89 cycles, pop
       to write 13), on the patched RTL and the ECO netlist
   * - R25 (ECO)
     - Mapping the change gate for gate onto spares of the same kind meets
       cells the groups do not hold, and about 36 cells with 17 AOI or OAI
       gates need more groups than lie within reach.
     - Serious
     - The ECO stage rectifies each changed register at an input of its
       own base logic, driven by the patched input unit's port, so the base
       hold multiplexers stay in use; it maps the rest by function onto the
       spare kinds that a group holds at least twice, with the layout's
       arrival times and at most four loads a net, and takes each gate from
       the nearest free spare, the gates that read a base net first and then
       the latest: on route-12, 31 gates (11 AOI22, 15 INVx2, 5 BUFx4) and 3
       spare flops in 6 groups.
     - The ECO stage's record (``runs/eco1.rst``), the frozen check and
       ``goals`` (no cell added, removed, moved or resized) of sign-off, and
       ``make eco1-check-equivalence``
   * - R26
     - Bits 5 and [15:8] of other packet types are not ignored (threshold,
       patch index); the router moves fixed neighbouring wires; the group
       area was overstated.
     - Minor
     - Section 15.1 keeps their meaning in both revisions. The ECO routes in
       a scratch session read from DEF in which every other routed net is
       special wiring of its own shapes, on M2 to M4 alone, and splices the
       changed nets' wiring back; nets on the frozen masks that only lost
       pins are trimmed, not routed. The group area is 2.362 um2
       (section 14).
     - Directed case ``config`` segment 3 (bit 5 on a patch load, a
       threshold packet and a reserved packet); sign-off's ``frozen`` check
       (M5 to M7 and V4 to V6, base layers, pins, ports and clock tree
       unchanged against route-12) and the mask list of the hand-off set
   * - R27
     - The derivative cited the superseded spare plan: one group per
       400 um2 of rows and spare flops on ungated leaf nets only, which gave
       route-11 55 spare flops that sign-off's equivalence left undecided;
       at that rate the derivative would get about 54 groups.
     - Serious
     - The derivative takes route-12's method (specification, sections 14.1
       and 16.5): the capacity rule at points 1 um apart sets the count
       (89 groups), gated spare flops form runs that end on the ungated
       branch. Three changes were needed on the fuller rows, each from a
       stopped run: groups on a quarter-pitch lattice with room for one
       group (short-3), run ends within 100 um (short-4), and a BUFx4 for a
       run end beyond 70 um (short-5's clock slew).
     - The floorplan check's spare items on the final layout
       (``make short-checks``) and sign-off's ``equiv`` and ``clocks`` on
       ``cbr_short``
   * - R28
     - The derivative's outline breaks requirement 5 (5:1 at 62%) while the
       plan called every requirement unchanged, and its utilization was
       understated.
     - Serious
     - The specification (section 16.1) states that the slot replaces
       requirement 5 for ``cbr_short`` alone and that every target of
       requirement 6 stands; the utilization is measured and stated: 68.9%
       placed (short-2; 69.3% expected), 73.86% routed.
     - The floorplan check with ``--stated-utilization`` on the placed and
       final layouts, and sign-off's ``utilisation_pct``
   * - R29
     - With the base's 2.700 um margins no whole number of sites gives
       396.000 um, and the planned area range admitted 396.036 um.
     - Serious
     - 7,233 sites with 2.709 um margins; the floorplan stage makes the rows
       again on the off-grid core edge, where the floorplan tool would have
       moved them and lost a site (short-1), and the locked goal on die area
       is 35,283 to 35,284 um2.
     - Sign-off's die-area goal on ``cbr_short`` (35,283.6 um2) and the
       floorplan check's outline item with ``--die 396.000 89.100``
   * - R30
     - The drop estimate at the base's grid scaled only the strap current;
       with the local part it gives about 3.07%, over the limit.
     - Minor
     - Judged by sign-off's solver before the spares on routed layouts,
       since sign-off cannot extract a placed one: 2.25% and 2.19% at the
       base's grid (short-2), 1.74% and 1.64% with M5 at half the pitch
       (short-grid2), which the derivative keeps (specification,
       section 16.4).
     - Sign-off's ``ir`` on ``cbr_short`` and ``make short-checks``'s feed
       check
   * - R31
     - The derivative's hand-off would carry the 1.6 GHz constraints, which
       it never closes, and files named as the base's.
     - Minor
     - ``flow/handoff_short.tsv`` leaves them out and names the files
       ``cbr_short.*``; the cell stays ``cbr`` (integration notes,
       section 12).
     - ``make short-handoff``: the view check with ``--prefix cbr_short
       --modes func shift`` and the hand-off check on
       ``build/cbr_short/handoff``
   * - R32
     - The shift moved the patch against the corner for ox = 0 in x and for
       oy = 0 in y. For the convex class-0 vertex at (60, 30), with
       coverage 32 and then 224 in column 60 and a patch of p(7, 7) = -64
       alone, the correction was centred near column 59.1 and then 59.9,
       while the edge moved from 60.875 to 60.125.
     - Serious
     - The shift is 16 - ``fx`` for ox = 0 and 16 - ``fy`` for oy = 0
       (specification, section 4.3).
     - ``test=forward``, segment 1, and the model's tests of the shift
       direction
   * - R33
     - Sustained tiles with 32 vertices on row 61 left every 270 cycles,
       and on row 62 every 273 to 274, against 268. The two waiting groups
       filled with the groups of beats 249 and 250 and the tile-end group,
       so the input stalled 14 cycles on rows 0 and 1 of the next tile.
     - Serious
     - Kept beats wait in order as entries, a beat with one vertex as
       that vertex alone and any other as a pointer to one of six group
       slots, and the beats of rows 0 and 1 are taken when they are full;
       an entry pushed into an empty vertex queue goes straight to its head
       register (specification, sections 5 and 12.1). Six group slots
       alone left one interval of 277 cycles where a stream turns from
       last-row tiles to tiles with a group of 16 vertices followed by
       single vertices. R35 sets the sizes now in the design.
     - ``test=interval``, segment 3, ``make check-intervals``, and
       sign-off's goal on the longest interval of every run
   * - R34
     - With ``scan_en`` raised for 20 cycles in the middle of traffic, the
       tile buffer's read-modify-write assertion and
       ``engine_reads_granted`` fired. The netlist is not affected.
     - Minor
     - The assertions stand aside from the cycle in which ``scan_en`` rises
       until the next reset (specification, section 11).
     - ``make check-scan-assertions``
   * - R35
     - Tiles of 32 vertices with two vertices in each of pixel beats 240 to
       255, alternating with tiles crowded on rows 1 and 2, left up to 271
       cycles after the previous tile, and other tiles that end in crowded
       beats up to 274, against 268. The detector handed on one vertex a
       cycle, so the groups of the last beats filled its six group slots
       and it held the pixel input in the tile's last beats, which delayed
       the fill and the engine's first pop. No pixel was wrong, and the
       bench, which judges the mean interval alone, passed (means of 265.00
       and 266.00 cycles).
     - Serious
     - The active group hands up to four vertices a cycle, lowest window
       first, to a queue of 48 vertex words inside the detector, which
       passes them on one a cycle; 8 entries and six slots wait behind it
       (specification, section 5). A search of every stream of two tiles
       of up to 32 vertices over a model of these queues never holds the
       input (verification status, section 1.4).
     - ``test=crowded`` and ``test=interval`` in ``make check-intervals``,
       which holds every interval to 268 cycles; ``make check-queues``
