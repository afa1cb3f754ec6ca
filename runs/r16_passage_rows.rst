r16: rows in the passage between the bank columns
=================================================

r15's route stage repaired the design at global route to +0.008 ns, and after the legalization
and incremental route that follow the repair it read -5.59 ns and stopped (FLW-0141). r16 found
the cause and changed the floorplan. It was built from synthesis with the committed scripts at 8
threads on a new machine, and r15's figures up to the tree were repeated exactly.

Cause
-----

A copy of the route stage was run on r15's interface-hold database with a report after each
step of the repair. The repair itself met timing, and the damage came from legalization:

.. list-table::
   :header-rows: 1

   * - step (slow corner)
     - setup WNS
   * - global route, before repair
     - -2.775 ns
   * - after design rule repair
     - -1.181 ns
   * - after setup and hold repair
     - +0.008 ns
   * - after legalization, placement estimates
     - -1.803 ns
   * - after the incremental route
     - -5.589 ns

Legalization moved 1,764 cells by more than 20 um. Of the 322 moved by more than 100 um, 279 had
been placed in the passage between the bank columns, where r15 had no rows, and 242 of those were
``sg13g2_buf_8`` wire buffers from design rule repair. They went to the nearest rows, in the
channels, up to 259 um away::

    moved 259.2 wire48823 sg13g2_buf_8 from 1507 1009 to 1460 1220
    moved 258.2 wire49121 sg13g2_buf_8 from 1422 982 to 1409 737

The worst path after the incremental route ran through a ``nand3_1`` in channel A that had moved
55 um and then drove 0.692 pF with a 9.3 ns slew (6.8 ns of delay).

Fix
---

The rows beside the banks in the passage are kept, under soft placement blockages. Global
placement leaves the passage to the wires (151 cells stand there after placement repair, nearly
all of them wire buffers), and the legalizer, which ignores soft blockages, places a repair
buffer there in place. The hard blockage in the halo gap between back-to-back banks stays, with
its rows removed.

Global route
------------

.. list-table::
   :header-rows: 1

   * - route stage (slow corner, global-route estimates)
     - r15
     - r16
   * - overflowed gcells
     - 0
     - 0
   * - setup before repair
     - -2.775 ns
     - -2.459 ns
   * - largest legalization move
     - 259 um
     - 77.6 um
   * - setup after repair, legalization and incremental route
     - -5.589 ns (stage stopped)
     - -0.162 ns

A second repair round after the incremental route was tried, because the first left a few moved
cells on long nets. It repaired to +0.002 ns, but its own legalization moved one cell 246 um and
the result read -2.699 ns (a ``nor2b_1`` with 3.98 ns of delay on a select net), so the stage
keeps one round.

``r16_congestion.png`` is the congestion map of the stage's global-routed database after its
repair. No gcell is over, the busiest spots (0.9 to 1.0) lie west of bank 1 under the replay
buffer and at channel A's crossing of the passage, and the passage carries traffic.

Detailed route
--------------

Detailed routing went from 6,878 violations after the first pass to none in a few more
iterations. The stage took 41 minutes at 8 threads, against r15's 23 with its repairs at global
route skipped. Global route's antenna repair left no net over the ratio.
