r14: rebuild at 400 um wire cuts
================================

r14 rebuilt the layout from synthesis with the committed scripts at 8 threads (``make
BUILD=build/flow NUM_CORES=8``), with wires cut at 400 um again after r13, the RTL whose stop
flags and done register synthesis no longer merges, and the rewritten route stage. Every stage up
to the interface hold stage took 9 minutes in all (placement 183 s, placement repair 62 s, the
two tree sessions 115 s).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, estimates)
     - r12
     - r14
   * - setup before placement repair
     - -2.19 ns
     - -3.84 ns
   * - setup after placement repair
     - -0.02 ns
     - +0.01 ns
   * - func setup after the tree
     - -0.004 ns
     - -0.330 ns
   * - shift setup after the tree
     - -0.059 ns
     - +1.116 ns
   * - func hold after the tree, fast
     - +0.045 ns
     - +0.045 ns

The worst path after the tree runs from ``u_buffer_banks/link_read_bank[2]`` to
``u_burst_engine/fetch_buffer[72]``. It spends 8 ns in the data path, most of it in a chain of
``buf_2`` fanout buffers that design rule repair built on two select nets, each stage 0.2 to
0.3 ns. The rtl check passes on the placed database (``PASS rtl 6 of 6``, 138 s), the first
layout database whose netlist matches the RTL in every register. The clock report on the
tree database (placement estimates) meets insertion and skew for the core clock at every corner
(2.94 ns and 0.40 ns at slow) and misses five items, all in shift at slow: the falling-edge flops
of g0 and g1 (up to 4.15 ns of insertion, 0.81 ns of skew) and the eight capture registers of g0
and g1 behind each strobe mux, which keep the mux's three delay cells in shift (5.2 to 5.6 ns).

Global route
------------

Global routing ended its 50 iterations with 74 overflowed gcells (110 tracks over in all), on
Metal3 and Metal5 at the west mouth of bank channel A (x 810 to 970 um, y 1,215 to 1,360 um),
where r12 had 19. With global-route estimates and no repair, setup at slow read -5.94 ns
(TNS -1,267 ns) and hold -0.27 ns slow and -0.31 ns fast::

    overflowed_gcells 74
    func_setup_wns_slow_ns -5.942
    func_setup_tns_slow_ns -1267.130
    func_hold_wns_fast_ns -0.309

The worst path loses 10.5 ns in two cells: a ``nand2_1`` in channel A (6.28 ns) and the
``buf_8`` it drives north of bank 3 (4.20 ns on the slew it receives). The two cells are 330 um
apart, across the bank, but the net's guide is about 5.6 mm long and runs round the east end of
the bank array and back along its west side, because no vertical layer crosses the banks and
the mouths of the channels are full. Placement estimates a straight Steiner line over the bank,
so neither placement repair nor the tree saw it. Logic placed inside a bank channel is cut off
from the rest of the die except through the mouths.

The route stage stopped with FLW-61, as its floor of -2.0 ns requires. It was run again from the
guides that it had written (``ROUTE_GUIDES``), which skips global routing and goes to detailed
routing, and the ECO stage repairs design rules and timing on extracted wires. As for r12,
``make`` alone does not reproduce this step.

A soft placement blockage over bank channel A was tried as the fix, on a copy of the scripts,
and judged at global route. Its first run stopped in the pad-side stage with FLW-0126
(``fb_dq[6] is launched from 1 DDR registers, not 2``): placement repair had put a ``buf_16``
between ``dq_rising[6]`` and its four loads, and the stage's trace of the output cone stops at a
net with more than one load. With the trace taught to take such repair buffers out, the stage
passed, and placement repair met setup (+0.014 ns), but global route was far worse:

.. list-table::
   :header-rows: 1

   * - global route, slow corner, no repair
     - r14
     - channel A blocked
   * - overflowed gcells
     - 74
     - 7,885
   * - total demand (tracks)
     - 662,803
     - 787,955
   * - setup WNS
     - -5.94 ns
     - -7.72 ns
   * - run time
     - 9 minutes
     - 28 minutes

The logic that placement puts in the channel serves the banks' pins there, and pushed out of
the channel it pulls every bank net out through the mouths. The blockage is not the fix. A
passage for vertical routing between the two bank columns, or channels wide enough for the
traffic, is the next thing to judge at global route. The trace fix is not committed, since the
committed placement does not need it, and the stage's dependence on the placement is listed as a
weakness.

