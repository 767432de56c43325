source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
source flow/pd/port_buffers.tcl
source flow/pd/driver_sizing.tcl
set_thread_count $::env(THREADS)

# POST-ROUTE ECO OF THE TOP
# One round of repair on the parasitics extracted from the routed database:
# setup at SS and hold at both corners. Only the new and
# resized cells are legalized, and only the nets whose pins changed lose their
# wires and are routed again. The database is written as 5_2_eco.odb, which
# the finish stage reads.

# EXTRACTION
# extract_parasitics rewrites the wires of the database that it runs on and
# drops the router's patches, so each database is extracted in a session of
# its own.
proc extract_in_session {database spef} {
  global platform_dir
  exec openroad -no_init -no_splash << "read_db $database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
" >@ stdout 2>@ stderr
}

# Worst slack of one corner over every path group, in the user unit (ps).
proc corner_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "tile eco: no $delay path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc tile_eco_summary {tag} {
  global build_dir
  set line [format "tile eco %-6s setup_SS %7.1f ps tns_SS %9.1f ps hold_FF %7.1f ps hold_SS %7.1f ps" $tag \
    [corner_slack max SS] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [corner_slack min FF] [corner_slack min SS]]
  puts $line
  set report [open $build_dir/5_2_eco.rpt a]
  puts $report $line
  close $report
}

# Every pin of a net, sorted, to find the nets that an edit touched.
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set spef $build_dir/5_2_eco_before.spef
extract_in_session $build_dir/5_route.odb $spef

read_db $build_dir/5_route.odb
read_tile_corners
# The parasitics come before the constraints. The SDC times the stream and
# scan ports from the register nearest the mean clock arrival, and chose it
# without them here: the round read +7.4 ps after its route where sign-off,
# on the same parasitics, read -23.6 ps on s_axis_tvalid from another
# register (runs tile-sizing-2 and signoff-tile-18), and +3.9 ps where it
# read -21.0 ps on m_result_ready (run tile-eco-fresh-1).
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_repair_constraints
# The trim below routes the H-tree nets that it changes again, on their own layers.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock $htree_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
file delete $build_dir/5_2_eco.rpt
tile_eco_summary before

# STATE BEFORE THE EDITS
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [pins_of $net]
  }
}

# EDITS
# The nets that an edit creates have no parasitics in this session until they
# are routed, so the edits keep to those that the extracted ones still
# describe: setup by sizing alone, and hold by delay cells on short nets. With
# repair_design and buffering the round split long wires with BUFx2 cells
# that had no wire load here, and setup fell from -50.3 to -177.6 ps once
# routed (run tile-eco-2).
global_route -start_incremental

# TAP TRIM ON THE EXTRACTED ROUTE
# The global route times the tree within some 10 to 35 ps of the extracted
# route: the taps that it balanced to 5.3 ps spread by 33.0 ps at SS once
# routed, E1 earliest by 25 ps (run tile-route-13). Each early tap now takes
# one buffer size from the trim list on the buffers that serve it alone,
# timed on the extracted parasitics, which a swap keeps. The trim follows
# the snapshot, within the incremental route, so the swapped cells count as
# edits and their nets are routed again.
report_taps routed
set balanced [built_partitions SS]
set latest [latest_taps $balanced]
foreach name $balanced {
  trim_tap $name $latest [tap_chain $name] {}
}
report_taps trimmed

# The top's scan chains end on their scan_out ports with no buffer between
# (sign-off's port_buffers row, run signoff-tile-5), so each such port gets
# one beside it.
buffer_outputs $port_buffer_cell

# Long repeater nets leave the route over the slew limit (8 pins at SS, run
# signoff-tile-17), so their drivers grow on the same wires, as in the
# partitions' round.
size_slew_drivers $tile_eco_slew_limit $tile_eco_slew_margin $tile_eco_sizing_growth 4
repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -setup_margin $setup_margin -max_passes 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# LEGALIZATION
# Cells that kept their master and place are locked, so that only the new
# and resized ones move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $cells $name] master location
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_fences
detailed_placement -max_displacement {100 100}
set reverted [revert_far_moves $cells $changed $tile_eco_max_move]
puts "tile eco: $reverted resized cells moved back to their old cell and site"
if {$reverted > 0} {
  detailed_placement -max_displacement {100 100}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells $name]} {
    $inst setPlacementStatus [lindex [dict get $cells $name] 2]
  }
}
check_placement -verbose
global_connect

