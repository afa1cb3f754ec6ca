r29 to r31: read registers at their pins, a wider east band, rebuffer chains, clock walls
========================================================================================

This series answers the misses of r28 (``runs/r28_release_1_1.rst``) at their causes.

- ``flow/repair_rules.tcl``, ``flow/hold_share.tcl``: hold repair counts the buffers it adds from
  the database (``FLW-0094``), and the hold share check sums those lines (3be08da).
  ``repair_timing -hold`` restarts its own count (RSZ-0032) from zero whenever it backs out a
  buffer that cost setup, so on r28 the tree stage logged 777 and its database held 1,544 new
  ``holdN`` cells: the 767 that the check could not place. ``make hold-share-bad`` now also
  feeds the check a stage log that reports 10 buffers (``tests/cases/hold_share_short.log``),
  which must stop it with FLW-0092 (seen on r28's final database: 1,874 against 10).
- ``flow/route.tcl``: further repair rounds at global route only while setup at slow is below
  -1.0 ns (6853a2d). On r25 and r28 the second round took -0.460 to -2.896 ns and was kept.
- ``flow/place.tcl``: after global placement, a register whose data input is an SRAM read pin
  and which lies more than 60 um from it goes beside the pin, outside the halo (47cdadd,
  687bf56). On r28's placement 108 of the 608 single-load read pins had their register more
  than 60 um away, 27 more than 300 um; bank2's ``a_read_data[74]``, ``[78]`` and ``[82]`` sat
  500 um away beside bank7, where the placer had pulled them toward the read multiplexer.
- ``flow/macros.tcl``, ``flow/check_targets.py``: the east band is 100 um (e5c1ab3). At 50 um it
  held about 40 um of rows, and on r28 the detailed router took a net of the g0 flash tree,
  whose global-route guide stayed in the band, 2,876 um round bank2 and bank3 for loads 374 um
  apart (0.597 pF), which set the ``flash_clk`` port skew and the g0 clock report miss.
- ``flow/repair_rules.tcl``: setup repair in the placement, tree and route stages removes chains
  of 4 or more ``rebuffer`` cells and repairs what that leaves without new buffers (701a31e).
- ``flow/cts.tcl``: a cluster of the clock tree is split where an SRAM lies across it, wall to
  wall (bce8fa6).
- ``flow/eco.tcl``: the last slow ECO passes insert no buffers (009a393).
- ``flow/fill_front.py``: the metal top-up also fills Metal5 (after r31, not in a clean run).
- ``tests/defects``: ``make link-stop-test`` also sweeps the stop across the read grants of the
  read task, with a bad input whose retire leaves a ready read slot uncancelled (d07bc50).

r29
---

Two clean starts of the flow, on e5c1ab3 and 687bf56. The first stopped in the place stage on a
method name of the new register move (``dx`` for ``getDX``). The second moved 115 registers
(19,284 um from their pins in all before) and read -0.963 ns at slow after the tree stage (r28:
-0.325 ns). The path from ``u_clock_reset/link_crossing_stop`` to ``u_burst_engine/slot_state[36]``
ran through 21 ``sg13g2_buf_2`` cells in series (``rebuffer45706`` to ``rebuffer45762``, 2.8 ns)
that the tree stage's setup repair had strung behind one ``nor2b_1``; the database held chains
of 35, 21 and 4 such cells. On the tree stage's output, removing the chains read -0.363 ns, and
``repair_design`` with ``repair_timing -skip_buffering`` then 0.000 ns; a repair with buffering
strung chains of 34 and 21 cells again (-1.023 ns in the stage). With the removal and the
repair without buffers the stage read -0.189 ns on the same input (4 threads). r29 was stopped
by hand at the route stage.

r30
---

``make signoff`` of a clean clone of 701a31e (8 threads). The read register move took 115
registers, chain removal took a chain of 5 in the placement stage and chains of 34 and 21 in
the tree stage, which read -0.189 ns at slow (r28 -0.325 ns). Global route had no gcell over
before or after repair (r28: 36 after), read -3.227 ns before repair and -0.015 ns after the
first round, which ended the rounds, with hold met at global route (+0.192 ns slow, +0.054 ns
fast; r28 -0.566 ns and -0.609 ns). Detailed routing ended with no violation.

The ECO passes read on their own extractions:

.. list-table::
   :header-rows: 1

   * - pass
     - setup before (ns)
     - hold before (ns)
     - rerouted nets
   * - func, slow and fast
     - -0.008
     - +0.177 / -0.015
     - 269
   * - shift, slow and fast
     - +6.049
     - -0.121 / -0.275
     - 105
   * - func, slow (interface)
     - -0.169
     - -0.117
     - 31 (4 pad delay cells)
   * - last, fast
     - +3.243
     - +0.047
     - 4
   * - last, capture, fast
     - +4.962
     - +0.051
     - 0

The first of the last slow passes found 8 setup endpoints at -0.043 ns (``slot_state``) and
stopped in ``repair_timing``'s buffering move: ``RSZ-0074``, no tree from the global routes of
net ``_09806_``, found route to 1 pins, expected 2. The make stopped there.

A clock report of r30's route database (shift, slow, extracted wires, the project's measurement)
read g0 3.219 / 0.380 ns, g1 3.262 / 0.526 ns, g3 3.132 / 0.482 ns, and g2 3.489 / 0.715 ns: the
registers of ``u_reg_access`` behind ``core_trunk_g2_north_west_2_net_l1_620``, an
``sg13g2_buf_16`` whose eight leaf buffers lay five north and three south of the replay SRAM
(665 um of half perimeter) and whose net was routed 2,212 um round it (0.433 pF, 0.69 ns). The
flash A registers of r28's detour met (g0 flash class 3.057 ns, 0.144 ns of skew). On r30's tree
13 clock nets had an SRAM lying across them wall to wall; with the split of bce8fa6 4 remain,
all of them tap nets of the trunk (the link taps north-west beside the replay SRAM and one flash
A tap beside bank0), and the balance target on the same placement went from 3.084 to 3.101 ns.

