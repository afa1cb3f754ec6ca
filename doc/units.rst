Units and their ports
=====================

``uhs2_core`` is built of the units in the Hierarchy table. Their ports and the format of each
word that crosses between clock domains are fixed. The implementation inside a unit is free.
Each port table lists the clock that times the port. In each unit ``clk`` and ``rst_n`` are the
group clock and reset of its domain, and ``chip_rst_n``, where a unit has it, is the chip reset of
its domain (see clock_reset). All resets are asynchronous and active low.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - domain
   * - top ``halesia_uhs2``
     - pads (``pad_<port>``, ``pad_vdd_west`` and the other supply pads) and ``u_core``
     - 
   * - ``u_core``
     - ``uhs2_core``
     - 
   * - ``u_core/u_clock_reset``
     - ``clock_reset``
     - all
   * - ``u_core/u_link_rx``, ``u_link_tx``, ``u_link_replay`` (macro ``replay/u_macro``), ``u_link_flow``
     - ``link_rx``, ``link_tx``, ``link_replay``, ``link_flow``
     - link
   * - ``u_core/u_fifo_request``, ``u_fifo_payload``, ``u_fifo_transmit``
     - ``cdc_fifo``
     - link and core
   * - ``u_core/u_fifo_flash_a_out``, ``u_fifo_flash_a_in``, ``u_fifo_flash_b_out``, ``u_fifo_flash_b_in``
     - ``cdc_fifo``
     - core and flash
   * - ``u_core/u_reg_access``, ``u_task_queue`` (macro ``task_ctx/u_macro``), ``u_task_scoreboard``, ``u_task_dispatch``
     - ``reg_access``, ``task_queue``, ``task_scoreboard``, ``task_dispatch``
     - core
   * - ``u_core/u_burst_engine``, ``u_buffer_banks`` (macros ``bank0/u_macro`` to ``bank7/u_macro``)
     - ``burst_engine``, ``buffer_banks``
     - core
   * - ``u_core/u_flash_engine_a``, ``u_flash_engine_b``
     - ``flash_engine``
     - core
   * - ``u_core/u_flash_phy_a``, ``u_flash_phy_b``
     - ``flash_phy``
     - flash

Wrappers
--------

Kit cells and macros appear only inside these modules.

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - contents
   * - ``synchronizer #(WIDTH)``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two flops a bit, ``stage1`` and ``stage2``, reset to 0
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1``, passes the clock while ``enable`` or ``test_enable`` is high
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk``
     - ``sg13g2_mux2_2``, ``clk1`` when ``select`` is high
   * - ``sram_2p_512x32``
     - ``a_clk``, ``a_enable``, ``a_write``, ``a_address[8:0]``, ``a_write_data[31:0]``, ``a_read_data[31:0]``, the same six for ``b_``, ``scan_enable``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` as ``u_macro``. Enables forced off while ``scan_enable`` is high, BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1, bit masks all ones
   * - ``sram_1p_64x64``
     - ``clk``, ``enable``, ``write``, ``address[5:0]``, ``write_data[63:0]``, ``read_data[63:0]``, ``scan_enable``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` as ``u_macro``, tied off alike
   * - ``pad_in``
     - ``pad``, ``to_core``
     - ``sg13g2_IOPadIn`` as ``u_cell``
   * - ``pad_out``
     - ``from_core``, ``pad``
     - ``sg13g2_IOPadOut16mA`` as ``u_cell``
   * - ``pad_inout``
     - ``pad``, ``from_core``, ``output_enable``, ``to_core``
     - ``sg13g2_IOPadInOut16mA`` as ``u_cell``
   * - ``pad_supply #(KIND)``
     - none
     - ``sg13g2_IOPadVdd``, ``Vss``, ``IOVdd`` or ``IOVss`` as ``u_cell``, kept

SRAM read data appears after the clock edge that takes the read, and is registered by the unit
at the next edge with no logic in between.

