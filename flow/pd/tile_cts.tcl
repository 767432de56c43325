source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/4_1_htree.odb
read_tile_corners

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_max_transition $max_slew [current_design]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $leaf_estimate_layer
set_dont_use $dont_use_cells
unset_dont_use $scan_flops
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# A pad buffer in front of one input pin, placed beside the pin's cell.
proc pad_pin {iterm master name} {
  set block [ord::get_db_block]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [[$iterm getInst] getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $delayed
  $iterm connect $delayed
  return $pad
}

# Pads in front of a pin until the mean of its registers comes within one
# pad of the target, never past it. One pad more then takes the mean past
# the target by less than a pad, and as many pads as close that take the
# faster fine size, from the delay that the first swap saves. Rounding to
# the nearest pad left the leaves' means up to 20 ps after the target (run
# tile-keepout-2). The count for each round comes from the pad delay
# measured in the round before, since a full timing update per pad takes
# seconds. A swap drops the parasitics of the cell's nets, so they are
# estimated again before every reading.
proc sink_mean {sinks} {
  estimate_parasitics -placement
  return [mean [lmap name $sinks {get_property [get_pins $name/CLK] arrival_max_rise}]]
}

proc pad_to_target {iterm sinks target prefix} {
  global leaf_pad_buffer leaf_pad_delay leaf_fine_buffer
  set pad_delay $leaf_pad_delay
  set pads {}
  set mean [sink_mean $sinks]
  for {set round 0} {$round < 4} {incr round} {
    # The first count allows for pads up to a fifth slower than the guess.
    set guess [expr {$round == 0 ? 1.2 * $pad_delay : $pad_delay}]
    set count [expr {int(floor(($target - $mean) / $guess))}]
    if {$count <= 0} {
      break
    }
    for {set index 0} {$index < $count} {incr index} {
      set pad [pad_pin $iterm $leaf_pad_buffer ${prefix}_[llength $pads]]
      set iterm [$pad findITerm A]
      lappend pads $pad
    }
    set before $mean
    set mean [sink_mean $sinks]
    set pad_delay [expr {max(5.0, ($mean - $before) / $count)}]
  }
  if {[llength $pads] == 0} {
    return 0
  }

  set early [expr {$target - $mean}]
  set fine [[ord::get_db] findMaster $leaf_fine_buffer]
  set first [lindex $pads end]
  set master [$first getMaster]
  $first swapMaster $fine
  set step [expr {$mean - [sink_mean $sinks]}]
  $first swapMaster $master
  if {$step > 0.5 && $early > $step / 2} {
    set pad [pad_pin $iterm $leaf_pad_buffer ${prefix}_[llength $pads]]
    lappend pads $pad
    set late [expr {[sink_mean $sinks] - $target}]
    set count [expr {min([llength $pads], int(round($late / $step)))}]
    foreach pad [lrange [lreverse $pads] 0 [expr {$count - 1}]] {
      $pad swapMaster $fine
    }
  }
  set mean [sink_mean $sinks]
  puts [format "  %s: %d pads, %s saves %.1f ps, mean %.1f ps for %.1f ps" $prefix [llength $pads] $leaf_fine_buffer \
    $step $mean $target]
  return [llength $pads]
}

# Register names below a clock net, through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend sinks [$inst getName]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

# LEAF TREES
# Only the top's own nets get a tree. The gated nets are listed as well, or
# their registers stay unbuffered on the gate's output.
set leaf_areas {southwest southeast east west trunk north}
set leaf_nets [list clk_leaf_gates]
lappend leaf_nets [[[$block findBTerm s_axil_aclk] getNet] getName]
set leaf_areas [lmap area $leaf_areas {expr {[$block findInst htree_leaf_$area] eq "NULL" ? [continue] : $area}}]
foreach area $leaf_areas {
  lappend leaf_nets clk_leaf_$area
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf $leaf_buffer -buf_list $leaf_buffer \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# FAR SINKS
# A register more than leaf_reach um from its leaf buffer moves to the
# nearest leaf buffer of the same tree, which stands at the same depth. The
# tree builder hung three engine_pkt registers at x = 195 um on a leaf
# buffer at x = 84 um, and they had 107.9 ps of clock slew at TT (run
# signoff-tile-22). Bounding the clusters (12 sinks, 40 um) kept one of them
# there and took 46 pins over 60 ps at TT on the global route, against 17
# (run topclk-6).
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName]  -> tree]} {
    dict lappend leaf_buffers $tree $inst
  }
}
set moved 0
set reach [ord::microns_to_dbu $leaf_reach]
dict for {tree buffers} $leaf_buffers {
  foreach buffer $buffers {
    lassign [inst_centre $buffer] bx by
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] sx sy
      if {abs($sx - $bx) + abs($sy - $by) <= $reach} {
        continue
      }
      set nearest $buffer
      set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
      foreach other $buffers {
        lassign [inst_centre $other] ox oy
        if {abs($sx - $ox) + abs($sy - $oy) < $distance} {
          set nearest $other
          set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        }
      }
      if {$nearest ne $buffer} {
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr moved
      }
    }
  }
}
puts "far sinks: $moved registers moved to a nearer leaf buffer"
check_htree
estimate_parasitics -placement

