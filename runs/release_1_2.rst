Release 1.2: the STATS ECO on release 1.1's layout
==================================================

Release 1.2 adds ``STATS`` (the count of rejected priors of the last
finished frame) and ``ID.revision`` to the released layout of release 1.1 by
an ECO: no cell of release 1.1 moves or goes, and the pins, their order and
the outline stay. This record covers the ECO as built so far. Release 1.2 is
not recorded or released yet, and no whole sign-off run has been made on it.

Base
----

``make route`` rebuilds release 1.1's routed database from ``rtl/`` with
``eco/rtl.patch`` taken back out (``eco/base_rtl.sh`` checks the result
against the hashes of release 1.1's RTL in ``eco/base_rtl.sha256``) and from
the layout scripts, which release 1.2 leaves as they were. The rebuilt
``5_route.def`` is byte for byte the one of the release 1.1 release run:

.. list-table::
   :header-rows: 1

   * - database
     - sha256 of ``5_route.def``
   * - release 1.1 release run (commit ``66d2fb9``)
     - ``ac6cc5c86f7bd02e1942fb8bff83609d792c54f699715b3d9b1e4069cf91b211``
   * - rebuilt from this commit's files
     - ``ac6cc5c86f7bd02e1942fb8bff83609d792c54f699715b3d9b1e4069cf91b211``

The synthesized netlist was byte-identical too. The rebuild took 3 minutes 13
seconds at 6 threads. Git history is not used.

Patch
-----

``eco/patch.sv`` writes the change on the nets of release 1.1's netlist,
which ``eco/patch_map.txt`` names. Synthesis maps it as the base was mapped,
and ``eco/make_patch.py`` turns the cells into ``eco/netlist.patch`` (cells,
their connections and the D pins taken over). ``make eco-patch-check``
fails when the committed patch differs from a fresh one, and the generator
stops on a new net without a driver (seen to fail when a flop was left out
by its cell parser).

The change of function:

- four rejection flags, one for each fusion cell, on each cell's stage-2
  clock gate, from the net that carries the rejection test and the decayed
  weight's registers;
- ``u_stats``: the registered flags, the frame end, the 26-bit count and the
  result;
- ``u_cdc``: ``rejected_hold``, ``rejected_taken`` and ``copy_rejected``, on
  the load enables of the status crossing's own registers;
- ``u_apb``: ``prdata[25:0]`` and ``error_q`` take new next values, in which
  the old ones stay as terms;
- ``ID.revision``: one tie-high and one tie-low cell for each bit, the one of
  0x12 connected.

The patch has 513 cells: 139 flops, 16 ties and 358 gates. The ECO stage adds
47 spare islands of 12 cells each (564 cells, 59.6 um2).

ECO stage
---------

``eco/eco.tcl`` runs in the stock flow's settings on a copy of the base. It
removes the fill, locks every base cell where it stands, makes the patch's
cells (each flop as its scan twin), starts each at the mean of the base
cells that it connects to and legalises it into free sites. The spares then
take free sites of their own. Each new flop takes the nearest leaf of its
clock's tree, the nearest net of the scan enable's buffer tree, and a place
in the chain of its clock just ahead of its nearest flop there
(``build/eco/reports/eco_registers.txt`` lists them). Only the nets whose
pins changed lose their wires and are routed again. Repair then works on the
extracted wires with every base cell held as it is, and fill is laid again.
The stage takes under a minute and the finish another half.

Chain lengths after the ECO: 3,618 to 3,677 flops on the seven ``clk`` chains
(87 new flops) and 278 on the ``pclk`` chain (52 new).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - what followed
   * - e1
     - flags compare the divisor's next value with ``W``, no net of the
       rejection test being known
     - the flags missed setup by 25 to 46 ps (flow timing)
     - a random simulation of each cell's divisor fan-in against the
       rejection test found the nets that carry it; the flags read those
   * - e2
     - frame end from ``busy`` and its next value, straight into the count
       and the result
     - sign-off setup at SS -90.4 ps, 30 endpoints, from
       ``u_sched/step_start`` to ``u_stats/rejected[5]``; frozen failed only
       on an ``except`` entry that matched nothing
     - the RTL registers the frame end and the status holding register
       takes the next value of the result; the ``except`` entry was removed
   * - e3
     - registered frame end
     - sign-off ``slack`` passed 36 of 36 items and ``frozen`` 4 of 4;
       the netlist-against-netlist proof found ``frame_done_1`` different
       while the core was in reset
     - ``frame_done`` in the RTL is held low in reset
   * - e4
     - spares placed before the patch's cells were legalised
     - the count's carry chain missed by up to 37 ps (flow timing)
     - the patch's cells are legalised first, and the patch is mapped at
       600 ps with more effort
   * - e5
     - e4's fixes, and the flags' nets shown by the netlist-against-netlist
       proof to leave out ``W = 0``
     - sign-off on e4: ``slack`` 36 of 36, setup at SS +13.5 ps (target
       +14.8), hold at FF +8.2 ps, standard cells 44.37 mW (target 44.6),
       utilization 66.79% (target 67%), cells added 1,176, moved, removed and
       resized 0, nets routed again 1,250
     - the flags also take ``W > 0`` from ``weight_1``; the ECO's repair aims
       6 ps past zero on setup, since sign-off read 12.3 ps above the
       repair's own figure
   * - e6
     - spares placed after the patch's cells, then among them
     - ``spare-check`` failed at 41.85 um: the spare script took the locked
       base cells for free room, and the legaliser spread island 16 over
       20 um
     - the spares are placed first, on the base as it was loaded, and then
       locked with it
   * - e7
     - spares first, repair 6 ps past zero on setup
     - ``spare-check`` passes (worst point 29.27 um from an island); the
       repair's own setup figure +7.4 ps; the two-step equivalence proof
       passed on e5's netlist (RTL to synthesis 27 s, synthesis to the ECO's
       netlist 44 s)
     - sign-off figures below