clock_reset
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``core_clk_pad``, ``rx_clk_pad``, ``flash_clk_pad``
     - in
     - 
     - clock pins
   * - ``rst_n_pad``, ``test_mode``, ``scan_enable``
     - in
     - 
     - reset and test pins
   * - ``core_clk_group[3:0]``, ``link_clk_group[3:0]``, ``flash_clk_group[3:0]``
     - out
     - 
     - the twelve group clocks, four at the root of each tree, all running in operation
   * - ``core_rst_n``, ``link_rst_n``, ``flash_rst_n``
     - out
     - of its domain
     - domain resets with asynchronous assertion and release synchronized to the domain, ``rst_n_pad`` directly in test mode
   * - ``core_chip_rst_n``, ``link_chip_rst_n``, ``flash_chip_rst_n``
     - out
     - of its domain
     - chip resets, asserted by ``rst_n_pad`` alone and never by a soft reset, released in the same way, ``rst_n_pad`` directly in test mode
   * - ``link_stop``
     - out
     - link
     - link side of the link-core crossings is stopped
   * - ``link_stop_done``
     - in
     - link
     - from ``link_tx``, high while ``link_stop`` is high and the lane is between packets
   * - ``core_link_stop``
     - out
     - core
     - core side of the link-core crossings is stopped
   * - ``core_flash_stop``
     - out
     - core
     - core side of the core-flash crossings is stopped
   * - ``core_flash_fifo_stop[3:0]``
     - out
     - core
     - copies of ``core_flash_stop`` for the core side of the flash FIFOs (bit 0 flash A out, 1 flash A in, 2 flash B out, 3 flash B in), each placed by its FIFO
   * - ``flash_stop``
     - out
     - flash
     - flash side of the core-flash crossings is stopped
   * - ``link_fifo_stopped[2:0]``
     - in
     - core
     - far stop flags of the link FIFOs as their core sides see them (bit 0 request, 1 payload, 2 transmit)
   * - ``flash_fifo_stopped[3:0]``
     - in
     - core
     - far stop flags of the flash FIFOs as their core sides see them, in the bit order of ``core_flash_fifo_stop``, registered once inside
   * - ``soft_reset_request[2:0]``
     - in
     - core
     - one-cycle pulse from ``RESET``: bit 0 link, bit 1 core, bit 2 flash
   * - ``link_reset_done``, ``flash_reset_done``
     - out
     - core
     - one-cycle pulse when a soft reset of that domain has ended
   * - ``tx_clk_out``, ``fa_dqs_out``, ``fb_dqs_out``
     - out
     - 
     - forwarded clocks to their pads, held low in test mode
   * - ``test_mode_core``, ``test_mode_link``, ``test_mode_flash``, ``scan_enable_out``
     - out
     - 
     - test pins buffered for the units

A sequencer on the core tree, reset only by ``rst_n``, starts a sequence only while no stop is
seen back and every FIFO stop flag is down. It runs a soft reset of domain X in this order.

1. Stop both sides of each crossing that touches X (``link_stop`` and ``core_link_stop`` for
   the link, all four for the core, ``core_flash_stop`` and ``flash_stop`` for the flash domain).
2. Wait until each stop has been seen back through a synchronizer (``link_stop_done`` for the
   link-core crossings, ``flash_stop`` for the core-flash crossings) and every FIFO of the
   stopped crossings shows its far stop flag.
3. Assert the reset of X for 16 core clocks and release it.
4. Wait until X is out of reset while those FIFO flags are still up, then drop the stops and
   pulse ``link_reset_done`` after a link reset or ``flash_reset_done`` after a flash reset.

While its stop is high, a unit synchronously clears its side of each crossing under that stop
and drops the packet or block in flight. ``link_tx`` is the exception for a packet on the lane
(see Link units). A FIFO raises its far flag only with both sides at zero (see Cross-domain
FIFOs), so both sides of every crossing are at zero when the stops drop, in whatever order the
stops arrive. The FIFO stop flags and their synchronizers, the stop synchronizers and the
sequencer of ``clock_reset``, the lane output register of ``link_tx`` and the control launch
registers of ``flash_phy`` take the chip resets. A side that is reset therefore goes on
showing its stop.

Cross-domain FIFOs
------------------

``cdc_fifo #(WIDTH, DEPTH_LOG2, STOP_LEADER)`` has Gray pointers through ``synchronizer``
wrappers and flop storage written on the write clock and read through a multiplexer on the read
clock.

