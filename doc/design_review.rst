Design review
=============

The architecture was reviewed against the requirements before design work by working
concrete cases through ordinary operation, limits and mode changes, and budgets. A second
review of the architecture added rows 15 to 19, and a recomputation of the supply budget and
the read capture window added rows 20 to 23, and the review of the capture mux for each edge
added row 24. Each row gives the failing case, its severity, the
fix that the design carries and the test or run that covers it. Testbench runs are named as
in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A free-running ``shift_phase`` ring sits in state 1 after a load of 4N test clocks and a capture. The unload then starts with g1, and each chain unloads one place out of step. After power-up the phase is random.
     - serious
     - The ring is held in state 0 and the group gates open while ``scan_enable`` is low. The first shift clock then fires g0.
     - ``tests/shift_sim``: all eight chains, a capture between load and unload, five idle test clocks before ``scan_enable`` rises
   * - R2
     - With only the ``dq`` directions fixed in test mode, shift data toggles ``ce_n``, ``cle``, ``ale`` and ``we_n`` and can latch a random command (an erase) into the die in the tester socket.
     - serious
     - Test mode holds each functional output at its idle level on the pad side of its register, strobes still and the transmit lane idle.
     - ``tests/shift_sim`` on the stitched netlist with its ``unheld-cle`` bad case, and testbench run ``power`` (test-mode pin levels)
   * - R3
     - With blocks bound to ports by alternation, a die on port A busy for 120 us fills its 16 slots while port B has 15 free, the pooled credit still grants, the next even block has no slot and the payload FIFO overflows. One-block writes all went to port A.
     - serious
     - A slot is chosen first and the port follows from it. The group with more free slots is preferred, and credit is a reservation that read prefetch cannot take.
     - testbench run ``busy`` (port A busy 250 us in a 64-block write, then single-block writes on both ports)
   * - R4
     - T1 writes 100 to 107 and is active, T2 (104 to 111) is skipped for overlap, T3 (108 to 115) overlaps no active task and runs. T2 then writes 108 to 111 after the later T3.
     - serious
     - A task dispatches only if it overlaps no active task and no older task still queued, with a bounded list of skipped ranges.
     - ``model/dispatch.m`` and its broken variants, and testbench runs ``order`` and ``tasks``
   * - R5
     - A core soft reset took the read pointer of the payload FIFO from 11 to 0 while the write pointer stayed at 13, and the core re-read entries 0 to 10. A link reset alone restored the credit count of the link while twelve slots held blocks, and the next reply over-granted.
     - serious
     - A reset of either domain clears both sides of each FIFO between them, the surviving side drops and reports what was in flight, and the reserve is rebuilt from zero on both sides.
     - testbench runs ``reset_link``, ``reset_core``, ``reset_flash`` and ``power`` (``rst_n``)
   * - R6
     - The link soft-reset bit sat in the core, and clearing it needed a register packet through ``link_rx``, which it held in reset.
     - serious
     - Soft resets are self-clearing pulses longer than the release synchronizer, and the write that resets the link gets no response.
     - testbench run ``reset_link``, which reads ``STATUS`` after the reset
   * - R7
     - With read capture on ``flash_clk``, the byte arrives 9.8 ns after the edge against 8.95 ns of budget at the slow corner, a slack of about -0.9 ns.
     - serious
     - The strobe uses a bidirectional pad, and its input is the read capture clock. The output pad delay then cancels. Bytes are retimed into ``flash_clk`` on timed paths.
     - testbench runs ``read`` and ``slow``, and read input timing at both corners in the sign-off run (not yet run)
   * - R8
     - With 150 um bands along the east and south edges, the north and west strips carried about 24,000 cells at 62 to 74% before the tree and repair.
     - serious
     - Bands of about 50 um, the bank array pushed into the south-east corner and the flash engines at the channel ends.
     - ``flow/check_targets.py`` (utilization, bands, channels) at every placement, in runs r04 and r05
   * - R9
     - The line-rate figure did not define framing.
     - minor
     - Only the five words that each data packet must carry are left out, and the figure with framing is printed too.
     - testbench runs ``workload`` and ``read`` (``write_pad_cycles_per_block``, ``read_pad_cycles_per_block``)
   * - R10
     - The clock trunk ended in the halo gap at the centre of the array, which has no rows.
     - minor
     - The trunk ends at the west mouths of both channels, and the east end is fed along the north edge of the array.
     - ``flow/clock_report.tcl`` after the tree (not yet run on a finished tree)
   * - R11
     - A 100 um pin channel held 608 register bits and up to 632 tie cells, about 55% of its rows before hold buffers.
     - minor
     - Channels of about 140 um, only the read registers at the macro pins, tie cells shared per macro.
     - ``flow/check_targets.py`` (channel width), with the density map not yet drawn
   * - R12
     - "Longest ceil(F/8), the others one shorter" totals 8 ceil(F/8) - 7.
     - minor
     - F mod 8 chains hold ceil(F/8) and the rest floor(F/8).
     - ``flow/check_targets.py`` on the stitched database
   * - R13
     - The cell table mixed figures per instance and in total.
     - minor
     - Each row says which.
     - run r01
   * - R14
     - The ``fa_rb_n`` synchronizer sits beside ``fa_dq[7:4]``, where chains 0 to 3 end. A chain could therefore end on its first stage.
     - minor
     - The stitching script keeps the stages of a synchronizer adjacent and does not end a chain on a first stage.
     - ``flow/check_targets.py`` and the sign-off crossings check (not yet run on the final netlist)
   * - 15
     - Write task W leaves block 10 on port A and retires when its slot is emptied, while the die has not finished. A read of block 10 dispatched next goes out on port B and returns the old data.
     - serious
     - A write task retires only when the die has returned ready after the program of each block. Slots may still be freed earlier.
     - testbench run ``slow``
   * - 16
     - After a core reset alone the link still held a reserve of 8 and granted it, and the Gray count of the core stepping back to zero looked like 24 new credits.
     - serious
     - A core reset also stops the link side of the crossing, which clears its reserve and its last-seen Gray value. No credit is granted until the core reserves again.
     - testbench run ``reset_core`` (with case L1 of the link model)
   * - 17
     - Write data carried no task number. With W1 held behind W0 and W2 dispatched past it, the data order of the host and the expectation of the engine disagree, or the data of W1 fills all reserved slots and deadlocks W0.
     - serious
     - Each dispatched write is announced by ``WRITE_READY(tag)``, data packets carry the tag and block index, and data for a tag that is not ready is dropped without using a slot.
     - testbench run ``queue`` (``ERROR`` 2 and 3)
   * - 18
     - Capture with all group gates open clocks three trees that are not balanced to each other. A link Gray pointer feeding a core synchronizer then races, and neither mode times it.
     - serious
     - Capture clocks one tree per test clock in a fixed order (core, link, flash).
     - ``tests/shift_sim`` (each capture clock moves only its tree). The paths between trees in capture are not yet timed in any mode.
   * - 19
     - Clearing a live FIFO side asynchronously during a one-domain reset can make its state flops metastable. Clearing it through a synchronizer lets the reset side's zero pointer arrive before the clear and shows stale data.
     - serious
     - The sequencer stops both sides synchronously, waits until the far side of every stopped FIFO shows itself stopped and at zero, then resets, and keeps itself outside the reset it generates. The stop flags and their synchronizers take only ``rst_n``, so a side that is reset goes on showing its stop.
     - testbench runs ``reset_link``, ``reset_core`` and ``reset_flash`` (``reset_flash`` resets at drifting clock phases, at rest and in program and read data cycles). The structure is the fix for metastability, which zero-delay simulation cannot show, and for the link and core crossings, whose old handshake failed only on timing.
   * - 20
     - The hand column of the Drop budget in the specification treats the core as a sheet held on all four edges, although only the east and west pad cells are joined to the ring, and leaves out the ring and the pad cells' supply bus along those edges. Fed from two edges, the straps drop J R a\ :sup:`2`/8 = 2.7 mV (0.26 ohm a square), and the ring with the bus (0.57 mohm per um together) drops 2.6 to 4.8 mV between supply pads. The hand sum is then 6 to 8 mV against the 7.3 mV of the r11 estimate. The rail current of 88 nA per um is half that of a rail serving two rows, and the stacks of VDD, half the count given under Power in the specification, carry about 21 uA each (0.19 mV, not 0.06 mV). The stub figure of the hand column left out the two TopVia2 arrays of each stub, which the stub row of the Drop budget in the specification includes. The 12 mV allowance still holds the estimate.
     - minor
     - Not yet fixed. The budget needs a row for the ring and pad bus between supply pads and the hand figures above. The layer split must be read with the bus in mind, because most of the 0.54 mV Metal2 to Metal4 share at the worst pin lies in the bus's Metal3 and Metal4, not in stack landings.
     - the IR check of the sign-off and ``make ir-drop`` on the release layout, which model the whole grid with the pad bus. Nothing checks the hand budget.
   * - 21
     - The Power section of the specification says the analysis does not resist the supply bus of the pad ring, and that 6.5 mV for the south VSS pad carrying a fifth of the core current is outside the figures. The grid of the r11 estimate carries the bus as resistors (Metal3 at x = 309 um, 0.2575 ohm per 45 um) and its voltage file shows the bus drop. Between the two east VDD pads the bus and ring reach 3.6 mV (at ``fa_dq[1]``), half the worst-pin figure, and the south VSS pad supplies about 5 mA, with 1.8 mV at the south-west corner. The north and south pads together supply about a fifth of the current instead of two fifths, because their pad cells have no stubs.
     - minor
     - Not yet fixed. The text must say that the bus is in the figures and that only the path of each pad cell from bond pad to bus is one node in the analysis. Stubs on the north and south pad cells would spread the current over all ten supply pads.
     - the IR check of the sign-off and ``make ir-drop`` on the release layout
   * - 22
     - Read capture hold rests on the delay of the modelled ``sg13g2_buf_8`` into 2 pF, which the func constraints add after the 0.0 ns minimum input delay of each ``dq`` bit (1.17 ns slow, 0.75 ns typical, 0.48 ns fast for a rising byte). Each hold margin is smaller than that term (rising 0.53, 0.30 and 0.14 ns, falling 0.69, 0.42 and 0.25 ns). If the die may change a byte at its pins at the strobe edge, as the specification states it under Timing conditions, ``capture_second`` misses hold by 0.64, 0.45 and 0.34 ns and ``capture_first`` by 0.48, 0.33 and 0.23 ns, at all three corners.
     - serious
     - The interface document (Flash ports, conditions at the pins) now states the condition that the window rests on: the die's byte changes no earlier than the strobe edge as seen ahead of a driver of ``sg13g2_buf_8`` strength into the 2 pF pin load, the port model of the specification's limits, so that at the pins it holds at least 0.48 ns (fast) to 1.17 ns (slow) after the edge. The delay cells were not re-centred, so a die that changes its byte at the edge at its pins stays outside what the card accepts.
     - sign-off timing, func, slow, typical and fast, which reads the same port model
   * - 23
     - The half-period budget takes ``flash_clk`` at an ideal 50% duty, with the modelled driver giving an edge of about 0.23 ns at its pad. ``capture_second`` setup at the slow corner (0.48 ns, an estimate) is spent by a low phase 0.48 ns short, or by a 1.2 ns edge at the pad, since the pad input passes a falling edge about 0.5 ns later for each further ns of input slew. A source that is high for 55% of the period misses by 0.52 ns. No document bounds the duty cycle or edge rate of ``flash_clk``, and none says that the 0.6 ns setup uncertainty is meant to cover them.
     - serious
     - The interface document (Flash ports, conditions at the pins) accepts a duty cycle of 49% to 51%, and the func constraints add 0.2 ns of setup uncertainty to every check between opposite edges of ``flash_clk`` and the returned strobes (0.8 ns in all). The edge rate at the pin is that of the specification's port model, ``sg13g2_buf_8`` into 2 pF. A wider duty cycle needs the read inputs of port B rebalanced, whose half-cycle setup at the slow corner was 0.31 ns with the allowance (estimate, tree stage of r21).
     - sign-off timing, func, slow, typical and fast

