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
   * - r35
     - a63c2d0
     - release 1.2 ECO on r34's base, make eco-signoff stopped in drc: electrical failed (fanout, 8 pins over 8), every other finished group passed (``runs/r35_release_1_2_attempt.rst``)
     - +0.025 (views)
     - 0.000 (views)
     - +0.133 / +0.055 (views, func)
     - 
     - not run
     - 41 patch cells and 33 buffers added, 40 start cells removed
   * - r36
     - ff6aff4
     - release 1.2 ECO with the fanout rules, stopped at its repair stage: func setup at slow -0.004 ns on the route stage's extraction, on the r35 path through start net ``_12560_``; no net over eight loads
     - -0.004 (route extraction)
     - -0.004
     - +0.133 / +0.055 (route extraction)
     - 
     - not run
     - 
   * - trial of 8f59286
     - 8f59286
     - release 1.2 ECO to the route stage in a working folder on r35's base: taps by driver distance; func setup at slow +0.098 ns, 126 nets touched, no net over eight loads, 0 routing violations
     - +0.098 (route extraction)
     - 0.000
     - +0.133 / +0.055 (route extraction)
     - 
     - 0 routing violations
     - 
   * - r37
     - 8f59286
     - release 1.2 ECO, make eco-signoff on r35's base: SIGNOFF PASS halesia_uhs2-eco (30 passed), project checks 26 passed, 0 failed; --release not run (``runs/r37_release_1_2.rst``)
     - +0.098 (sign-off)
     - 0.000 (views)
     - +0.133 / +0.055 (views, func)
     - 
     - clean (sign-off drc)
     - 69 cells added, 40 removed, 0 resized, 0 moved, 270 nets routed again (sign-off frozen)
   * - r38
     - f814ae9
     - release 1.2 from one make eco-signoff of a clean clone: base equal to r34, SIGNOFF PASS halesia_uhs2-eco (30 passed), project checks 26 passed, 0 failed, --release SIGNOFF PASS (31 passed); over whole groups (clock report of 4f31e06) g1 skew 0.629 ns at slow, a miss (``runs/r38_release_1_2.rst``)
     - +0.098 (sign-off)
     - 0.000 (views)
     - +0.133 / +0.055 (views, func)
     - 
     - clean (sign-off drc)
     - as r37
   * - trial of 4f31e06
     - 4f31e06
     - main's repaired RTL (d8e37fb) with the group window of the tree stage, to GDS at 4 threads, no sign-off; at the ECO stage: every shift group met at three corners (g1 0.511 ns at slow), the core tree in func missed at 0.611 ns (``runs/trial_4f31e06.rst``)
     - +0.017 (ECO stage extraction)
     - 
     - +0.080 / +0.011 (ECO stage extraction)
     - 0 (global route)
     - not run
     - 47,322 logic cells, 9,808 flops
   * - r39
     - 39479cb
     - main's RTL from one make signoff of a clean clone: SIGNOFF FAIL (28 passed, crossings 17 of 18 on two unlisted top write-pointer bits), project checks 22 passed, 2 failed (defect test: its bench never enabled writes); every shift group and the core tree met the skew limit over all pins at three corners (g0 0.504 ns at slow); clock power 48.9 mW for 30.1 on r38 (``runs/r39_main_layout.rst``)
     - +0.108 (sign-off)
     - 0.000 (sign-off)
     - +0.086 / +0.055 (sign-off, func)
     - 0 (global route)
     - clean (sign-off drc)
     - 47,340 logic cells, 9,808 flops
   * - r40
     - d4e4280
     - main's RTL with the error-answer merge, from one make signoff of a clean clone: SIGNOFF FAIL (27 passed; slack: func setup -0.098 ns at slow on task_second[47] and [46] and flash B capture_second[1]; clocks: 167.6 ps of clock slew at typical on issue_index[12]), project checks 23 passed, 1 failed (the sign-off); clock report met over all pins at three corners (g0 0.530 ns at slow); clock power 39.8 mW; mends at 5957bf0, tried on r40's databases only (``runs/r40_main_layout.rst``)
     - -0.098 (sign-off)
     - -0.182 (sign-off)
     - +0.164 / +0.054 (sign-off, func)
     - 0 (global route)
     - clean (sign-off drc)
     - 47,749 logic cells, 9,809 flops
   * - r41
     - 2213f2c
     - release 1.3, main's RTL with the mends of 5957bf0, from one make signoff of a clean clone: SIGNOFF PASS (29 passed), project checks 24 passed, 0 failed, --release passed (30 passed); clock report met over all pins at three corners (g0 0.432 ns at slow); clock slew at most 115 ps; clock power 39.7 mW (``runs/r41_release_1_3.rst``)
     - +0.080 (sign-off)
     - 0.000 (sign-off)
     - +0.196 / +0.054 (sign-off, func)
     - 0 (global route)
     - clean (sign-off drc)
     - 47,749 logic cells, 9,809 flops

