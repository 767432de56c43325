source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

# The database of the ECO round with its markers' nets routed again, or
# another one named by TILE_FINISH_DB.
set finish_db $build_dir/5_3_markers.odb
if {[info exists ::env(TILE_FINISH_DB)]} {
  set finish_db $::env(TILE_FINISH_DB)
}
read_db $finish_db
read_tile_corners

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# FILL
# Plain fillers only, because decap cells placed after routing can land their
# M1 against the wires. Both flavours are given, because the filler placer
# matches the implant of the cells beside each gap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_worst_slack -max > $build_dir/6_final.rpt
report_worst_slack -min >> $build_dir/6_final.rpt
report_tns >> $build_dir/6_final.rpt
report_checks -corner SS -path_delay max -fields {fanout cap slew} -digits 1 >> $build_dir/6_final.rpt
report_checks -corner FF -path_delay min -fields {fanout cap slew} -digits 1 >> $build_dir/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_final.rpt
puts [exec head -4 $build_dir/6_final.rpt]
