r12: rebuild with every pre-placement fix
=========================================

r12 is the first layout built with the fitted wire RC, synthesis without state-machine recoding,
the rebuilt supply grid, the repair rules, timing-driven placement (all from r11's placement),
and the pad-side read capture and flash output structures. It was built stage by stage in
``build/flow5`` with the committed scripts.

Placement and tree
------------------

Placement repair with the fitted estimates took the slow corner from -2.19 to -0.02 ns
(``repair.txt``). After the pad-side stage and the tree, with placement estimates and both corners
in one session::

    func_setup_wns_slow_ns -0.004
    func_hold_wns_fast_ns 0.045
    shift_setup_wns_slow_ns -0.059
    shift_hold_wns_fast_ns 0.051

All 16 capture registers of each port lie within 5.1 um of their pads, and each capture mux has
its own rising and falling branch. The clock report on the tree database (placement estimates,
``make clock-report CLOCK_DB=build/flow5/cts.odb``) reads core insertion 2.95 ns and skew 0.53 ns
at slow, 2.03 and 0.45 ns at typical, 1.48 and 0.40 ns at fast, every shift group under 3.06 ns
and 0.53 ns. One item misses: the 23 falling-edge flops of group g1 in shift at slow, 3.59 ns
against 3.5 ns.

Global route
------------

Global routing with the committed adjustments ended its 50 iterations with 19 overflowed gcells,
all at the west mouth of bank channel A (x 800 to 900 um, y 1,200 to 1,400 um), where the core
tree's trunk into the channel and the buffer bank data nets meet. The stage hands up to 60 such
gcells to the detailed router. Setup repair with the fitted global-route estimates took the slow
corner from -1.10 ns (770 endpoints) to about -0.8 ns.

The first run of the route stage was stopped after 55 minutes in its incremental global route
after the timing repair, before detailed routing, and wrote no database. The stage was run again
from the guides that the first run had written (``ROUTE_GUIDES``), which leaves out its repairs at
global route; the ECO stage repairs on extracted wires instead. ``make`` alone runs the stage with
those repairs, so it does not reproduce r12 exactly.

Not done at the time of this record: the ECO stage on r12, and the sign-off of r12.