``runs/eco_cells.png`` marks the ECO's cells (red) and the spare islands
(blue) on the final layout (``make eco-map``). The patch's cells lie mostly
beside the APB and status crossing, with the flags at the four fusion cells.
The layout picture ``runs/placed.png`` (``make picture``) is now drawn
from release 1.2's final layout, without its wires, fill and decap cells.

Sign-off checks on the final ECO layout
---------------------------------------

The sign-off command ran on the layout of commit ``0a1f7e5`` with ``--only
slack,frozen,placement,power,goals,crossings,structure`` (SS, TT and FF,
both modes). Every one of those checks passed; ``goals`` missed only the
throughput figure, which comes from the bench and was not in that run (the
bench, coverage and mutants passed on the same RTL in the landing test).

::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed

.. list-table:: Release 1.1 (record run of ``2388465``) and the release 1.2 ECO
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 ECO
     - release 1.2 target
   * - setup at SS (func)
     - +18.0 ps
     - +15.1 ps
     - at least +14.8 ps
   * - hold at FF
     - +8.4 ps
     - +8.4 ps
     - met
   * - shift setup at SS
     - +6.29 ns
     - +6.24 ns
     - met
   * - standard-cell power on the workload
     - 44.1 mW
     - 44.38 mW
     - at most 44.6 mW
   * - block power
     - 140.9 mW
     - 141.2 mW
     -
   * - standard-cell area
     - 17,415.3 um2
     - 17,568.0 um2
     -
   * - utilization at the finish
     - 66.5%
     - 66.80%
     - at most 67%
   * - placed cells
     - 104,034
     - 105,233
     -
   * - cells added, removed, resized, moved
     -
     - 1,191, 0, 0, 0
     - no base cell moved or removed
   * - nets routed again
     -
     - 1,320
     -

Of the 1,191 cells added, 513 are the patch's (139 flops, 16 ties, 358
gates), 564 the spares' and the rest repair and hold buffers; the standard
cells' power rose by 0.28 mW. Not run on this layout yet: equivalence and
rtl of the sign-off command, gate simulation, IR drop, DRC, LVS, clocks,
electrical, the views and their read-backs, the scan and four-state
netlist runs, and the record. The project's own two-step equivalence proof
passed on trial e5's netlist. WNS, TNS at SS and the global-route overflow
of the ECO were not read separately; the router's violation count is 0.
