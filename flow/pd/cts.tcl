source flow/pd/setup.tcl
read_db $build_dir/3_scan.odb
source flow/pd/corners.tcl
source flow/pd/report.tcl

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and balances it apart from the registers. The SRAM clock
# pins are taken off before the tree is built and hung on an upstream net of the register tree afterwards.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    lappend srams $inst
  }
}

# TREE
clock_tree_synthesis -sink_clustering_enable -balance_levels -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SRAM LEAD
# The SRAM clock pins are set 100 ps ahead of the flop mean at SS unless the level sets its own lead, which meets
# most of the SRAM input hold of 50 ps at FF by skew.
if {[info exists ::env(SRAM_LEAD_PS)]} {
  set sram_lead $::env(SRAM_LEAD_PS)
} elseif {![info exists sram_lead]} {
  set sram_lead 100
}

# SRAM BRANCH
# A level with sram_clock_branch set clocks its SRAMs from a branch of their own, which leaves the clk pin beside
# the register tree, runs under the SRAM row to each pin channel and climbs it to the pair of clock pins at its
# top. Those pins stand some 85 um above the nearest register net. On a tap, that wire set most of the lead, and
# wire delay does not scale with the corner as the buffers do, so a lead of about 70 ps at SS fell under 30 ps at
# FF. On the branch, buffers set most of the delay. The center and the top of each channel drive long wires or
# two SRAM clock pins and get BUFx16f, which still fits a channel row segment beside its end caps.
set sram_branch [expr {[info exists sram_clock_branch] && $sram_clock_branch}]
proc branch_buffer {name x y input {master_name BUFx12_ASAP7_75t_L}} {
  global block row_height
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {round($x) - [$master getWidth] / 2}]
  $inst setLocation $left [expr {(round($y) / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

if {$sram_branch} {
  set pins {}
  set sram_bottom 1e12
  foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x $pin_y $sram]
    set sram_bottom [expr {min($sram_bottom, [[$sram getBBox] yMin])}]
  }
  set pins [lsort -integer -index 0 $pins]
  set channels {}
  foreach {west east} $pins {
    lappend channels [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] [lindex $west 1] \
      [list [lindex $west 2] [lindex $east 2]]]
  }

  # TRUNK
  set clock_port [$block findBTerm clk]
  set port_box [[lindex [$clock_port getBPins] 0] getBBox]
  set trunk_y [expr {$sram_bottom - 2 * $row_height}]
  set half [expr {[llength $channels] / 2}]
  set halves [list [lrange $channels 0 [expr {$half - 1}]] [lrange $channels $half end]]
  set head_net [branch_buffer sram_clock_head [$port_box xMin] [expr {[$port_box yMax] + 4 * $row_height}] \
    [$clock_port getNet]]
  set center_x [expr {([lindex $channels 0 0] + [lindex $channels end 0]) / 2}]
  set center_net [branch_buffer sram_clock_center $center_x $trunk_y $head_net BUFx16f_ASAP7_75t_L]
  set branch_center [$block findInst sram_clock_center]

  # CHANNELS
  set channel_index 0
  foreach side {west east} group $halves {
    set side_x 0.0
    foreach channel $group {
      set side_x [expr {$side_x + [lindex $channel 0] / double([llength $group])}]
    }
    set side_net [branch_buffer sram_clock_$side $side_x $trunk_y $center_net]
    foreach channel $group {
      lassign $channel channel_x pin_y pair
      set net [branch_buffer sram_clock_bottom_$channel_index $channel_x [expr {$sram_bottom + $row_height}] $side_net]
      set net [branch_buffer sram_clock_top_$channel_index $channel_x [expr {$pin_y - $row_height}] $net \
        BUFx16f_ASAP7_75t_L]
      foreach sram $pair {
        [$sram findITerm clk] connect $net
      }
      incr channel_index
    }
  }
  estimate_parasitics -placement
}

