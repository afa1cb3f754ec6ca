Integration notes
=================

halesia-uhs2 is a whole die with a pad ring. It is placed beside the PHY die and the
flash-management die in the card.

Package and board
-----------------

The die is square, about 2.6 mm a side, with 89 pads. Outputs are 16 mA pads and are timed
into 2 pF.

.. list-table:: Pads
   :header-rows: 1

   * - pads
     - count
     - supply
   * - signal
     - 73
     - 
   * - core VDD and VSS
     - five each
     - 1.2 V
   * - IOVDD and IOVSS, on the north, east and south edges
     - three each
     - 3.3 V

.. list-table:: Signals on each edge
   :header-rows: 1

   * - edge
     - signals
   * - west
     - receive lane
   * - north
     - transmit lane, ``core_clk`` (next to the north-west corner, nearest the oscillator)
   * - east
     - flash port A
   * - south
     - flash port B, ``flash_clk``, ``rst_n``, ``test_mode``, ``scan_enable``

Clocks and resets
-----------------

``core_clk`` (115 MHz), ``rx_clk`` (78 MHz) and ``flash_clk`` (50 MHz) are asynchronous to
each other and may start in any order. ``rst_n`` may be released at any time once all three
clocks run. ``tx_clk``, ``fa_dqs`` and ``fb_dqs`` are forwarded from the clocks of the card.
They run whenever their source clock runs and ``test_mode`` is low.

Test
----

The die is tested by full scan. All flops except the four that sequence the test clocks are
scan flops (``sg13g2_sdfrbp``) on one of eight chains, which enter on ``fa_dq[3:0]`` and
``fb_dq[3:0]`` and leave on ``fa_dq[7:4]`` and ``fb_dq[7:4]``. An 80 MHz test clock on
``core_clk`` drives all three clock trees. In shift each tree is opened one group at a time.
Each flop then shifts at 20 MHz, and only a quarter of the flops switch on any edge. Capture
pulses one whole tree at a time. In the card ``test_mode`` and ``scan_enable`` are tied low.

Figures marked r09 come from the r09 layout (``make chain-report`` on its final database, the
sign-off run and the IR-drop script). The release run will renew them.

Pins and levels
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_enable``
     - 1
     - 0
   * - ``core_clk``
     - test clock (see Timing)
     - three capture clocks (see Capture)
   * - ``rst_n``
     - 1
     - 1
   * - ``rx_clk``, ``flash_clk``
     - held low, not used
     - held low, not used
   * - ``fa_dq[3:0]``, ``fb_dq[3:0]``
     - scan inputs of chains 0 to 3 and 4 to 7, driven by the tester
     - driven by the tester and held, because the flash read capture registers sample them
   * - ``fa_dq[7:4]``, ``fb_dq[7:4]``
     - scan outputs of chains 0 to 3 and 4 to 7, driven by the die
     - driven by the die
   * - ``rx_data``, ``rx_ctl``, ``fa_rb_n``, ``fb_rb_n``
     - any level
     - driven by the tester as the pattern gives, held through the capture clocks
   * - ``fa_dqs``, ``fb_dqs``
     - driven low by the die
     - driven low by the die

Because ``test_mode`` switches the link and flash trees from their clock pads to ``core_clk``,
it is changed only while all clock pads are low. The tester must not drive ``fa_dq[7:4]``,
``fb_dq[7:4]`` or the strobes while ``test_mode`` is high.

Outputs and resets in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``test_mode`` is high, the functional outputs are held at their idle levels on the pad
side of their registers, whatever the chains hold and whatever the levels of ``scan_enable``
and ``rst_n``. The chain report reads these levels from the final database (r09).

.. list-table::
   :header-rows: 1

   * - output
     - level in test mode
   * - ``fa_ce_n``, ``fb_ce_n``
     - 1
   * - ``fa_cle``, ``fb_cle``, ``fa_ale``, ``fb_ale``
     - 0
   * - ``fa_we_n``, ``fb_we_n``, ``fa_re_n``, ``fb_re_n``
     - 1
   * - ``fa_wp_n``, ``fb_wp_n``
     - 0
   * - ``fa_dqs``, ``fb_dqs``
     - 0, driven
   * - ``fa_dq[3:0]``, ``fb_dq[3:0]``
     - not driven (input)
   * - ``fa_dq[7:4]``, ``fb_dq[7:4]``
     - driven with the last flop of each chain
   * - ``tx_data[15:0]``
     - 0
   * - ``tx_ctl``
     - 1
   * - ``tx_clk``
     - 0

