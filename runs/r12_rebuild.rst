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

Routed database, before the ECO
-------------------------------

Detailed routing from those guides ended with no router markers, and with 90 nets over the
antenna ratio, as no diodes went in at global route. The sign-off's timing group on the routed
database (``signoff run`` with the configuration's files pointed at ``route.odb``, ``--only
timing``; extracted wires, three modes, three corners) gave SIGNOFF FAIL on slack, clocks,
electrical and sdc, with constrained, exceptions, corners and parasitics passing. The worst paths
of each mode and corner are in ``r12_route_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - r09 (final)
     - r10 (ECO)
     - r12 (routed, no ECO)
   * - setup, func, slow
     - -4.313 ns
     - -2.571 ns
     - -4.638 ns, 783 endpoints
   * - setup, func, typical and fast
     - met
     - met
     - +0.568, +3.471 ns
   * - recovery and removal, func
     - -1.508 ns
     - -2.522 ns
     - met at every corner (+0.938 ns recovery at slow)
   * - output setup, flash pins
     - -0.63 ns at ``fb_dq[7]``
     - 
     - met, +1.547 ns at slow
   * - hold, func
     - -0.072 ns
     - met
     - -0.384 ns slow, -0.376 ns fast (SRAM address), output hold -0.239 ns at ``tx_data``
   * - setup, shift and capture
     - -0.447 ns (shift)
     - met
     - shift met; capture -0.947 ns (3 endpoints, the func path)
   * - hold, shift
     - -0.148 ns
     - -0.018 ns
     - -0.130 ns fast (16 endpoints, scan inputs)
   * - port skew, strobes
     - 1.07 ns
     - 1.07 ns
     - within 0.6 ns; ``flash_clk`` 0.622 ns (2 of 46 registers)
   * - slew and capacitance pins over, slow
     - 573 and 147
     - 312
     - 221 and 51

The reset distribution, the read capture structures and the flash output placement meet their
checks here before any post-route repair. The setup miss at slow comes from two causes. Long nets
were cut by repair into 400 um pieces, each with a ``buf_8``, so a net that crosses the die
carries ten buffers and about 2 ns (the resizer had warned that below 1,567 um the cuts add
delay); and a few drivers left at minimum size, such as the ``nor2_1`` on ``flash_crossing_stop``'s
cone that drives 409 fF with a 5.2 ns slew, were not repaired because the route stage's repairs
were left out (above). The next run should cut wires at about 1,500 um, and the ECO stage's
design rule repair on extracted wires is the step that was not reached here.

The clock report on the routed database stopped with a segmentation fault inside the timer's
``get_property`` on a pin arrival after the SPEF was read, so insertion and skew were not measured
on extracted wires.

Antenna stage
-------------

The committed antenna stage on the routed database (``flow/antenna.tcl``, 8 threads) found the 90
nets over the ratio, placed diodes and routed again: 1 net was left after the first round and
none after the second (``antenna.txt``: ``rounds 2``, ``antenna_violations 0``). This is the
first run of the stage as committed on a layout that goes on to the finish stage.

Finish and sign-off of the layout without the ECO
-------------------------------------------------

The finish stage ran on the antenna stage's database (``build/r12``): fill cells, the kit's metal
fill, the project's Activ, GatPoly and Metal2 fill, and the seal ring. Sign-off groups were then
run side by side, each with ``--only`` and its own ``--out``, on a copy of the configuration with
its files pointed at that database (``build/r12.toml``, not committed). At the time of this
record these had ended::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    17 of 17 items passed   (with the capture inputs listed; 15 of 16 before)
    PASS  grid         11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  rtl          5 of 6 items passed      (5 of 9,470 registers differ; r09: 3,150 of 9,341)
    PASS  lvs          25 of 25 items passed
    PASS  ir           2 of 2 items passed
        drop/VSS 0.37525 % (at most 1.6), 4.5 mV at core_trunk_g1_north_west_4 (931.897, 1803.49)
        drop/VDD 0.41958 % (at most 1.6), 5.03 mV at wire38151 (1099.16, 2018.97)

The project's own checks on the same database: ``make chain-report`` passes (eight chains, 0
misses), the shift simulation passes through all eight chains (``shift_sim PASS``, 0 errors in
load, capture, unload, flush and hold) and fails on each of its three bad inputs, and the
hold-buffer share is 2.56%. The rtl check ended with a verdict in 15 minutes (98 on r09). Without state-machine recoding the
registers that differ from the RTL fell from 3,150 to 5: four flash FIFO stop flags that synthesis
merges into one equal register (the same merge that a crossing entry already names) and one
burst engine status bit, with the registers that read them. The goals check was run in a group
without the bench and placement figures that it needs, and so judged nothing. The static drop at the functional workload (128.3 mW in all,
76.2 mW in the core cells and macros) is 0.42% on VDD and 0.38% on VSS, against 4.19% and 4.68% on
r09: the rebuilt grid holds on a layout placed on it, close to the 0.61% and 0.48% estimated in r11.
The drop maps are ``r12_ir_vdd.png`` and ``r12_ir_vss.png`` (``make ir-picture`` on the sign-off's
voltage files). DRC was still running.

ECO on extracted wires
----------------------

The first ECO session (func, slow and fast corners, SPEF of a separate extraction) ran on the
routed database. Design rule repair found 81 slew, 56 capacitance and 263 long-wire violations
and inserted 269 buffers; setup repair at slow took the worst slack from -3.57 to -1.44 ns (565 to
53 endpoints) and stopped where the resizer could not rebuffer a driver (RSZ-0075 on two nets);
hold repair met both corners with 173 cells. Its incremental route had not ended at the time of
this record, and the shift and interface sessions did not run.