Read capture with a mux for each edge
-------------------------------------

Each flash port has a capture mux for each edge. The three delay cells of the rising branch sit
on the strobe ahead of the rising mux, and one ``sg13g2_inv_8`` behind the falling mux drives
the eight ``capture_first`` registers. In test mode the falling mux takes the port clock from
the falling-edge branch of its group, so both capture registers shift on the rising edge. The
read capture window, the port skew of the returned strobes, the half-cycle paths and the test
behaviour of the capture registers were recomputed on the clock-tree database of this change
at the slow, typical and fast corners, with the flow's func, shift and capture constraints and
wires estimated from placement, as the clock-tree stage leaves it and before the later hold
steps. All figures in the table are therefore estimates. Each is the worst bit or path of
either port, and the func figures include the 0.8 ns setup uncertainty between opposite edges
that the func constraints now carry.

.. list-table:: Margins after the change, ns (estimates from placement)
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - ``capture_second`` setup, hold
     - 0.31, 0.43
     - 2.34, 0.29
     - 3.42, 0.17
   * - ``capture_first`` setup, hold
     - 1.14, 0.77
     - 2.54, 0.50
     - 3.30, 0.33
   * - retiming setup into ``flash_clk``, first and second byte
     - 0.53, 1.41
     - 4.04, 4.49
     - 5.87, 6.05
   * - strobe clock pins of a port about their mean (limit 0.6)
     - 0.23
     - 0.14
     - 0.10
   * - half-cycle setup in func, rising to falling and falling to rising
     - 6.89, 6.27
     - 7.84, 7.43
     - 8.37, 8.11
   * - shift hold into and out of the capture registers
     - 0.15
     - 0.10
     - 0.055
   * - capture, ``capture_first`` to ``retimed_first`` hold, ``capture_second`` to ``retimed_second`` setup
     - 0.76, 3.30
     - 0.42, 4.27
     - 0.22, 4.81

