# DRIVER SIZING
# The sizing-only ECO round repairs slew, and the setup of output ports, by giving a net's driver a larger cell of
# the same function and threshold. The wires stay as they are, so that the extracted parasitics still describe
# every net, and the round's legalization moves only the cells that grew. A cell grows at most to max_growth times
# the area of the cell that the round found, which sizing_original keeps.
set ::sizing_original {}
proc original_master {driver} {
  if {![dict exists $::sizing_original $driver]} {
    dict set ::sizing_original $driver [get_property [get_cells $driver] ref_name]
  }
  return [dict get $::sizing_original $driver]
}

# The equivalence classes belong to one library at a time, and find_equiv_cells crashes on a cell of another
# library, so they are made again whenever the library changes.
set ::equiv_library {}
proc equiv_cells {lib_cell} {
  set library [get_property $lib_cell library]
  if {[get_name $library] ne $::equiv_library} {
    sta::make_equiv_cells $library
    set ::equiv_library [get_name $library]
  }
  return [sta::find_equiv_cells $lib_cell]
}

proc barred_cell {name} {
  global dont_use_cells
  set barred $dont_use_cells
  if {[info exists ::route_dont_use]} {
    lappend barred {*}$::route_dont_use
  }
  foreach pattern [concat $barred {HB* CKINV*}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Larger cells of the same function and threshold, smallest first, up to max_area.
proc larger_cells {master max_area} {
  set suffix [lindex [split $master _] end]
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set area [get_property $lib_cell area]
  set options {}
  foreach equiv [equiv_cells $lib_cell] {
    set name [get_name $equiv]
    if {[lindex [split $name _] end] ne $suffix || [barred_cell $name]} {
      continue
    }
    set equiv_area [get_property $equiv area]
    if {$equiv_area > $area && $equiv_area <= $max_area} {
      lappend options [list $name $equiv_area]
    }
  }
  return [lmap option [lsort -real -index 1 $options] {lindex $option 0}]
}

proc master_area {master} {
  return [get_property [lindex [get_lib_cells */$master] 0] area]
}

# The cell that drives the net of a pin or port, or nothing where a port, a macro or the clock tree drives it.
proc net_driver {name} {
  global block
  # Timing reports print an instance name without the escapes that the database keeps before its brackets.
  set iterm [$block findITerm $name]
  set slash [string last / $name]
  if {$iterm eq "NULL" && $slash > 0} {
    set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst_name/[string range $name [expr {$slash + 1}] end]]
  }
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "driver sizing: no pin or port $name"
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      return {}
    }
    return [$inst getName]
  }
  return {}
}

# Pins over the slew limit at a corner, read from the violator report. A report that names violations and yields
# no pin stops the round, since its format has then changed.
proc slew_violator_pins {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  if {$pins eq {} && [string match *VIOLATED* $text]} {
    error "driver sizing: no pin read from the slew report"
  }
  return $pins
}

# Each pass reads the pins over the limit less margin percent at each corner and gives each of their drivers the
# next larger cell, so that a driver grows one step a pass and only as far as its net needs.
proc size_slew_drivers {limit margin max_growth passes} {
  global block
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  set original {}
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set drivers {}
    foreach corner {SS FF} {
      foreach pin [slew_violator_pins $corner] {
        set driver [net_driver $pin]
        if {$driver ne {}} {
          dict set drivers $driver 1
        }
      }
    }
    set grown 0
    foreach driver [dict keys $drivers] {
      set master [get_property [get_cells $driver] ref_name]
      dict set original $driver 1
      set options [larger_cells $master [expr {$max_growth * [master_area [original_master $driver]]}]]
      if {$options ne {}} {
        replace_cell $driver [lindex $options 0]
        incr grown
      }
    }
    puts "slew sizing pass $pass: [dict size $drivers] drivers over [expr {100 - $margin}]% of the limit, $grown grown"
    incr resized $grown
    if {$grown == 0} {
      break
    }
  }
  set_max_transition $limit [current_design]
  puts "slew sizing: [dict size $original] drivers, $resized steps"
}

proc port_slack {port} {
  return [get_property [find_timing_paths -path_delay max -corner SS -to [get_ports $port]] slack]
}

# Each output port with setup slack under the margin at SS gets the driver cell, among the larger ones, that gives
# it the most slack, if that is more than it had.
proc size_port_drivers {margin max_growth} {
  # The paths are read before any change, since a change frees them.
  set ports {}
  foreach path [find_timing_paths -path_delay max -corner SS -to [all_outputs] -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1] {
    lappend ports [get_full_name [get_property $path endpoint]]
  }
  set sized 0
  foreach port $ports {
    set driver [net_driver $port]
    if {$driver eq {}} {
      continue
    }
    set master [get_property [get_cells $driver] ref_name]
    set best_master $master
    set best_slack [port_slack $port]
    foreach option [larger_cells $master [expr {$max_growth * [master_area [original_master $driver]]}]] {
      replace_cell $driver $option
      set slack [port_slack $port]
      if {$slack > $best_slack} {
        set best_master $option
        set best_slack $slack
      }
    }
    replace_cell $driver $best_master
    if {$best_master ne $master} {
      incr sized
      puts [format "port %s: %s %s -> %s, slack %.1f ps" $port $driver $master $best_master $best_slack]
    }
  }
  puts "port drivers sized: $sized of [llength $ports] ports under the margin"
}

# A grown cell that legalization took more than max_move um away gets its old cell and site back, since the wires
# that follow such a move cost more than the size gains: larger cells in the table's pin channels went up to 48 um
# away and setup fell from -84.7 to -159.3 ps (run table-north-3). The cells dict holds each cell's master and
# location from before the round.
proc revert_far_moves {cells insts max_move} {
  set max_distance [expr {$max_move * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set reverted 0
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] master location
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {[[$inst getMaster] getName] ne $master && abs($x1 - $x0) + abs($y1 - $y0) > $max_distance} {
      replace_cell $name $master
      $inst setLocation $x0 $y0
      incr reverted
    }
  }
  return $reverted
}
