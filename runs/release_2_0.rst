Release 2.0: the 1.5 GHz speed grade
====================================

Release 2.0 runs ``clk`` at 666.7 ps at SS with release 1.3's function,
register map, outline, pins and SRAMs. It is built again from the RTL, from
synthesis to GDS, with the new period in every stage. The record run of
commit ``7afa5df`` gave SIGNOFF PASS with 30 checks passed, in ``func``
and ``shift``, at 666.7 ps. Release 2.0 is commit ``f0a299c``, tagged
``release-2.0``. Its release run from a clean checkout passed every check
of the sign-off command under the release bars and rebuilt the record run's
layout byte for byte.

Trial at the new clock
----------------------

Trial s1 timed release 1.3's final layout at 666.7 ps at SS on its release
run's sign-off parasitics (``make endpoint-tables-1-3``, with release 1.3
rebuilt by ``make dropin``). Trial s2 synthesized and placed the release
1.3 RTL at 666.7 ps (commit ``988a943``, ``make place``) and timed the
placed database with wires estimated from the placement and ideal clocks,
before any repair of timing. Both use the project's endpoint table
(``flow/endpoints.tcl``), which sorts every failing endpoint by unit, path
class and stage.

.. list-table:: Trial s1, release 1.3's layout at 666.7 ps: 1,537 failing endpoints, worst -67.9 ps, total -25.8 ns
   :header-rows: 1

   * - unit
     - class
     - endpoints
     - worst
     - worst stage
   * - matcher, lane 0 and lane 1
     - within the unit
     - 509 and 499
     - -50.1 and -49.9 ps
     - interpolated samples; absolute differences -49.8 ps
   * - fusion, lane 1 and lane 0
     - within the unit
     - 200 and 167
     - -60.9 and -59.3 ps
     - the blend's rejection flag and dividend
   * - fusion, lane 0 and lane 1
     - from the accumulator's drain
     - 18 and 12
     - -32.6 and -28.8 ps
     - the blend's limits and low value
   * - scatter, lane 0 and lane 1
     - within the unit
     - 32 and 44
     - -56.3 and -42.4 ps
     - current-block address
   * - global vector
     - within the unit
     - 17
     - -67.9 ps
     - 21-bit sums, then the quotient steps
   * - rejection counter
     - within the unit
     - 11
     - -47.7 ps
     - count
   * - crossing
     - into the status holding register
     - 20
     - -17.7 ps
     - ``status_hold``
   * - accumulator, lane 0 and lane 1
     - accumulate loop
     - 2 and 1
     - -29.0 and -8.4 ps
     - ``base_sum``
   * - SRAM wrappers
     - SRAM write
     - 4
     - -14.8 ps
     - ``u_cur0`` address
   * - ports
     - register to output
     - 1
     - -3.3 ps
     - ``m_fus_tvalid``

.. list-table:: Trial s2, the RTL placed at 666.7 ps: 358 failing endpoints, worst -62.1 ps, total -5.1 ns
   :header-rows: 1

   * - unit
     - class
     - endpoints
     - worst
     - worst stage
   * - matcher, lane 1 and lane 0
     - within the unit
     - 208 and 63
     - -62.1 and -35.0 ps
     - absolute differences; vertical blends
   * - matcher, lane 1
     - input to register
     - 3
     - -42.2 ps
     - interpolation token, from ``rst_n`` through the test-mode bypass
   * - window SRAMs, lane 1
     - SRAM write
     - 5
     - -48.3 ps
     - ``u_win0``, ``u_win1``
   * - scatter, lane 0 and lane 1
     - within the unit
     - 34 and 10
     - -47.9 and -27.0 ps
     - visit samples
   * - ports
     - port to port and register to output
     - 3
     - -40.5 ps
     - ``rst_n`` to ``m_fus_tvalid`` through the test-mode bypass
   * - fusion, lane 0 and lane 1
     - within the unit
     - 26 and 4
     - -22.8 and -9.4 ps
     - divider remainders
   * - global vector, scheduler
     - within the unit
     - 2
     - -13.0 ps
     - ``sum_y``, ``load_block``

