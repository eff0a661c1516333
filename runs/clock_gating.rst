Clock gating and the clock-tree hook
====================================

Cells
-----

The first whole sign-off run (runs/first_signoff.rst) had 114,690 synthesized
cells, above the command's capacity of about 110,000 on this machine. Most
held register bits in the matcher, scatter and fusion units cost a flip-flop,
an inverter and an AO32 hold multiplexer. Each group of eight or more bits
behind one enable was put behind a clock gate. The bench, coverage and mutant
checks passed before and after, and each unit was also run cycle for cycle
against its ungated copy on random traffic.

.. list-table::
   :header-rows: 1

   * - instance (lane 0)
     - cells before
     - cells after
     - clock gates added
   * - ``u_match``
     - 22,792
     - 20,363
     - 27
   * - ``u_fuse``
     - 10,963
     - 8,466
     - 23
   * - ``u_scatter``
     - 8,918
     - 6,014
     - 19
   * - whole design
     - 114,706
     - 98,529
     - 138

The registers stay at 27,354. ``make synth`` gives these figures.

SRAM clock pins
---------------

With the SRAMs left on the clock net, the tree builder gave them a tree of
their own. We read the hold at FF after the tree and before any repair,
with estimated parasitics, on the placed layout of the ungated RTL:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - endpoints under 0 ps
     - worst hold
     - at SRAM pins
   * - on the clock net (stock)
     - 1,609
     - -104.5 ps
     - 187, worst -89.9 ps
   * - on the input net of the nearest leaf buffer
     - 1,609
     - -104.5 ps
     - 187; that leaf's own delay rose to 174 ps
   * - each on its own BUFx6f fed from that net
     - 1,296
     - -40.7 ps
     - 85, worst -17.2 ps

The second try loaded an upper tree net with three SRAM clock pins and their
wires, which slowed the leaf buffer on it. The third is what
``flow/cts.tcl`` does: the SRAM clocks arrive at 324 to 341 ps against a
register mean of about 325 ps.

Port registers
--------------

We also tried hanging the registers on port paths on buffers of their own,
as for the SRAMs. Grouped only by x, a group ran the height of the die and
arrived 226 ps late; grouped by 12 um tiles, the registers behind clock
gates, which the hook could not move, stayed 188 ps from the others. The
stock tree keeps them within 18 to 25 ps of their own mean, which is the
point the port budgets count from, so the hook leaves them to the tree.

Hold buffers
------------

The tree builder balances the gated branches coarsely: at the tree,
registers behind gates arrived up to 120 ps after the others. With a 10 ps
hold margin, repair inserted 15,936 buffers at the tree and 4,106 after
global routing (8,848 at the tree before the gating), and the layout had
134,909 standard cells against 134,899 before. Copying clock gates in the
tree builder lowered the endpoints under 0 ps from 4,022 to 3,428 in a trial
at the tree, but was not adopted, since the copies must then be proved by
each equivalence step.

That layout missed hold by 2.6 ps at FF at sign-off, at an SRAM address
input that routing had taken 10 ps from. With the margin at 20 ps, repair
inserted 22,647 buffers at the tree and 15,663 after global routing, and
the flow ended at +8.5 ps setup and +10.1 ps hold on its own estimate, with
151,411 standard cells at 73.7% utilization and no router violation. The
sign-off figures of that layout are in runs/freeze_signoff.rst.
