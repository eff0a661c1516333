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
     - -70.4 ps placed (ideal clocks); +4.3 ps after the tree and repair
     - -1,632 ps placed
     - +2.1 ps after the tree
     - not recorded
     - 0
     - 16,802 um2 synthesized; 67.1% placed utilization

The worst placed paths were m_fus_tready into the stream
interface (-48.5 ps), fusion (-30.0 ps) and matcher (-15.7 ps); the
accumulate loop had +53.4 ps. The port registers' clock arrivals were not
measured against the sign-off window (up to 42 ps from the mean on a
trial run of earlier RTL, against 30 ps allowed).

Figures rest on estimated parasitics and the SRAMs' single Liberty view,
so they are estimates until a whole sign-off run is recorded.