# LEAF DELAY
# The top's registers trade data with the partitions' registers, so the mean
# arrival of each leaf at SS is brought to the partitions' mean flop arrival,
# which is the tap arrival plus the partition's own latency. A partition
# whose view has no tree yet is left out of the mean, because the table's
# tree is built to match the engine's.
# The taps are timed with the H-tree's own wire figures, since the M5
# estimate of the leaves reads the H-tree's wide wires slow, by 56 ps on
# the partitions' flop mean (run topclk-1). A leaf whose source hangs on an
# H-tree branch is aimed later by what the M5 estimate adds on its way to
# the leaf buffer. Leaves, gates and the configuration clock are then all
# moved by leaf_target_offset, for the estimates' error at global route.
proc source_arrivals {areas} {
  set arrivals {}
  foreach area $areas {
    dict set arrivals $area [get_property [get_pins htree_leaf_$area/A] arrival_max_rise]
  }
  return $arrivals
}
set_wire_rc -clock -resistance $htree_wire_resistance -capacitance $htree_wire_capacitance
estimate_parasitics -placement
set partition_arrivals {}
foreach name [built_partitions SS] {
  lappend partition_arrivals [expr {[get_property [get_pins $name/clk] arrival_max_rise] + [partition_latency $name SS]}]
}
if {[llength $partition_arrivals] == 0} {
  foreach name [concat $table_instance $engine_instances] {
    lappend partition_arrivals [get_property [get_pins $name/clk] arrival_max_rise]
  }
}
set partition_mean [mean $partition_arrivals]
set leaf_target [expr {$partition_mean + $leaf_target_offset}]
set htree_sources [source_arrivals $leaf_areas]
set_wire_rc -clock -layer $leaf_estimate_layer
estimate_parasitics -placement
set leaf_sources [source_arrivals $leaf_areas]
set leaf_targets [dict map {area arrival} $leaf_sources {expr {$leaf_target + $arrival - [dict get $htree_sources $area]}}]

proc leaf_arrivals {area} {
  set net [[[[ord::get_db_block] findInst htree_leaf_$area] findITerm Y] getNet]
  return [lmap name [clock_sinks $net] {get_property [get_pins $name/CLK] arrival_max_rise}]
}

foreach area $leaf_areas {
  set leaf [[ord::get_db_block] findInst htree_leaf_$area]
  set sinks [clock_sinks [[$leaf findITerm Y] getNet]]
  set pads [pad_to_target [$leaf findITerm A] $sinks [dict get $leaf_targets $area] leaf_pad_$area]
  set arrivals [leaf_arrivals $area]
  puts [format "leaf %s: %d pads, %d registers, mean %.1f min %.1f max %.1f ps for a target of %.1f ps (partition flop mean %.1f ps)" \
    $area $pads [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [dict get $leaf_targets $area] $partition_mean]
}

# GATED BRANCHES
# Each clock gate gets its own pads, so that its registers meet the same mean.
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  set pads [pad_to_target [$inst findITerm CLK] $sinks $leaf_target gate_pad_$gated]
  set arrivals [lmap name $sinks {get_property [get_pins $name/CLK] arrival_max_rise}]
  puts [format "gate %s: %d pads, %d registers, mean %.1f min %.1f max %.1f ps" [$inst getName] $pads \
    [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  incr gated
}

# CONFIGURATION CLOCK
# s_axil_aclk is delayed to the same target as the clk leaves, the
# partitions' mean flop arrival. The clk registers that cross with it then
# sit there too, and its port registers count from the same mean.
set config_registers [all_registers -clock s_axil_aclk -edge_triggered]
set config_sinks [lmap cell $config_registers {get_full_name $cell}]
set config_root [lindex [[[$block findBTerm s_axil_aclk] getNet] getITerms] 0]
set pads [pad_to_target $config_root $config_sinks $leaf_target config_pad]
puts [format "config delay: %d pads, s_axil_aclk mean %.1f ps for a target of %.1f ps (partition flop mean %.1f ps)" $pads \
  [mean [register_arrivals s_axil_aclk arrival_max_rise]] $leaf_target $partition_mean]

join_fences
detailed_placement -max_displacement {1000 400}
check_placement

# REPAIR AFTER THE TREE
# The SDC is read again so that the port budgets count from the built tree.
# scan_en is left free, as in the later repairs, and its own paths are not
# timed here.
set ::scan_enable_free 1
read_sdc $sdc_file
set_false_path -from [get_ports scan_en]
skip_unbuilt_partitions
protect_htree
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
join_fences
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# Hold waits for the repair at global route. On placement parasitics this
# stage added about 1,700 hold cells, and the top ended above 10% of its cell
# area in hold cells; repaired at global route alone it ends below.
join_fences
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
# The combined report stopped this stage once with "invalid command name
# -violators" after its slew table (run topclk-2), so each check is reported
# on its own and a failed report is named in the log.
foreach check {-max_slew -max_capacitance -max_fanout} {
  if {[catch {report_check_types $check -violators} message]} {
    puts "note: report_check_types $check failed: $message"
  }
}
write_db $build_dir/4_cts.odb