Each side has a stop flag, which reaches the other side through a synchronizer on the chip
reset. ``STOP_LEADER`` (``"write"``, the default, or ``"read"``) names the leading side, whose
flag follows its clear. The other side raises its flag only while its own clear is high and it
sees the leading flag, which is also when it returns to zero. The leading side therefore sees
that flag only with both sides at zero. A side neither pushes nor pops while its clear or the
far flag is up, and it returns to zero while both are up.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``write_clk``, ``write_rst_n``, ``write_clear``
     - in
     - write
     - clear is the stop of the write side
   * - ``write_chip_rst_n``
     - in
     - write
     - chip reset of the write domain, for the write flag and the synchronizer of the read flag
   * - ``write_valid``, ``write_data[WIDTH-1:0]``
     - in
     - write
     - push when ``write_ready`` is high
   * - ``write_ready``
     - out
     - write
     - not full
   * - ``read_stopped_seen``
     - out
     - write
     - read flag, synchronized
   * - ``read_clk``, ``read_rst_n``, ``read_clear``
     - in
     - read
     - clear is the stop of the read side
   * - ``read_chip_rst_n``
     - in
     - read
     - chip reset of the read domain, for the read flag and the synchronizer of the write flag
   * - ``read_valid``, ``read_data[WIDTH-1:0]``
     - out
     - read
     - not empty, head entry
   * - ``read_ready``
     - in
     - read
     - pop
   * - ``read_count[DEPTH_LOG2:0]``
     - out
     - read
     - entries seen on the read side
   * - ``write_stopped_seen``
     - out
     - read
     - write flag, synchronized

.. list-table:: Instances
   :header-rows: 1

   * - instance
     - from, to
     - width, depth
     - entry
   * - ``u_fifo_request``
     - ``link_rx`` to ``reg_access``
     - 66, 4
     - ``{kind[1:0], word0, word1, word2, word3}``. Kind 1 is a good ``CMD`` (four words), 2 a good ``REG`` (two words, the rest 0), and 0 an event with these bits of word0: 0 CRC error, 1 malformed packet or reserved symbol, 2 packet dropped by a stop, 3 a bad packet other than a data packet, or a request that found the FIFO full, to be answered with ``ERROR`` value 1
   * - ``u_fifo_payload``
     - ``link_rx`` to ``burst_engine``
     - 18, 16
     - ``{kind[1:0], data[15:0]}``. Kind 0 is header word 0, 1 header word 1, 2 a payload word and 3 the end, with data bit 0 set for a good packet. Only data packets in sequence are written.
   * - ``u_fifo_transmit``
     - ``burst_engine`` to ``link_tx``
     - 19, 16
     - ``{first, last, is_data, data[15:0]}``. A response is two words, a data packet its header word 0 (sequence bits 0, filled by the link), header word 1 and 256 payload words
   * - ``u_fifo_flash_a_out``, ``u_fifo_flash_b_out``
     - ``flash_engine`` to ``flash_phy``
     - 18, 16
     - ``{op[1:0], data[15:0]}``. Op 0 is a command byte, 1 an address byte, 2 two write bytes (bits 7:0 first) and 3 a control word with data 0 end of operation (``ce_n`` high one cycle), 1 read 256 cycles, 2 wait for ready, 6 wait for ready ahead of a program, which also waits for the synchronized ``writes_enabled`` of the port
   * - ``u_fifo_flash_a_in``, ``u_fifo_flash_b_in``
     - ``flash_phy`` to ``flash_engine``
     - 17, 16
     - ``{status, data[15:0]}``. Status 0 is two read bytes (first in bits 7:0), 1 ready seen after a wait

The core side leads in every instance. ``STOP_LEADER`` is ``"read"`` on ``u_fifo_request``,
``u_fifo_payload``, ``u_fifo_flash_a_in`` and ``u_fifo_flash_b_in``, and keeps its default on the
other three. The far flag as the core side sees it goes to ``clock_reset``.

``link_tx`` starts a data packet only once ``read_count`` shows 12 entries and the replay window
is open, and ``burst_engine`` writes the words of a data packet with no gap. The packet
therefore does not run dry on the lane. A testbench assertion checks that no ``IDL`` appears
inside a packet. ``link_tx`` takes both words of a response from the FIFO, starting once
``read_count`` shows two entries, and sends its ``SOP`` only then.

The reserve count crosses separately. ``burst_engine`` keeps a 6-bit running count of slots that
it has reserved for writes and sends it Gray coded from a register (``reserve_gray[5:0]``).
``link_flow`` synchronizes it and adds each step to its credit. Both sides return the count to
zero while their stop is high.

Link units
----------

