r19: the last misses, and make signoff from a clean checkout
=============================================================

r19 carries r18's changes and three more: the pad hold guard reads the paths that end at the
port (3f30ffa, with the crash fix of 606f0f2), leaf clusters of the tree span at most 250 um
(4048b09), and a last ECO stage runs the fast and then the slow corner alone (9f7f319, with a
0.05 ns setup margin in the slow session from ac252fe). Two builds were made at 8 threads:

- ``make signoff`` in a fresh clone of 606f0f2, with build/ empty, an empty HOME and the flow on
  cores 7 to 14. It ran in one piece: synthesis to the final GDS in 66 minutes, the views, the
  whole sign-off command, and the project checks.
- a build folder of its own for each later change. The stages up to the pad-side structures were
  copied from r16's build (their scripts have not changed since), and ``make`` built the tree
  stage onwards. Where a change touched only the ECO's last session, that session was run alone
  with the Makefile's own stage command from a temporary target (the interface session after the
  crash fix, and the last slow session with its margin), and ``make`` built the stages after it.
  At 606f0f2 its sign-off gave every figure of the clean build to the last digit. Its final
  database is the layout of ac252fe.

Three earlier clean builds (of 5d54d9f, 3f30ffa and 4048b09) were stopped by hand when a later
change was committed: the first at its finish stage, the second at its route stage, and the third
before its ECO interface session, which had crashed in the other build (below).

Crash in the ECO interface session
----------------------------------

With 3f30ffa the interface session stopped on a segmentation fault::

    Signal 11 received
     2# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin
     4# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>)

The new setup search ran between finding a port's hold path and reading its points, and a search
frees the paths of the one before it. The hold path is now found again after the setup search.
With it the session put a delay cell ahead of all four ``fb_dq[3:0]`` output enables (r18: two).

Sign-off of the clean build (606f0f2)
-------------------------------------

``make signoff`` ran ``signoff run signoff/halesia_uhs2.toml -j 8 --record`` on its final
database::

    SIGNOFF FAIL halesia_uhs2 (not signed off): 25 passed; failed: drc, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

DRC, clocks and electrical failed only on pending rows that nothing failed under any more
(``M4Fil.h``, port skew, clock slew, and the electrical row). Slack had two misses, each on one
endpoint, and one such row (output hold)::

    fail hold/func/fast_1p32V_m40C: -0.006166 ns (at least 0), rx_data[2] to
         u_core/u_link_rx/lane_data[2]$_DFF_PN0_/D; 1 of 10117 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.04141 ns (at least 0), u_core/u_clock_reset/flash_crossing_stop$_DFFE_PN0P_/Q
         to u_core/u_fifo_flash_b_out/storage[5][3]$_DFFE_PP_/D; 1 of 10217 endpoints miss

Both come from the ECO's own reroutes after the sessions that could see them. The func session
times both corners together and met ``rx_data[2]``'s hold at fast before the shift and interface
sessions rerouted nearby nets; the interface session at slow repaired the core path, and its
reroute cost it again.

Last ECO stage
--------------

The last stage extracts the ECO's database again and repairs hold at the fast corner alone with
the interface paths included, then setup and hold at the slow corner alone, each session routing
only the nets that it changed.

.. list-table::
   :header-rows: 1

   * - session (own extraction)
     - entry
     - rerouted nets
   * - fast, hold
     - hold -0.007 ns
     - 10
   * - slow, setup and hold
     - setup -0.059 ns
     - 18

In the slow session the resizer took the core path from -0.170 ns (after design rule repair) to
+0.007 ns and stopped short of its 0.05 ns margin, since buffering on the path failed
(``RSZ-0075 makeBufferedNet failed for driver fanout34690/X``) and only resizing was left. The
path crosses about 3 mm, from ``u_clock_reset`` by the north-west corner to the flash B output
FIFO in the south, through about 40 buffers. Without the margin the session ended the same way,
and the sign-off read -0.005691 ns in both cases.

.. list-table::
   :header-rows: 1

   * - sign-off (extracted wires)
     - r16 final
     - r19 at 606f0f2
     - r19 at ac252fe
   * - setup, func, slow
     - -0.361 ns, 9 flash B read endpoints
     - -0.041 ns, 1 core endpoint
     - -0.0057 ns, 1 core endpoint
   * - hold, func, fast
     - met
     - -0.006 ns on ``rx_data[2]``
     - met
   * - output hold
     - -0.024 ns fast on ``fb_dq[5]``
     - met
     - met
   * - electrical
     - 2 slew and 1 capacitance pins
     - met
     - met
   * - ``flash_clk`` port skew, slow
     - 0.629 ns
     - met
     - met
   * - clock slew, typical
     - 200 ps on 11 pins
     - met
     - met
   * - DRC
     - ``M4Fil.h``
     - clean
     - clean

Sign-off of r19 (ac252fe)
-------------------------

The whole sign-off ran on r19's final database and GDS with ``--record`` (DRC 51 minutes of
it), with the pending rows of ac252fe, which had dropped the port skew row::

    SIGNOFF FAIL halesia_uhs2 (not signed off): 27 passed; failed: clocks; open: slack;
    not applicable: frozen, rebuilt, levels, faults, record

    fail port_skew/func/slow_1p08V_125C/flash_clk: 0.60029 ns (at most 0.6),
         u_core/u_flash_phy_b/dq_falling[5]$_DFF_NN0_/CLK at 4.224, mean 3.624; 1 of 46 port registers over

On the layout of 606f0f2 the same register gave 0.59993 ns, so the row went back (487851c) and the
clocks group ran again on the same database (``--only clocks``, own output folder) and ended
OPEN, 86 of 87 items passed, the miss under its row. Slack is open on the setup row alone. DRC, LVS (25 of 25), gate-level simulation
(24 of 24), rtl (6 of 6), equivalence, electrical (28 of 28), antenna, ir (0.42% on VDD and 0.38%
on VSS at the functional workload of 128.9 mW) and crossings pass.

Project checks
--------------

The checks of ``make signoff`` ran on both final databases, each beside its bad input:

.. list-table::
   :header-rows: 1

   * - check
     - clean build of 606f0f2
     - r19
   * - clock report (extracted, three corners)
     - fail (falling-edge and strobe-mux registers in shift)
     - fail (same items)
   * - shift simulation, zero delay and fast-corner SDF
     - pass
     - pass (bad late clock fails, as it must)
   * - four-state reset check, hold share, chain report, pad-side, floorplan targets, views
     - pass
     - pass (hold share 2.35%, utilization 51.4%)
   * - front-end fill case
     - fail
     - fail, then pass with the case's Metal4 wires (d3c4ddb)
   * - mutant proofs
     - pass
     - pass
   * - static drop at 1.25 times the functional load
     - pass
     - pass (0.53% on VDD, 0.48% on VSS)

The fill case failed because the fill's new Metal4 top-up stops on an input without Metal4, and
the small test die had none. The clock report's misses are those of the README's open list; at
the typical and fast corners every item meets. ``make signoff`` printed "15 passed, 3 failed" on
the clean build (the sign-off command, the clock report and the fill case).

``r19_layout.png`` is the final GDS with the metal fill hidden, ``r19_congestion.png`` the route
stage's global route (no gcell over), ``r19_ir_vdd.png`` and ``r19_ir_vss.png`` the drop maps of
the sign-off run, and ``r19_worst_paths.txt`` its worst paths of each mode and corner.
