First whole sign-off run
========================

We ran the whole sign-off command, both modes, on the routed layout of the
RTL before clock gating (``signoff run signoff/woodpecker_tsr.toml -j 4``,
114,690 synthesized cells, 134,899 placed). It took 54 minutes and about
25 GB at its peak. The verdict was SIGNOFF FAIL, with 23 checks passed and
six failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 70 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], pwdata[26], pwdata[27], pwdata[28] and 3 more
   FAIL  crossings    1 of 2 items passed, 463 s
           fail unlisted/func: 98 crossings with no [[crossing]] entry: presetn (asynchronous) to u_reset.u_apb_pin.first (pclk), ...
   FAIL  electrical   11 of 13 items passed, 692 s
           fail slew/func/SS: 21 pins over; worst load_slew21932/A 0.36 ns (at most 0.32), g_lane1.u_lane1/u_fuse/stage_valid[4]$_DFF_P_/SE 0.3587 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 702 s
           fail pending/*: nothing fails under the pending row woodpecker_tsr:slack: remove the row
   FAIL  gatesim      24 of 25 items passed, 2377 s
           fail pending/*: nothing fails under the pending row woodpecker_tsr:gatesim: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for woodpecker_tsr: run once with --record, and commit it

Extracted timing passed in both modes at every corner: setup +12.5 ps at SS,
hold +6.6 ps at FF, port-register skew 18.3 ps against 37.0 ps allowed, and
clock slew 52.5 ps at TT against 60 ps. DRC, LVS, equivalence, IR drop
(1.22%), power (178 mW on the workload), coverage, mutants and the bench on
the netlist all passed.

Causes and fixes
----------------

- The unread APB inputs are the byte offset and the bits above the widest
  register field. They are now listed under ``[[allow]]`` with that reason.
- The crossings were never listed. The two resets, the synchronized
  handshake and run signals, and the two holding registers that the
  handshakes qualify now have ``[[crossing]]`` entries.
- The 21 slew misses are on the scan enable's buffer tree at SS only. A
  repair of slew in the clock-tree hook and a 20% slew margin did not cure
  it (33 pins over, 0.40 ns, on the next layout): under the functional
  mode's case analysis the scan enable is a constant net, which the repair
  skips. The flow now appends ``constraints/flow_free.sdc``, which leaves
  ``scan_en`` and ``test_mode`` free and untimed, and the misses are gone.
- The gatesim and slack rows of ``signoff/pending`` were removed, since both
  checks passed.
- ``runs/signoff.csv`` is written by the recorded run of the frozen RTL
  (runs/freeze_signoff.rst).

The same run showed the cell count just above the command's capacity, which
led to the clock gating of the RTL freeze (runs/clock_gating.rst).