The four link units are one cluster. The table lists its outside ports.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - unit
     - meaning
   * - ``rx_data_pad[15:0]``, ``rx_ctl_pad``
     - in
     - ``link_rx``
     - lane from the pads, registered on entry
   * - ``tx_data_pad[15:0]``, ``tx_ctl_pad``
     - out
     - ``link_tx``
     - from the output register, ``IDL`` while ``test_mode`` is high, selected after the register
   * - request and payload FIFO write ports
     - 
     - ``link_rx``
     - 
   * - transmit FIFO read port
     - 
     - ``link_tx``
     - 
   * - ``reserve_gray[5:0]``
     - in
     - ``link_flow``
     - from ``burst_engine``, synchronized inside
   * - ``stop``, ``test_mode``
     - in
     - all
     - ``link_stop``, test mode
   * - ``chip_rst_n``
     - in
     - ``link_tx``
     - ``link_chip_rst_n``, for the lane output register, ``stop_done`` and ``response_started``
   * - ``stop_done``
     - out
     - ``link_tx``
     - to ``link_stop_done``, registered, high while ``stop`` is high and the lane is between packets
   * - ``response_started``
     - out
     - ``link_tx``
     - toggles at the ``SOP`` of each response, to ``burst_engine`` (synchronized there)

Under a stop ``link_tx`` starts nothing. A response that has started is finished, because
``link_tx`` already holds both of its words. A data packet in progress, new or replayed, ends at
once with the complement of its running CRC and ``EOP``, so the host drops it. A cut replay
raises ``replay_cut`` to ``link_replay`` for one cycle, and ``link_replay`` then sets its replay
pointer back to that packet unless an acknowledge has covered it.

Core units
----------

``reg_access`` reads the request FIFO, runs the registers, passes commands to ``task_queue``,
and builds all responses. Responses come to it as requests, each a ``valid``/``ready`` pair with
``code[3:0]``, ``tag[7:0]`` (tag or register address) and ``value[15:0]``.

.. list-table:: Response requests to ``reg_access``
   :header-rows: 1

   * - from
     - responses
   * - ``task_queue``
     - ``ACCEPTED``, ``REJECTED``
   * - ``task_dispatch``
     - ``WRITE_READY``
   * - ``burst_engine``
     - ``COMPLETE``, ``ERROR``

``reg_access`` keeps the responses of ``task_queue`` and its own answers to requests in one queue
of four entries, in the order in which they are made. A request waits only for room for its own
answer, and a ``RESET`` write needs none. While an ``ACCEPTED`` is in the queue the requests of
``task_dispatch`` and ``burst_engine`` wait, so no other response of its task passes it. A
``COMPLETE`` that is in the response register while ``core_link_stop`` is high is changed there
to ``ERROR`` 4.

``reg_access`` hands finished response words to ``burst_engine``. ``burst_engine`` writes the
transmit FIFO and puts responses only between data packets. It keeps the tag of each response
that it writes, in FIFO order, until ``response_started`` shows that the response has started on
the lane. When a link stop ends, the task-ending responses (``COMPLETE``, or ``ERROR`` with value
4 or 5) that are still kept have been dropped, and ``burst_engine`` requests ``ERROR`` 4 for
each of their tasks, or 5 where the dropped response was 5. A ``COMPLETE`` still in the
engine's own request when the link stops is changed there to ``ERROR`` 4.

.. list-table:: Signals between the core units
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``command_valid``, ``command_ready``, ``command_tag[4:0]``, ``command_write``, ``command_address[31:0]``, ``command_count[15:0]``
     - ``reg_access`` to ``task_queue``
     - a good ``CMD`` with opcode 1 or 2
   * - ``writes_enabled``
     - ``reg_access`` to ``task_queue`` and both ``flash_engine``
     - ``CONTROL`` bit 0
   * - ``writes_held``
     - ``task_queue`` to both ``flash_engine``
     - a write task has been accepted and has not retired
   * - ``port_writes_enabled``
     - each ``flash_engine`` to ``writes_enabled`` of its ``flash_phy`` (synchronized there)
     - ``writes_enabled`` or ``writes_held``, registered, so that every write accepted before ``CONTROL`` bit 0 is cleared is programmed
   * - ``dispatch_valid``, ``dispatch_ready``, ``dispatch_tag[4:0]``, ``dispatch_write``, ``dispatch_address[31:0]``, ``dispatch_count[15:0]``
     - ``task_dispatch`` to ``burst_engine``
     - a task starts, and ``burst_engine`` takes at most ``SCOREBOARD_DEPTH`` tasks
   * - ``retire_valid``, ``retire_tag[4:0]``
     - ``burst_engine`` to ``task_dispatch`` and ``task_queue``
     - a task has ended, and its response request is made at the same time
   * - ``response_valid``, ``response_ready``, ``response_word0[15:0]``, ``response_word1[15:0]``
     - ``reg_access`` to ``burst_engine``
     - one ``RSP`` packet for the transmit FIFO
   * - ``tasks_held[5:0]``, ``tasks_dispatched[5:0]``, ``slots_free[5:0]``, ``slots_reserved[5:0]``
     - to ``reg_access``
     - register contents
   * - ``dropped_event``
     - ``burst_engine`` to ``reg_access``
     - a packet or block dropped by a stop, and a task ended by it
   * - ``die_failure_event``
     - ``burst_engine`` to ``reg_access``
     - a block failed at the die

