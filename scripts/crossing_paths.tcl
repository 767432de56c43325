source flow/platform.tcl

set corner $::env(CORNER)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/pse_tile/1_synth.v"}]
if {![file exists $netlist]} {
  puts "FAIL: $netlist does not exist"
  exit 1
}

# LIBRARIES AND NETLIST
# The partitions stay black boxes, since every register of the crossing is in the top.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design pse_tile
set ::SIGNOFF_MODE func
source flow/sdc/pse_tile.sdc

# CROSSING PATHS
# A second search frees the paths of the first, so each list is read before the next search.
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
  set hold [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $hold] == 0} {
    puts "FAIL: no path from $launch to $capture"
    exit 1
  }
  set arrivals {}
  foreach path $hold {
    lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
  }
  set arrivals [lsort -real $arrivals]
  set hold_slack [get_property [lindex $hold 0] slack]
  set setup [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max]
  puts [format "%s %s -> %s: %d endpoints, shortest paths %.1f to %.1f ps, hold slack %.1f ps, setup slack %.1f ps" \
    $corner $launch $capture [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    $hold_slack [get_property [lindex $setup 0] slack]]
}