An earlier run of the stage repaired design rules with global-route parasitics before the timing
repair. It had not ended its first pass over 74,591 nets after 17 minutes and was stopped, so the
committed stage repairs nothing at global route.

Detailed route
--------------

Detailed routing from the guides took 19 minutes of the stage's 25 (8 threads, 2 h 20 min of
CPU) and ended with no violations after its optimization iterations (24,023 after the first
pass). ``check_antennas`` found 86 nets over the ratio, as no diodes went in at global route; the
antenna stage repairs them after the ECO.

Sign-off timing of the routed database
--------------------------------------

The sign-off's timing group ran on a copy of the routed database (``signoff run`` on the
configuration with its database pointed there, ``--only timing``; extracted wires, three modes,
three corners). It passes parasitics, corners, constrained, exceptions and sdc (31 of 31, with
the capture mode's port budgets now counted from the load and unload pulses), and fails slack,
clocks and electrical::

    fail setup/func/slow_1p08V_125C: -5.7009 ns ... link_read_bank[2]$_DFF_PN0_/Q to
         u_core/u_burst_engine/fetch_buffer[123]$_DFFE_PN0P_/D; 958 of 10217 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.45272 ns ... a_address[17]$_DFFE_PN0P_/Q to
         u_core/u_buffer_banks/bank1/u_macro/A_ADDR[8]; 75 of 10117 endpoints miss
    fail port_skew/func/slow_1p08V_125C/flash_clk: 0.81603 ns (at most 0.6); 15 of 46
    fail capacitance/func/slow_1p08V_125C: 75 pins over; worst _94594_/Y 1012 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - check (extracted wires)
     - r12 routed
     - r14 routed
   * - setup, func, slow
     - -4.638 ns, 783 endpoints
     - -5.701 ns, 958 endpoints
   * - setup, capture, slow
     - -0.947 ns
     - -2.010 ns (the func path)
   * - hold, func (SRAM address)
     - -0.384 ns slow, -0.376 ns fast
     - -0.503 ns slow, -0.453 ns fast
   * - output hold, func, slow
     - -0.239 ns (``tx_data``)
     - -0.215 ns (``fb_dq[3]``)
   * - hold, shift
     - -0.130 ns fast
     - -0.198 ns slow, -0.162 ns fast
   * - port skew, ``flash_clk``
     - 0.622 ns
     - 0.816 ns
   * - slew and capacitance pins over, slow
     - 221 and 51
     - 267 and 75

The worst setup path loses most of its time on the select nets of ``fetch_buffer``, which cross
the die on chains of ``buf_2`` fanout buffers with one extracted wire of 461 fF, and the worst
capacitance is the detoured ``nand2_1`` net of global route (1,012 fF). The worst paths of each
mode and corner are in ``r14_route_worst_paths.txt``, and the congestion map of global route is
``r14_congestion.png`` (``make congestion-picture`` on the global-routed database). It shows the
west end of channel A and the field north-west of bank 1 near capacity, and the band east of the
bank array, where the detoured nets run, with a few gcells over.

The clock report ran to the end on the routed database for the first time (``flow/clock_report.tcl``
with extraction at each corner, 4 minutes). Core insertion is 3.23 ns at slow, within 3.5 ns, but
skew is 0.81 ns at slow and 0.60 ns at typical against 0.6 ns (0.50 ns at fast); every shift
group is 0.63 to 0.77 ns at slow. On placement estimates the same tree read 0.40 ns. The report
lists ten misses.

ECO on extracted wires
----------------------

The ECO stage's func session (slow and fast corners, SPEF of its own extraction) ran on the
routed database. Design rule repair found 118 slew, 90 capacitance, 1 fanout and 276 long-wire
violations, resized 50 cells and inserted 293 buffers. Setup repair took the slow corner from
-4.43 to -2.39 ns and from 820 to 117 endpoints, by sizing 421 cells up, and inserted no buffer:
the resizer could not rebuffer the output of ``u_burst_engine/buffer_head[0]`` or ``fanout42919``
(RSZ-0075, many times), and the nets that repair had made carried no parasitics (EST-0027), so
its last figures are estimates. Hold repair met both corners with 148 buffers (+0.052 ns).

Detailed routing of the changed nets started from 19,484 violations and stood at 2,214 after 16
iterations and about 50 minutes, falling by 30 to 90 an iteration. The session was stopped
there, without writing its database, and the shift and interface sessions, the antenna stage
and the finish stage did not run on r14. Where its violations lay was not read, as
the router writes its report only at the end.

