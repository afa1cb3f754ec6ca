source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the virtual sizing and buffering of timing-driven placement is not kept, to leave the scan
# flops and their tied scan pins for stitching as synthesis wrote them
global_placement -routability_driven -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUTPUT)
