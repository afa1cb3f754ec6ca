r23: falling branches split at the pin channels, unload clock latency, ECO sizing on extracted load
=================================================================================================

r23 carries the changes for the misses of r22 (``runs/r22_release_1_1_attempt.rst``):

- ``flow/cts.tcl``: a group's falling-edge flops are split at the centre lines of the pin
  channels, and each side takes its own branch from the nearest trunk node among those within
  50 um of the shortest path (4e6bea7, dba1060);
- ``flow/halesia_uhs2_capture.sdc``: each virtual unload clock takes the source latency of its
  tree's capture clock at the gate where the sign-off reads that clock's edge (4e6bea7);
- ``flow/eco.tcl``: each slow-corner ECO session sizes up drivers whose extracted load is above
  80% of their Liberty limit, which ``repair_design`` does not see, since it judges a net by its
  own wire estimate (4e6bea7);
- ``flow/pad_side.tcl``: tie cells move with the capture registers (4e6bea7);
- ``flow/route.tcl``: up to three repair rounds at global route while setup is unmet, a floor
  of -3.0 ns for detailed routing, and the overflow that the rounds leave read from the report
  that the incremental routes write (cbaa923, dffdd88, 6925fe7).

Checks on r22's layout
----------------------

On r22's final database (its build kept from the run of 7894d68), with the new capture
constraints: ``signoff run --only sdc`` 31 of 31 (output_delay/capture failed before at 0.56 to
0.99 ns); ``--only slack,crossings,exceptions,constrained`` passed all four (slack 57 of 57,
crossings 17 of 17, constrained 26 of 26). The first form of the latency, taken at each unload
group's own gate, left 0.016 to 0.049 ns against the sign-off's reading, which takes a clock
generated on the four gates of a tree at the last of its source pins.

The ECO sizing, run on r22's last ECO input with the views' slow SPEF, sized
``fanout37732`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` (628.6 fF) and one ``sg13g2_inv_1`` to
``sg13g2_inv_2`` (252.9 fF), and left the 13 capture-register tie cells over 80% of 0.3 pF, which
the tie cell move removes.

Tree stage
----------