In s2 the accumulate loop had +18.7 ps. The matcher's worst path spent
215 ps in an SDFHx1 and an INVx1 that drive a long net, which is the repair
after the tree's work, not a matter of logic depth. The paths from ``rst_n``
exist only with ``test_mode`` high, which no sign-off mode has (review row
G4), so the flow's own constraints leave them untimed.

Decisions and runs
------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r1 (commit ``7969e2a``)
     - the release 1.3 RTL through every stage at 666.7 ps; spare islands
       after the tree; a closure stage on the routed database
     - the repair after the tree went from -190.5 ps to +19.0 ps, with
       0.3% more area; routed +15.0 ps setup and +8.4 ps hold in the flow's
       extraction, 63 tracks of overflow at the end, no router violation.
       Sign-off timing (``--only timing,power,placement,goals``): setup at
       SS +18.9 ps, hold at FF +8.8 ps in both modes, shift setup +6.20 ns,
       slack, clocks, sdc, constrained, exceptions and electrical passed;
       standard cells 50.34 mW, block 153.71 mW. The closure stage found
       nothing to repair. No revision ties, and the spare islands failed
       the spare check: island 16 spread over 19.6 x 17.6 um
   * - r2 (commit ``8523b53``)
     - revision tie pairs from the flow: ``tsr_revision`` in the RTL, the
       floorplan holding its ties, the tree stage making the pairs
     - routed +11.1 ps setup and +9.1 ps hold in the flow, 67 tracks; the
       equivalence proof passed. The spare check failed: island 17 spread
       over 18.2 x 17.0 um, and a point at (94.82, 42.12) lay 41.36 um
       from any island, in lane 0's accumulator region
   * - r3 (commit ``bb5d57d``, then ``da4d183``)
     - spare islands placed with the floorplan, at their lattice points,
       held FIRM; the closure stage writes the router's report
     - 54 islands, 648 cells, 68.5 um2, every point within 29.40 um;
       routed +15.1 ps setup and +7.4 ps hold in the flow, 66 tracks of
       overflow at the end, no router violation; every project check
       passed (floorplan, boxes, SLVT 22.29%, clock report, route check,
       spare check with the 8 tie pairs, self-tests, equivalence)
   * - record (commit ``7afa5df``)
     - run r3's layout, rebuilt by ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 30 checks passed (``frozen``, ``antenna``, ``levels``
       and ``record`` not applicable), in 76.5 minutes with the views and
       the project's scripts. Setup at SS +20.2 ps, hold at FF +9.4 ps in
       both modes, shift setup +6.17 ns; standard cells 51.14 mW against
       54.2, block 154.5 mW; utilization 67.6% against 70%; IR drop 1.44%;
       DRC, LVS and the router clean; coverage 99.6% and 98.9%, mutants 29
       of 30 and 20 of 20, the five planted faults caught; scan shift
       through all 8 chains, the four-state reset run, the spare check, the
       boxes, SLVT 22.3%, the clock report and the two-step equivalence
       proof passed

The closure stage is a scripted repair of the routed database on its
extracted wires: setup to 6 ps and hold to 7 ps past zero, with only the
touched nets routed again. On every run so far the routed layout already met
both, so it changed no cell. It stays in the flow for a later layout that
misses.

Before detailed routing, the record run's global-route report
(``build/flow/reports/5_global_route.rpt``) reads +15.72 ps at worst and no
negative slack, with the scan flops, clock gates, 5% OCV and the setup
uncertainty in, so the layout reached detailed routing within the 33 ps
that the order of work allowed. The tree stage's own report reads -290.6 ps
because it is written before the hook reads the constraints again with the
tree built, and is not a figure of the layout.

Run r1 also served the design review of the plan (rows G1 to G12). No RTL
change was made for timing. The one RTL change of the release,
``tsr_revision``, gives each revision bit a net of its own.

Release 1.3 against release 2.0
-------------------------------

