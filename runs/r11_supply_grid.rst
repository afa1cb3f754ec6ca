r11: supply grid rebuild
========================

On r09 the sign-off read 4.68% on VSS and 4.19% on VDD at the functional workload (100.3 mW in
the core), against the specification's 1.6%. Its voltage files show that the drop was not
spread over the grid. Every pin above 1% sits on a rail that lies under a Metal5 strap of its
own net. pdngen joined each of those rails to its strap with a single two-cut via stack and
left out the stacks to TopMetal1 that every other rail gets at each strap. The worst VSS pin
(2248, 1342 um) is 950 um along its rail from that stack. It reads 56.1 mV, while the VSS rails
7.56 um above and below it read 3.2 to 4.1 mV::

    drop/VSS  4.6773 % (at most 1.6), 56.1 mV at clkbuf_3_5_0_flash_trunk_g2_a_east_1_net (2224.08, 1341.51)
    drop/VDD  4.1937 % (at most 1.6), 50.3 mV at hold13926 (352.516, 1648.39)

Raising one layer's resistance by 20% at a time splits that pin's 56.1 mV into 26.5 mV on
the Metal1 rail, 24.3 mV in Via1 to Via4 (mostly the one two-cut stack) and about 5 mV in the
rest of the grid. The Metal5 straps now lie in the middle of a row, clear of both rails,
and the Metal1 to Metal5 connection is gone, so every rail is stacked to each TopMetal1 strap
of its net. Strap widths, pitches, the ring and the pad connection are unchanged.

The new grid was estimated on r09's placement. The supply wires of ``final.odb`` were removed
and each ``pdn.tcl`` was run on the copy; the grid was then analysed with the kit's sheet
resistances, sign-off's instance power and the bond pads as sources, as sign-off does. The old
script rebuilt this way reads exactly sign-off's 4.68% on VSS and 4.19% on VDD.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 grid
     - new grid (estimate)
   * - worst drop, VSS
     - 56.1 mV (4.68%)
     - 5.7 mV (0.48%)
   * - worst drop, VDD
     - 50.3 mV (4.19%)
     - 7.3 mV (0.61%)
   * - at 1.25 times the load, worse rail
     - 5.85%
     - 0.76%
   * - shift at 50% toggle (66.6 mW, vectorless), VDD and VSS
     - 2.92% and 3.02%
     - 0.37% and 0.30%
   * - stacks from Metal1 to TopMetal1, both nets
     - 7,238, and 81 two-cut stacks under straps
     - 8,080
   * - Metal5 core straps, VDD and VSS
     - 29.8 and 31.8 mm
     - 28.1 and 27.6 mm

The added stacks block Metal2 to Metal4 over 4.0 by 0.44 um each on the rails that used to
lie under straps; Metal5 loses no tracks. ``pdn.tcl`` on r09's ``4_scan.odb`` ran in 66 s and
``check_power_grid`` passed on both nets, with no warning in the log.

The project's IR script read 22 to 28% on r09 because the flow's databases carry setRC.tcl's
signal-wire resistances folded into sheet resistances (Metal1 1.37 ohm a square against the
kit's 0.135, Metal2 0.51 against 0.103, vias 2 ohm a cut against 20). It now resets every layer
to the kit's technology LEF, and on r09 it reads 4.192% on VDD and 4.675% on VSS at the
functional load, against sign-off's 4.1937% and 4.6773%. The shift figures in the table come
from it. Its 100.3 mW agreed with sign-off all along: the 152.6 mW of the power check
includes 52.3 mW in the pads, which the IR run leaves out.

The picture ``r09_ir_vss.png`` is drawn by ``flow/draw_ir.py`` from sign-off's
``ir/VSS.voltage.csv`` on r09 (``$PYTHON_EXE flow/draw_ir.py VSS.voltage.csv runs/r09_ir_vss.png``),
with the worst pin of each 10 um square.

Not run: placement, routing and sign-off on the new grid, so the figures above remain estimates
until a layout is placed on it; DRC of the new grid.
