=====================================
CBR renderer: design review findings
=====================================

The architecture plan was reviewed against the requirements alone, before any
design work, by reviewers who had no part in the plan. Each finding below was
shown with a failing case. The table gives the case, its severity, the fix now
in the specification and the bench run or flow run that covers it. Bench runs
are named by their plusargs.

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
     - ``in_ready`` and ``out_valid`` are gated low by ``rst_n`` from the
       cycle it falls. The specification states that cut packets are lost
       and the sender resumes at a packet boundary.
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
