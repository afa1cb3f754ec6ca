Runs
====

Each run that decided something has a record beside this table; r06 records the bench,
coverage and mutant results. Timing is at the slow corner
with 5% derates and the specification's uncertainty, ideal clocks and placement parasitics
unless a record says otherwise. Stages that a run did not reach are left empty.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - func WNS (ns)
     - func TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - area
   * - r01
     - 62c4e1c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 54,943 logic cells, 10,538 flops
   * - r02
     - d0f31d0
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 45,172 logic cells, 9,424 flops
   * - r03
     - 62c4e1c
     - stitched placement
     - -35.79
     - -13,586
     - -0.64 / -0.26
     - 
     - 
     - 52.8% of the free core
   * - r04
     - 99ef5db
     - stitched placement
     - -9.07 (-7.70 without scan-data pins)
     - -8,467
     - -0.63 / -0.26
     - 
     - 
     - 49.2% of the free core, 52.4% with repair buffers
   * - r05
     - 4318d46
     - repaired stitched placement
     - -0.284
     - -0.78
     - -0.64 / -0.26
     - 
     - 
     - 49.2% of the free core, 52.4% with repair buffers
   * - r07
     - 99ef5db
     - detailed route, GDS (development scripts)
     - -0.227 after the tree, -0.270 at global route
     - -0.36 after the tree
     - +0.05 / +0.05 registers, -1.74 interface pins
     - 0
     - 0 router markers, 39 antenna
     - 
   * - r08
     - 482eb04
     - clock tree (committed stage)
     - -0.423 after the tree
     - -8.26 after the tree
     - +0.05 / +0.05 registers
     - 
     - 
     - 
   * - r09
     - 9d0bb83
     - finish, GDS, whole sign-off (extracted wires)
     - -4.313
     - -844.7
     - -0.072 fast (func), -0.148 (shift)
     - 0
     - 0 router markers, 81 antenna nets
     - 51.4% of the free core without fill
   * - r10
     - 9058f1c
     - ECO reroute, partial sign-off (extracted wires)
     - -2.571
     - -166.3
     - met in func, -0.018 (shift)
     - 0
     - 0 router markers, 43 antenna nets
     -
   * - r11
     - 5f2fb61
     - repaired stitched placement (fitted wire RC, rebuilt grid, timing-driven placement), global route
     - -0.021 (placement estimate, fitted)
     - -0.0
     - 
     - 6 gcells
     - 
     - 49.1% of the free core, 55.9% with repair buffers
   * - r12
     - dd7200c
     - r11's placement with the pad-side structures, tree, interface hold, route from the route stage's guides, sign-off timing (extracted wires, before the ECO)
     - -4.638
     - -696.2 (783 endpoints)
     - -0.384 / -0.376 (SRAM address); shift -0.130 fast
     - 19 gcells at the west mouth of bank channel A
     - 0 router markers, 90 antenna nets before the antenna stage
     - 
   * - r13
     - cecc7e1
     - global route (1,500 um wire cuts; stopped, machine replaced)
     - -0.281 after placement repair, -0.322 after the tree, -2.23 after the global-route repair
     - 
     - 
     - 13 gcells
     - 
     - 
   * - r14
     - ee4773c
     - routed from the route stage's guides; sign-off timing (extracted wires, before the ECO)
     - -5.701 (routed); +0.010 after placement repair, -0.330 after the tree, -5.94 at global route
     - -1,103 (958 endpoints, routed)
     - -0.503 / -0.453 (SRAM address); shift -0.198 slow, -0.162 fast
     - 74 gcells at the west mouth of bank channel A
     - 0 router markers, 86 antenna nets before the antenna stage
     - 
   * - r15
     - 7d8c4ff
     - routed from the route stage's first guides; sign-off timing (extracted wires, before the ECO)
     - -1.792 (routed); -0.037 after placement repair, -0.030 after the tree, -2.78 at global route before repair
     - -114.8 (187 endpoints, routed)
     - met / -0.135 (task SRAM data); output hold -1.132 slow; shift -0.114 fast
     - 0 gcells
     - 0 router markers, 97 antenna nets before the antenna stage
     - 49.1% of the free core, 56.0% with repair buffers
   * - r15 ECO
     - 7d8c4ff
     - ECO (three sessions) and antenna stage on r15; sign-off timing (extracted wires)
     - -0.231 (11 endpoints, flash B read retiming)
     - -1.559
     - met at every corner in func, shift and capture; output hold -0.004 / -0.011 on one pin each
     - 
     - 0 router markers; antenna 103 nets to none in two rounds
     - 

   * - r16
     - bc24c2b
     - route stage with its repair at global route, rows kept in the passage; sign-off timing (extracted wires, before the ECO)
     - -0.523 (8 endpoints, flash B read, routed); -0.037 after placement repair, -0.022 after the tree, -2.46 at global route before repair and -0.16 after
     - -0.52 at global route
     - -0.016 fast, -0.021 typical (SRAM data); output hold -1.118 slow; removal -0.864 slow
     - 0 gcells
     - 0 router markers; no antenna net at global route
     - 
   * - r16 ECO
     - 7fa1ace
     - ECO (three sessions as r15); sign-off timing (extracted wires)
     - -0.361 (9 endpoints, flash B read retiming)
     - -1.615
     - met at every corner in func, shift and capture; output hold -0.0007 typical / -0.023 fast on ``fb_dq[5]``
     - 
     - 0 router markers
     - 
   * - r16 final
     - 7fa1ace
     - antenna and finish stages, whole sign-off (SIGNOFF FAIL, 22 groups passed), views and project checks
     - -0.361 (9 endpoints, flash B read retiming)
     - -1.614
     - met in func, shift and capture; output hold -0.0014 typical / -0.024 fast on ``fb_dq[5]``
     - 
     - antenna none; DRC ``M4Fil.h`` in one window; LVS 25 of 25
     - 51.6% of the free core, 63.0% with repair buffers
   * - r18
     - 5d54d9f
     - tree stage with a buffer beside each forwarded clock gate and SRAM clock pins on the tap they face, to the final GDS with Metal4 fill; sign-off slack, electrical and clocks groups
     - +0.034; -0.022 after the tree, -1.73 at global route before repair and -0.14 after
     - 0
     - output hold -0.182 slow on ``fb_dq[0]`` and ``fb_dq[1]``, skipped by the ECO's pad hold repair; every other hold met
     - 0 gcells
     - 0 router markers; antenna none after one round
     - 
   * - r19 clean
     - 606f0f2
     - ``make signoff`` from a clean checkout: synthesis to GDS, views, whole sign-off (SIGNOFF FAIL, 25 groups passed), project checks
     - -0.041 (1 core endpoint)
     - -0.041
     - -0.006 fast on ``rx_data[2]``; output hold met
     - 0 gcells
     - clean; LVS 25 of 25; antenna none
     - 
   * - r19
     - ac252fe
     - last ECO stage (fast, then slow with 0.05 ns margin), antenna and finish; whole sign-off with ``--record``, project checks
     - -0.0057 (1 core endpoint)
     - -0.0057
     - met at every corner in func, shift and capture
     - 0 gcells
     - clean; LVS 25 of 25; antenna none after two rounds
     - 51.4% of the free core, 62.9% with repair buffers
   * - r20
     - ab28f38
     - ``make signoff`` from a clean checkout, and ``--release`` on its build: SIGNOFF PASS (29 and 30 groups)
     - +0.120
     - 0
     - met at every corner in func, shift and capture (fast +0.051)
     - 0 gcells
     - clean; LVS 25 of 25; antenna none after two rounds
     - 51.5% of the free core, 62.9% with repair buffers
   * - r21
     - 9027077 to a3cd816
     - trial: tree stage judged, route stage stopped at global route (recovery -1.041 ns at slow, FLW-0141)
     - -1.041 (global route, after its repair)
     - -3.610
     - 0.225 / 0.059 (global route)
     - 0 gcells
     - 
     - 
   * - r22
     - 7894d68
     - ``make signoff`` from a clean checkout: SIGNOFF FAIL (26 groups passed; clocks, electrical, sdc), project checks 19 passed, 2 failed
     - +0.067
     - 0
     - met at every corner in func, shift and capture (fast +0.053)
     - 0 gcells
     - clean; LVS 25 of 25; antenna none
     - 51.5% of the free core, 63.0% with repair buffers
   * - r23
     - 4e6bea7 to 6925fe7
     - four clean runs stopped (by hand after a trial, FLW-0141 twice, antenna repair stalled); trial of 6925fe7 from the third attempt's interface-hold database: detailed routing not ended
     - -0.220 (global route, after three repair rounds)
     - -2.432
     - 0.253 / 0.032 (global route)
     - 0 gcells; 123 after the repair rounds
     - 
     - 
   * - r24
     - c3cc965
     - stopped by hand at the route stage for the burst engine fix
     - 
     - 
     - 
     - 
     - 
     - 
   * - r25
     - 965aed1
     - ECO (stopped); its route stage equals r26 to r28
     - -2.896 (global route, two repair rounds); -2.067 extracted; -0.883 after the func ECO passes
     - -19.720 (global route)
     - -0.566 / -0.609 (global route)
     - 0 gcells; 36 after the repair rounds
     - 
     - 44,934 logic cells, 9,394 flops
   * - r26, r27
     - 6f531eb, e410276
     - stopped at the route stage (same route as r25)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r28
     - a768a7f
     - make signoff: SIGNOFF FAIL (slack, clocks), project checks 19 passed, 3 failed
     - -0.338 (sign-off); -2.896 (global route)
     - -0.474 (views)
     - +0.182 / +0.054 (views, func)
     - 0 gcells; 36 after the repair rounds
     - clean (sign-off drc)
     - 58,526 synthesized cells
   * - r29
     - e5c1ab3, 687bf56
     - stopped in the place stage (first attempt), then by hand after the tree stage
     - -0.963 (tree stage, a chain of 21 rebuffer cells on the worst path)
     - -45.369 (tree stage)
     - +0.183 / +0.045 (tree stage)
     - 
     - 
     - 
   * - r30
     - 701a31e
     - make signoff stopped in the first last-slow ECO pass (RSZ-0074 in the buffering move)
     - -0.015 (global route); -0.008 extracted; -0.043 before the last slow pass
     - -0.036 (global route)
     - +0.192 / +0.054 (global route)
     - 0 gcells; 0 after repair
     - 
     - 
   * - r31
     - 009a393
     - make signoff: SIGNOFF FAIL (drc M5Fil.h, and slack and clocks on two stale pending rows), project checks 20 passed, 2 failed
     - +0.101 (sign-off); -0.249 (global route)
     - 0.000 (views)
     - +0.180 / +0.054 (views, func)
     - 0 gcells; 0 after repair
     - one M5Fil.h window (sign-off drc)
     - 58,526 synthesized cells, 1,282,146 um2 of cells
   * - r32
     - a707b63
     - make signoff: SIGNOFF PASS (29 groups, drc among them), project checks 20 passed, 2 failed (clock report as on r31, fill-bad)
     - +0.101 (route database as r31's); -0.249 (global route)
     - 
     - 
     - 0 gcells; 0 after repair
     - clean (sign-off drc)
     - 58,526 synthesized cells
   * - t32 to t35
     - trials of c904f2b's tree on r32's pad-side database
     - tree stage (t32, t33); t35 to detailed route
     - -0.034 (t35, global route)
     - -0.034 (t35, global route)
     - +0.174 / +0.061 (t35, global route)
     - 0 gcells (t35)
     - no routing violation (t35)
     - 
   * - r33
     - c904f2b
     - make signoff: SIGNOFF FAIL (parasitics: net34906 split at every corner), project checks 20 passed, 2 failed (sign-off, fill-bad); clock report met
     - +0.115 (sign-off); -0.034 (global route)
     - 0.000 (views)
     - +0.133 / +0.055 (views, func)
     - 0 gcells; 0 after repair
     - clean (sign-off drc)
     - 58,526 synthesized cells, 1,284,190 um2 of cells
   * - t36, t37
     - the split-net stage on r33's route database rebuilt from 28d3d86 (8 threads)
     - t36: round 1 rerouted net34906, no split net after; t37: the mirroring round forced, no split net after
     - 
     - 
     - 
     - 
     - no routing violation (t36, t37)
     - 
   * - r34
     - 9b68a24
     - make signoff: SIGNOFF PASS (29 groups, parasitics and drc among them), project checks 24 passed, 0 failed; clock report met; split-net stage rerouted net34906
     - +0.115 (sign-off); -0.034 (global route)
     - 0.000 (views)
     - +0.133 / +0.055 (views, func)
     - 0 gcells; 0 after repair
     - clean (sign-off drc)
     - 58,526 synthesized cells, 1,284,194 um2 of cells