Figures are the sign-off's, from the record runs (release 1.3: commit
``0860fd8``; release 2.0: commit ``7afa5df``), unless a project script is
named. Release 1.3 is at 740.7 ps and release 2.0 at 666.7 ps. Every slack
of both is positive, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - setup at SS, TT, FF, ``func``
     - +15.1, +159.1, +205.0 ps
     - +20.2, +115.3, +142.6 ps
   * - setup at SS, TT, FF, ``shift``
     - +6.126, +6.330, +6.452 ns
     - +6.172, +6.361, +6.468 ns
   * - hold at FF, SS, TT, both modes
     - +8.4, +25.6, +16.4 ps
     - +9.4, +26.9, +16.7 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - accumulate loop at SS (endpoint table)
     - -29.0 ps when timed at 666.7 ps
     - +54.2 ps
   * - worst setup by unit at SS (endpoint table): matcher, scatter,
       fusion, accumulator, global vector, SRAM wrappers, ports
     - -50.1, -56.3, -60.9, -29.0, -67.9, -14.8, -3.3 ps when timed at
       666.7 ps
     - +18.5, +23.0, +13.4, +25.2, +12.3, +49.3, +41.3 ps
   * - cells, synthesized and placed
     - 93,732 and 105,233
     - 95,292 and 110,844
   * - SLVT share (``make final-checks``)
     - 18.8%
     - 22.3%
   * - utilization at the finish
     - 66.80%
     - 67.64%
   * - global-route overflow at the end
     - 102 tracks (release 1.1's routes)
     - 66 tracks
   * - power on the workload at TT: block, standard cells
     - 141.2 mW, 44.38 mW
     - 154.5 mW, 51.14 mW
   * - standard cells by group: clock, sequential, combinational
       (leakage, among them)
     - 10.8, 19.6, 14.0 mW (2.4 mW)
     - 13.0, 21.6, 16.5 mW (2.5 mW)
   * - clock skew, port registers' offset
     - 40.2 ps, 15.2 of 37.0 ps
     - 54.5 ps, 8.7 of 33.3 ps
   * - every ``clk`` sink within 40 ps of the mean at SS (clock report)
     - yes
     - yes, registers 276.3 to 332.4 ps, mean 293.8 ps
   * - accumulator, scatter and fusion box, lane 0 and lane 1
     - 102.1 x 58.9 um
     - 101.2 x 57.8 and 101.1 x 57.8 um
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.18%
     - 1.44% and 1.32%
   * - Liberty views against flat timing, worst port class, SS and FF
     - 0.56 and 0.29 ps
     - 0.54 and 0.33 ps
   * - ``bench_px_per_cycle``
     - 3.264
     - 3.264

The endpoint table of release 2.0 reads the final layout with the record
run's SS parasitics in the layout tool's timer and gives +12.3 ps at worst,
against the sign-off's +20.2 ps on the same files; the two timers differ
in how they read the parasitics and derates, and the sign-off's is the
figure. The per-unit worst slacks above are the endpoint table's and count
every path that ends in the unit. The accumulator's +25.2 ps in lane 1 is
not the loop, whose worst is +54.2 ps, so it comes into the accumulator
from another unit.

Standard-cell power rises 6.76 mW, 15.2%, against the 11.1% of the clock
alone: the clock tree has 415 more buffers and the repairs 960 more buffers
and 4,215 more logic cells than release 1.3, and SLVT rose from 18.8% to
22.3%. The clock skew that the sign-off reports rose from 40.2 to 54.5 ps
between two sinks, while every sink stays within 40 ps of the mean.
Throughput in pixels per core cycle is unchanged, since no latency changed.

Cells
-----

No register was added, so the growth is in sizing and buffers. Synthesis
at 666.7 ps gave 95,292 cells against 93,732 for release 1.3's RTL
synthesized with release 1.1's operator choices (both count the netlist
without the SRAMs); the registers stay at 25,709. The placed cells by
class (``flow/cell_classes.py`` on the two final DEFs):

