# test clock
create_clock -name test_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# capture pulses
# with scan_enable low capture_step opens every gate of the core tree on the first test clock, of the link tree on the second and of the flash tree on the third.
# each tree gets one pulse in a frame of eight test clocks, so no D pin is timed from a capture pulse to the shift clocks that follow it, where every scan flop takes SCD
foreach {tree edge} {core 3 link 5 flash 7} {
    create_generated_clock -name capture_$tree -source [get_ports core_clk] -master_clock test_clk -edges [list $edge [expr {$edge + 1}] [expr {$edge + 16}]] [get_pins u_core/u_clock_reset/${tree}_gate_g*/u_cell/GCLK]
}

# last load pulse
# the flops hold the load from the last shift clock, one test clock ahead of the core pulse, so paths back to an earlier tree and within a tree are timed from it.
# it is taken on every group gate, though only g3 shifts on that clock and g0 to g2 shift one to three test clocks earlier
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

# test pins
# test_mode high puts the test clock on every tree and holds the functional outputs at their idle levels
set_case_analysis 1 [get_ports test_mode]
# scan_enable low captures, and steps capture_step from tree to tree
set_case_analysis 0 [get_ports scan_enable]
# the strobe pads are driven low throughout test mode
set_case_analysis 0 [get_ports {fa_dqs fb_dqs}]

# scan flops
# with scan_enable low no scan flop samples SCD, but OpenSTA ignores the cell's when conditions and would time chain hops as capture paths.
# the check is disabled only once the flow has put scan flops in, and timing repair may size a scan flop up to sdfrbp_2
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

# register gates
# a register belongs to the tree and group of the group gate that its clock comes through
proc register_gate {register} {
    set pin [get_pins -of_objects $register -filter "name == CLK"]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {(core|link|flash)_gate_g([0-3])/u_cell$} [get_full_name $cell] -> tree group]} {
            return [list $tree $group]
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

# a pad input is read by the trees of the registers it reaches through buffers and inverters, at D pins first
proc input_trees {port} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction != output"]]
    set data {}
    set scan {}
    set nets [get_nets -of_objects [get_pins -of_objects $pad -filter "name == p2c"]]
    while {[llength $nets] > 0} {
        set next {}
        foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] > 0} {
                set gate [register_gate $cell]
                if {[llength $gate] == 0} {
                    continue
                } elseif {[get_full_name $load] eq "[get_full_name $cell]/SCD"} {
                    lappend scan [lindex $gate 0]
                } else {
                    lappend data [lindex $gate 0]
                }
            } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets $next
    }
    if {[llength $data] > 0} {
        return [lsort -unique $data]
    }
    return [lsort -unique $scan]
}

# a pad output is driven by the register that reaches it through buffers, inverters or the scan multiplexer
proc output_register {port} {
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction != input"]]
    set pin [get_pins -of_objects $pad -filter "name == c2p"]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] > 0} {
            return $cell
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
# the tester forces the inputs within 10 ns of the last load pulse and holds them until after the flash pulse, unlike the link and flash dies in operation.
# each input counts from the load pulse of the trees that read it, and a pad that reaches no register counts from the test clock
set tester_inputs [get_ports {rx_data[*] rx_ctl fa_dq[*] fb_dq[*] fa_rb_n fb_rb_n}]
foreach port $tester_inputs {
    set clocks [lmap tree [input_trees $port] {string cat load_ $tree}]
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
# inputs reach the load pulse only at D pins, which it does not sample, as above
set_false_path -from $tester_inputs -to [get_clocks {load_core load_link load_flash}]

# scan outputs
# the tester strobes a scan output 10 ns before the unload first clocks the group of the register that drives it, as in shift.
# pads that test mode leaves undriven count against the test clock
set strobed {}
foreach port [get_ports {fa_dq[*] fb_dq[*]}] {
    set register [output_register $port]
    if {[llength $register] == 0} {
        dict lappend strobed test_clk $port
        continue
    }
    lassign [register_gate $register] tree group
    dict lappend strobed unload_g${group}_$tree $port
}

# unload pulses
# the unload starts with g0 on the test clock after the flash pulse, so group g is clocked at 50 ns plus g test periods.
# each unload clock is virtual, because it stands only for the tester's strobe at the scan outputs of its group and clocks no register in the frame.
# a scan output is launched by the chain end register of its own tree, so only that tree's capture and load pulses reach it
set unload_clocks [lsearch -all -inline -regexp [dict keys $strobed] {^unload_g}]
foreach clock $unload_clocks {
    regexp {^unload_g([0-3])_(core|link|flash)$} $clock -> group tree
    set edge [expr {9 + 2 * $group}]
    create_clock -name $clock -period 100.0 -waveform [list [expr {($edge - 1) * 6.25}] [expr {$edge * 6.25}]]
}
set_clock_uncertainty -setup 0.375 [get_clocks unload_g*]
set_clock_uncertainty -hold 0.05 [get_clocks unload_g*]

# a scan output's budget stands against the edge of the clock that launches it, at that clock's own pin: the output of a group gate, where capture_TREE and load_TREE are generated.
# a virtual unload clock has no pin, so its edge is moved there by a source latency, the latency of capture_TREE midway between its early and late arrivals at a gate of its tree.
# the sign-off reads a clock generated on the four gates of a tree as starting at the last of its source pins, so that pin is taken; the four gates of a tree differ by up to 0.049 ns at slow (r22), inside the tester's 10 ns.
# written against the test clock's pin edge, as on r22, the window read 0.56 to 0.99 ns late at slow, the insertion from core_clk to the gates.
# before the tree is built the clocks are ideal and the latency is 0.
proc gate_latency {clock pin} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 0.0
    }
    foreach other [sta::all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} {
            sta::set_propagated_clock $other
        }
    }
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set edge [[sta::find_clock $clock] time rise]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
                lappend times [expr {[$path arrival] - $edge}]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        error "gate_latency: $clock does not reach $pin"
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}
foreach clock $unload_clocks {
    regexp {^unload_g([0-3])_(core|link|flash)$} $clock -> group tree
    set origin [sta::get_full_name [lindex [[sta::find_clock capture_$tree] sources] end]]
    set_clock_latency -source [gate_latency capture_$tree $origin] [get_clocks $clock]
}

dict for {clock ports} $strobed {
    set_output_delay -clock $clock -max 10.0 $ports
    set_output_delay -clock $clock -min 0.0 $ports
}

# chip reset
# in test mode rst_n drives every register reset directly and is held high through load and capture, so it is bounded to one test period
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on rst_n, which the tester holds high while the test clock runs
set_false_path -hold -from [get_ports rst_n]