The last slow passes without buffers were tried on r30's last-capture database (7 threads, not
a clean run): the first sized cells and read +0.083 ns after its reroute of 16 nets, and the
other two stood down. That trial, continued through the antenna and finish stages and a sign-off
run (``signoff run`` on its own build, cores 8 to 14), failed slack and clocks only on the pending
rows of r28's misses, under which nothing failed (setup met at slow, ``flash_clk`` port skew met),
and parasitics on one net: ``net34906`` had its RC network split in two, the pin
``_97753_/A2`` apart from its driver, on every corner. Its wire (60.465 um) was the same from
r30's route stage on. The same check written for the project (a union of the ``*RES`` nodes of
each net of the SPEF) found that net alone there, and no such net on r31's route database.

r31
---

``make signoff`` of a clean clone of 009a393 (build/ empty, empty HOME, 8 threads), started at
15:02. Synthesis to GDS took 72 minutes (stage times in ``logs/times.txt``: route 25, the ECO
passes 26, antenna 5, finish 6), and the whole make 2 hours 40 minutes.

- Placement: 115 read registers moved to their pins; one chain of 5 rebuffer cells removed.
- Tree: chains of 34, 21 and 19 rebuffer cells removed; -0.198 ns at slow; balance target
  3.101 ns; hold repair added 1,553 buffers (``FLW-0094``).
- Global route: no gcell over before or after repair; -4.739 ns before repair and -0.249 ns after
  the first round, which ended the rounds; hold +0.213 ns slow, +0.058 ns fast. Detailed routing
  ended with no violation.
- ECO passes, on their own extractions:

.. list-table::
   :header-rows: 1

   * - pass
     - setup before (ns)
     - hold before (ns)
     - rerouted nets
   * - func, slow and fast
     - -0.478
     - +0.180 / -0.004
     - 256
   * - shift, slow and fast
     - +5.985
     - +0.042 / -0.085
     - 92
   * - func, slow (interface)
     - -0.216
     - +0.045
     - 42 (4 pad delay cells)
   * - last, fast
     - +3.289
     - +0.017
     - 4
   * - last, capture, fast
     - +4.991
     - +0.054
     - 0
   * - last, slow, 0.1 ns margin
     - -0.008
     - +0.180
     - 12
   * - last, slow 2 and 3
     - +0.103
     - +0.180
     - stood down