.. list-table::
   :header-rows: 1

   * - reset or enable
     - in test mode
   * - domain and chip resets of the core, link and flash domains
     - follow ``rst_n`` directly, without the release synchronizers
   * - soft resets from the register block
     - masked
   * - scan flops with a reset (7,460, r09)
     - cleared while ``rst_n`` is low
   * - scan flops without a reset (1,960, r09)
     - not affected by ``rst_n``
   * - ``shift_phase`` and ``capture_step`` (four non-scan flops on the ungated test clock)
     - cleared while ``rst_n`` is low
   * - memory enables of the ten SRAMs
     - held off while ``scan_enable`` is high, functional in capture

In test mode ``rst_n`` reaches the reset pins directly, and it stays high while the test clock
runs. The shift constraints bound its path to 12.5 ns and do not check removal. It is therefore
released only with the test clock stopped.

Shift
~~~~~

A shift cycle is four test clocks, numbered 0 to 3. Test clock g opens the gates of group g on
all three trees, and group g shifts only on test clock g. The ring that selects the group
(``shift_phase``) is held in state 0 while ``scan_enable`` is low, and the first test clock
after ``scan_enable`` rises is therefore test clock 0. The tester gives whole shift cycles
only, and each load and unload starts on test clock 0.

.. list-table::
   :header-rows: 1

   * - group
     - shifts on test clock
     - scan flops (r09)
     - falling-edge flops (r21)
   * - g0
     - 0
     - 2,351
     - 23 (flash port A)
   * - g1
     - 1
     - 2,355
     - 23 (flash port B)
   * - g2
     - 2
     - 2,359
     - 0
   * - g3
     - 3
     - 2,355
     - 0

Along each chain the flops are in the order g3, g2, g1, g0 from scan input to scan output.
The downstream group therefore shifts first. The falling-edge flops of the flash ports shift on
the falling edge of the test clock of their group, half a period after the rising-edge flops of
the same group, and lead the part of the chain that belongs to their group. The read capture
registers, although they capture on both strobe edges in operation, shift on the rising edge in
test mode and are counted with the rising-edge flops.

The chain lengths follow the chain-length arithmetic of Scan insertion, compression and ATPG,
section 4.2, equation 1. With 9,420 scan flops (r09) in 8 chains the longest chain holds
ceil(9,420 / 8) = 1,178 flops. Since 9,420 mod 8 = 4, four chains hold 1,178 flops and the
other four hold 1,177 (see the chain table). A load takes 1,178 shift cycles (4,712 test
clocks, 58.9 us). Equation 3 of the same section, with the 50 ns shift cycle as its period,
then gives a pattern set (patterns + 1) x 58.9 us of shift.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops (r09)
     - groups (r09)
     - input sampled on test clock
     - output changes on test clock
   * - 0
     - ``fa_dq[0]``
     - ``fa_dq[4]``
     - 1,178
     - g3
     - 3
     - 3
   * - 1
     - ``fa_dq[1]``
     - ``fa_dq[5]``
     - 1,178
     - g3, g2
     - 3
     - 2
   * - 2
     - ``fa_dq[2]``
     - ``fa_dq[6]``
     - 1,178
     - g2
     - 2
     - 2
   * - 3
     - ``fa_dq[3]``
     - ``fa_dq[7]``
     - 1,178
     - g2
     - 2
     - 2
   * - 4
     - ``fb_dq[0]``
     - ``fb_dq[4]``
     - 1,177
     - g2, g1
     - 2
     - 1
   * - 5
     - ``fb_dq[1]``
     - ``fb_dq[5]``
     - 1,177
     - g1
     - 1
     - 1
   * - 6
     - ``fb_dq[2]``
     - ``fb_dq[6]``
     - 1,177
     - g1, g0
     - 1
     - 0
   * - 7
     - ``fb_dq[3]``
     - ``fb_dq[7]``
     - 1,177
     - g0
     - 0
     - 0

Positions are counted from the scan input, from 0. The bit applied in shift cycle k of a load
(k from 0 to 1,177) ends at position 1,177 - k. A chain of 1,177 flops drops the bit of shift
cycle 0, and that bit is padding. In the unload, the bit seen in shift cycle k is the one
captured at position L - 1 - k of a chain of L flops. On the 1,177-flop chains the last
unload bit is the padding bit of the next load and is masked. The chain report gives the order
of the flops in each chain, with the group, clock edge and tree of each flop.

Capture
~~~~~~~

With ``scan_enable`` low the test clock pulses one tree at a time. ``capture_step`` is cleared
by each shift clock and counts the capture clocks, and the sequence after a load is therefore
fixed.

