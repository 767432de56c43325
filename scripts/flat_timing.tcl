source flow/platform.tcl

set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set output_dir [expr {[info exists ::env(OUTPUT_DIR)] ? $::env(OUTPUT_DIR) : "build/targets"}]
set partitions {u_engine0 pse_engine u_engine1 pse_engine u_engine2 pse_engine u_engine3 pse_engine u_table pse_table}
file mkdir $output_dir
set summary_file $output_dir/flat_${stage}_${mode}_$corner.txt
file delete -force $summary_file

proc fail_input {text} {
  global summary_file
  set summary [open $summary_file w]
  puts $summary "result FAIL $text"
  close $summary
  puts "FAIL: $text"
  exit 1
}

# INPUTS
# The placed stage reads the netlists and estimated SPEF that
# scripts/flat_netlist.tcl writes from each placed database.
foreach level {pse_engine pse_table pse_tile} {
  if {$stage eq "final"} {
    dict set netlists $level $build/$level/6_final.v
    dict set parasitics $level $build/signoff/$level/parasitics/$corner.spef
  } elseif {$stage eq "placed"} {
    dict set netlists $level $output_dir/placed/$level.v
    dict set parasitics $level $output_dir/placed/$level.spef
  } else {
    fail_input "unknown stage $stage"
  }
}
foreach file [concat [dict values $netlists] [dict values $parasitics]] {
  if {![file exists $file]} {
    fail_input "$file does not exist, so the $stage flat timing cannot run"
  }
}

# LIBRARIES AND NETLISTS
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
dict for {level file} $netlists {
  read_verilog $file
}
link_design pse_tile

# PARASITICS
# read_spef -path leaves each boundary net in two networks, and the driver
# on either side of a partition pin then sees only its own side. The levels'
# SPEF are therefore joined on the partition pins into one file first.
# PARTITION_SPEF=path reads them apart for comparison.
set joining [expr {![info exists ::env(PARTITION_SPEF)] || $::env(PARTITION_SPEF) ne "path"}]
if {$joining} {
  set joined $output_dir/flat_${stage}_${mode}_$corner.spef
  set command [list python3 scripts/merge_spef.py --top [dict get $parasitics pse_tile] --output $joined]
  dict for {instance level} $partitions {
    lappend command --partition $instance=[dict get $parasitics $level]
  }
  puts [exec {*}$command]
  read_spef $joined
} else {
  dict for {instance level} $partitions {
    read_spef -path $instance [dict get $parasitics $level]
  }
  read_spef [dict get $parasitics pse_tile]
}
report_parasitic_annotation

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built [expr {$stage eq "final"}]
read_sdc flow/sdc/pse_tile.sdc
# The func exception on the partitions' scan_in pins ends its paths at the
# pins of the partition views. Here those pins are hierarchical and end no
# path, so the same paths are made false through them.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}] -through [get_pins {u_engine*/scan_in[*] u_table/scan_in[*]}]
}
# The partition constraints are not read in the flat run, so their 10% derate
# on the typical-only SRAM views is repeated here.
foreach sram {fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# CLOCK ARRIVAL
# The latest rising arrival of a propagated clock at a pin, in ps. Data tags
# reach some clock pins through the enable of a clock gate, so only clock
# tags count.
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# GROUPS
# Register pins are grouped by the partition instance that holds them, and
# the top's own registers form the group "top".
proc owner {name} {
  global partitions
  set head [lindex [split $name /] 0]
  return [expr {[dict exists $partitions $head] ? $head : "top"}]
}

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeram* $cell] && ![string match ICG* $cell]} {
    lappend flop_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [owner [get_full_name $pin]] $pin
}
foreach pin $flop_pins {
  dict lappend clock_pins [owner [get_full_name $pin]] $pin
}

# SUMMARY
set summary [open $summary_file w]
puts $summary "stage $stage"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "partition_spef [expr {$joining ? "joined on the partition pins" : "read with -path"}]"
if {$stage eq "placed"} {
  puts $summary "parasitics estimated from placement with ideal clocks, not a sign-off figure"
  puts "note: placed netlists, estimated parasitics and ideal clocks; these figures are estimates, not sign-off"
} else {
  puts $summary "parasitics extracted SPEF with propagated clocks"
}

# WORST SLACK
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1

# BETWEEN PARTITIONS
# One search from each group's registers finds the worst path to every
# register of the other groups, and the paths are sorted by the group that
# captures them.
set worst_pair {max {} min {}}
dict for {from starts} $clock_pins {
  set ends {}
  dict for {to pins} $data_pins {
    if {$to ne $from} {
      lappend ends {*}$pins
    }
  }
  foreach side {max min} {
    set paths [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set to [owner [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      set key [list $from $to]
      if {![dict exists $worst_pair $side $key] || $slack < [dict get $worst_pair $side $key]} {
        dict set worst_pair $side $key $slack
      }
    }
  }
}
foreach key [lsort [dict keys [dict get $worst_pair max]]] {
  set hold [expr {[dict exists $worst_pair min $key] ? [format %.1f [dict get $worst_pair min $key]] : "none"}]
  puts $summary [format "between %s %s setup_ps %.1f hold_ps %s" {*}$key [dict get $worst_pair max $key] $hold]
}

# SRAM INPUTS
foreach sram $srams {
  set name [get_full_name $sram]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set path [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
  set hold [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  set latency none
  if {$clock_tree_built} {
    set arrival [clock_arrival [lindex [get_pins -of_objects $sram -filter "is_clock == 1"] 0]]
    if {$arrival ne ""} {
      set latency [format %.1f $arrival]
    }
  }
  puts $summary "sram $name hold_ps $hold latency_ps $latency"
}

# FLOP CLOCK LATENCY
# The late rising arrival is taken at every flop clock pin, so both the
# insertion delay and the skew carry the 5% late derate.
set latencies {}
if {$clock_tree_built} {
  foreach pin $flop_pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend latencies $arrival
    }
  }
}
set latencies [lsort -real $latencies]
puts $summary "flops [llength $flop_pins]"
if {[llength $latencies] && [llength $latencies] == [llength $flop_pins]} {
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  puts $summary [format "flop_latency_min_ps %.1f" $low]
  puts $summary [format "flop_latency_max_ps %.1f" $high]
  puts $summary [format "flop_skew_ps %.1f" [expr {$high - $low}]]
} else {
  puts $summary "flop_latency none ([llength $latencies] of [llength $flop_pins] flops have a propagated clock)"
}

# VERDICT
if {$setup_wns < 0 || $hold_wns < 0} {
  puts $summary "result FAIL negative slack"
  close $summary
  puts "FAIL: negative slack, setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
  exit 1
}
puts $summary "result PASS"
close $summary
puts "PASS: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
