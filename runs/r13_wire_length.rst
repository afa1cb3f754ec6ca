r13: wire cuts at 1,500 um
==========================

r13 rebuilt the layout from synthesis at commit cecc7e1, with one change against r12: design
rule repair cut wires at 1,500 um in place of 400 um. The reason given for it was r12's routed
worst path, where about ten ``buf_8`` on one die-crossing net cost about 2 ns at the slow corner,
and the resizer's warning RSZ-0065, which put its own optimum near 1,570 um. The run was built
stage by stage with the committed scripts at 4 threads. Its machine was replaced during the route
stage, so its logs and databases are gone, and the figures below are those read off its reports
while it ran.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (slow corner, estimates)
     - r12 (400 um)
     - r13 (1,500 um)
   * - before placement repair (after the stitching stage's design rule repair)
     - -2.19 ns
     - -4.64 ns
   * - after placement repair
     - -0.02 ns
     - -0.28 ns
   * - after the tree, func setup
     - -0.004 ns
     - -0.322 ns
   * - after the tree, shift setup
     - -0.059 ns
     - -0.540 ns
   * - global route, before its repair
     - -1.10 ns
     - -7.69 ns (``u_flash_engine_a/fetch_credit[2]``)
   * - global route, after its repair
     - about -0.8 ns
     - stuck at -2.23 ns (``fifo_transmit/storage[11][2]``)
   * - overflowed gcells at global route
     - 19
     - 13 (Metal3 2, Metal5 11, at the west mouth of bank channel A)

With -2.23 ns left after its repair, the route stage would have stopped with FLW-61 (its floor is
-1.0 ns) before detailed routing.

r14 went back to 400 um but placed at 8 threads, where r13 placed at 4, so its placement
differs. It reads +0.01 ns after placement repair but -0.33 ns after the tree, as r13 did, so the
figure after the tree does not separate the wire limit from the placement. The placement-repair
and global-route figures, and the delay estimate below, are the grounds for the change.

Cause
-----

The resizer's optimum is worked out from the kit's wire values, which read resistance lower than
the fitted model. With the fitted slow-corner wire (1.2 ohm and 0.263 fF a um) and ``buf_8``
(about 0.61 kohm of drive and 0.13 ns of its own delay), the delay of a buffered wire is least in
pieces of 400 to 600 um, about 0.55 ns a mm. Pieces of 1,500 um give about 0.75 ns a mm, and their
far-end slew of about 1.3 ns slows the cell that follows. These are estimates from the slow
Liberty tables and the fitted wire, not a simulation. r12's chain of buffers was about as fast as
such a net can be made; its worst path lost most of its slack to a ``nor2_1`` that routing left
driving 409 fF, which the rerun route stage had not repaired.

Fix
---

The repair rules cut wires at 400 um again for r14. r14 also tried design rule repair with
global-route parasitics ahead of the route stage's timing repair, to size such drivers before
detailed routing. It had not ended its first pass over 74,591 nets after 17 minutes, so the route
stage now repairs nothing at global route and leaves design rules and timing to the ECO stage on
extracted wires.
