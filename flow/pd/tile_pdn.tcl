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
# The processor feeds each rail on the M9 straps every source_pitch um in
# both directions. The points are written for the sign-off configuration.
set sources [open $build_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [expr {ceil([ord::dbu_to_microns [$box yMin]] / $source_pitch) * $source_pitch}]
      while {$y <= [ord::dbu_to_microns [$box yMax]]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
        set y [expr {$y + $source_pitch}]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 4 "no M9 strap on $net_name"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "feed points: [llength $points] on $net_name"
}
close $sources

write_db $build_dir/2_pdn.odb
