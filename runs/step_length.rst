Steady-state step length
========================

The specification had steps of 512 cycles in steady state, set by the
fusion at two cells a cycle, and the README opened with two lanes that each
retire two high-res pixels a cycle, as the requirements ask. The bench held
only the workload's sustained rate, 2.95 pixels a cycle (1.475 with one
lane), which lets the workload's steps reach 608 cycles, and the documents
put its average of 546 to 550 cycles a step down to the load phase and the
drain of the last tile.

Run
---

The ``workload`` run now times every step from the last beat of one fused
tile to the last beat of the next and takes the mean over steps ``W + 4``
to ``N - 2``, where the matcher, the scatter and the fusion all work. It
prints ``FIGURE step_cycles`` and fails above 580 cycles. The sign-off's
bench check ran it on both designs (``make bench-signoff``, with lock,
design, coverage and mutants, all passed):

.. list-table::
   :header-rows: 1

   * - design
     - steps 20 to 126, cycles
     - mean
     - median tile, first to last beat
     - pixels a cycle a lane
     - 8K frame
   * - two lanes
     - 562 to 593
     - 572.3
     - 510
     - 1.79
     - 3.55 (8K120 needs 2.95)
   * - one lane, 8K60 derivative
     - 556 to 590
     - 567.0
     - 508
     - 1.81
     - 1.79 (8K60 needs 1.475)

::

   workload: steps 20 to 126 take 562 to 593 cycles, mean 572.3, at most 580

With the limit at 560 in a scratch copy the run ended with ``BENCH FAIL
steps 20 to 126 take 572.3 cycles on average, more than 560``.

Cause
-----

The fusion keeps its rate: the median tile leaves in 510 cycles from its
first beat to its last. The other 62 cycles of a step are serial. At each
step start the lane reads its tile's nine group vectors from the line buffer
before the scatter and fusion start, the scatter then runs ahead of the
first fused beat, and the next step starts only once both lanes report done
after the tile's last beat. Removing them needs the next tile's group reads
and scatter to overlap the current tile's fusion, which changes the step
schedule of every lane unit and both layouts. It was not made.

Outcome
-------

The miss is listed in ``signoff/pending`` (``lane_throughput``) and in each
design's targets table in the README. The specification gives the step
length, its cause and the 8K figures at the measured steps, and the
testbench notes the new check. 8K120 and 8K60 stay met.