Clock report on the tree-stage database from r22's placement (placement estimates), slow
corner: every group and class met. g0 falling-edge flops 3.257 ns and 0.327 ns in shift (the
flash A flops below channel A from ``a_end``, those above from the root), g1 3.446 ns and
0.207 ns; in func the falling-edge flops of ``flash_clk`` reach 4.424 ns at most against a mean
of 3.867 ns for its rising flops (clock report figures, which read higher than the sign-off's).

Attempts before the run
-----------------------

Four clean runs of this series stopped before the end, each at a cause that its own stage or a
trial beside it showed:

- 4e6bea7 / a77debe (falling branches split at the pin channels' centre lines, ECO sizing on
  extracted load, tie cells at the capture registers, unload clock latency): stopped by hand in
  global placement, after a trial from r22's placement (``build/t23``, 4 threads) ended global
  route at -4.859 ns at slow (FLW-0141). The flash A flops below channel A took their falling
  branch from the north node, 1 um shorter than from ``a_end`` but laid down the east band beside
  the trunk.
- dba1060 (a falling branch starts at the nearest trunk node within 50 um of the shortest path):
  global route -2.002 ns before repair and -3.590 ns after it, below the floor of -1.0 ns
  (FLW-0141). The incremental route after the repair took ``_46860_``, a 283 um two-pin net of the
  east band beside bank3, 0.43 pF long (5.1 ns on one ``sg13g2_nand3_1``). The east band's
  vertical layers beside bank3 were 95% used (Metal2 and Metal4, 210 gcells), as on r22.
- cbaa923 (a second repair round at global route): -2.768 ns after the second round, on another
  net taken around a full gcell (5.0 ns on one ``sg13g2_nand3_1``), FLW-0141. The same second
  round on dba1060's global-route database, in a session of its own, had given +0.013 ns.
- dffdd88 (up to three repair rounds while setup is unmet and a round gains, floor -3.0 ns):
  -3.590, -2.768 and -0.220 ns after the three rounds, both in this clean run (8 threads) and in
  a continuation of the third attempt's build from its interface-hold database (7 threads). The
  incremental routes of the rounds left 123 gcells over, but wrote them into the first route's
  report and not into the files named for the rounds, so the stage took the route as clean and
  ``repair_antennas`` rerouted its diodes' nets in the maze router. Both were stopped by hand
  after 27 and 35 minutes there. 6925fe7 reads that report and leaves the antennas to the
  antenna stage.

Global route of the trial
-------------------------

The trial continues the build of the third attempt from its interface-hold database with
6925fe7 (8 threads), which is not a clean checkout. Global route ended with no gcell over;
setup at slow read -2.002 ns before repair and -3.590, -2.768 and -0.220 ns after the three
rounds (TNS -2.432 ns), hold +0.253 ns at slow and +0.032 ns at fast. The rounds left 123 gcells
over by one track, at the crossing of channel A and the gap between the bank columns
(``runs/r23_congestion.png``, from the trial's ``route_grt.odb``), so the
antenna repair was left to the antenna stage. Detailed routing began with 24,600 violations and
ended with none after 21 minutes (the route stage took 56 minutes in all, 26 on r22).

Clock report on the trial's detailed route (``route.odb``, before the ECO stages, wires extracted
by the report; ``runs/r23_route_clock_report.txt``): every group and class met at slow, typical
and fast, 39 of 39. At the slow corner the g0 falling-edge flops reach 3.117 ns with 0.549 ns of
skew (3.895 / 0.718 ns on r22's final layout), g1's 3.211 / 0.130 ns, the capture registers
3.025 ns, the core tree 2.931 / 0.382 ns and the shift groups 2.980 ns at most. In func the
falling-edge flops of ``flash_clk`` reach 3.859 ns against a mean of 3.343 ns for its 824 rising
flops (clock report figures, which read higher than the sign-off's port skew).

Not reached
-----------

ECO on the trial's routed database: func setup at slow read -0.391 ns on extracted wires before
its first session (-0.920 ns on r22), and -0.038 ns before the last session, which repairs to a
0.05 ns margin (its own estimate after the reroute +0.221 ns). The sizing on extracted load took
one driver, ``_51381_`` (``sg13g2_inv_1`` on 263.4 fF, to ``sg13g2_inv_2``), in the first
session and none in the later ones. The antenna and finish stages ran as on r22.

``signoff run signoff/halesia_uhs2.toml --only clocks,electrical,slack,sdc`` on the trial's
final database (7 threads)::

    PASS  electrical   28 of 28 items passed
    FAIL  slack        54 of 57 items passed
    PASS  clocks       63 of 63 items passed
    PASS  sdc          31 of 31 items passed

r22's three sign-off misses pass on the trial: the ``flash_clk`` port skew (clocks, 1.088 ns on
r22), the capture scan-output budgets (sdc) and the capacitance limit (electrical). Three slack
items fail: func setup at slow -0.0506 ns (``u_fifo_payload/read_pointer[0]`` to
``u_burst_engine/write_word[25]``, 7 endpoints, 0.194 ns in all), and capture hold at typical
-0.0156 ns and at fast -0.0976 ns (``u_flash_phy_a/capture_first[0]`` to
``u_flash_phy_a/retimed_first[0]``), a path that no ECO session times in capture mode. The other
checks of the sign-off, the project checks and the clock report on the final database were not
run on the trial.

``--release`` was not run. ``signoff/pending`` holds the trial's three slack misses; r22's
rows (clocks, electrical, sdc and the clock report) are dropped, since they pass on the trial.

Next
----

- Capture-mode hold in the ECO (the flash A capture_first to retimed_first path), and a setup
  margin for the last session's reroute, then a clean ``make signoff`` early in a session (about
  3 hours with the three repair rounds and the longer detailed route) and ``--release``.
- The east band beside bank3: 50 um wide and 95% used on its vertical layers at global route on
  r22 and r23. An 80 um band, with the array moved 30 um west in ``flow/macros.tcl``, was
  drafted and not committed, since no run was left to judge it.
- The repair rounds' overflow at the crossing of channel A and the column gap: what the rounds
  added there was not read.
