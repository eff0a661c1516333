Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS at SS
     - TNS at SS
     - hold at FF
     - global-route overflow
     - router DRC
     - cell area
   * - first layout (first_layout.rst)
     - routed, GDS
     - -101.1 ps placed (ideal clocks); +1.6 ps after the tree and repair
     - -3,198 ps placed
     - +8.5 ps after the tree
     - not recorded
     - 0
     - 16,876 um2 synthesized; 67% placed utilization

Figures rest on estimated parasitics and the SRAMs' single Liberty view,
so they are estimates until a whole sign-off run is recorded.
