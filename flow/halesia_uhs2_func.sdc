# core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link clocks
create_clock -name link_clk -period 12.82 [get_ports rx_clk]
create_generated_clock -name link_tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 0.385 [get_clocks {link_clk link_tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk link_tx_clk}]

# flash clocks
create_clock -name flash_clk -period 20.0 [get_ports flash_clk]
create_generated_clock -name fa_strobe -source [get_ports flash_clk] -divide_by 1 [get_ports fa_dqs]
create_generated_clock -name fb_strobe -source [get_ports flash_clk] -divide_by 1 [get_ports fb_dqs]
# each strobe is created again on its pad pin, where it has its full latency and returns through the pad input to the read capture registers.
# OpenSTA traces no latency out to a bidirectional port, so the forwarded strobes carry none and time nothing
create_generated_clock -name fa_strobe_in -source [get_ports flash_clk] -divide_by 1 [get_pins pad_fa_dqs/u_cell/pad]
# port b strobe at its pad pin, as for port a
create_generated_clock -name fb_strobe_in -source [get_ports flash_clk] -divide_by 1 [get_pins pad_fb_dqs/u_cell/pad]
set_clock_uncertainty -setup 0.6 [get_clocks {flash_clk fa_strobe fb_strobe fa_strobe_in fb_strobe_in}]
set_clock_uncertainty -hold 0.05 [get_clocks {flash_clk fa_strobe fb_strobe fa_strobe_in fb_strobe_in}]
# duty cycle
# flash_clk is accepted at 49 to 51% (halesia-uhs2 interface, Flash ports), so either phase may be 0.2 ns short.
# the strobes follow it, and every setup check from one edge to the opposite edge takes the 0.2 ns on top of the 0.6 ns
foreach launch {flash_clk fa_strobe_in fb_strobe_in} {
    foreach capture {flash_clk fa_strobe_in fb_strobe_in} {
        set_clock_uncertainty -setup 0.8 -rise_from [get_clocks $launch] -fall_to [get_clocks $capture]
        set_clock_uncertainty -setup 0.8 -fall_from [get_clocks $launch] -rise_to [get_clocks $capture]
    }
}

# test pins
# test_mode low selects the functional clocks at the tree muxes and lifts the pad and reset test holds
set_case_analysis 0 [get_ports test_mode]
# scan_enable is low in operation
set_case_analysis 0 [get_ports scan_enable]

# scan flops
# with scan_enable low no scan flop samples SCD, but OpenSTA ignores the cell's when conditions and would time chain hops between trees as crossings.
# the check is disabled only once the flow has put scan flops in
if {[llength [get_cells -quiet -filter "ref_name == sg13g2_sdfrbp_1" *]] > 0} {
    set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp_1]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 2.0 [all_outputs]

# design rules
# the kit's Liberty gives every pin a fanout limit of 8, which the repairs read only from here
set_max_fanout 8 [current_design]

# link lanes
set_input_delay -clock link_clk -max 5.5 [get_ports {rx_data[*] rx_ctl}]
set_input_delay -clock link_clk -min 0.0 [get_ports {rx_data[*] rx_ctl}]
set_output_delay -clock link_tx_clk -max 5.5 [get_ports {tx_data[*] tx_ctl}]
set_output_delay -clock link_tx_clk -min 0.0 [get_ports {tx_data[*] tx_ctl}]

# flash port a
set_input_delay -clock fa_strobe_in -max 4.0 [get_ports {fa_dq[*]}]
set_input_delay -clock fa_strobe_in -min 0.0 [get_ports {fa_dq[*]}]
set_input_delay -clock fa_strobe_in -clock_fall -add_delay -max 4.0 [get_ports {fa_dq[*]}]
set_input_delay -clock fa_strobe_in -clock_fall -add_delay -min 0.0 [get_ports {fa_dq[*]}]
set_output_delay -clock fa_strobe_in -max 4.0 [get_ports {fa_dq[*]}]
set_output_delay -clock fa_strobe_in -min 0.0 [get_ports {fa_dq[*]}]
set_output_delay -clock fa_strobe_in -clock_fall -add_delay -max 4.0 [get_ports {fa_dq[*]}]
set_output_delay -clock fa_strobe_in -clock_fall -add_delay -min 0.0 [get_ports {fa_dq[*]}]
set_output_delay -clock fa_strobe_in -max 4.0 [get_ports {fa_ce_n fa_cle fa_ale fa_we_n fa_re_n fa_wp_n}]
set_output_delay -clock fa_strobe_in -min 0.0 [get_ports {fa_ce_n fa_cle fa_ale fa_we_n fa_re_n fa_wp_n}]

# flash port b
set_input_delay -clock fb_strobe_in -max 4.0 [get_ports {fb_dq[*]}]
set_input_delay -clock fb_strobe_in -min 0.0 [get_ports {fb_dq[*]}]
set_input_delay -clock fb_strobe_in -clock_fall -add_delay -max 4.0 [get_ports {fb_dq[*]}]
set_input_delay -clock fb_strobe_in -clock_fall -add_delay -min 0.0 [get_ports {fb_dq[*]}]
set_output_delay -clock fb_strobe_in -max 4.0 [get_ports {fb_dq[*]}]
set_output_delay -clock fb_strobe_in -min 0.0 [get_ports {fb_dq[*]}]
set_output_delay -clock fb_strobe_in -clock_fall -add_delay -max 4.0 [get_ports {fb_dq[*]}]
set_output_delay -clock fb_strobe_in -clock_fall -add_delay -min 0.0 [get_ports {fb_dq[*]}]
set_output_delay -clock fb_strobe_in -max 4.0 [get_ports {fb_ce_n fb_cle fb_ale fb_we_n fb_re_n fb_wp_n}]
set_output_delay -clock fb_strobe_in -min 0.0 [get_ports {fb_ce_n fb_cle fb_ale fb_we_n fb_re_n fb_wp_n}]

# ready inputs
# rb_n is asynchronous to the strobe and lands on a synchronizer in each flash_phy, so it is bounded to one flash period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {fa_rb_n fb_rb_n}]
# no hold check on rb_n, which any synchronizer edge may take
set_false_path -hold -from [get_ports {fa_rb_n fb_rb_n}]

# chip reset
# rst_n asserts the domain resets asynchronously and is released through their synchronizers, so it is bounded to one core period
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on rst_n, whose release every domain synchronizes
set_false_path -hold -from [get_ports rst_n]

# link and core crossings
# link to core words reach synchronizers or FIFO entries that a synchronized Gray pointer releases, bounded to one core period to keep pointer skew under a clock
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# no hold check from link to core, where any capture edge serves
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# core to link words, the reserve Gray count and the stops, bounded the same way
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# no hold check from core to link, where any capture edge serves
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# core and flash crossings
# flash to core words and stop returns reach synchronizers or pointer-released FIFO entries, bounded to one core period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks flash_clk] -to [get_clocks core_clk]
# no hold check from flash to core, where any capture edge serves
set_false_path -hold -from [get_clocks flash_clk] -to [get_clocks core_clk]
# core to flash words, writes_enabled and the stops, bounded to one core period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks flash_clk]
# no hold check from core to flash, where any capture edge serves
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks flash_clk]
