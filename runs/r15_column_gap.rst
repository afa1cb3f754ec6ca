r15: a routing passage between the bank columns
===============================================

r14's global route sent nets between the bank channels and the logic north of the array round
the array's ends, because no vertical layer crosses a bank and the two bank columns stood 20 um
apart. r15 moves the west column 80 um further west, so the columns stand 100 um apart, and
removes the rows in that gap, so it holds no cells and no rails. Everything else is as r14, and
r15 was built with the committed scripts at 8 threads in ``build/flow15`` (synthesis copied
from r14, whose sources are unchanged).

Two trials on a copy of the scripts came first, each judged at global route with no repair.
A 60 um gap stopped the grid stage (PDN-0179, the rails in the gap had no strap to join). A
100 um gap with its rows kept ended global route with no overflow:

.. list-table::
   :header-rows: 1

   * - global route, slow corner
     - r14 (20 um)
     - trial (100 um)
   * - overflowed gcells
     - 74
     - 0
   * - wire
     - 6.29 m
     - 5.93 m
   * - run time (8 threads)
     - 9 minutes
     - 2 minutes
   * - setup WNS, no repair
     - -5.94 ns
     - -2.14 ns
   * - setup TNS, no repair
     - -1,267 ns
     - -283 ns

The trial's worst path at global route started at ``u_burst_engine/payload_state[2]``, where a
``nand2_1`` drove 306 fF with a 2.8 ns slew, a driver that placement had sized for a shorter
net. On that clean route, design rule repair with global-route parasitics took 339 s and left
-1.30 ns, and setup repair took 32 s and left +0.005 ns, where on r14 design rule repair had not
ended a pass in 17 minutes. The route stage therefore repairs at global route again.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, estimates)
     - r14
     - r15
   * - setup after placement repair
     - +0.010 ns
     - -0.037 ns (TNS -0.1 ns)
   * - func setup after the tree
     - -0.330 ns
     - -0.030 ns
   * - shift setup after the tree
     - +1.116 ns
     - +1.248 ns
   * - func hold after the tree, fast
     - +0.045 ns
     - +0.049 ns
   * - interface hold at slow after its stage
     - -0.761 ns
     - -1.076 ns

``check_targets`` passes on the placed database (utilization 49.1% of the free core, 56.0% with
repair buffers). The clock report on the tree database (placement estimates) meets the core
clock at every corner (2.90 ns and 0.52 ns at slow) and misses the same five shift items as r14:
the falling-edge flops of g0 and g1 (up to 4.28 ns and 0.82 ns) and the capture registers behind
the strobe muxes (5.3 to 5.4 ns).

Global route
------------

The route stage as committed ran global route in 3 minutes with no overflow, and read -2.78 ns
before repair. Design rule repair then found 46 slew, 22 capacitance and 914 long-wire
violations and inserted 1,536 buffers, setup repair reached +0.008 ns and hold repair +0.051 ns
(52 buffers). Legalizing the new cells moved one by 259 um (2.2 um on average, HPWL +2%), and
after the incremental route of the moved and new cells setup read -5.59 ns (TNS -343 ns)::

    overflowed_gcells 0
    before_repair_setup_wns_slow_ns -2.775
    func_setup_wns_slow_ns -5.589
    [ERROR FLW-0141] setup slack -5.589 ns at global route is below -1.0 ns

The worst path is again ``link_read_bank[2]`` to ``fetch_buffer``, with 6.8 ns in one
``nand3_1``, so the incremental route or the legalization gave one of the repaired nets a much
longer wire. Which of the two did it was not found before the session ended. The stage was run
again from the guides of its first global route (``ROUTE_GUIDES``), without the repairs, and
detailed routing went on from there, as for r12 and r14.

Detailed route
--------------

Detailed routing from the first global route's guides took 16 minutes of the stage's 23 and
ended with no violations (22,854 after the first pass). ``check_antennas`` found 97 nets over
the ratio, which the antenna stage repairs after the ECO.

