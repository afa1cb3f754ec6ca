# test clock
create_clock -name test_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# shift group clocks
foreach tree {core link flash} {
    foreach group {0 1 2 3} {
        set edge [expr {2 * $group + 1}]
        # group g passes test clock g of every four, a pulse of half a test period every 50 ns
        create_generated_clock -name shift_g${group}_$tree -source [get_ports core_clk] -master_clock test_clk -edges [list $edge [expr {$edge + 1}] [expr {$edge + 8}]] [get_pins u_core/u_clock_reset/${tree}_gate_g$group/u_cell/GCLK]
    }
}
set_clock_uncertainty -setup 1.5 [get_clocks shift_g*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_g*]

# test pins
# test_mode high puts the test clock on every tree and holds the functional outputs at their idle levels
set_case_analysis 1 [get_ports test_mode]
# scan_enable high shifts the chains and steps the group gates in turn
set_case_analysis 1 [get_ports scan_enable]
# the strobe pads are driven low throughout test mode
set_case_analysis 0 [get_ports {fa_dqs fb_dqs}]

# scan flops
# every scan flop takes SCD while scan_enable is high, so its D pin is not sampled in shift, but OpenSTA ignores the cell's when conditions.
# the check is disabled only once the flow has put scan flops in.
# timing repair may size a scan flop up to sdfrbp_2, so both sizes are covered
foreach master {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2} {
    if {[llength [get_cells -quiet -filter "ref_name == $master" *]] > 0} {
        set_disable_timing -from CLK -to D [get_lib_cells */$master]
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

# design rules
# the kit's Liberty gives every pin a fanout limit of 8, which the repairs read only from here
set_max_fanout 8 [current_design]

# group clocks at registers
# the group of a register is the group gate that its clock comes through, in test mode
proc group_clock {register} {
    set pin [get_pins -of_objects $register -filter "name == CLK"]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {(core|link|flash)_gate_g([0-3])/u_cell$} [get_full_name $cell] -> tree group]} {
            return shift_g${group}_$tree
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

# a pad input counts against the groups of the registers it reaches through buffers and inverters, scan inputs first
proc input_clocks {port} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction != output"]]
    set scan {}
    set data {}
    set nets [get_nets -of_objects [get_pins -of_objects $pad -filter "name == p2c"]]
    while {[llength $nets] > 0} {
        set next {}
        foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] > 0} {
                set clock [group_clock $cell]
                if {$clock eq ""} {
                    continue
                } elseif {[get_full_name $load] eq "[get_full_name $cell]/SCD"} {
                    lappend scan $clock
                } else {
                    lappend data $clock
                }
            } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets $next
    }
    if {[llength $scan] > 0} {
        return [lsort -unique $scan]
    }
    return [lsort -unique $data]
}

# a pad output counts against the group of the register that drives it through buffers, inverters or the scan multiplexer
proc output_clocks {port} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction != input"]]
    set pin [get_pins -of_objects $pad -filter "name == c2p"]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] > 0} {
            return [group_clock $cell]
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

# inputs
# the flash data pads that test mode leaves unread or undriven still time their own pad path, so they count against the test clock
foreach port [get_ports {rx_data[*] rx_ctl fa_dq[*] fb_dq[*] fa_rb_n fb_rb_n}] {
    set clocks [input_clocks $port]
    if {[llength $clocks] == 0} {
        set clocks test_clk
    }
    set add {}
    foreach clock $clocks {
        set_input_delay -clock $clock -max 10.0 {*}$add $port
        set_input_delay -clock $clock -min 0.0 -add_delay $port
        set add -add_delay
    }
}

# outputs
foreach port [get_ports {fa_dq[*] fb_dq[*]}] {
    set clocks [output_clocks $port]
    if {[llength $clocks] == 0} {
        set clocks test_clk
    }
    set add {}
    foreach clock $clocks {
        set_output_delay -clock $clock -max 10.0 {*}$add $port
        set_output_delay -clock $clock -min 0.0 -add_delay $port
        set add -add_delay
    }
}

# chip reset
# in test mode rst_n drives every register reset directly and is held high while shifting, so it is bounded to one test period
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on rst_n, which the tester holds high while the test clock runs
set_false_path -hold -from [get_ports rst_n]
