# test clock
create_clock -name test_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# capture pulses
# with scan_enable low capture_step opens every gate of the core tree on the first test clock, of the link tree on the second and of the flash tree on the third.
# each tree gets one pulse in a frame of eight test clocks, so no D pin is timed from a capture pulse to the shift clocks that follow it, where every scan flop takes SCD.
foreach {tree edge} {core 3 link 5 flash 7} {
    create_generated_clock -name capture_$tree -source [get_ports core_clk] -master_clock test_clk -edges [list $edge [expr {$edge + 1}] [expr {$edge + 16}]] [get_pins u_core/u_clock_reset/${tree}_gate_g*/u_cell/GCLK]
}

# last load pulse
# the flops hold the load from the last shift clock, one test clock ahead of the core pulse, so paths back to an earlier tree and within a tree are timed from it.
# it is taken on every group gate, though only g3 shifts on that clock and g0 to g2 shift one to three test clocks earlier.
foreach tree {core link flash} {
    create_generated_clock -name load_$tree -add -source [get_ports core_clk] -master_clock test_clk -edges {1 2 17} [get_pins u_core/u_clock_reset/${tree}_gate_g*/u_cell/GCLK]
}

# capture paths span one to three test periods, or half of one inside the flash pulse, so setup uncertainty is 3% of the test period and not of the frame
set_clock_uncertainty -setup 0.375 [get_clocks {capture_* load_*}]
set_clock_uncertainty -hold 0.05 [get_clocks {capture_* load_*}]

# load hold between trees
foreach {launch capture} {core link core flash link core link flash flash core flash link} {
    # the load pulse reaches all three trees on one edge, but every scan flop then takes SCD and the memories are held off, so no D pin is sampled there
    set_false_path -hold -from [get_clocks load_$launch] -to [get_clocks load_$capture]
}

# tester
# the tester forces the inputs against its own edge on the pins, in step with the load pulse
create_clock -name tester -period 100.0 -waveform {0 6.25}
set_clock_uncertainty -setup 0.375 [get_clocks tester]
set_clock_uncertainty -hold 0.05 [get_clocks tester]

# it strobes a scan output 10 ns before the unload moves the chain's last flop, in the group of that flop, as in shift.
# the unload starts with g0 on the test clock after the flash pulse.
foreach group {0 1 2 3} {
    set edge [expr {50.0 + 12.5 * $group}]
    create_clock -name unload_g$group -period 100.0 -waveform [list $edge [expr {$edge + 6.25}]]
}
set_clock_uncertainty -setup 0.375 [get_clocks unload_g*]
set_clock_uncertainty -hold 0.05 [get_clocks unload_g*]

# test pins
# test_mode high puts the test clock on every tree and holds the functional outputs at their idle levels
set_case_analysis 1 [get_ports test_mode]
# scan_enable low captures, and steps capture_step from tree to tree
set_case_analysis 0 [get_ports scan_enable]
# the strobe pads are driven low throughout test mode
set_case_analysis 0 [get_ports {fa_dqs fb_dqs}]

# scan flops
# with scan_enable low no scan flop samples SCD, but OpenSTA ignores the cell's when conditions and would time chain hops as capture paths.
# the check is disabled only once the flow has put scan flops in, and timing repair may size a scan flop up to sdfrbp_2.
foreach master {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2} {
    if {[llength [get_cells -quiet -filter "ref_name == $master" *]] > 0} {
        set_disable_timing -from CLK -to SCD [get_lib_cells */$master]
    }
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 2.0 [all_outputs]

# inputs
# the tester forces the inputs within 10 ns of the last load clock and holds them until after the flash pulse, unlike the link and flash dies in operation
set_input_delay -clock tester -max 10.0 [get_ports {rx_data[*] rx_ctl fa_dq[*] fb_dq[*] fa_rb_n fb_rb_n}]
set_input_delay -clock tester -min 0.0 [get_ports {rx_data[*] rx_ctl fa_dq[*] fb_dq[*] fa_rb_n fb_rb_n}]
# inputs reach the load pulse only at D pins, which it does not sample, as above
set_false_path -from [get_clocks tester] -to [get_clocks {load_core load_link load_flash}]

# scan outputs
# the group of a register is the group gate that its clock comes through
proc register_group {register} {
    set pin [get_pins -of_objects $register -filter "name == CLK"]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {_gate_g([0-3])/u_cell$} [get_full_name $cell] -> group]} {
            return $group
        }
        set master [get_property $cell ref_name]
        if {[string match sg13g2_mux2_* $master]} {
            set pin [get_pins -of_objects $cell -filter "name == A1"]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set pin [get_pins -of_objects $cell -filter "name == CLK"]
        } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } else {
            return {}
        }
    }
}

# a pad output takes the group of the register that drives it through buffers, inverters or the scan multiplexer
proc output_group {port} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction != input"]]
    set pin [get_pins -of_objects $pad -filter "name == c2p"]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] > 0} {
            return [register_group $cell]
        }
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } elseif {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
            set pin [get_pins -of_objects $cell -filter "name == A1"]
        } else {
            return {}
        }
    }
}

# the data pads that test mode leaves undriven count against g0, the earliest strobe
foreach port [get_ports {fa_dq[*] fb_dq[*]}] {
    set group [output_group $port]
    if {$group eq ""} {
        set group 0
    }
    set_output_delay -clock unload_g$group -max 10.0 $port
    set_output_delay -clock unload_g$group -min 0.0 $port
}

# chip reset
# in test mode rst_n drives every register reset directly and is held high through load and capture, so it is bounded to one test period
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on rst_n, which the tester holds high while the test clock runs
set_false_path -hold -from [get_ports rst_n]
