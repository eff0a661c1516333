First layout of the full RTL
============================

We took the RTL through synthesis, floorplan, placement, clock tree, routing
and finish with ``make synth finish picture place-timing cts-timing``, on six
cores. It reached a routed database and a GDS in under four minutes,
synthesis included, with no router violation. Parasitics were estimated from the
placement, not extracted, so the slacks below are estimates, and they rest
on the SRAMs' single Liberty view. The sign-off command was run with
``--early`` on the placed DEF only.

Synthesis gave 114,706 cells, 27,290 of them registers, and 15.1% SLVT. The
matcher is the largest unit (22,800 cells a lane), then the fusion unit
(11,000) and the scatter unit (8,900). The outline came from the synthesized
area (16,802 um2 of cells and 17,460 um2 of SRAMs at 62%): a core of
332.478 x 166.320 um.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup at SS
     - hold at FF
     - router violations
   * - placed, ideal clocks
     - 121,664
     - 67.1%
     - -70.4 ps (TNS -1,632 ps)
     - not judged
     - 
   * - clock tree, repaired
     - 
     - 
     - +4.3 ps
     - +2.1 ps
     - 
   * - routed
     - 
     - 
     - not judged
     - not judged
     - 0

Two changes came out of the trial runs:

- The stacked SRAMs first abutted. The router then left six M4 spacing
  violations, one at each lower macro of a stack, between wires to its top
  pins and the supply bar along the upper macro's bottom edge. With 1 um
  between them it routed with none.
- The placer put the stream port registers 40 to 74 um from their pins,
  near the lanes they feed. They are now placed by hand in the bottom rows
  and fixed, at most 4.1 um from their pins. That cost the m_fus_tready
  path about 125 ps at placement (-48.5 ps now), which the repair after the
  clock tree recovers (+34.7 ps).

Each lane's accumulator, scatter and fusion units lie in a box of at most 91.4 x 69.7 um. The eight scan chains hold 3,864 or 3,865 flops each on clk and 226 on
pclk; the 12 reset-chain flops stay off them.

Not checked yet: extracted timing, the shift mode in the flow, clock skew
at the port registers against the sign-off limit (up to 42 ps from the mean
clock arrival on the first run), the power grid's drop, DRC and LVS.
