==========
Run record
==========

Each row is a flow run of the full design (LANES = 32, 22 macros) that
decided something. Timing is setup at SS in ``func`` with 5% OCV and 20 ps
uncertainty, from the layout tool's own estimate where no parasitics were
extracted. Area is standard cells and macros from the synthesized netlist.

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
