source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing-driven placement sizes and buffers nets virtually; none of that is kept, so the scan
# flops and their tied scan pins reach stitching as synthesis left them
global_placement -routability_driven -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUTPUT)