.. list-table::
   :header-rows: 1

   * - capture clock
     - clocks
   * - 1
     - all flops of the core tree (7,318, r09), all four groups
   * - 2
     - all flops of the link tree (1,196, r09), all four groups
   * - 3
     - all flops of the flash tree (906, r09), all four groups, the falling-edge flops on the
       falling edge
   * - 4 and later
     - nothing, until ``scan_enable`` has been high again

Pattern generation models capture as these three pulses in this order. A value captured on one
tree is thus seen by the trees pulsed after it. The design gives no launch and capture pair
within one tree, and the protocol therefore gives static (stuck-at) patterns only. The SRAMs
are enabled by their functional logic in capture and are modeled as black boxes whose read data
is unknown. On capture clock 3 the flash read capture registers sample all eight ``dq`` pads of
each port, which include the scan outputs driven by the die.

Capture is timed by the sign-off as a mode of its own (``flow/halesia_uhs2_capture.sdc``), with
the test clock at 12.5 ns and each tree pulsed once in a frame of eight test clocks. The paths
between trees, which capture clocks 2 and 3 take from the trees pulsed before them, are timed
there, and setup and hold meet at the slow, typical and fast corners (run r20: +1.52 ns setup at slow, +0.051 ns hold at fast;
run r34, release 1.1: +3.478 ns setup at slow, +0.072 ns hold at fast). A slower
capture clock only adds to their margin.

Pattern sequence
~~~~~~~~~~~~~~~~

``scan_enable`` and, in test mode, ``rst_n`` reach the scan flops, the ``shift_phase`` ring and
the twelve group gates through paths that no mode times, because each mode holds them constant.
They are changed only in a dead period, two test periods in which ``core_clk`` stays low. The
tester changes them in the first of the two with its usual input timing, 0 to 10 ns after the
period starts. The paths from both pins must then arrive at every endpoint within 12.5 ns at
the slow, typical and fast corners. The derivation is given in the halesia-uhs2 specification,
section Dead periods, and ``make test-control`` times the paths of a database against it.

1. With all clock pads low, ``rst_n`` low and ``scan_enable`` low, raise ``test_mode``.
2. Release ``rst_n`` in a dead period. The reset leaves the ring in state 0.
3. In a dead period raise ``scan_enable`` and apply the first bit of each chain, then give
   1,178 shift cycles (r09) of four test clocks, applying and strobing the chains as given
   under Timing.
4. In a dead period lower ``scan_enable``, then give the three capture clocks.
5. In a dead period raise ``scan_enable`` and repeat from the shift, which unloads the capture
   while it loads the next pattern. The last pattern is unloaded with any load data.

Timing
~~~~~~

The shift constraints (``flow/halesia_uhs2_shift.sdc``) time each scan pin against the group
that samples or drives it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - test clock on ``core_clk``
     - 12.5 ns, rising edge at the start of each test period, high for 6.25 ns
   * - test clock uncertainty
     - 0.375 ns setup, 0.05 ns hold
   * - scan input
     - stable from 40 ns before the rising edge of the test clock that samples the chain until
       that edge, which in a continuous shift means a change 0 to 10 ns after the edge
   * - scan output strobe
     - within the 10 ns before the rising edge of the test clock that drives the output of the chain
   * - load on each output
     - 2 pF, as in operation
   * - drive on each input
     - that of an ``sg13g2_buf_8``

The bit of shift cycle k is sampled on the input test clock of the chain in shift cycle k. The
bit seen on a scan output in shift cycle k is strobed before the output test clock of the chain
in the same shift cycle (see the chain table). For chains whose output changes on test clock 0,
that strobe falls in the test period before the shift cycle, which for shift cycle 0 is the
dead period.

Shift setup and hold meet at the slow, typical and fast corners with the 80 MHz test clock
(run r20: +4.93 ns setup at slow, +0.052 ns hold at fast; run r34, release 1.1: +6.477 ns setup at
slow, +0.058 ns hold at fast), the scan inputs and outputs included.

Supply
~~~~~~

The tester supplies the VDD and IOVDD pads at their voltages in operation (see Package and
board). The IR-drop script puts the average core power in shift at 66.6 mW (about 55 mA, r09)
and 58.2 mW (about 49 mA, r34, release 1.1).
This is an estimate at the typical corner, with each scan flop toggling on half the edges of
its group clock. Each test clock edge in shift switches one group, which is about 2,355 flops
and the part of each tree behind its group gate. The current step per edge is therefore about
a quarter of what one clock on all flops would draw. Capture clock 1 switches the whole core
tree (see Capture), about three times the flops of a shift edge, and is the largest single step
of the pattern. No peak current is given, because no transient analysis has been made. The
sign-off's static drop at the shift load (0.18% on VDD and 0.15% on VSS at 39.9 mW, run r20) and at the functional workload
(0.41% on VDD and 0.36% on VSS at 128.6 mW, run r20; 0.49% on VDD and 0.41% on VSS at 130.1 mW, run
r34) are given in the halesia-uhs2 specification, section Power.

