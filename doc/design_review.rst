=====================================
CBR renderer: design review findings
=====================================

The architecture plan was reviewed against the requirements alone, before any
design work, by reviewers who had no part in the plan, and a second review of
the plan followed after the first layout. Each finding below was shown with a
failing case. The table gives the case, its severity, the fix now in the
specification and the bench run or flow run that covers it. Bench runs are
named by their plusargs. Items R1 to R7 come from the first review, R8 to
R11 from the second, and R12 and R13 from a reading of the signed-off
layout, its constraints and documents against the chip's seven-layer
stack.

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
       allow. Fed at the edges alone the drop is still an estimated 3.4%,
       and 2.0% with a feed near mid-height, which the integration notes
       ask of the chip. This stays open for the chip's power plan.
     - ``make ir-feed`` on route-7, sign-off ``ir``, ``drc`` and ``lvs``
   * - R13
     - A netlist that grows in an ECO moves the outline, since the
       floorplan derived the core rows from the synthesized cell area on
       every run.
     - Moderate
     - The frozen die, core and margins stand in the flow settings. The
       floorplan stage stops if the cells no longer fit at the placement
       density, and never resizes.
     - ``make check-floorplan``, sign-off ``goals`` (die area)
