# flat chip of about 45,000 logic cells (planned size corrected after run r01) and ten SRAMs
patience = 4

# the capture, load and unload pulses are generated from the test clock at fixed edges of its frame
related_clocks = [["test_clk", "capture_core", "capture_link", "capture_flash", "load_core", "load_link", "load_flash",
  "unload_g0_core", "unload_g0_link", "unload_g1_core", "unload_g1_link", "unload_g2_core", "unload_g2_link",
  "unload_g2_flash", "unload_g3_core"]]

[[mode]]
name = "func"
sdc = ["flow/halesia_uhs2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/halesia_uhs2_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/halesia_uhs2_capture.sdc"]

# the capture mode is the project's own, so its bars are set here, as the specification sets the
# shift mode's: the 80 MHz test clock with 3% of its period, and the tester's 10 ns at the pins.
# the capture and load pulses repeat once a frame of eight test clocks, but every path between
# them spans whole test periods, so their uncertainty is that of the test clock
[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["capture_*", "load_*", "unload_g*"]
modes = ["capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the pad cells' timing views sit beside the platform's, outside the kit's standard cell library
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the board's 2 pF lies above the output pads' own Liberty limit, though their tables reach 10 to 30 pF
[[timing.macro_pin]]
name = ["pad_*/u_cell/pad"]
reason = "output and bidirectional pads drive the 2 pF board load that the SDC sets, above the pad cells' max_capacitance, within their delay tables"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the functional crossings are listed for func only. In capture the test clock pulses one tree at a time, and the
# capture constraints time the paths between trees

# cross-domain FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_fifo_*/write_gray", "u_core/u_fifo_*/read_gray", "u_core/u_fifo_*/read_pointer",
  "u_core/u_fifo_payload/write_pointer[4]", "u_core/u_fifo_request/write_pointer[2]"]
modes = ["func"]
reason = "Gray pointers of the seven cdc_fifo instances, two flops a bit on the far clock. Synthesis merges a pointer's top Gray bit with the equal top bit of its binary count, and keeps the name of the read side's count and, in the payload and request FIFOs, of the write side's"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_fifo_*/write_stopped", "u_core/u_fifo_*/read_stopped"]
modes = ["func"]
reason = "each side of a FIFO tells the other that it has cleared for a stop. The flags are kept flops, so each launches into its own synchronizer only"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_fifo_*/storage*"]
modes = ["func"]
reason = "FIFO entries are written on the write clock and read through the read pointer's multiplexer only once the synchronized write pointer shows them"

# core to link
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_burst_engine/reserve_gray"]
modes = ["func"]
reason = "reserve count, Gray coded from a register, synchronized in link_flow"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_clock_reset/link_crossing_stop", "u_core/u_clock_reset/flash_crossing_stop"]
modes = ["func"]
reason = "stop requests from the soft reset sequencer into the link and flash domains"

# core to flash
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_flash_engine_a/port_writes_enabled", "u_core/u_flash_engine_b/port_writes_enabled"]
modes = ["func"]
reason = "writes_enabled, CONTROL bit 0 or a write task held, synchronized in each flash_phy for wp_n"

# link and flash back to core
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_tx/stop_done", "u_core/u_clock_reset/u_flash_stop_sync/stage2"]
modes = ["func"]
reason = "each stop is seen back in the core domain before a reset asserts, the link's once its lane is between packets"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_tx/response_started"]
modes = ["func"]
reason = "a toggle at each response that starts on the lane, at least five link cycles apart, synchronized in burst_engine to end the tasks whose responses a link stop drops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_clock_reset/u_link_reset_sync/stage2", "u_core/u_clock_reset/u_flash_reset_sync/stage2"]
modes = ["func"]
reason = "the sequencer waits for each domain to leave reset"

# resets
[[crossing]]
scheme = "reset"
from = ["u_core/u_clock_reset/link_soft_reset", "u_core/u_clock_reset/flash_soft_reset"]
modes = ["func"]
reason = "soft resets from the core sequencer assert the link and flash reset synchronizers asynchronously, and release goes through them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset asserts every domain reset asynchronously and is released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so rst_n reaches every register reset directly and the tester holds it high while the test clock runs"

# outside pins
[[crossing]]
scheme = "synchroniser"
from = ["fa_rb_n", "fb_rb_n"]
modes = ["func"]
reason = "ready from the flash-management die, asynchronous to the strobe"

# capture inputs
[[crossing]]
scheme = "other"
from = ["fa_dq*", "fb_dq*", "fa_rb_n", "fb_rb_n", "rx_data*", "rx_ctl"]
modes = ["capture"]
reason = "in capture the tester forces the inputs within 10 ns of the last load pulse and holds them through the three capture pulses; the capture constraints time them from the load pulse of the tree that samples them"

# scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["fa_dq[4]", "fa_dq[5]", "fa_dq[6]", "fa_dq[7]", "fb_dq[4]", "fb_dq[5]", "fb_dq[6]", "fb_dq[7]"]
stage = "layout"
reason = "scan flops go in after the floorplan and the chains are stitched after global placement, ending on dq[7:4] of each flash port. In test mode those pads drive the chain ends, which the RTL ties low, and the read capture registers of dq[7:4] see them through the pads, so the netlists are compared with test_mode low"
