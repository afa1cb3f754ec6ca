# extraction runs alone and no database is written after it, because it drops the router's
# patches from the wires in memory
set_thread_count $::env(NUM_CORES)
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# one SPEF a corner. adjust_rc scales the extracted values, not the last adjusted ones
foreach corner $::env(EXTRACT_CORNERS) {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef [file rootname $::env(STAGE_OUTPUT)]_$corner.spef
}
set marker [open $::env(STAGE_OUTPUT) w]
puts $marker $::env(EXTRACT_CORNERS)
close $marker
