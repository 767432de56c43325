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

proc place_buffer {name master_name x y} {
  global block row_height
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {(round($y) / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

# CHANNEL TAPS
# A level with sram_taps set to channel has its SRAM clock pins in pairs at the head of pin channels, some 80 um
# above the logic. A buffer at the head drives the two pins, which load its net with 50 fF, and a buffer at the
# foot drives the climb to it. The foot's input joins the tree net, or the clk net itself, that brings the pins
# closest to the lead at FF. The climb is wire, which does not shrink at FF as the tree's buffers do, so the lead
# is aimed at FF. A BUFx4 at the head, fed over the climb from the tree, led by -10.1 to 36.4 ps at FF once routed
# (run final-table). A branch of its own from the clk pin ran its trunk through the crossbar's tracks under the
# SRAM row, where the router took 230 um of wire for 103 um of distance (run eco-table-4).
set channel_taps [expr {[info exists sram_taps] && $sram_taps eq "channel"}]
proc tap_sources {target} {
  global block dbu
  set sources {}
  set clock_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  lappend sources [list [$port_box xMin] [$port_box yMin] $clock_net 0.0]
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL" ||
        [[$output getNet] getSigType] ne "CLOCK" || ![string match BUF* [[$inst getMaster] getName]] ||
        [string match sram_clock_* [$inst getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
    if {$arrival > $target} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend sources [list $x $y [$output getNet] $arrival]
  }
  return $sources
}

if {$channel_taps} {
  set pins {}
  set sram_bottom 1e12
  foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x $pin_y $sram]
    set sram_bottom [expr {min($sram_bottom, [[$sram getBBox] yMin])}]
  }
  set channel_index 0
  foreach {west east} [lsort -integer -index 0 $pins] {
    set channel_x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
    set head [place_buffer sram_clock_head_$channel_index $sram_head_buffer $channel_x \
      [expr {[lindex $west 1] - $row_height}]]
    set foot [place_buffer sram_clock_foot_$channel_index $sram_foot_buffer $channel_x [expr {$sram_bottom + $row_height}]]
    set sram_net [odb::dbNet_create $block sram_clock_$channel_index]
    $sram_net setSigType CLOCK
    set climb_net [odb::dbNet_create $block sram_clock_climb_$channel_index]
    $climb_net setSigType CLOCK
    [$head findITerm Y] connect $sram_net
    [$head findITerm A] connect $climb_net
    [$foot findITerm Y] connect $climb_net
    set pin_names {}
    foreach pin [list $west $east] {
      [[lindex $pin 2] findITerm clk] connect $sram_net
      lappend pin_names [[lindex $pin 2] getName]/clk
    }
    set foot_input [$foot findITerm A]
    lassign [$foot getLocation] foot_x foot_y

    estimate_parasitics -placement
    set arrivals [clock_arrivals]
    set flop_max [dict get $arrivals SS flop_max]
    # The nearest nets, and the earliest ones wherever they are, since the far channels need the root.
    set candidates {}
    foreach source [tap_sources [expr {[dict get $arrivals FF flop_mean] - $sram_lead_ff}]] {
      lassign $source x y net arrival
      lappend candidates [list [expr {(abs($x - $foot_x) + abs($y - $foot_y)) / double($dbu)}] $net $arrival]
    }
    set nets [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 19] {lindex $candidate 1}]
    foreach candidate [lrange [lsort -real -index 2 $candidates] 0 5] {
      if {[lindex $candidate 1] ni $nets} {
        lappend nets [lindex $candidate 1]
      }
    }

    set best_cost 1e9
    set best_net {}
    foreach net $nets {
      $foot_input connect $net
      estimate_parasitics -placement
      set trial [clock_arrivals]
      set sram_arrival [tcl::mathfunc::max {*}[lmap name $pin_names {get_property [get_pins $name] arrival_min_rise}]]
      set cost [expr {abs($sram_arrival - ([dict get $trial FF flop_mean] - $sram_lead_ff)) +
        2.0 * max(0.0, [dict get $trial SS flop_max] - $flop_max)}]
      $foot_input disconnect
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_net $net
      }
    }
    if {$best_net eq {}} {
      error "SRAM tap $channel_index: no clock net early enough"
    }
    $foot_input connect $best_net
    puts "channel $channel_index: [join $pin_names { and }] hung on [$best_net getName], cost [format %.1f $best_cost] ps"
    incr channel_index
  }
  estimate_parasitics -placement
}

# SRAM TAPS
# Otherwise each SRAM gets a buffer of its own beside its clock pin, fed from the tree net that brings the pin
# closest to the lead. The wire to the tap loads its net, so candidate nets are tried one by one and timed, and any
# delay they add to the flops counts against them twice.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_index 0
if {!$channel_taps} {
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
  if {[info exists insertion_offset]} {
    set match_mean [expr {$match_mean + $insertion_offset}]
  }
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

global_connect
estimate_parasitics -placement
clock_arrivals

# LEGALIZE
detailed_placement -max_displacement {100 100}
check_placement -verbose
report_stage 4_1_cts
report_clock_latency -clock clk >> $build_dir/4_1_cts.rpt

write_db $build_dir/4_1_cts.odb