.. list-table::
   :header-rows: 1

   * - class
     - 1.3 cells
     - 2.0 cells
     - change
     - 1.3 um2
     - 2.0 um2
     - 2.0 SLVT
   * - spares
     - 564
     - 648
     - +84
     - 59.6
     - 68.5
     - 0
   * - revision ties
     - 16
     - 16
     - +0
     - 0.7
     - 0.7
     - 0
   * - registers
     - 25,709
     - 25,709
     - +0
     - 9,411.1
     - 9,398.3
     - 2,028
   * - clock gates
     - 365
     - 365
     - +0
     - 219.9
     - 223.9
     - 255
   * - clock tree buffers
     - 1,368
     - 1,783
     - +415
     - 206.2
     - 268.9
     - 1,782
   * - hold buffers
     - 6,262
     - 6,198
     - -64
     - 389.8
     - 386.7
     - 83
   * - port buffers
     - 616
     - 617
     - +1
     - 43.4
     - 43.4
     - 5
   * - repair buffers
     - 5,606
     - 6,566
     - +960
     - 546.9
     - 532.4
     - 2,904
   * - tie cells
     - 300
     - 300
     - +0
     - 13.1
     - 13.1
     - 0
   * - taps, fill and decap
     - 120,646
     - 117,345
     - -3,301
     - 14,013.4
     - 13,566.1
     - 18,742
   * - SRAMs
     - 16
     - 16
     - +0
     - 17,460.2
     - 17,460.2
     - 0
   * - other logic
     - 64,427
     - 68,642
     - +4,215
     - 6,677.2
     - 7,079.4
     - 17,654
   * - placed, without taps, fill and decap
     - 105,249
     - 110,860
     - +5,611
     - 35,028.2
     - 35,475.6
     - 24,711

Sizing shows in area rather than count: the other logic grew by 4,215
cells and 402 um2. The hold buffers fell by 64. The spares rose from 47 to
54 islands, since the floorplan places them before anything else stands.

Drop-in check
-------------

``make dropin`` rebuilds release 1.3's final layout from its tag and runs
the sign-off's ``frozen`` check, with ``keep = ["pins", "pin_order",
"outline"]``, against it in its own ``--out``
(``signoff/dropin.toml``). On run r3's layout, against release 1.3's
release-run build:

.. code-block:: text

    PASS  frozen       3 of 3 items passed, 169 s
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    figures: cells_added=17005 cells_removed=11394 cells_resized=54729 cells_moved=93265 nets_rerouted=1.2072e+05
    SIGNOFF PARTIAL woodpecker_tsr (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The counts of moved, resized, added and removed cells are not bound here:
release 2.0 is a new layout.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
``f0a299c`` (tag ``release-2.0``) beside the lock, with an empty build
folder, in 72 minutes. It gave SIGNOFF PASS with 31 checks passed
(``frozen``, ``antenna`` and ``levels`` not applicable) and the record
compared, 17 of 17. The project's own scripts passed on it: the views and
their read-backs, the scan shift through all 8 chains, the four-state reset
run, the spare check, the boxes, the SLVT share, the clock report at SS and
FF, and the two-step equivalence proof.

.. list-table::
   :header-rows: 1

   * - file
     - sha256, record run and release run alike
   * - ``build/flow/results/5_route.def``
     - ``7be315b822fa8aa9af661a4bc78a938c9c064ed63f0388ffc3cbeed9a57bd804``
   * - ``build/close/results/6_final.def``
     - ``f252915b56ffc9d51e4854130c2dd2f8535d13979757de506a9e36e55c7cac90``
   * - ``build/close/results/6_final.v``
     - ``36dbfcdabaa6ecdc16060dceb73aa0ae88d24d9a197156d5f74d06987b4dd288``
   * - ``build/synth/woodpecker_tsr.v``
     - ``75b74951b949d82aed758b336df8ab050d9fa157325d4df07a4b8b7001fc4a41``

The two GDS files have the same size and differ in 1,440 bytes, where the
writer keeps its times. They were not compared record by record.

What failed or went unchecked
-----------------------------

- Global routing ends with 66 tracks of overflow (open in
  ``signoff/pending``). No change set was tried for it in release 2.0.
- The closure stage changed no cell on any run, so its repair of setup on
  the routed database has not yet been seen to act on this layout.
- Trial s2's table rests on the layout tool's estimate before the repair of
  timing. Its figures are not sign-off figures.
- The endpoint tables of the final layout read the sign-off's parasitics
  in the layout tool's timer, which reads 7.9 ps worse than the sign-off at
  the worst endpoint.
- The bench is locked: it passes unchanged at 0.6667 ns, so nothing is
  listed in ``tb/pending``. The two kit tie-cell models added to
  ``tb/macros`` serve the simulator runs of the project, where the RTL's
  revision ties need them. No locked file changed.
- The sign-off's DRC deck ran on 113 of the die's 561 windows, and its LVS
  traced metal to the cells' pins with no device extracted (the kit has no
  LVS deck).
- The SRAMs have a typical view only, so slacks, power and IR drop through
  them are estimates.