# WIRES
# A net loses its wires when its pin list changed or one of its cells moved
# or changed its master.
set reroute {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $reroute $name] &&
      (![dict exists $nets $name] || [dict get $nets $name] ne [pins_of $net])} {
    dict set reroute $name $net
  }
}
# The signal nets of the route stage's own markers are routed again too.
set channel [open $build_dir/5_route_drc.rpt]
set marked 0
foreach {match name} [regexp -all -inline -- {net:(\S+)} [read $channel]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute $name]} {
    dict set reroute $name $net
    incr marked
  }
}
close $channel
puts "tile eco: $marked nets with markers of the route stage"
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "tile eco: [llength $changed] cells changed, [dict size $reroute] nets to route again"

# ROUTE
# The router can stop with DRT-1231 on a pin of an untouched net that it
# tears up near the new wiring, as the engine's ECO round did. That net loses
# its wires as well, and the route starts again, at most three times.
# Each attempt runs in a session of its own on the database written here.
# Within one session the router kept what the stopped attempt had left in
# memory: the second attempt began its first pass from that attempt's 114
# markers without reading the database again, ended that pass at 11,425, and
# its last markers and 46 shorts stayed through the markers stage into the
# GDS (run tile-sizing-2, sign-off run signoff-tile-18).
# The router stops after ten passes. The markers that the route stage could
# not clear stay where they are, and every further pass only revisits them.
set eco_route_end_iter 9
# The session lays the keep-outs beside the H-tree's wide wires for the route
# (see the keep-out script) and writes the database without them.
proc route_in_session {database routed drc log} {
  global eco_route_end_iter htree_wire_spacing
  set spacing [expr {round($htree_wire_spacing * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set script [file rootname $log].tcl
  set channel [open $script w]
  puts $channel "read_db $database
set_thread_count $::env(THREADS)
source flow/pd/htree_keepout.tcl
set strips \[htree_keepouts htree {M6 M7} $spacing\]
detailed_route -output_drc $drc -verbose 1 -droute_end_iter $eco_route_end_iter
htree_keepouts_remove \$strips
write_db $routed"
  close $channel
  set failed [catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]
  set channel [open $log]
  set text [read $channel]
  close $channel
  puts $text
  return [list $failed $text]
}
set unrouted $build_dir/5_2_eco_unrouted.odb
file delete $build_dir/5_2_eco.odb
set stuck {}
for {set attempt 1} {1} {incr attempt} {
  if {$attempt > 1} {
    global_route -start_incremental
    foreach pin $stuck {
      set iterm [$block findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_2_eco_congestion.rpt
  write_db $unrouted
  lassign [route_in_session $unrouted $build_dir/5_2_eco.odb $build_dir/5_2_eco_drc.rpt \
    $build_dir/logs/5_2_eco_route.log] failed text
  if {!$failed && [file exists $build_dir/5_2_eco.odb]} {
    break
  }
  set stuck [lmap {match pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+)} $text] {set pin}]
  if {$stuck eq {} || $attempt >= 3} {
    error "tile eco: route attempt $attempt failed, see $build_dir/logs/5_2_eco_route.log"
  }
  puts "tile eco: route attempt $attempt stopped on [join $stuck {, }]"
}
file delete $unrouted

# TIMING AFTER THE ECO
set spef $build_dir/5_2_eco_after.spef
extract_in_session $build_dir/5_2_eco.odb $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
tile_eco_summary after
report_taps after
report_checks -corner SS -path_delay max -fields {fanout cap slew} -digits 1 >> $build_dir/5_2_eco.rpt
report_checks -corner FF -path_delay min -fields {fanout cap slew} -digits 1 >> $build_dir/5_2_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/5_2_eco.rpt