History of the figures
----------------------

The README gives one current figure for each target. The figures of earlier runs and releases,
and the longer notes that the README carried up to release 1.1, are kept below with the facts
and figures unchanged.

Release 1.1 (r34)
~~~~~~~~~~~~~~~~~

Release 1.1 is commit 9b68a24, layout r34 (``runs/r34_release_1_1.rst``). One ``make signoff``
from a clean clone of 9b68a24 (build/ empty, empty HOME, 8 threads) gave ``SIGNOFF PASS
halesia_uhs2: 29 passed`` in ``func``, ``shift`` and ``capture`` at every corner, and "24 passed,
0 failed" for the project's checks. ``signoff run signoff/halesia_uhs2.toml --release`` then
passed on that build (``SIGNOFF PASS halesia_uhs2: 30 passed``, the record check among them).
``runs/signoff.csv`` holds the figures of that run (``--record``). They equal r33's, so the file
did not change.

The figures of r34 are setup +0.115 ns at slow and hold +0.055 ns at fast in func (sign-off),
130.11 mW, 58,526 synthesized cells and 1,284,194 um2 of cells. The clock report met every group
and class at slow, typical and fast (core in func 2.985 ns of insertion and 0.491 ns of skew at
slow, shift groups at most 2.985 / 0.458 ns, g1's falling-edge flops 3.051 / 0.195 ns). Hold
buffers take 2.26% of cell area, the longest scan hop is 1,642.9 um, and the static IR drop is
0.616% on VDD and 0.514% on VSS at 1.25 times the heavier load.

Release 1.1 changed the following since release 1.0 (layout r20, ab28f38), each with its run
record: the capture registers' clock in shift (capture muxes for each strobe edge, r21, r22), the
falling-edge branches and the trunk (r23, r31, r33), the timing of ``scan_enable`` and ``rst_n``
against the test protocol's dead periods (r21, r22), the crossing entries of the capture mode
(r21), the flash clock's duty cycle and the read skew in the constraints, chains ordered by
placement (r21), the link-stop fix of the burst engine, the Metal5 fill top-up (r31, r32), and
the split-net stage (r34). Release 1.0 passed the sign-off command and is not signed off,
because its clock report missed the clock target on the capture registers and falling-edge
flops.

The last miss before the release was r33 (c904f2b). The sign-off's parasitics check failed on
one net, ``net34906``, whose extracted RC network was split in two at every corner although lvs
passed. The same net had it on the r30 trial. The piece apart, one load pin with its branch,
meets the rest of the wire at one point only, where three Metal2 segments, a Metal3 jog and two
vias meet, so the extraction's ordering of the wire loses the join there (read from the wire and
the SPEF, not from the extractor's code). The flow now has a stage of its own between the
antenna and finish stages (``make split-nets``, ``flow/split_nets.py`` and
``flow/split_nets.tcl``). It extracts the layout, lists each net whose RC network does not join
every pin, routes those nets again (a second round with the cells of the pins apart mirrored in
place), and extracts once more. The project check ``split-nets-final`` fails while a split net
remains, and ``split-nets-bad`` shows the script failing a SPEF with a split net
(``tests/cases/split_net_case.spef``). On r34 it rerouted ``net34906`` in its first round, and
both later extractions found no split net.

Runs of this series (records ``runs/r28_release_1_1.rst``, ``runs/r31_release_1_1.rst``,
``runs/r33_release_1_1.rst`` and ``runs/r34_release_1_1.rst``):

- r28 (a768a7f): SIGNOFF FAIL (slack -0.338 ns on bank2's read path, ``flash_clk`` port skew
  0.855 ns), "19 passed, 3 failed"
- r29 and r30: stopped on the way (a rebuffer chain, RSZ-0074 in the last slow ECO pass)
- r31 (009a393): SIGNOFF FAIL on one Metal5 density window and two stale pending rows, clock
  report missed on g3's skew (0.649 ns) and g1's falling flash B flops (3.530 ns)
- r32 (a707b63): SIGNOFF PASS (29 groups), "20 passed, 2 failed" (the clock report as on r31,
  fill-bad)
- r33 (c904f2b): SIGNOFF FAIL (parasitics, ``net34906``), "20 passed, 2 failed" (the sign-off,
  fill-bad), the clock report met
- r34 (9b68a24): the release run

``signoff run --release`` was not run on r22, r23, r28, r31, r32 or r33. It passed on r34.

Figures by target
~~~~~~~~~~~~~~~~~

Figures marked r34 come from ``make signoff`` of 9b68a24, release 1.1 (sign-off run with
``--record``, its project checks, ``make views``, and ``--release`` on the same build). Figures
marked r33 come from ``make signoff`` of c904f2b (sign-off run with ``--record``, its project
checks and ``make views``). Figures marked r31 come from ``make signoff`` of 009a393 (sign-off run
with ``--record``, its project checks and ``make views``). Figures marked r28 come from ``make
signoff`` of a768a7f (sign-off run with ``--record`` and its project checks). Figures marked r23
are estimates from the tree stage of dba1060 on r22's placement. Figures marked r22 come from
``make signoff`` of 7894d68 (sign-off run with ``--record``, its project checks, and ``make
views`` for the timing summaries), r21 from the trial build at the tree stage (placement
estimates), r20 from ``make signoff`` of ab28f38, r19 from the sign-off run on the r19 layout,
r16 and r09 from their runs. Clock insertion and skew are measured by ``flow/clock_report.tcl``
on extracted wires. Bench, coverage and mutant figures are from the sign-off run of r22
(7894d68).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - write cycles per block
     - 256
     - 256 (261 with framing)
     - bench, workload
   * - read cycles per block
     - 256
     - 256 (261 with framing)
     - bench, read
   * - flow-control reply
     - 6 link cycles
     - 4
     - bench, link
   * - replay start
     - 9 link cycles
     - 4
     - bench, link
   * - logic cells
     - about 45,000 (corrected from the first estimate of 31,000, r01)
     - 45,108 and 9,390 flops at a scoreboard depth of 8 (54,943 at 16)
     - r01, r14 synthesis
   * - setup, func, slow corner
     - met
     - -4.313 ns (r09); -0.0057 ns, 1 endpoint (r19); +0.120 ns (r20); +0.067 ns (r22); -0.338 ns, 3 endpoints (r28); +0.101 ns (r31); +0.115 ns (r33); +0.115 ns (r34)
     - sign-off
   * - hold, func
     - met at every corner
     - -0.072 ns fast (r09); met at every corner, output hold included (r19, r20 +0.051 ns); met at every corner, +0.053 ns at fast (r22); met at every corner, sign-off hold figure +0.031 ns (r28); met at every corner, +0.053 ns at fast (r31); met at every corner, +0.055 ns at fast (r33); met at every corner, +0.055 ns at fast (r34)
     - sign-off
   * - setup and hold, shift and capture
     - met at every corner
     - -0.447 ns setup, -0.148 ns hold (r09); met (r14 to r22); r22 views: shift +6.412 / +0.060 ns, capture +3.100 / +0.053 ns; r34 views: shift +6.477 / +0.057 ns, capture +3.478 / +0.072 ns (worst setup at slow / worst hold over three corners)
     - sign-off, ``make views``
   * - clock insertion, skew
     - 3.5 ns, 0.6 ns
     - r09 tree 3.83 to 4.85 ns (miss); r20: core 2.81 ns and 0.40 ns at slow; falling-edge flops of g0 and g1 4.05 ns and 0.96 ns, capture registers 5.20 ns in shift at slow (miss); r22: core 2.916 / 0.414 ns, shift groups up to 3.069 / 0.463 ns, capture registers 3.147 ns, g1 falling-edge flops 3.322 / 0.125 ns at slow (met); g0 falling-edge flops 3.895 / 0.718 ns at slow and 2.703 / 0.607 ns at typical (miss); r23 tree stage (placement estimates): g0 falling-edge flops 3.257 / 0.327 ns at slow, every group and class met; r28: g0 in shift 3.826 / 1.154 ns and g2 3.502 / 0.980 ns at slow (miss), core in func 3.110 / 0.588 ns; r31: core in func 3.144 / 0.522 ns, g0 3.163 / 0.328 ns, g2 3.208 / 0.525 ns at slow (met), g3 2.622 to 3.271 ns, 0.649 ns of skew, and g1 falling-edge flops 3.530 ns in shift at slow (miss), every group and class met at typical and fast; r33: every group and class met at slow, typical and fast, core in func 2.985 / 0.491 ns, g3 2.895 / 0.380 ns and g1 falling-edge flops 3.051 / 0.195 ns in shift at slow; r34: every group and class met at slow, typical and fast, with r33's figures
     - clock report on extracted wires (r23: tree stage)
   * - clock port skew
     - 0.6 ns
     - 0.94 to 1.11 ns (r09); 0.60029 ns (r19); met (r20); ``flash_clk`` 1.088 ns at slow, 0.840 at typical, 0.650 at fast, 8 of 46 registers (r22, miss); strobes met; ``flash_clk`` 0.855 ns at slow and 0.681 ns at typical, 3 of 46 registers (r28, miss); met (r31, r33, r34)
     - sign-off clocks
   * - utilization
     - 53% of the free core
     - 51.4% (r09); 51.5%, 62.9% with repair buffers (r20); 51.5%, 63.0% with repair buffers (r22); 51.5%, 63.6% with repair buffers (r34)
     - ``make final-targets``
   * - hold buffers
     - under 8% of cell area
     - 2.67% (r09); 2.39% (r20); 2.30% (1,790 cells, r22); 2.32% (1,822 cells, r31); 2.26% (r33); 2.26% (r34)
     - ``make hold-share``
   * - static IR drop
     - 1.6% at the functional workload; 2% at 1.25 times the heavier load
     - 4.68% VSS (r09, miss); 0.41% VDD and 0.36% VSS (r20); 0.45% (5.4 mV) on the worse rail at 128.96 mW (r22 sign-off); the project script reads 0.566% on VDD and 0.458% on VSS at 1.25 times the heavier, functional load (r22); the project script 0.616% on VDD and 0.514% on VSS at 1.25 times the heavier, functional load, 0.403% and 0.333% in shift (r34)
     - sign-off ir, ``make ir-drop``
   * - DRC
     - no marker
     - clean (r19, r20); clean (r22); clean (r34)
     - sign-off drc
   * - LVS
     - clean
     - 25 of 25 items (r09 to r20); 25 of 25 (r22); 25 of 25 (r34)
     - sign-off lvs
   * - antenna
     - none
     - 81 nets (r09); none after the antenna stage (r12 to r22, r34)
     - sign-off, antenna stage
   * - shift groups
     - a quarter each, within 2%
     - 2,351 to 2,359 of 9,420 (r05); 2,343 to 2,350 of 9,386 (r14)
     - r05, r14
   * - chains
     - F mod 8 at ceil(F/8)
     - 1,174 x 2 and 1,173 x 6 of 9,386 (r14 to r19); 1,174 x 6 and 1,173 x 2 of 9,390 (r22)
     - ``make chain-report``
   * - longest scan hop
     - as short as placement allows
     - 3,164 um before and 1,708 um after ordering by placement, on the same placement (r21 trial); 1,918 um, 302 of 9,382 hops buffered (r22)
     - ``make chain-report``
   * - RTL coverage
     - 90% lines and branches
     - met, 3 of 3 items (r22)
     - sign-off coverage
   * - mutants
     - 85% all, 70% control
     - 27 of 30, 18 of 20 (r22 draw)
     - sign-off mutants

Checks of make ci and make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` installs ``make`` where it is missing, checks the tools and runs ``make ci``, which
runs ``signoff run signoff/halesia_uhs2.toml --only lock,design,bench,coverage,mutants``, the
four-state reset check on the RTL with its bad case, the link-stop test of the burst engine with
its three bad inputs (``make link-stop-test``, fill and read grants), the bench on RTL with each
repaired reset or write-protect fault put back (``make bench-bad``), the split-net check's bad
case (``make split-nets-bad``), the flow through stitched global placement (it fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), ``signoff run --early`` on the placed database, and the floorplan and scan target script
with its bad case. ``make model`` runs the Murphi models, ``make x-check`` and ``make shift-sim``
the project's own netlist checks.

``make signoff`` runs outside CI. It builds the layout from the committed files to GDS (pad-side
structures, tree, interface hold, route, ECO, antenna, split-net and finish stages) and the
hand-off views with their timing reports (``make views``). It then runs ``signoff run
signoff/halesia_uhs2.toml`` (``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``) on cores 0 to
7 and, beside it on cores 8 to 14, the project's own checks on the final database, each with the
bad input it must fail on: the clock report (insertion and skew over every clock pin of the core tree in func and
of each shift group in shift, on extracted wires at three corners), the shift simulation through all eight chains
with zero delay and with the fast corner's SDF, the four-state reset check, the hold-buffer
share, the scan chain description, the pad-side structures, the front-end fill against the kit's
density deck, the floorplan targets, the split-net check on the last extraction of the split-net
stage and on its bad SPEF, the views check, the mutant proofs, the defect test, the link-stop
test and the timing of ``scan_enable`` and ``rst_n`` against the dead period (``make
test-control``). Static IR drop at 1.25 times the heavier load follows the sign-off, whose power
it reads. It prints "N passed, M failed" and counts a SIGNOFF OPEN verdict as open, not passed.

``.ci/run`` passed in 13 minutes from a clean export of 9b68a24 with an empty HOME ("7 passed, 0
failed", on cores 8 to 14 beside the release run), and in 12 minutes from an export of 0f4f9ad
(all cores). The commits from 9b68a24 to 5d615c7 changed only documents and run records.
092339c, the start of release 1.2, changed the Makefile and the sign-off configuration.

Closed up to release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Closed are the interface and specification, full-size RTL of every unit, the protocol models,
the twelve-run bench with every FIGURE line, coverage and mutants in CI, the floorplan with pads
and macros, scan swap, shift-group balance and chain stitching, the clock trees, interface hold,
route, ECO, antenna and finish stages, the hand-off view scripts with timing reports of each mode
and corner, the scan chain description (``make chain-report``), the test protocol in the
integration notes, and the project's checks.

Fixed at their cause since r10, each with its run record:

- wire estimates: every stage reads RC fitted to extraction (``flow/rc.tcl``, r11)
- buffering and reset distribution: repairs keep 20% of Liberty's slew and capacitance limits,
  the fanout limit of 8 and a 400 um wire limit, and never use ``sg13g2_buf_1`` (r12, r13)
- static IR drop: 0.42% on the rebuilt grid (4.68% on r09, r12)
- read capture and flash outputs at their pads (``flow/pad_side.tcl``, r12)
- capture between the trees: the ``capture`` mode, timed by the sign-off (r14)
- equivalence with the RTL: synthesis without recoding (r14)
- antenna: the antenna stage after the ECO (r12)
- DRC density: the project's Activ, GatPoly, Metal2 (r16) and Metal4 (r18) fill
- the routing passage between the bank columns and its rows under soft blockages (r15, r16)
- the flash B read setup and the strobe gate's capacitance: a buffer beside each forwarded clock
  gate (r18)
- clock slew at typical: leaf clusters at most 250 um wide (r19)
- the last setup miss: copies of the flash stop register for the flash FIFOs (r20)
- the capture registers' insertion in shift (5.20 ns on r20): a capture mux for each strobe
  edge, with the read window's delay cells ahead of the rising mux, the falling mux fed the
  inverted port clock in test mode, and the muxes in place of leaf buffers in the tree (r21)
- the blanket crossing entry on ``u_core/*`` in capture: virtual unload clocks (r21)
- the flash clock's duty cycle and the ``dq``-to-strobe skew: stated at the pins in the
  interface document and carried in the func constraints (49 to 51%, 0.2 ns of opposite-edge
  uncertainty)
- the timing of ``scan_enable`` and ``rst_n``: dead periods of two test periods, a 12.5 ns
  budget, the nets behind both pins repaired with the pins free, and ``make test-control`` (r21,
  r22)
- long scan hops: chains ordered by placement with the read registers at their pads (longest hop
  3,164 to 1,708 um on the same placement, r21)
- the capture registers' tie cells: they move with the registers to the pads (up to 1,667 um
  away on r22, 37 um on r23's placement). The sign-off does not judge constant nets.
- a link stop that rose in the cycle in which a fill grant was applied left that slot filling
  and its task entry unretired until a core reset (``make link-stop-test`` on 24338d6: 2 of 14
  sweep points failed, ``slots_free`` 31 at the end). The burst engine now drops a grant applied
  under the stop. 14 of 14 points pass, and the test and its two bad inputs are project checks
  that run in CI.
- the clock target on the final layout (r31: g3 skew 0.649 ns, g1's falling flash B flops
  3.530 ns in shift at slow): the trunk runs round the replay SRAM instead of across it, and
  early leaves are padded to the balance target. r33 met every group and class at three corners.
- a net whose extracted RC network is split although lvs joins it (``net34906``, r30 trial and
  r33): the split-net stage reroutes such nets and checks the extraction again (r34)

Open items at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these is a sign-off or project check miss. The README lists each in one line.

- One tap net of the trunk still has an SRAM across it (``flash_trunk_g0_a_west_2_net`` beside
  bank0), and so do three nets of the forwarded flash B strobe, on c904f2b's tree database.
- The ECO stage repairs no clock net. A clock net that the router takes around stays as routed.
- The split-net stage's second round (the cells of the pins apart mirrored in place) has run
  only on a trial that forced it (t37). On r34 the first round was enough. A net still split
  after both rounds leaves the flow going on and fails ``split-nets-final``.
- The route stage's floor for detailed routing is -3.0 ns since r23 (was -1.0 ns), resting on
  the ECO stage sizing the single nets that the incremental route takes around.
- Mutants of the bench's draw on the current RTL: 0 is caught by its directed run at the burst
  engine's ports, 7 changes only an order the interface leaves free, 97 is proved equivalent, 15
  is proved under a fact of the task queue that is itself unproved (three formulations of tag
  distinctness timed out at 7 to 15 minutes a step), and 100 is undecided. The new invariants of
  its lemma removed the earlier counterexample, and the step now fails on a stale prefetch grant
  after an entry's reuse (``make mutant-run-100`` fails as listed). The mutant can differ only
  where a grant is applied, in the lookup cycle, to the queued slot being looked up. A random
  miter of the original beside the mutant (flash engines answering only jobs they hold, tags
  never reused while live) ran 300 seeds of 200,000 cycles on 965aed1 with no difference and no
  slot event in a wrong state. With mutant 0 in the mutant's place it found a difference on 1 of
  10 seeds, so it is weak evidence and not a test. A stronger lemma with six more invariants
  failed its step after 1,430 s on a filling slot that is not the payload's fill slot. Since
  r31, five further lemmas for mutant 100 (prefetch and grant timing, job and issue registers
  against the slot table, the fill path, slot states) each failed their step within 6 minutes on
  a further unreachable state, the last on the per-task block count. No directed test was found,
  because a grant goes only to a slot that was free at its turn, unless a group's free counts
  are wrong or a group is empty. For mutant 15, a fourth formulation of tag distinctness (the
  task queue beside the slice, with the scoreboard's overlap answers and the engine's retire
  check left free) timed out at 25 minutes for a one-step induction. None of these is committed.
- The defect test reaches its window with the failing write in even entries only (9 of 27 even
  points). ``turn_count`` and ``retire_entry`` step together from reset, so an odd entry cannot
  meet the window's condition. The test checks that odd entries run with the payload waiting.
- A read grant has no link-stop term. ``make link-stop-test`` now sweeps the stop across the read
  grants of the read task as well (14 points, 4 with the grant applied in the stop's first cycle
  or after it, all passing), with a bad input that leaves a ready read slot uncancelled. The
  points are those of one stimulus, not every state of the engine.
- The read window rests on the port model of the specification's limits (a driver of
  ``sg13g2_buf_8`` strength into 2 pF), which holds a byte 0.48 ns (fast) to 1.17 ns (slow) at
  the pins after the strobe edge, and on a flash clock of 49 to 51% duty (interface document,
  Flash ports). A die that changes its byte at the edge at its pins, or a wider duty cycle, needs
  the read capture delays rebalanced.
- The longest scan hop (1,708 um on the r21 trial's placement) is set by the class order, g2's
  link flops to g1's falling-edge flash flops. A tree order of link, core, flash within g2 was
  not tried.
- The timed shift simulation checks no setup or hold time (Icarus skips every SDF timing check),
  and its capture takes unknowns from the SRAM read data into 608 flops.
- The hand column of the drop budget (design review, rows 20 and 21) is not corrected.
