source flow/pd/setup.tcl

# Each round runs in a session of its own, named by ECO_ROUND, and starts the next one when it ends.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input_db [expr {$round == 1 ? "$build_dir/5_route.odb" : "$build_dir/5_2_eco_round[expr {$round - 1}].odb"}]
read_db $input_db
set ::clock_tree_built 1
set ::scan_enable_free 1
source flow/pd/corners.tcl
source flow/pd/port_buffers.tcl
source flow/pd/driver_sizing.tcl
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {name value} {eco_rounds 1 eco_setup_margin 10 eco_hold_margin 10 eco_buffer_cell BUFx2_ASAP7_75t_L
  eco_macro_moves {} eco_reroute_pins {} eco_sizing_only 0 eco_route_end_iter 64 eco_padding 0
  eco_reroute_marked 1 eco_setup_options {} eco_port_sizing 0 eco_slew_sizing 0 eco_slew_limit 320 eco_slew_margin 10
  eco_sizing_growth 4 eco_max_move 10 eco_hold_to_loads 0 eco_defer_hold 0} {
  if {![info exists $name]} {
    set $name $value
  }
}

# EXTRACTED TIMING
# extract_parasitics rewrites the wires of the database it runs on and drops the router's patches (51,323 on the
# engine), which the router then reads as markers. Each database is therefore extracted in a session of its own.
# The port budgets count from the mean clock arrival, which the SDC takes when it is read, so it is read again
# once the SPEF is in. Read before, the inputs were timed 10 ps early at SS.
proc extracted_timing {database spef} {
  global platform_dir
  exec openroad -no_init -no_splash << "read_db $database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
" >@ stdout 2>@ stderr
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
  set_false_path -from [get_ports scan_en]
}

proc count_violators {check corner} {
  sta::redirect_string_begin
  report_check_types $check -violators -corner $corner
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc count_failing {delay corner} {
  return [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
}

proc drc_count {file} {
  if {![file exists $file]} {
    return n/a
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

proc eco_summary {tag drc_file} {
  global build_dir
  set line [format "eco %-8s setup_SS %6.1f ps tns_SS %8.1f ps setup_fails %3d hold_FF %6.1f ps hold_fails %3d" \
    $tag [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [count_failing max SS] [expr {[sta::worst_slack_cmd min] * 1e12}] [count_failing min FF]]
  append line [format " slew_SS %3d slew_FF %3d cap_SS %3d drc %s" [count_violators -max_slew SS] \
    [count_violators -max_slew FF] [count_violators -max_capacitance SS] [drc_count $drc_file]]
  puts $line
  set report [open $build_dir/5_2_eco.rpt a]
  puts $report $line
  close $report
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# NETLIST SNAPSHOT
# Cells that keep their master and place are locked while the new ones are legalized, and every net whose pins
# changed or moved loses its wires.
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc changed_cells {cells} {
  global block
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
    }
  }
  return $changed
}

# HOLD CELLS ON SETUP PATHS
# Input paths carry the delay cells that the SDC's 30 ps hold margin asked for, and at SS these can cost more
# than the setup margin. Such a cell takes the fastest of a plain buffer and the smaller delay cells that keeps
# the hold slack through its output above the hold margin, and stays as it was if none does. Removing the cell
# would save more, but remove_buffers on a routed net stops the incremental global route (GRT-0703).
proc trim_hold_cells {setup_margin hold_margin buffer_cell} {
  set chains {}
  foreach path [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin -group_path_count 10000 \
    -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match HB* [get_property $cell ref_name]]} {
        set cells [linsert $cells 0 [get_full_name $cell]]
      }
    }
    if {$cells ne {}} {
      lappend chains $cells
    }
  }

  set swapped 0
  foreach cells $chains {
    foreach name $cells {
      set remaining {}
      foreach cell $cells {
        if {[string match HB* [get_property [get_cells $cell] ref_name]]} {
          lappend remaining $cell
        }
      }
      if {$remaining eq {} || [get_property [get_pins [lindex $remaining 0]/Y] slack_max] >= $setup_margin} {
        break
      }
      if {$name ni $remaining} {
        continue
      }
      set original [get_property [get_cells $name] ref_name]
      regexp {^HB(\d)xp67_(.*)$} $original -> size suffix
      set candidates [list $buffer_cell]
      for {set smaller 1} {$smaller < $size} {incr smaller} {
        lappend candidates HB${smaller}xp67_$suffix
      }
      set kept {}
      foreach candidate $candidates {
        replace_cell $name $candidate
        if {[get_property [get_pins $name/Y] slack_min] >= $hold_margin} {
          set kept $candidate
          break
        }
      }
      if {$kept eq {}} {
        replace_cell $name $original
      } else {
        incr swapped
      }
    }
  }
  puts "hold cells swapped on setup paths: $swapped"
}

# HOLD CELLS BESIDE THEIR LOADS
# The hold repair reads no parasitics for the wires that it makes. On the table it put a delay cell on req_valid[3]
# halfway along the 100 um wire from the input buffer to its loads, where the cell drove 14 fF with 242 ps of delay
# at SS and the path missed setup by 247 ps (runs table-sizing-2 and signoff-table-15). With eco_hold_to_loads set,
# each delay cell that the round added and whose loads' centre lies more than that many um away moves to that
# centre before legalization, so that the old driver keeps the long wire and the cell drives a short one.
proc hold_cells_to_loads {cells max_distance} {
  global block dbu
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$load getName] eq [$inst getName]} {
        continue
      }
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$loads == 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / $loads - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$sum_y / $loads - ([$box yMax] - [$box yMin]) / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > $max_distance * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "hold cells moved to their loads: $moved"
}

