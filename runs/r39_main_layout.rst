r39: the first layout of main's RTL, from one make signoff of a clean clone
=========================================================================

r39 is ``make signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_CPUS=0-7 CHECK_CPUS=8-14 CHECK_CORES=7
SIGNOFF_ARGS=--record`` in a fresh clone of 39479cb whose build folder started empty. It is the
first layout of the RTL with the five reset and write-protect repairs and the release 1.2 change,
and the first with the tree stage's window over every pin of all four shift groups. The command
ran 4 hours 8 minutes (09:13 to 13:21): the layout to GDS 2 hours 12 minutes at 8 threads
(detailed routing 41 minutes), the views 10 minutes, the sign-off 68 minutes (its drc group
4,050 s), and the project's checks beside it and after it, 90 minutes, of which the timed shift
simulation took 60 (1,919 s for the good case and 1,661 s for its bad case).

The sign-off failed on one group, crossings, and one project check, the defect test, failed, so
r39 is not a release.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off
     - ``SIGNOFF FAIL halesia_uhs2 (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record``
   * - crossings
     - 17 of 18: ``u_core.u_fifo_payload.write_pointer[4]`` and ``u_core.u_fifo_request.write_pointer[2]`` (link_clk) into their write-pointer synchronizers (core_clk) have no entry
   * - project checks
     - "22 passed, 2 failed": ``defect-tests`` and the sign-off. Passed: clock report and its bad cases, shift simulation with zero delay and with SDF, four-state reset check, hold share (2.10%, 1,784 delay cells), chain report, pad-side and fill bad cases, final targets (53.6% of the free core, 68.8% with repair buffers), split nets (0 of 73,664), views, mutant proofs, link-stop test, test control, drop (0.983% VDD and 0.634% VSS at 1.25 times func, limit 2%), each beside its bad input
   * - figures written by ``--record``
     - setup +0.108 ns, hold +0.040 ns (shift, fast), 150.97 mW, 97,671 synthesized cells (buffers included), 54,639 timed endpoints
   * - mutants
     - 86.7% of all, 90% of control; survivors 0, 8, 15, 25, 98 and 101 of the draw (96 is now caught)

Every other group passed: lock, design, size, structure, equiv, bench (17 of 17), placement,
electrical, parasitics, slack (57 of 57), corners, routing, coverage, power, antenna,
constrained, clocks, exceptions, sdc, grid, ir, macros, gatesim (24 of 24), rtl, lvs (25 of
25), mutants, drc (0 violations) and goals.

The unlisted crossings
----------------------

In a cdc_fifo the top bit of the Gray pointer equals the top bit of the binary count, and
synthesis keeps one flop for both. On release 1.1's netlist the merged flops kept the Gray
pointer's name, or for the read side the count's, which the crossing list covers. On this
netlist the payload and request FIFOs' write sides kept the count's name, ``write_pointer``.
Each is still one flop into a two-flop synchronizer. 6468e67 lists both bits with the other
pointer bits, and ``signoff run --only crossings`` on r39's build with that list passed 18 of
18. A full ``make signoff`` of that commit has not run.

The defect test
---------------

``make defect-tests`` first runs its sweep on the burst engine with its old fault put back and
requires failures at the window. All 51 simulations ran into the watchdog instead ("tag 10 did
not reach state 2 within 5000 link cycles"), since no write ever ran: ``CONTROL`` resets to
0x0000 since release 1.2, and the defect bench never set bit 0. The release 1.2 checks did not
include this test, so the bench was not brought up to the change when the change was folded
into main. The bench now writes ``CONTROL`` = 1 after the link starts (953d8d9). The old leads then
reached the window at none of 27 even points, since the RTL's timing moved; a sweep of leads 0
to 59 on the unfixed engine (60 to 130 for entry 4) found it at 0:1 to 3, 2:30 and 31, 4:91 and
92 and 6:22 and 23, which are the sweep's defaults now. ``make defect-tests`` on main's RTL then
passed: the unfixed engine failed 9 of 54 simulations, as it must, and the current engine passed
all 54, 9 of them in the window. A full ``make signoff`` with this bench has not run.

The tree stage
--------------

Two changes of 39479cb reached the layout. The placement estimate now gives clock nets 0.5e-3
kohm and 1.9e-4 pF per um, fitted on the trial of 4f31e06 against the extraction of its routed
tree, and the window step raises every early leaf towards the latest pin of all four groups.

.. code-block:: text

   window round 0 core tree pins 7685 2.257 to 2.477 skew 0.220
   window round 0 all groups pins 9823 2.257 to 2.997 skew 0.741
   window round 4 core tree pins 7685 2.695 to 2.838 skew 0.143
   window round 4 all groups pins 9823 2.659 to 2.997 skew 0.338

The latest pins are the flash ports' falling-edge flops of g0 and g1 (2.98 to 3.00 ns,
estimated), about 0.5 ns after the rest of the tree, so the window put 3,995 ``sg13g2_buf_4``
ahead of leaves (954 on the trial of 4f31e06) to lift everything else into 0.3 ns below them.

Clock report of the project on ``final.odb`` (extracted, every pin of a group), all met:

.. list-table::
   :header-rows: 1

   * - set
     - slow: min to max, skew (ns)
     - typical skew
     - fast skew
   * - core tree in func
     - 2.604 to 2.973, 0.370
     - 0.351
     - 0.343
   * - g0 in shift
     - 2.580 to 3.084, 0.504
     - 0.357
     - 0.311
   * - g1
     - 2.635 to 2.995, 0.359
     - 0.289
     - 0.264
   * - g2
     - 2.596 to 2.878, 0.282
     - 0.198
     - 0.168
   * - g3
     - 2.604 to 2.973, 0.370
     - 0.351
     - 0.343

g0's latest pin is ``u_link_flow/accepted_count[6]``, 0.1 ns later than the tree stage estimated.
On the route stage's database the same report gave the same verdicts (g0 0.499 ns, the core
tree 0.373 ns).

