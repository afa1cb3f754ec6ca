set view $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set output $::env(STAGE_OUTPUT)
set_thread_count $::env(NUM_CORES)

# one corner a session, because with several loaded write_timing_model gives every corner's model
# the clock-to-output of the slow one
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_INPUT)

switch $view {
  abstract {
    write_abstract_lef $output
  }

  netlist {
    # antenna diodes stay in because they have Liberty cells and the SPEF names their pins
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(COVER|PAD_SPACER|CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $output
    write_verilog -include_pwr_gnd -remove_cells $physical_only [file rootname $output]_power.v
  }

  parasitics {
    # extraction of a database without signal wires only warns, and write_spef then writes nothing
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      utl::error FLW 101 "$::env(STAGE_INPUT) has no routed signal nets"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $output
    if {![file exists $output] || [file size $output] == 0} {
      utl::error FLW 102 "no parasitics written for $routed routed nets"
    }
  }

  timing {
    # set_driving_cell is dropped, because write_timing_model would count the driving buffer's delay
    # into every arc. the models carry no input drive, and the integrator's drivers apply
    set sdc [open $::env(SDC_FUNC)]
    set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
    close $sdc
    set model_sdc [file rootname $output]_model.sdc
    set stripped [open $model_sdc w]
    puts $stripped $text
    close $stripped
    read_sdc $model_sdc
    file delete $model_sdc

    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(SPEF)
    report_parasitic_annotation
    write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $output
  }

  reports {
    read_sdc $::env(SDC_[string toupper $::env(MODE)])
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(SPEF)
    set digits 3
    set stem [file rootname $output]

    # worst paths of each check
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits $digits > $stem.setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits $digits > $stem.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits $digits > $stem.electrical.txt

    # worst path of each port
    report_checks -path_delay min_max -from [all_inputs] -group_path_count 200 -endpoint_path_count 1 \
      -format end -digits $digits > $stem.inputs.txt
    report_checks -path_delay min_max -to [all_outputs] -group_path_count 200 -endpoint_path_count 1 \
      -format end -digits $digits > $stem.outputs.txt

    # clock insertion and skew
    report_clock_latency -digits $digits > $stem.clocks.txt
    report_clock_skew -digits $digits >> $stem.clocks.txt

    set summary [open $output w]
    puts $summary "mode $::env(MODE) corner $corner"
    puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
    puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
    close $summary
  }

  constraints {
    read_sdc $::env(SDC_[string toupper $::env(MODE)])
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $output

    # write_sdc names this corner's library in get_lib_cells, which would match nothing at another
    # corner, so any library is allowed
    set sdc [open $output]
    set text [regsub -all {get_lib_cells \{[^/\}]+/} [read $sdc] "get_lib_cells \{*/"]
    close $sdc
    set sdc [open $output w]
    puts -nonewline $sdc $text
    close $sdc
  }

  default {
    utl::error FLW 100 "unknown view $view"
  }
}
