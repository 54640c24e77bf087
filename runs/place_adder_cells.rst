=====================================
Placement runs: full-adder cells
=====================================

The first placement of the full design missed the 689.6 ps clock by 83 ps
(TNS -559 ps). The worst paths ran through the lanes' multipliers, whose
final adders synthesis had built as chains of about 15 full-adder cells
(``FAx1``). Each such cell is slow at SS, so a chain alone took most of a
stage.

The full-adder cell was barred in synthesis, so the final adders are built
from simple gates with carry lookahead. The next run placed with a WNS of
-15.6 ps and a TNS of -22.9 ps, before any timing repair. It cost 14% more
instances and grew the core from 319 to 326 rows.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Instances
     - Core rows
     - WNS (ps)
     - TNS (ps)
   * - place-full-adders
     - about 64,000
     - 319
     - -83
     - -559
   * - place-1
     - 72,722
     - 326
     - -15.6
     - -22.9

The worst endpoints of place-1 are listed below (layout tool's estimate, no
parasitics).

.. code-block:: text

   rst_n (input)                 out_valid (output)               -15.59
   u_detect.threshold[2]/QN      u_detect.waiting[0][385]/D        -7.31
   u_detect.threshold[2]/QN      u_detect.active[385]/D            -0.03
   rst_n (input)                 in_ready (output)                  9.82

The path from ``rst_n`` to ``out_valid`` spends the 40% input budget and the
300 ps output budget, leaving about 94 ps for a port buffer, one gate, an
output buffer and the wire from the west edge to the south pin. The detector
path runs through about 22 levels of threshold compare and classification.
Neither was repaired in this run. Hold was not analysed.