The price is clock power. The sign-off's power group reads 48.9 mW in the clock nets against
30.1 mW on release 1.2 (r38), and 151.0 mW in total against 130.1 mW; the static drop is 0.786%
against the limit of 1.6%, and the cell area 1.39 mm2 against 1.28 mm2. A window that holds
each group to its own latest pin, and the core pins also to the latest core pin, was tried at the
tree stage on r39's placement (4 threads, no further stage): it padded 2,901 leaves and had not
brought the core tree within 0.3 ns after six rounds (0.302 ns estimated), because g0's and g1's
core pins, lifted towards their falling-edge flops, set the core tree's latest pin for g2 and g3
as well. The cause is the falling-edge branches, and making them earlier is the remedy left
open.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r39
     - trial of 4f31e06
   * - placement, func setup after legalization
     - -0.345 ns
     - -0.345 ns
   * - tree stage, func setup / hold fast (estimates)
     - -0.272 / +0.047 ns
     - -0.200 / +0.046 ns
   * - global route: overflow, func setup after one repair round
     - 0, -0.016 ns
     - 0, +0.008 ns
   * - detailed route
     - 0 violations, 41 minutes
     - 0 violations
   * - ECO stage, extracted, before its last rounds: setup slow / hold slow / hold fast
     - +0.114 / +0.086 / +0.032 ns
     - +0.017 / +0.080 / +0.011 ns
   * - antenna, split nets
     - 0 after one round; 73,664 nets, 0 split
     - 0; 0 split
   * - views (func setup slow, hold slow / fast; shift hold fast; capture hold fast)
     - +0.108, +0.086 / +0.055; +0.040; +0.055 ns
     -

The flash FIFOs' stop flags and ``flash_chip_rst_n`` were not among the five worst paths of any
path group in the views' func report at slow; the worst recovery path, from the chip reset
synchronizer, had +1.605 ns.

``runs/r39_layout.png`` is the GDS (metal fill hidden) and ``runs/r39_congestion.png`` the global
route's demand (highest 1.00, mean 0.38, no gcell over).

Not run
-------

``signoff run --release`` was not run, since the sign-off failed. No full ``make signoff`` has
run on 6468e67 (crossing list) or 953d8d9 (defect bench); each mend was run only on its own, as
above. The RTL, the flow and the constraints are the same at both commits as at 39479cb, and the
flow repeats exactly at a fixed thread count, so the next run of the command is expected to
rebuild r39's layout, but that is not shown yet.
