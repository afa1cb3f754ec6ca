# halesia-uhs2

halesia-uhs2 is the packet transport and tasking engine of a microSD UHS-II card, built as one
flat chip on IHP SG13G2 with an 89-pad ring. It takes the host link from a PHY die as 16-bit
words on a forwarded 78 MHz clock, queues up to 32 host tasks, and moves 512-byte blocks
between the link and two byte-wide 50 MHz DDR ports to the card's flash-management die
through eight two-port SRAM banks, with a 115 MHz core and full scan in eight chains and four
staggered shift groups.

![final layout of r34 (GDS of the finish stage, metal fill hidden), make signoff of 9b68a24, release 1.1](runs/r34_layout.png)

Release 1.1 is signed off. It is commit 9b68a24, layout r34 (`runs/r34_release_1_1.rst`). One
`make signoff` from a clean clone of 9b68a24 (build/ empty, empty HOME, 8 threads) gave
`SIGNOFF PASS halesia_uhs2: 29 passed` in `func`, `shift` and `capture` at every corner, and
"24 passed, 0 failed" for the project's checks; `signoff run signoff/halesia_uhs2.toml
--release` then passed on that build (`SIGNOFF PASS halesia_uhs2: 30 passed`, the record check
among them). `runs/signoff.csv` holds the figures of that run (`--record`; they equal r33's,
so the file did not change).

The figures of r34: setup +0.115 ns at slow and hold +0.055 ns at fast in func (sign-off),
130.11 mW, 58,526 synthesized cells and 1,284,194 um2 of cells; the clock report met every
group and class at slow, typical and fast (core in func 2.985 ns of insertion and 0.491 ns of
skew at slow, shift groups at most 2.985 / 0.458 ns, g1's falling-edge flops 3.051 / 0.195 ns);
hold buffers 2.26% of cell area; longest scan hop 1,642.9 um; static IR drop 0.616% on VDD and
0.514% on VSS at 1.25 times the heavier load.

What release 1.1 changed since release 1.0 (layout r20, ab28f38), each with its run record:
the capture registers' clock in shift (capture muxes for each strobe edge, r21, r22), the
falling-edge branches and the trunk (r23, r31, r33), the timing of `scan_enable` and `rst_n`
against the test protocol's dead periods (r21, r22), the crossing entries of the capture mode
(r21), the flash clock's duty cycle and the read skew in the constraints, chains ordered by
placement (r21), the link-stop fix of the burst engine, the Metal5 fill top-up (r31, r32), and
the split-net stage (r34). Release 1.0 passed the sign-off command and is not signed off,
because its clock report missed the clock target on the capture registers and falling-edge
flops.

The last miss before the release, r33 (c904f2b): the sign-off's parasitics check failed on one
net, `net34906`, whose extracted RC network was split in two at every corner although lvs
passed; the same net had it on the r30 trial. The piece apart, one load pin with its branch,
meets the rest of the wire at one point only, where three Metal2 segments, a Metal3 jog and two
vias meet, so the extraction's ordering of the wire loses the join there (read from the wire and
the SPEF; the extractor's code was not read). The flow now has a stage of
its own between the antenna and finish stages (`make split-nets`, `flow/split_nets.py` and
`flow/split_nets.tcl`): it extracts the layout, lists each net whose RC network does not join
every pin, routes those nets again (a second round with the cells of the pins apart mirrored in
place), and extracts once more; the project check `split-nets-final` fails while a split net
remains, and `split-nets-bad` shows the script failing a SPEF with a split net
(`tests/cases/split_net_case.spef`). On r34 it rerouted `net34906` in its first round, and
both later extractions found no split net.

Earlier runs of this series (records `runs/r28_release_1_1.rst`, `runs/r31_release_1_1.rst`,
`runs/r33_release_1_1.rst` and `runs/r34_release_1_1.rst`):

- r28 (a768a7f): SIGNOFF FAIL (slack -0.338 ns on bank2's read path, `flash_clk` port skew
  0.855 ns), "19 passed, 3 failed";
- r29 and r30: stopped on the way (a rebuffer chain, RSZ-0074 in the last slow ECO pass);
- r31 (009a393): SIGNOFF FAIL on one Metal5 density window and two stale pending rows, clock
  report missed on g3's skew (0.649 ns) and g1's falling flash B flops (3.530 ns);
- r32 (a707b63): SIGNOFF PASS (29 groups), "20 passed, 2 failed" (the clock report as on r31,
  fill-bad);
- r33 (c904f2b): SIGNOFF FAIL (parasitics, `net34906`), "20 passed, 2 failed" (the sign-off,
  fill-bad); the clock report met;
- r34 (9b68a24): the release run.

`signoff/pending` is empty. What stays open is listed at the end of this file; none of it is a
sign-off or project check miss.

## Test command

    make ci

`.ci/run` installs `make` where it is missing, checks the tools and runs `make ci`, which runs
`signoff run signoff/halesia_uhs2.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check on the RTL with its bad case, the link-stop test of the burst engine
with its three bad inputs (`make link-stop-test`, fill and read grants), the split-net check's
bad case (`make split-nets-bad`), the flow through stitched global placement
(it fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan
target script with its bad case. `make model` runs the Murphi models, `make x-check` and
`make shift-sim` the project's own netlist checks.

`make signoff` runs outside CI. It builds the layout from the committed files to GDS (pad-side
structures, tree, interface hold, route, ECO, antenna, split-net and finish stages) and the hand-off views
with their timing reports (`make views`). It then runs `signoff run signoff/halesia_uhs2.toml`
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) on cores 0 to 7 and, beside it on cores
8 to 14, the project's own checks on the final database, each with the bad input it must fail
on: the clock report (insertion and skew of each group and each class of register on extracted
wires at three corners), the shift simulation through all eight chains with zero delay and with
the fast corner's SDF, the four-state reset check, the hold-buffer share, the scan chain
description, the pad-side structures, the front-end fill against the kit's density deck, the
floorplan targets, the split-net check on the last extraction of the split-net stage and on
its bad SPEF, the views check, the mutant proofs, the defect test, the link-stop test and the timing of
`scan_enable` and `rst_n` against the dead period (`make test-control`). Static IR drop at 1.25
times the heavier load follows the sign-off, whose power it reads. It prints "N passed, M
failed" and counts a SIGNOFF OPEN verdict as open, not passed.