# MACRO MOVES
# A macro moves with the supply vias that join its pins to the grid above it, so that no via is lost.
proc move_macro {name dx dy} {
  global block dbu
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no macro $name"
  }
  set dx [expr {round($dx * $dbu)}]
  set dy [expr {round($dy * $dbu)}]
  set box [$inst getBBox]
  set moved 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set center [$sbox getViaXY]
        lassign $center x y
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $shape
        incr moved
      }
    }
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
  $inst setPlacementStatus $status
  puts "moved $name by $dx $dy dbu with $moved supply vias"
}

# MARKED NETS
# Nets that the router left with a marker are routed again from scratch.
proc marked_nets {file} {
  global block
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set channel [open $file]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  close $channel
  return $nets
}

# ROUTE SESSIONS
# The router runs in a session of its own on a database written for it. Within one session a second attempt kept
# what the stopped first attempt had left in memory, and began from 11,425 markers where the first had ended at 114
# (top, run tile-sizing-2).
proc route_in_session {database routed drc log} {
  global eco_route_end_iter min_routing_layer max_routing_layer
  set script [file rootname $log].tcl
  set channel [open $script w]
  puts $channel "read_db $database
set_thread_count $::env(THREADS)
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}
source flow/pd/sram_access.tcl
set keepouts \[sram_access_keepouts\]
detailed_route -output_drc $drc -verbose 1 -droute_end_iter $eco_route_end_iter
sram_access_clear \$keepouts
write_db $routed"
  close $channel
  set failed [catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]
  set channel [open $log]
  set text [read $channel]
  close $channel
  puts $text
  return [list $failed $text]
}

# ROUND
if {$round == 1} {
  file delete $build_dir/5_2_eco.rpt
  set drc_file $build_dir/5_route_drc.rpt
} else {
  set drc_file $build_dir/5_2_eco_drc.rpt
}
global_routing_layers
extracted_timing $input_db $build_dir/5_2_eco.spef
if {$round == 1} {
  eco_summary before $drc_file
}

lassign [snapshot] cells nets
# With eco_reroute_marked cleared, the nets of the route stage's markers keep their wires.
set marked [expr {$eco_reroute_marked ? [marked_nets $drc_file] : {}}]
global_route -start_incremental