The sign-off, ``signoff run signoff/halesia_uhs2.toml --record`` (lines of its log):

    FAIL  slack        57 of 58 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row halesia_uhs2:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  clocks       63 of 64 items passed
            fail pending/port_skew/func/*/flash_clk: nothing fails under the pending row halesia_uhs2:clocks:port_skew/func/*/flash_clk: remove the row
    FAIL  drc          3 of 4 items passed
            fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00) in halesia_uhs2
    SIGNOFF FAIL halesia_uhs2 (not signed off): 26 passed; failed: drc, slack, clocks

Setup at slow is +0.101 ns (``link_read_bank[2]`` to ``u_burst_engine/fetch_buffer[56]``) and
hold +0.053 ns at fast; every mode and corner met (``runs/r31_worst_paths.txt``,
``runs/r31_views_timing.txt``). The two rows were left in ``signoff/pending`` from r28, so the run
that met them failed on them; they are removed after r31 (ac08682). The Metal5 window lies over
the task logic in the north-east, where the kit's fill grid on Metal5 left the window under 25%.

The project's checks printed "20 passed, 2 failed": the sign-off, and the clock report, which
misses two items in shift at slow and meets every other group and class at all three corners:

.. list-table::
   :header-rows: 1

   * - item (shift, slow)
     - insertion min / max (ns)
     - skew (ns)
   * - g3
     - 2.622 / 3.271
     - 0.649
   * - g3, flash registers
     - 3.242 / 3.271
     - 0.029
   * - g3, core registers
     - 2.622 / 3.053
     - 0.431
   * - g1, falling-edge flash B flops
     - 3.343 / 3.530
     - 0.187

The tree stage balanced g3's flash tap (``flash_trunk_g3_b_west_2``) to 3.067 ns against the
3.101 ns target on placement estimates (``reports/cts_balance.txt``); on the final layout its
registers read 3.242 to 3.271 ns, and the earliest core registers of g3 2.622 ns, 0.48 ns
before the target, since the stage balances each tap's latest register and not the spread below
it. The
g1 falling branch of flash B is 30 ps over the insertion limit. The core clock in func (3.144 /
0.522 ns), g0 (3.163 / 0.328 ns) and g2 (3.208 / 0.525 ns) met, with r30's replay detour gone.
The hold share passed at 2.32% (1,822 ``sg13g2_dlygate4sd3_1``), with the stage lines summing to
1,822 as well; the longest scan hop is 1,642.9 um (chain 6, from the flash reset synchroniser to
``u_flash_phy_a/in_data[8]``). IR drop at 1.25 times the heavier load read 0.540% on VDD and
0.473% on VSS (func). ``--release`` was not run, since the sign-off failed.

After r31
---------

- ``signoff run`` on r31's build from a clone of ac08682, which has no design row in
  ``signoff/pending`` (its own ``--out``, cores 0 to 7, not a clean run): SIGNOFF FAIL with 28
  groups passed, slack and clocks among them; failed drc (the same M5Fil.h window) and record,
  since ``runs/signoff.csv`` at ac08682 still held r28's figures (setup -0.33801 ns recorded
  against +0.10072 ns, wire length and excepted endpoints). r31's ``--record`` figures are in
  ``runs/signoff.csv`` since 20f4583.
- ``flow/fill_front.py`` tops up Metal5 as it does Metal2 and Metal4. On r31's GDS (a copy of the
  script with the Activ and lower metal parts left out) it added 296,970 Metal5 squares (4.39% of
  the die, 4 dropped for space), and the kit's density deck (``density.drc``, all 37 rules, 795 s)
  then reported no marker, against the one M5Fil.h window of r31's sign-off. The kit's other
  decks were not run on that GDS.
