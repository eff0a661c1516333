Hand-off constraints
====================

The views' SDC of both macros were copies of the constraints that the
layout and the sign-off read. In a plain Tcl shell with every SDC command
empty and no ``CORE_PERIOD_PS`` in the environment, the functional file
stopped at its fourth line::

   can't read "::env(CORE_PERIOD_PS)": no such variable

With the variable set, it went on to source the sign-off's SDC helper from
that command's installation, and every port budget counted from the
helper's ``at_mean_arrival``. The shift file sourced it too, and both
macros got the same bytes, so neither view said whether its core clock is
666.7 ps or 740.7 ps.

Fix
---

``make views`` now resolves each mode's constraints on the routed block
(``flow/view_sdc.tcl``). The session reads SS and FF with the final DEF and
SPEF and reads the committed constraints with the helper. The view is that
file with the period written out, the clocks propagated, the helper's line
removed and each budget's reference given as the clock pin of the register
that the helper chose, the one nearest the clock's mean arrival at SS and
FF together. Its header gives that register's arrivals. Each view is read
back in a plain Tcl shell with no environment and every SDC command empty
(``checks/sdc_readback.tcl``), which fails unless the file runs to its end,
``clk`` has the design's period and every budget names a clock, a number and
a reference pin of the file's own. The views' self-test shows it failing
on the committed functional constraints and on a view with the other
design's period.

Three first attempts failed and were fixed before the runs below. The
generator's check for a left-over ``source`` line matched ``g_source`` in a
register's name, ``openroad`` links no Verilog netlist without the kit's
LEF, so the session reads the final DEF, and ``with_output_to_variable``
caught no ``report_arrival`` output in ``openroad``, so the session
redirects it into a string.

Runs
----

``make views`` of both designs on their layouts as rebuilt from commit
``0b69138``, byte for byte release 2.0's (``6_final.def`` f252915b...) and
release 3.0's (2e2c3011...). Every read-back passed, and so did the
self-test.

.. list-table:: Reference registers of the functional views, arrivals in ps from the clock pin
   :header-rows: 1

   * - design, clock
     - register
     - SS, early to late
     - FF, early to late
     - integration notes, SS and FF
   * - two lanes, ``clk``
     - ``u_lane0/u_scatter/g_pair[0].g_source[2].g_row[0].u_stream/head[5]``
     - 252.15 to 293.86
     - 167.40 to 193.25
     - 252.4 to 293.7, 166.9 to 193.7
   * - two lanes, ``pclk``
     - ``u_cdc/rejected_taken[5]``
     - 113.96 to 132.21
     - 75.85 to 87.39
     - 114.1 to 132.1, 76.0 to 87.3
   * - 8K60, ``clk``
     - ``u_tsr/u_lane0/u_match/g_block_row[7].row[9]``
     - 216.93 to 259.02
     - 131.12 to 155.28
     - 219.1 to 256.8, 132.2 to 154.2
   * - 8K60, ``pclk``
     - ``u_tsr/u_cdc/copy_centre_x[7]``
     - 77.87 to 91.72
     - 47.30 to 55.08
     - 77.9 to 91.7, 47.3 to 55.1

The notes' arrivals come from one session a corner, as the sign-off times
the block, each with the register nearest the mean at that corner. The
derivative's ``clk`` differs most, by 2.2 ps. To see what that does to the
budgets, the derivative's functional view was read once in ``openroad``
with the routed block at each corner, without the helper or the variable,
and the port classes of ``checks/port_groups.tcl`` timed, with this script
(``openroad -exit``, with ``PLATFORM_DIR``, ``CORNER``, ``LAYOUT_DEF``,
``SPEF`` and ``SDC`` set and ``CORE_PERIOD_PS`` unset)::

   source flow/read_layout.tcl
   source checks/port_groups.tcl
   read_routed_block $::env(PLATFORM_DIR) $::env(CORNER) $::env(LAYOUT_DEF) $::env(SPEF) $::env(SDC)
   foreach {class arguments} [port_groups] {
     puts "$class [worst_slack $arguments max] [worst_slack $arguments min]"
   }

Its worst slacks against the views' flat timing with the committed
constraints (``block_ss.txt``, ``block_ff.txt``):

.. list-table:: Worst slack in ps, view SDC against committed constraints, 8K60 derivative
   :header-rows: 1

   * - paths
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - stream inputs
     - 33.84 / 36.03
     - 43.10 / 45.23
     - 189.00 / 190.08
     - 16.47 / 17.57
   * - prior inputs
     - 195.36 / 197.55
     - 44.87 / 47.01
     - 303.75 / 304.83
     - 18.42 / 19.52
   * - stream outputs
     - 69.20 / 67.01
     - 102.06 / 99.93
     - 195.91 / 194.83
     - 50.38 / 49.28
   * - APB inputs
     - 1748.12 / 1748.12
     - 42.62 / 42.62
     - 2028.98 / 2028.97
     - 15.22 / 15.20
   * - scan outputs
     - 117.36 / 115.18
     - 88.55 / 86.41
     - 232.75 / 231.68
     - 38.54 / 37.43

Every class keeps a positive slack, and no class moves by more than
2.2 ps. The two-lane block's views were not timed this way.

Sign-off run
------------

No file that the layout, the sign-off command or the Liberty read-back
reads changed with the views, so neither macro was laid out again. The
bench's new step figure (Steady-state step length) did change what the
sign-off reads, so the two-lane block's whole sign-off ran on commit
``2bce452`` (``make signoff``, 132 minutes on a machine shared with the
views and bench runs). It rebuilt nothing of the layout, and the view
constraints and their read-backs took 8 of its minutes. The sign-off
command passed 30 checks and failed one::

   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_step_cycles
   SIGNOFF FAIL woodpecker_tsr (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every other figure stayed within the record's 2%, bench, gatesim, coverage,
mutants and faults passed with the new check, and the project's own scripts
passed (scan through all 8 chains, the four-state reset, the spare, box,
SLVT and clock checks, and the two-step equivalence proof). The bench
figures of both designs were then written to the record by the bench check
alone (``signoff run ... --only bench --record``), and ``--only
bench,record`` passed on the two-lane block against it. The two-lane
block's whole run was not repeated after that.

The derivative's whole sign-off then ran on commit ``35f287f``, with the
renewed record (``make signoff DESIGN=woodpecker_tsr_8k60``, 81 minutes,
the last half of it beside a landing test in another checkout)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS woodpecker_tsr_8k60: 31 passed; not applicable: frozen, antenna, levels

Its view read-backs and self-test and the project's own scripts passed
(scan through all 8 chains, the four-state reset, the spare, box, SLVT and
clock checks, and the two-step equivalence proof).