`.ci/run` passed in 13 minutes from a clean export of 9b68a24 with an empty HOME ("7 passed, 0
failed", on cores 8 to 14 beside the release run), and in 12 minutes from an export of 0f4f9ad
(all cores). Later commits change only documents and run records.

The project needs, as installed: `signoff` (its sign-off command), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, and rumur for `make model`.

## Targets

The table keeps the history of each figure. Figures marked r34 come from `make signoff` of 9b68a24, release 1.1 (sign-off run with `--record`, its project checks, `make views`, and `--release` on the same build). Figures marked r33 come from `make signoff` of c904f2b (sign-off run with `--record`, its project checks and `make views`). Figures marked r31 come from `make signoff` of 009a393 (sign-off run with `--record`, its project checks and `make views`). Figures marked r28 come from `make signoff` of a768a7f (sign-off run with `--record` and its project checks). Figures marked r23 are estimates from the tree
stage of dba1060 on r22's placement, figures marked r22 come from `make signoff` of
7894d68 (sign-off run with `--record`, its project checks, and `make views` for the timing
summaries), r21 from the trial build at the tree stage (placement estimates), r20 from `make
signoff` of ab28f38, r19 from the sign-off run on the r19 layout, r16 and r09 from their runs.
Clock insertion and skew are measured by `flow/clock_report.tcl` on extracted wires. Bench,
coverage and mutant figures are from the sign-off run of r22 on the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| write cycles per block | 256 | 256 (261 with framing) | bench, workload |
| read cycles per block | 256 | 256 (261 with framing) | bench, read |
| flow-control reply | 6 link cycles | 4 | bench, link |
| replay start | 9 link cycles | 4 | bench, link |
| logic cells | about 45,000 (corrected from the first estimate of 31,000, r01) | 45,108 and 9,390 flops at a scoreboard depth of 8 (54,943 at 16) | r01, r14 synthesis |
| setup, func, slow corner | met | -4.313 ns (r09); -0.0057 ns, 1 endpoint (r19); +0.120 ns (r20); +0.067 ns (r22); -0.338 ns, 3 endpoints (r28); +0.101 ns (r31); +0.115 ns (r33); +0.115 ns (r34) | sign-off |
| hold, func | met at every corner | -0.072 ns fast (r09); met at every corner, output hold included (r19, r20 +0.051 ns); met at every corner, +0.053 ns at fast (r22); met at every corner, sign-off hold figure +0.031 ns (r28); met at every corner, +0.053 ns at fast (r31); met at every corner, +0.055 ns at fast (r33); met at every corner, +0.055 ns at fast (r34) | sign-off |
| setup and hold, shift and capture | met at every corner | -0.447 ns setup, -0.148 ns hold (r09); met (r14 to r22); r22 views: shift +6.412 / +0.060 ns, capture +3.100 / +0.053 ns; r34 views: shift +6.477 / +0.057 ns, capture +3.478 / +0.072 ns (worst setup at slow / worst hold over three corners) | sign-off, `make views` |
| clock insertion, skew | 3.5 ns, 0.6 ns | r09 tree 3.83 to 4.85 ns (miss); r20: core 2.81 ns and 0.40 ns at slow; falling-edge flops of g0 and g1 4.05 ns and 0.96 ns, capture registers 5.20 ns in shift at slow (miss); r22: core 2.916 / 0.414 ns, shift groups up to 3.069 / 0.463 ns, capture registers 3.147 ns, g1 falling-edge flops 3.322 / 0.125 ns at slow (met); g0 falling-edge flops 3.895 / 0.718 ns at slow and 2.703 / 0.607 ns at typical (miss); r23 tree stage (placement estimates): g0 falling-edge flops 3.257 / 0.327 ns at slow, every group and class met; r28: g0 in shift 3.826 / 1.154 ns and g2 3.502 / 0.980 ns at slow (miss), core in func 3.110 / 0.588 ns; r31: core in func 3.144 / 0.522 ns, g0 3.163 / 0.328 ns, g2 3.208 / 0.525 ns at slow (met), g3 2.622 to 3.271 ns, 0.649 ns of skew, and g1 falling-edge flops 3.530 ns in shift at slow (miss), every group and class met at typical and fast; r33: every group and class met at slow, typical and fast, core in func 2.985 / 0.491 ns, g3 2.895 / 0.380 ns and g1 falling-edge flops 3.051 / 0.195 ns in shift at slow; r34: every group and class met at slow, typical and fast, with r33's figures | clock report on extracted wires (r23: tree stage) |
| clock port skew | 0.6 ns | 0.94 to 1.11 ns (r09); 0.60029 ns (r19); met (r20); `flash_clk` 1.088 ns at slow, 0.840 at typical, 0.650 at fast, 8 of 46 registers (r22, miss); strobes met; `flash_clk` 0.855 ns at slow and 0.681 ns at typical, 3 of 46 registers (r28, miss); met (r31, r33, r34) | sign-off clocks |
| `scan_enable` and `rst_n` after the pins | 12.5 ns (dead period of two test periods) | 14.1 and 14.3 ns at slow on the r21 trial (miss, unrepaired nets); r22: scan_enable 8.91 ns and rst_n 8.16 ns at the group gates at slow, every endpoint class met at every corner | `make test-control` |
| utilization | 53% of the free core | 51.4% (r09); 51.5%, 62.9% with repair buffers (r20); 51.5%, 63.0% with repair buffers (r22); 51.5%, 63.6% with repair buffers (r34) | `make final-targets` |
| hold buffers | under 8% of cell area | 2.67% (r09); 2.39% (r20); 2.30% (1,790 cells, r22); 2.32% (1,822 cells, r31); 2.26% (r33); 2.26% (r34) | `make hold-share` |
| static IR drop | 1.6% at the functional workload; 2% at 1.25 times the heavier load | 4.68% VSS (r09, miss); 0.41% VDD and 0.36% VSS (r20); 0.45% (5.4 mV) on the worse rail at 128.96 mW (r22 sign-off); the project script reads 0.566% on VDD and 0.458% on VSS at 1.25 times the heavier, functional load (r22); the project script 0.616% on VDD and 0.514% on VSS at 1.25 times the heavier, functional load, 0.403% and 0.333% in shift (r34) | sign-off ir, `make ir-drop` |
| DRC | no marker | clean (r19, r20); clean (r22); clean (r34) | sign-off drc |
| LVS | clean | 25 of 25 items (r09 to r20); 25 of 25 (r22); 25 of 25 (r34) | sign-off lvs |
| antenna | none | 81 nets (r09); none after the antenna stage (r12 to r22, r34) | sign-off, antenna stage |
| shift groups | a quarter each, within 2% | 2,351 to 2,359 of 9,420 (r05); 2,343 to 2,350 of 9,386 (r14) | r05, r14 |
| chains | F mod 8 at ceil(F/8) | 1,174 x 2 and 1,173 x 6 of 9,386 (r14 to r19); 1,174 x 6 and 1,173 x 2 of 9,390 (r22) | `make chain-report` |
| longest scan hop | as short as placement allows | 3,164 um before and 1,708 um after ordering by placement, on the same placement (r21 trial); 1,918 um, 302 of 9,382 hops buffered (r22) | `make chain-report` |
| RTL coverage | 90% lines and branches | met, 3 of 3 items (r22) | sign-off coverage |
| mutants | 85% all, 70% control | 27 of 30, 18 of 20 (r22 draw) | sign-off mutants |

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the link messages and the dispatch pipeline |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages |
| `tests/` | the project's own checks and their bad cases |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, models, design review |
| `runs/` | run table, run records and pictures |

## Closed and open

Closed: the interface and specification, full-size RTL of every unit, the protocol models, the
twelve-run bench with every FIGURE line, coverage and mutants in CI, the floorplan with pads
and macros, scan swap, shift-group balance and chain stitching, the clock trees, interface hold,
route, ECO, antenna and finish stages, the hand-off view scripts with timing reports of each mode
and corner, the scan chain description (`make chain-report`), the test protocol in the
integration notes, and the project's checks.

Fixed at their cause since r10, each with its run record:

- wire estimates: every stage reads RC fitted to extraction (`flow/rc.tcl`, r11);
- buffering and reset distribution: repairs keep 20% of Liberty's slew and capacitance limits,
  the fanout limit of 8 and a 400 um wire limit, and never use `sg13g2_buf_1` (r12, r13);
- static IR drop: 0.42% on the rebuilt grid (4.68% on r09, r12);
- read capture and flash outputs at their pads (`flow/pad_side.tcl`, r12);
- capture between the trees: the `capture` mode, timed by the sign-off (r14);
- equivalence with the RTL: synthesis without recoding (r14);
- antenna: the antenna stage after the ECO (r12);
- DRC density: the project's Activ, GatPoly, Metal2 (r16) and Metal4 (r18) fill;
- the routing passage between the bank columns and its rows under soft blockages (r15, r16);
- the flash B read setup and the strobe gate's capacitance: a buffer beside each forwarded clock
  gate (r18);
- clock slew at typical: leaf clusters at most 250 um wide (r19);
- the last setup miss: copies of the flash stop register for the flash FIFOs (r20);
- the capture registers' insertion in shift (5.20 ns on r20): a capture mux for each strobe
  edge, with the read window's delay cells ahead of the rising mux, the falling mux fed the
  inverted port clock in test mode, and the muxes in place of leaf buffers in the tree (r21);
- the blanket crossing entry on `u_core/*` in capture: virtual unload clocks (r21);
- the flash clock's duty cycle and the `dq`-to-strobe skew: stated at the pins in the interface
  document and carried in the func constraints (49 to 51%, 0.2 ns of opposite-edge uncertainty);
- the timing of `scan_enable` and `rst_n`: dead periods of two test periods, a 12.5 ns budget,
  the nets behind both pins repaired with the pins free, and `make test-control` (r21, r22);
- long scan hops: chains ordered by placement with the read registers at their pads (longest hop
  3,164 to 1,708 um on the same placement, r21).
- the capture registers' tie cells: they move with the registers to the pads (up to 1,667 um
  away on r22, 37 um on r23's placement; the sign-off does not judge constant nets).
- a link stop that rose in the cycle in which a fill grant was applied left that slot filling
  and its task entry unretired until a core reset (`make link-stop-test` on 24338d6: 2 of 14
  sweep points failed, `slots_free` 31 at the end). The burst engine now drops a grant applied
  under the stop (14 of 14 points pass; the test and its two bad inputs are project checks and
  run in CI).
- the clock target on the final layout (r31: g3 skew 0.649 ns, g1's falling flash B flops
  3.530 ns in shift at slow): the trunk runs round the replay SRAM instead of across it, and
  early leaves are padded to the balance target; r33 met every group and class at three corners.
- a net whose extracted RC network is split although lvs joins it (`net34906`, r30 trial and
  r33): the split-net stage reroutes such nets and checks the extraction again (r34).

Open:

- one tap net of the trunk still has an SRAM across it (`flash_trunk_g0_a_west_2_net` beside
  bank0), and so do three nets of the forwarded flash B strobe, on c904f2b's tree database;
- the ECO stage repairs no clock net; a clock net that the router takes around stays as routed;
- the split-net stage's second round (the cells of the pins apart mirrored in place) has run
  only on a trial that forced it (t37); on r34 the first round was enough. A net still split
  after both rounds leaves the flow going on and fails `split-nets-final`;
- the route stage's floor for detailed routing is -3.0 ns since r23 (was -1.0 ns), resting on
  the ECO stage sizing the single nets that the incremental route takes around;
- mutants of the bench's draw on the current RTL: 0 is caught by its directed run at the burst
  engine's ports, 7 changes only an order the interface leaves free, 97 is proved equivalent, 15
  is proved under a fact of the task queue that is itself unproved (three formulations of tag
  distinctness timed out at 7 to 15 minutes a step), and 100 is undecided: the new invariants of
  its lemma removed the earlier counterexample, and the step now fails on a stale prefetch grant
  after an entry's reuse (`make mutant-run-100` fails as listed). The mutant can differ only where
  a grant is applied, in the lookup cycle, to the queued slot being looked up. A random miter of
  the original beside the mutant (flash engines answering only jobs they hold, tags never reused
  while live) ran 300 seeds of 200,000 cycles on 965aed1 with no difference and no slot event in
  a wrong state; with mutant 0 in the mutant's place it found a difference on 1 of 10 seeds, so
  it is weak evidence and not a test. A stronger lemma with six more invariants failed its step
  after 1,430 s on a filling slot that is not the payload's fill slot. Since r31, five further
  lemmas for mutant 100 (prefetch and grant timing, job and issue registers against the slot
  table, the fill path, slot states) each failed their step within 6 minutes on a further
  unreachable state, the last on the per-task block count. No directed test was found: a grant
  goes only to a slot that was free at its turn, unless a group's free counts are wrong or a
  group is empty. For mutant 15, a fourth formulation of tag distinctness (the task queue beside
  the slice, with the scoreboard's overlap answers and the engine's retire check left free) timed
  out at 25 minutes for a one-step induction. None of these is committed;
- the defect test reaches its window with the failing write in even entries only (9 of 27 even
  points). `turn_count` and `retire_entry` step together from reset, so an odd entry cannot meet
  the window's condition; the test checks that odd entries run with the payload waiting;
- a read grant has no link-stop term. `make link-stop-test` now sweeps the stop across the read
  grants of the read task as well (14 points, 4 with the grant applied in the stop's first cycle
  or after it, all passing), with a bad input that leaves a ready read slot uncancelled; the
  points are those of one stimulus, not every state of the engine;
- the read window rests on the port model of the specification's limits (a driver of
  `sg13g2_buf_8` strength into 2 pF), which holds a byte 0.48 ns (fast) to 1.17 ns (slow) at
  the pins after the strobe edge, and on a flash clock of 49 to 51% duty (interface document,
  Flash ports). A die that changes its byte at the edge at its pins, or a wider duty cycle, needs
  the read capture delays rebalanced;
- the longest scan hop (1,708 um on the r21 trial's placement) is set by the class order, g2's
  link flops to g1's falling-edge flash flops; a tree order of link, core, flash within g2 was
  not tried;
- the timed shift simulation checks no setup or hold time (Icarus skips every SDF timing check)
  and its capture takes unknowns from the SRAM read data into 608 flops;
- the hand column of the drop budget (design review, rows 20 and 21) is not corrected;
- `signoff run --release` was not run on r22, r23, r28, r31, r32 or r33; it passed on r34.