# SRAM TAPS
# Otherwise each SRAM gets a buffer of its own beside its clock pin, fed from the tree net that brings the pin
# closest to the lead. The wire to the tap loads its net, so candidate nets are tried one by one and timed, and any
# delay they add to the flops counts against them twice.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_index 0
if {!$sram_branch} {
  foreach sram $srams {
    set arrivals [clock_arrivals]
    set flop_max [dict get $arrivals SS flop_max]
    set target [expr {[dict get $arrivals SS flop_mean] - $sram_lead}]
    set clock_pin [$sram findITerm clk]
    set pin_name [$sram getName]/clk
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_index]
    set buffer_x [expr {[[$sram getBBox] xMin] - round(($macro_halo + 2.0) * $dbu) - [$buffer_master getWidth]}]
    set buffer_y [expr {($pin_y / $row_height) * $row_height}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    set buffer_input [$buffer findITerm A]

    set candidates {}
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$inst eq $buffer || [[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL" ||
          [[$output getNet] getSigType] ne "CLOCK" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      if {$arrival < $target - 140 || $arrival > $target - 20} {
        continue
      }
      lappend candidates [list $distance [$output getNet]]
    }

    set best_cost 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 24] {
      set net [lindex $candidate 1]
      $buffer_input connect $net
      estimate_parasitics -placement
      set trial [clock_arrivals]
      set sram_arrival [get_property [get_pins $pin_name] arrival_max_rise]
      set cost [expr {abs($sram_arrival - ([dict get $trial SS flop_mean] - $sram_lead)) +
        2.0 * max(0.0, [dict get $trial SS flop_max] - $flop_max)}]
      $buffer_input disconnect
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_net $net
      }
    }
    $buffer_input connect $best_net
    puts "$pin_name hung on [$best_net getName] through [$buffer getName], cost [format %.1f $best_cost] ps"
    incr sram_index
  }
}

# INSERTION DELAY
# The top balances the taps of both partitions, so a level other than the engine matches the engine's mean flop
# arrival at SS with a chain of root buffers beside its clk pin. The chain goes in after the SRAM taps, which
# load the tree and add to the flop arrival.
set match_file build/pse_engine/4_cts.clock
if {$level ne "pse_engine" && [file exists $match_file]} {
  set channel [open $match_file]
  set match_mean [string trim [read $channel]]
  close $channel
  set root_net [[$block findBTerm clk] getNet]
  set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set root_index 0
  while {[dict get [clock_arrivals] SS flop_mean] < $match_mean - 10 && $root_index < 12} {
    set root_buffer [odb::dbInst_create $block $root_master clock_root_buffer_$root_index]
    $root_buffer setLocation [$root_box xMin] [expr {[$root_box yMax] + 2 * $row_height}]
    $root_buffer setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block clock_root_$root_index]
    $delayed_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      set load_inst [$iterm getInst]
      set load_pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load_inst findITerm $load_pin] connect $delayed_net
    }
    [$root_buffer findITerm A] connect $root_net
    [$root_buffer findITerm Y] connect $delayed_net
    estimate_parasitics -placement
    incr root_index
  }
  puts "clock root: $root_index buffers added to meet the engine's mean of $match_mean ps"
}

# SRAM BRANCH DELAY
# The branch leaves the clk pin ahead of the root chain, which only the register tree needs, and buffers go in
# ahead of its center until the latest SRAM pin leads the flop mean by no more than the target at SS.
proc sram_branch_lead {} {
  set arrivals [clock_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values [dict get $arrivals SS sram]]]
  return [expr {[dict get $arrivals SS flop_mean] - $latest}]
}

if {$sram_branch} {
  set head_input [[$block findInst sram_clock_head] findITerm A]
  $head_input disconnect
  $head_input connect [$clock_port getNet]
  estimate_parasitics -placement
  set pad_index 0
  set step 25.0
  set lead [sram_branch_lead]
  while {$lead - $sram_lead > $step / 2 && $pad_index < 16} {
    set center_input [$branch_center findITerm A]
    set feed [$center_input getNet]
    $center_input disconnect
    $center_input connect [branch_buffer sram_clock_pad_$pad_index [$port_box xMin] \
      [expr {[$port_box yMax] + 4 * $row_height}] $feed BUFx4_ASAP7_75t_L]
    estimate_parasitics -placement
    set previous $lead
    set lead [sram_branch_lead]
    set step [expr {max(5.0, $previous - $lead)}]
    incr pad_index
  }
  puts [format "SRAM branch: %d pad buffers, latest SRAM %.1f ps ahead of the flop mean at SS" $pad_index $lead]
}
global_connect
estimate_parasitics -placement
clock_arrivals

# LEGALIZE
detailed_placement -max_displacement {100 100}
check_placement -verbose
report_stage 4_1_cts
report_clock_latency -clock clk >> $build_dir/4_1_cts.rpt

write_db $build_dir/4_1_cts.odb