The falling branch after the pad (the mux, the inverter and its wire) takes 0.48 ns on the
setup side and 0.55 ns on the hold side at the slow corner. The falling-edge flops of a port
arrive 0.32 to 0.50 ns after the mean of its rising flops in func at the slow corner, and 0.31
to 0.48 ns in shift. No chain hop in shift runs from a rising to a falling flop of one group,
and the falling-to-rising hops keep at least 6.4 ns of hold. The stitching traces the test
clock of ``capture_first`` through both inverters and orders it with the rising flops of its
group, which matches the edge on which it now shifts. Retiming setup of port B at the slow
corner (0.53 ns) is the smallest func margin that the change touches.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - The Read capture window section of the specification still gives one capture mux that feeds both branches and a falling branch of one ``sg13g2_buf_8`` and eight ``sg13g2_inv_1``. Its delay table gives that branch 0.51 and 0.63 ns at the slow corner, and its margins table a falling setup margin of 1.43 ns. The layout now has two muxes, the delay cells ahead of the rising mux, and a falling branch of 0.48 and 0.55 ns, with 1.14 ns of falling setup. The falling-edge flop counts of the Integration notes (31 a port, r09) include the eight ``capture_first`` registers of each port, which now shift on the rising edge and leave 23 a port.
     - minor
     - Not yet fixed. The element, delay and margins tables of the Read capture window section must give the new structure and the figures above, and the Flash PHY section must say that the falling mux takes the port clock inverted. The group table of the Integration notes takes its counts from the next run.
     - sign-off timing, func, slow, typical and fast (the margins), and ``make chain-report`` (falling-edge flops of each group and their place in the chain). Nothing checks the text against the layout.
