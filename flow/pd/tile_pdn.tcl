source flow/platform.tcl
source flow/pd/pse_tile.cfg.tcl
source flow/pd/tile_common.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M5 straps serve only the top's own rows. M6 and M7 are kept sparse for the
# clock H-tree and the buses that cross the partitions, and M8 and M9 carry
# the mesh that the processor feeds.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 {*}[strap_args $m5_strap]
add_pdn_stripe -grid top -layer M6 {*}[strap_args $m6_strap]
add_pdn_stripe -grid top -layer M7 {*}[strap_args $m7_strap]
add_pdn_stripe -grid top -layer M8 {*}[strap_args $mesh_strap]
add_pdn_stripe -grid top -layer M9 {*}[strap_args $mesh_strap]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays break the V6 to V8 cut spacing in the kit's deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION SUPPLY PINS
# The grid's halo is the rows' halo at the partitions' sides, and 0.108 um
# less than it above and below, so that the M5 straps cross both rails of the
# first row over or under a partition. With 1.08 um all round they stopped
# short of that row, which was fed along its length from the core's west edge
# alone, and sign-off read 39.98% of static drop on VDD at the first row over
# the table (run signoff-tile-5). With the rows' 0.54 um, the straps ended on
# the row's lower rail, VSS, and gave it no via: VDD fell under 2% and VSS
# stayed at 25.4% (run signoff-tile-6).
set grid_halo_y [expr {[lindex $macro_halo 1] - 0.108}]
define_pdn_grid -name partitions -macro -cells {pse_engine pse_table} -voltage_domains CORE \
  -halo [list [lindex $macro_halo 0] $grid_halo_y [lindex $macro_halo 0] $grid_halo_y]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# The platform gives M8 and M9 no resistance, which stops the power analysis
# (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# FEED POINTS
# The processor feeds each rail on its M9 straps at points source_pitch um
# apart in both directions, and the mesh is laid so that those points are
# where the rail's own M9 and M8 straps cross, over the via stack. Points
# set at whole multiples of 40 um along each strap fell up to 32 um from
# the nearest crossing, and the current then ran that far along a 1.6 um
# M9 strap of 0.25 ohm/um: with the partitions' power spread over their
# area, the drop was 5.36% with those points and 1.80% with these (an
# exploration on the grid of tile-north-5, run ir-explore-1). The points
# are written for the sign-off configuration, whose copy must match them.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set sources [open $build_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set points {}
  foreach vertical [strap_boxes $net M9] {
    lassign $vertical vx0 vy0 vx1 vy1
    set x [expr {($vx0 + $vx1) / 2}]
    foreach horizontal [strap_boxes $net M8] {
      lassign $horizontal hx0 hy0 hx1 hy1
      set y [expr {($hy0 + $hy1) / 2}]
      if {$x >= $hx0 && $x <= $hx1 && $y >= $vy0 && $y <= $vy1} {
        lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 4 "no crossing of M9 and M8 straps on $net_name"
  }
  # Every crossing lies on the source_pitch lattice of the first one.
  lassign [lindex $points 0] x0 y0
  foreach point $points {
    lassign $point x y
    foreach offset [list [expr {$x - $x0}] [expr {$y - $y0}]] {
      if {abs($offset / $source_pitch - round($offset / $source_pitch)) > 1e-6} {
        utl::error FLW 5 "feed point $x $y on $net_name is off the $source_pitch um lattice"
      }
    }
  }
  set points [lmap point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    format {["M9", %.3f, %.3f]} {*}$point
  }]
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "feed points: [llength $points] on $net_name"
}
close $sources

write_db $build_dir/2_pdn.odb
