r22: make signoff of 7894d68, the first routed layout with a capture mux for each strobe edge
=============================================================================================

r22 is the layout of 7894d68, built by ``make signoff`` in a fresh clone with build/ empty and an
empty HOME, at 8 threads (flow and sign-off command on cores 0 to 7, project checks on cores 8
to 14). It carries the changes of the r21 trial and four more: the capture registers without
reset (64af05e), the nets behind ``scan_enable`` and ``test_mode`` repaired with both pins free
at placement and in the tree stage (746da60, b5b1d43), virtual unload clocks in the capture
constraints (6889048, 4207759) and chains ordered by placement (f8d443d).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (slow corner unless named)
     - figure
   * - tree stage, clock report (placement estimates)
     - every group and class met; g1 falling-edge flops 3.446 ns, capture registers 3.379 ns
   * - tree stage, ``make test-control`` (placement estimates)
     - ``scan_enable`` to the group gates 7.90 ns, ``rst_n`` 8.33 ns (12.5 ns allowed)
   * - global route, setup before / after its repair
     - -3.545 / -0.231 ns, no gcell over
   * - ECO, func session, routed setup before
     - -0.920 ns
   * - last ECO stage, setup at slow / hold at fast before
     - +0.067 / -0.006 ns
   * - views (own SPEF), func setup slow / hold fast
     - +0.067 / +0.053 ns
   * - views, shift setup slow / hold fast
     - +6.412 / +0.060 ns
   * - views, capture setup slow / hold fast
     - +3.100 / +0.053 ns

Sign-off
--------

``signoff run signoff/halesia_uhs2.toml --record`` (the run of ``make signoff``)::

    SIGNOFF FAIL halesia_uhs2 (not signed off): 26 passed; failed: clocks, electrical, sdc;
    not applicable: frozen, rebuilt, levels, faults, record

Setup at slow +0.067 ns (func), hold at fast +0.053 ns, static drop 0.45% (5.4 mV) on the worse
rail at 128.96 mW, DRC clean, LVS 25 of 25, 59,027 synthesized cells, 45,323 logic cells.

Timing (slack, 57 of 57 items), crossings, equivalence, gate-level simulation, power, IR drop,
grid, placement, routing, antenna and macros passed. Three groups failed:

- ``clocks``: the port skew of ``flash_clk`` at every corner, 1.088 ns at slow on
  ``u_flash_phy_a/dq_falling[0]`` (4.753 ns against a mean of 3.665 ns), 8 of 46 registers over;
- ``sdc``: the capture mode's output delays at the eight scan outputs, read against the pin edge
  of the virtual unload clocks as 0.56 to 0.99 ns to 10.56 to 10.99 ns, where the bar asks for a
  minimum of at most 0 ns;
- ``electrical``: one ``sg13g2_buf_2`` (``fanout37732``) on 628.6 fF at slow (600 allowed), a
  net of eight loads over 260 um on the east edge beside flash port A.

The clock report missed on the falling-edge flops of g0 at slow and typical::

    MISS shift slow g0,fall pins 23 min 3.177 mean 3.494 max 3.895 skew 0.718
    MISS shift typ g0,fall pins 23 min 2.096 mean 2.367 max 2.703 skew 0.607

Every other group and class met both limits at every corner. At the slow corner the core tree
reached 2.916 ns with 0.414 ns of skew, the shift groups 3.069 ns with 0.463 ns at most, the
capture registers 3.147 ns and the g1 falling-edge flops 3.322 ns with 0.125 ns.

Cause
-----

The flash A falling-edge flops ``ce_n``, ``re_n``, ``we_n``, ``wp_n`` and ``cle_launch`` and
``dq_falling[0]`` to ``[2]`` hang on the two southern leaves of the g0 falling branch. The
branch ends in one ``sg13g2_inv_16`` that drives seven leaf inverters over 790 um of the east
band, with no buffer between. The router took that net 3,063 um long, across the east mouth
of channel A, the most crowded gcells of the global route (``runs/r22_congestion.png``). On
extracted wires the southern leaves switch about 0.55 ns after the others, and the same 0.55 ns
sets the port skew of ``flash_clk`` in func. The tree stage had estimated the class at 0.076 ns
of skew. The capacitance miss is a data net on the same stretch of the east band.

The capture-mode output delays were written against virtual clocks, which have no registers
and so no mean clock arrival. The sign-off reads them against the pin edge of the chain end's
tree, whose insertion is 0.56 to 0.99 ns.

Next
----

- Give the top net of each falling branch a buffer level where its leaves span more than two
  leaf spans, so that no one clock net crosses a channel mouth.
- Write the scan outputs' capture budgets against the mean arrival of the chain end register's
  own clock, with the sign-off's ``at_mean_arrival``, or keep the unload clocks on their gates
  and relate them in the configuration.
- Repair the east band's long data nets with the capacitance margin the repairs keep elsewhere.

Project checks
--------------

``make signoff`` printed "19 passed, 2 failed" after 158 minutes: the clock report (above)
and the sign-off command. Every other check passed beside its bad input:

- shift simulation through all eight chains with zero delay, and with the fast corner's SDF
  (1,389 s; Icarus skipped all 9,409 timing checks, 611 flops captured unknowns), each bad input
  failing, the new live-enable input among them (4 protocol errors);
- ``make test-control``: ``scan_enable`` reaches the group gates 8.91 ns and ``rst_n`` 8.16 ns
  after the pins at slow, every class within 12.5 ns at every corner;
- four-state reset check on the RTL and the final netlist;
- hold share 2.30% (1,790 cells);
- chain description: 1,174 x 6 and 1,173 x 2 of 9,390, longest hop 1,918.1 um (chain 3, from
  the task scoreboard to the burst engine), 302 of 9,382 hops with a buffer or delay cell;
- pad-side structures, front-end fill, floorplan targets (51.5% utilization, 63.0% with repair
  buffers; shift groups 2,344 to 2,351), views and their bad inputs;
- mutant proofs (15, 97, and the directed run of 0) and the defect test (51 points, 9 in the
  window, failing on the old engine);
- static drop at 1.25 times the heavier, functional load: 0.566% VDD and 0.458% VSS.

``runs/r22_worst_paths.txt``, ``runs/r22_views_timing.txt``, ``runs/r22_layout.png``,
``runs/r22_congestion.png`` and ``runs/r22_ir_vdd.png`` / ``runs/r22_ir_vss.png`` are from this
run. ``--release`` was not run, since the sign-off failed.