Checks
~~~~~~

``make chain-report`` traces the chains through the final database (``flow/chain_report.py``)
and writes ``chain_report.txt``, the chain description for pattern generation. It takes the
group of each flop from the group gate that clocks it, and the slot of each gate and the
capture order from a simulation of the ring in the database. It checks the following.

- the chain lengths, against equation 1 and against the list that the stitch stage wrote
- that each scan flop is on one chain only
- the group order and edges along each chain
- the levels of the outputs and resets above
- that the memory enables are off in shift

``make chain-report-bad`` moves one flop from chain 2 to chain 5 in memory
(``tests/cases/chain_move_flop.py``) and passes only if the report fails with a length miss on
chain 2.

``make shift-sim`` shifts three patterns through all eight chains of the netlist with a capture
between them, in a simulation without delays. It follows the pattern sequence and the timing
above. ``scan_enable`` and ``rst_n`` change 9 ns into a dead period, each scan input changes
9 ns after the test clock that samples its chain, and each scan output is strobed 3.5 ns before
the test clock that drives it. The testbench fails on any change of ``scan_enable`` or ``rst_n``
less than one test period after a rising edge of ``core_clk`` or less than 15 ns before the
next one. ``run.py --bad live-enable`` changes them between live test clocks
(``tests/cases/shift_live_enable.py``) and passes only if the simulation fails on that check.
The simulation passed on the placed database built after r20. Its capture took unknowns from
the SRAM read data into 608 flops. On r34's final database (release 1.1) it passed, with 611
unknowns captured.

``make shift-sim-sdf`` runs the same simulation with the delays of the fast corner, written from
the database as SDF. It shows that the chains shift, capture and unload and that the outputs
stay held with those delays. It checks no setup or hold time. Icarus skips every TIMINGCHECK
entry of the SDF, so a violation shows only where it corrupts a bit. The slow corner is not
simulated, and the SRAMs run without delays. Setup and hold are checked by the shift and
capture constraints, and the paths from ``scan_enable`` and ``rst_n`` by ``make test-control``.
On the database after the clock tree built after r20 (placement estimates) the run passed,
Icarus skipped all 9,409 TIMINGCHECK entries and the capture again took 608 unknowns. On r34's
final database (release 1.1, extracted wires of the fast corner) it passed in 25 minutes, Icarus
skipped all 9,409 TIMINGCHECK entries and the capture took 611 unknowns.

The timed run needs a database with a clock tree. On the placed database built after r20 the
group clocks reach the flops up to 24 ns after the pad at the fast corner. The scan inputs, which
may change at the test clock edge, then miss hold by up to 8 ns, and the run fails with about
half of the flops wrong.

Hand-off views
--------------

``make views`` builds the views from the final routed database into ``build/flow/views/``,
and ``make views-check`` checks that each is present and complete.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``halesia_uhs2.gds``
     - layout with seal ring and metal fill, from the finish stage
   * - ``halesia_uhs2.lef``
     - abstract
   * - ``halesia_uhs2.v``
     - scan-inserted gate netlist without physical-only cells
   * - ``halesia_uhs2_power.v``
     - the same netlist with supply pins
   * - ``halesia_uhs2_{slow,typ,fast}.lib``
     - timing model per corner, func mode, propagated clocks, no input drive
   * - ``halesia_uhs2_{slow,typ,fast}.spef``
     - parasitics per corner
   * - ``halesia_uhs2_{func,shift}.sdc``
     - constraints per mode, propagated clocks

Each timing model is written by a timing run that loads only the libraries of its corner. The
kit gives the flow one set of extraction rules. The slow and fast SPEF files therefore take
12% more and 12% less capacitance than nominal, as the sign-off extraction does. The models have no arcs on ``fa_dq``,
``fb_dq``, ``fa_dqs`` and ``fb_dqs``, which are timed against the returned strobes on the pad
pins. Nor do they have arcs on ``test_mode`` and ``scan_enable``, which the SDC holds. The
written SDC files carry no comments. The reasons for their exceptions are given in the source
SDC files under ``flow/``.