# EDITS
if {$round == 1} {
  foreach move $eco_macro_moves {
    move_macro {*}$move
  }
}
# A level with eco_sizing_only set keeps to the edits that the extracted parasitics still describe, as the
# top's round does: port buffers beside their ports, setup by sizing alone and hold by delay cells. Buffers
# that repair_design and repair_timing put on long wires have no parasitics in this session until they are
# routed, and a full round rerouted 924 nets of the engine and stalled (run clean-engine-eco-2).
trim_hold_cells $eco_setup_margin $eco_hold_margin $eco_buffer_cell
set port_buffers 0
if {$eco_sizing_only} {
  incr port_buffers [buffer_inputs $eco_buffer_cell]
  incr port_buffers [buffer_outputs $eco_buffer_cell]
  # With eco_port_sizing and eco_slew_sizing set, the drivers of outputs under the setup margin and of nets over
  # the slew limit less eco_slew_margin percent (the libraries' 320 ps, which sign-off applies) grow, since the
  # round buffers no long wire.
  if {$eco_port_sizing} {
    size_port_drivers $eco_setup_margin $eco_sizing_growth
  }
  if {$eco_slew_sizing} {
    size_slew_drivers $eco_slew_limit $eco_slew_margin $eco_sizing_growth 4
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal {*}$eco_setup_options
} else {
  repair_design -slew_margin 10 -cap_margin 10
  incr port_buffers [buffer_inputs $eco_buffer_cell]
  incr port_buffers [buffer_outputs $eco_buffer_cell]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}
# With eco_defer_hold set, a round that adds port buffers leaves hold to the next round. The new buffers' nets
# have no parasitics until they are routed, and the hold repair read them as wire load models: on the table it
# found 83 endpoints where the extracted route had 13, and its delay cell on req_valid[3] had 143 ps of hold
# slack at FF in sign-off while it cost 218 ps of setup at SS (run signoff-table-18).
if {$eco_defer_hold && $port_buffers > 0 && $round < $eco_rounds} {
  puts "round $round: $port_buffers port buffers added, hold repair left to the next round"
} else {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 25
  set_dont_use {HB*xp67_ASAP7_75t_L}
  if {$eco_hold_to_loads > 0} {
    hold_cells_to_loads $cells $eco_hold_to_loads
  }
}

# LEGALIZE
set changed {}
foreach inst [changed_cells $cells] {
  dict set changed [$inst getName] $inst
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
# With eco_padding set, a cell that the round adds or resizes keeps that many sites free on each side. A new
# cell abutted to a flop took the last access point of its SI or SE pin, the router stopped on DRT-1231, and
# the second attempt began from several thousand markers instead of some 500 (runs eco-engine-3, eco-table-3).
set padded [get_cells -quiet [dict keys $changed]]
set_placement_padding -instances $padded -left $eco_padding -right $eco_padding
detailed_placement -max_displacement {100 100}
set reverted [revert_far_moves $cells [changed_cells $cells] $eco_max_move]
puts "resized cells moved back to their old cell and site: $reverted"
if {$reverted > 0} {
  detailed_placement -max_displacement {100 100}
}
set_placement_padding -instances $padded -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells $name]} {
    $inst setPlacementStatus [lindex [dict get $cells $name] 2]
  }
}
check_placement -verbose
global_connect

# WIRES
set reroute {}
foreach name $marked {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set reroute $name $net
  }
}
foreach inst [changed_cells $cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $reroute $name]} {
    continue
  }
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "round $round: [dict size $changed] cells changed, [dict size $reroute] nets to route again"

# ROUTE
# The router can stop with DRT-1231 on a pin of an untouched net that it tears up near the new wiring. That
# net loses its wires and gets a guide of its own, and the route starts again in a new session.
set drc_file $build_dir/5_2_eco_drc.rpt
set unrouted $build_dir/5_2_eco_unrouted.odb
set routed $build_dir/5_2_eco_round$round.odb
file delete $routed
set stuck $eco_reroute_pins
for {set attempt 1} {1} {incr attempt} {
  if {$attempt > 1} {
    global_route -start_incremental
  }
  foreach pin $stuck {
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute [$net getName] $net
  }
  if {$eco_sizing_only} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_2_eco_congestion.rpt
  } else {
    global_route -end_incremental -congestion_report_file $build_dir/5_2_eco_congestion.rpt
  }
  check_shadow_guides
  write_db $unrouted
  lassign [route_in_session $unrouted $routed $drc_file $build_dir/logs/5_2_eco_route$round.log] failed text
  if {!$failed && [file exists $routed]} {
    break
  }
  set stuck [lmap {match pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+)} $text] {set pin}]
  if {$stuck eq {} || $attempt >= 3} {
    error "eco: route attempt $attempt of round $round failed, see $build_dir/logs/5_2_eco_route$round.log"
  }
  puts "route attempt $attempt stopped on [join $stuck {, }]"
}
file delete $unrouted
extracted_timing $routed $build_dir/5_2_eco.spef
eco_summary round$round $drc_file

# NEXT ROUND
if {$round < $eco_rounds} {
  exec env ECO_ROUND=[expr {$round + 1}] openroad -no_init -no_splash -exit flow/pd/eco.tcl >@ stdout 2>@ stderr
  exit
}

clock_arrivals
hold_buffer_share 5_2_eco
report_checks -corner SS -path_delay max -fields {fanout cap slew} -digits 1 >> $build_dir/5_2_eco.rpt
report_checks -corner FF -path_delay min -fields {fanout cap slew} -digits 1 >> $build_dir/5_2_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/5_2_eco.rpt
file copy -force $routed $build_dir/5_2_eco.odb