Slots and banks. Slot s (0 to 31) lies in bank s[4:2] at word addresses
``{s[1:0], 7'd0}`` to ``{s[1:0], 7'd127}``, 32 bits a word, bytes little-endian. Banks 0 to 3
are reached by flash port A and banks 4 to 7 by port B. ``buffer_banks`` gives
``burst_engine`` port A of all eight banks (``link_bank[2:0]``, ``link_enable``, ``link_write``,
``link_address[8:0]``, ``link_write_data[31:0]``, ``link_read_data[31:0]``). It gives each
``flash_engine`` port B of its four banks (``flash_a_bank[1:0]`` and the same five, and
``flash_b_`` alike). Read data is registered one edge after the output of the macro.

``burst_engine`` gives work to a ``flash_engine`` as jobs. The engine answers each job, in
order. A write job is done when the die has returned ready after the program, and a read job
when the block is in its slot.

.. list-table:: Jobs between ``burst_engine`` and ``flash_engine``
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``job_valid``, ``job_ready``, ``job_write``
     - ``burst_engine`` to ``flash_engine``
     - a job and its direction
   * - ``job_slot[1:0]``, ``job_bank[1:0]``
     - ``burst_engine`` to ``flash_engine``
     - slot and bank within the port
   * - ``job_block[31:0]``
     - ``burst_engine`` to ``flash_engine``
     - die block address
   * - ``done_valid``, ``done_status[1:0]``
     - ``flash_engine`` to ``burst_engine``
     - end of a job, with status 0 done, 1 ended by a stop, 2 die failure

Flash units
-----------

``flash_phy`` runs one port. It takes operations from its out FIFO and drives the pins. It
captures read bytes on the returned strobe (``strobe_in``, from the input of the strobe pad),
retimes them into ``flash_clk`` and writes them to its in FIFO. It also synchronizes ``rb_n``
and ``writes_enabled``. ``wp_n`` follows the synchronized ``writes_enabled``, falls with the
first idle cycle of a stop and stays low until the first cycle after it. A wait ahead of a
program ends only once the synchronized ``writes_enabled`` is high. The launch registers of the
controls, ``wp_n`` and the ``dq`` drive enable take ``chip_rst_n``, and the ``dq`` byte registers
take ``rst_n``.
In test mode it holds the controls at their idle levels after the output registers, and sets
``dq[3:0]`` as inputs and ``dq[7:4]`` as outputs. It carries the ends of the scan chains,
``scan_in[3:0]`` from ``dq[3:0]`` to the chains and ``scan_out[3:0]`` from the chain ends to
``dq[7:4]``. In the RTL ``scan_out`` is driven by tie-offs inside the unit, and the flow
connects the chain ends.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``dq_out[7:0]``, ``dq_output_enable[7:0]``, ``dq_in[7:0]``
     - out, out, in
     - to and from the ``dq`` pads
   * - ``ce_n``, ``cle``, ``ale``, ``we_n``, ``re_n``, ``wp_n``
     - out
     - to the pads
   * - ``rb_n_pad``, ``strobe_in``
     - in
     - from the pads
   * - ``chip_rst_n``
     - in
     - ``flash_chip_rst_n``, for the stop register and the launch registers of the controls, ``wp_n`` and the drive enable
   * - ``writes_enabled``
     - in
     - ``port_writes_enabled`` of its ``flash_engine``, synchronized inside
   * - ``dqs_output_enable``
     - out
     - strobe pad output enable, 1 in operation