Sign-off timing of the routed database
--------------------------------------

The sign-off's timing group ran on a copy of the routed database, as for r14 (extracted wires,
three modes, three corners). It passes parasitics, corners, constrained, sdc and exceptions, and
fails slack, clocks and electrical::

    fail setup/func/slow_1p08V_125C: -1.7923 ns (at least 0), u_core/u_burst_engine/payload_state[2]$_DFFE_PN0P_/Q
         to u_core/u_burst_engine/slot_state[39]$_DFFE_PN0P_/D; 187 of 10217 endpoints miss, by 114.8 ns in all
    fail removal/func/slow_1p08V_125C: -0.5301 ns ... u_flash_reset_sync/stage2 to u_flash_phy_b/capture_second[0] RESET_B; 7 of 7420
    fail output_hold/func/slow_1p08V_125C: -1.1324 ns ... drive_falling$_DFF_NN0_/Q to fb_dq[4]; 8 of 45 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.13486 ns ... task_start[29] to task_ctx/u_macro/A_DIN[29]; 28 of 10117 endpoints miss

.. list-table::
   :header-rows: 1

   * - check (extracted wires, before the ECO)
     - r14 routed
     - r15 routed
   * - setup, func, slow
     - -5.701 ns, 958 endpoints, TNS -1,103 ns
     - -1.792 ns, 187 endpoints, TNS -115 ns
   * - setup, shift and capture, slow
     - shift met, capture -2.010 ns
     - met
   * - hold, func
     - -0.503 ns slow, -0.453 ns fast (SRAM address)
     - met at slow; -0.087 ns typical, -0.135 ns fast (task SRAM data, 28 endpoints)
   * - removal, func
     - met
     - -0.530 ns slow (7 flash capture registers' resets)
   * - output hold, func
     - -0.215 ns slow
     - -1.132 ns slow, -0.290 ns fast (``fb_dq``)
   * - hold, shift
     - -0.198 ns slow, -0.162 ns fast
     - -0.028 ns typical, -0.114 ns fast (3 endpoints)
   * - slew and capacitance pins over, slow
     - 267 and 75
     - 97 and 9
   * - port skew, ``flash_clk``
     - 0.816 ns slow
     - 0.991 ns slow, 0.724 ns typical (8 falling-edge registers)
   * - clock slew, typical
     - 275 ps on 13 pins
     - 288 ps on 11 pins

The passage removed the detours: setup at slow improved by 3.9 ns and its total by a factor of
ten, and the pins over the slew and capacitance limits fell to a third and an eighth. The worst
path is now a ``nand2_1`` and a ``nor2_2`` in the burst engine that drive 306 and 218 fF, drivers
that placement sized for shorter nets and that the ECO's design rule repair resizes. Output
hold at ``fb_dq`` and the removal misses at the flash capture registers are what the interface
session of the ECO repairs. The worst paths of each mode and corner are in
``r15_route_worst_paths.txt``. ``r15_congestion.png`` is the congestion map of the stage's
global-routed database, after its repairs and incremental route (2 gcells over); the passage
carries traffic, and channel A's crossing of it is the busiest spot.

ECO on extracted wires
----------------------

The ECO stage ran all three sessions on r15 in 23 minutes, each with its own extraction, and
each detailed route converged to no violations (the func session's in a few iterations, where
r14's did not converge). From the stage's reports (``eco_*.txt``; the last lines of each are
global-route estimates after its reroute)::

    func, slow and fast:  before_setup_wns_slow_ns -1.792  before_hold_wns_fast_ns -0.135
                          rerouted_nets 919  after_estimate_setup_wns_slow_ns 0.147
    shift, slow and fast: before_hold_wns_fast_ns -0.112  rerouted_nets 605
                          after_estimate_hold_wns_fast_ns -0.022
    interface, slow:      before_setup_wns_slow_ns -0.356  before_hold_wns_slow_ns -0.900
                          pad_hold_delays 24  rerouted_nets 471
                          after_estimate_setup_wns_slow_ns -0.041  after_estimate_hold_wns_slow_ns -0.623

In the func session design rule repair found 50 slew, 29 capacitance and 270 long-wire
violations, inserted 277 buffers and resized 25 cells, setup repair took 144 endpoints to one
and hold repair met both corners with 83 buffers.

Sign-off timing after the ECO
-----------------------------

The sign-off's timing group on a copy of the ECO database (extracted wires, three modes, three
corners) passes 54 of 57 slack items. Every hold, recovery and removal item passes in func,
shift and capture at every corner, and so does setup in shift and capture::

    fail setup/func/slow_1p08V_125C: -0.23148 ns (at least 0), u_core/u_flash_phy_b/capture_first[7]$_DFF_NN0_/Q
         to u_core/u_flash_phy_b/retimed_first[7]$_DFF_PN0_/D; 11 of 10217 endpoints miss, by 1.559 ns in all
    fail output_hold/func/slow_1p08V_125C: -0.003755 ns ... dq_falling[4]$_DFF_NN0_/Q to fb_dq[4]; 1 of 45
    fail output_hold/func/fast_1p32V_m40C: -0.011113 ns ... dq_rising[5]$_DFF_PN0_/Q to fb_dq[5]; 1 of 45
    fail slew/func/slow_1p08V_125C: 14 pins over; worst _89057_/A2 3.577 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst a_read_data[73]$_DFF_PN0_/Q 323.7 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core/u_buffer_banks/bank3/u_macro/B_CLK 0.5134 ns (at most 0.476)

.. list-table::
   :header-rows: 1

   * - check (extracted wires)
     - r15 routed
     - r15 after the ECO
   * - setup, func, slow
     - -1.792 ns, 187 endpoints
     - -0.231 ns, 11 endpoints (flash B read retiming, half a flash cycle)
   * - hold, func, shift and capture
     - -0.135 ns fast
     - met at every corner
   * - removal, func
     - -0.530 ns slow
     - met
   * - output hold, func
     - -1.132 ns slow
     - -0.004 ns slow, -0.011 ns fast (one pin each)
   * - slew and capacitance pins over, slow
     - 97 and 9
     - 14 and 5
   * - port skew, ``flash_clk``, slow
     - 0.991 ns
     - 0.984 ns (8 of 46 registers, the falling-edge flops)
   * - clock slew, typical
     - 288 ps, 11 pins
     - 289 ps, 11 pins

The setup misses left are on the flash B read path from a falling-edge capture register,
clocked by the returned strobe, to its retiming register. Only the interface session times
paths from the strobes, with the slow corner alone, and it estimated -0.041 ns after its
reroute where extraction gives -0.231 ns. A further interface session on extracted wires is the
next step; it was not run. The worst paths of each mode and
corner are in ``r15_eco_worst_paths.txt``.

The clocks group fails on ``flash_clk``'s port skew (0.98 ns at slow, 0.72 ns at typical, the
eight falling-edge registers of each port) and on 11 clock pins at 289 ps of slew at the typical
corner, as before the ECO. Parasitics, corners, constrained, sdc and exceptions pass.

Antenna stage
-------------

The committed antenna stage on the ECO database (12 minutes) found 103 nets over the ratio,
placed diodes and routed again: one net was left after the first round and none after the
second (``antenna.txt``: ``rounds 2``, ``antenna_violations 0``). The sign-off's antenna and
placement checks pass on that database (``PASS antenna 1 of 1``, ``PASS placement 3 of 3``). Its
routing check fails there on ``top_layer``: 73 nets above Metal5, the signal ports' pins on
TopMetal2 at the bond pads (``core_clk on TopMetal2 at 369.000 2495.000 um``), where r12's
finished database passed 6 of 6; this was not looked into further. The finish stage,
DRC, LVS, power, IR and the rest of the sign-off did not run on r15 in this session.

