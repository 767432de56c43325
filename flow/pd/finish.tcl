source flow/pd/setup.tcl
read_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$build_dir/5_2_eco.odb"}]
set ::clock_tree_built 1
source flow/pd/corners.tcl
source flow/pd/report.tcl

# FILL
# Plain fillers of both flavours, since a gap takes the implant of its neighbours, and no decap cells, whose
# M1 can land against the wires after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# EXTRACTION
# One rule set serves both corners, and the SPEF is read into each of them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
# The port budgets count from the mean clock arrival that the SDC takes as it is read, so it is read again on
# the SPEF, as sign-off does.
read_sdc $::env(SDC)

# FINAL REPORTS
set report [open $build_dir/6_final.rpt w]
foreach {corner delay} {SS max FF min SS min FF max} {
  puts $report "$corner $delay [sta::format_time [sta::worst_slack_cmd $delay] 1]"
}
close $report
report_checks -corner SS -path_delay max -fields {fanout cap slew} -digits 1 >> $build_dir/6_final.rpt
report_checks -corner FF -path_delay min -fields {fanout cap slew} -digits 1 >> $build_dir/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_final.rpt
report_clock_latency -clock clk >> $build_dir/6_final.rpt
clock_arrivals
hold_buffer_share 6_final
