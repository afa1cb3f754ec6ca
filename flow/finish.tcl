source [file dirname [info script]]/load.tcl
set stem [file rootname $::env(STAGE_OUTPUT)]
set folder [file dirname $::env(STAGE_OUTPUT)]

# fill cells only, since decap beside routed wires can break spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# signal ports are redrawn on the bond pads' Metal5, because no signal may lie above Metal5
# outside the kit's cells. the pad stack joins Metal5 to the TopMetal2 opening
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $metal5 {*}$box
  }
  $bpin setPlacementStatus FIRM
}

write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells {sg13g2_fill_*} $stem.v

# stream out. the technology file is written beside the DEF because its LEF paths are relative to it
set platform $::env(PLATFORM_VIEWS)
set sram_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
  --output $folder/klayout.lyt --lef-files {*}$lefs --reference-dir $folder --map-files $platform/sg13g2.map
set gds_files [list $platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds \
  $sram_gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $sram_gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds]
# the SRAM abstracts name bit-cell tiles that have no cell of their own in the SRAM GDS
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$stem.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=${stem}_merged.gds -rd tech_file=$folder/klayout.lyt -rd layer_map=$platform/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# seal ring and metal fill. the kit's Activ and poly fill is skipped because it had not ended
# after 40 minutes and 24 GB on this die. the project's tiled fill adds Activ and GatPoly instead,
# and tops up Metal2 and Metal4 in the narrow gaps between wires that the kit's fill grid misses
set die [$block getDieArea]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set scripts $::env(KLAYOUT_PATH)/tech/scripts
exec klayout -n sg13g2 -zz -r $scripts/sealring.py -rd input=${stem}_merged.gds -rd output=${stem}_sealed.gds \
  -rd width=[expr {[$die dx] / double($dbu)}] -rd height=[expr {[$die dy] / double($dbu)}] >@ stdout 2>@ stderr
exec klayout -n sg13g2 -zz -r $scripts/filler.py -rd output_file=${stem}_metal.gds -rd no_activ ${stem}_sealed.gds \
  >@ stdout 2>@ stderr
exec klayout -n sg13g2 -zz -r [file dirname [info script]]/fill_front.py -rd input=${stem}_metal.gds \
  -rd output=$stem.gds >@ stdout 2>@ stderr
file delete ${stem}_merged.gds ${stem}_sealed.gds ${stem}_metal.gds
