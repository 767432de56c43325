# KEEP-OUTS BESIDE THE H-TREE'S WIDE WIRES
# A router session that reads the H-tree's wires from the database keeps the
# other nets only the minimum spacing from them: after the ECO round's route,
# net4036 ran 64 um along the north trunk on M6 and _0212_ beside it on M6
# and M7, 32 nm from the 160 nm wire, where the layers' spacing table asks
# 72 nm for wires over 33 nm wide (run tile-eco-fresh-1, its sign-off
# routing check). The route stage routes the tree with the rest and left no
# such marker. So each session that routes around the tree's wires first
# lays a thin obstruction along each side of every wide segment on M6 and
# M7, from the minimum spacing to the wide spacing less the minimum, takes
# them out again after the route, and writes the database without them.

# Layer of the other end of a via, seen from the layer that the path is on.
proc keepout_via_layer {via layer} {
  set bottom [$via getBottomLayer]
  if {[$bottom getName] eq [$layer getName]} {
    return [$via getTopLayer]
  }
  return $bottom
}

# Wide segments of one wire on the given layers: {layer orientation xlo ylo xhi yhi} each.
proc keepout_wide_segments {wire layers} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [keepout_via_layer [$decoder getVia] $layer]
      set width [$layer getWidth]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [keepout_via_layer [$decoder getTechVia] $layer]
      set width [$layer getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$previous ne {} && [$layer getName] in $layers && $width > [$layer getWidth]} {
        lassign $previous x0 y0 extension0
        set half [expr {$width / 2}]
        if {$y0 == $y} {
          lappend segments [list $layer horizontal [expr {min($x0, $x) - $extension0}] [expr {$y - $half}] \
            [expr {max($x0, $x) + $extension}] [expr {$y + $half}]]
        } elseif {$x0 == $x} {
          lappend segments [list $layer vertical [expr {$x - $half}] [expr {min($y0, $y) - $extension0}] \
            [expr {$x + $half}] [expr {max($y0, $y) + $extension}]]
        }
      }
      set previous [list $x $y $extension]
    }
  }
  return $segments
}

# Lays the strips and returns them. A strip runs along each side of a wide
# segment, parallel to it, from the minimum spacing to the wide spacing less the
# minimum, so that a wire at the minimum spacing from the strip keeps the
# wide spacing from the segment.
proc htree_keepouts {rule_name layers wide_spacing} {
  set block [ord::get_db_block]
  set strips {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name || [$net getWire] eq "NULL"} {
      continue
    }
    foreach segment [keepout_wide_segments [$net getWire] $layers] {
      lassign $segment layer orientation xlo ylo xhi yhi
      set near [$layer getSpacing]
      set far [expr {$wide_spacing - $near}]
      if {$far <= $near} {
        error "htree keep-out: wide spacing $wide_spacing leaves no strip on [$layer getName]"
      }
      if {$orientation eq "horizontal"} {
        lappend strips [odb::dbObstruction_create $block $layer $xlo [expr {$yhi + $near}] $xhi [expr {$yhi + $far}]]
        lappend strips [odb::dbObstruction_create $block $layer $xlo [expr {$ylo - $far}] $xhi [expr {$ylo - $near}]]
      } else {
        lappend strips [odb::dbObstruction_create $block $layer [expr {$xhi + $near}] $ylo [expr {$xhi + $far}] $yhi]
        lappend strips [odb::dbObstruction_create $block $layer [expr {$xlo - $far}] $ylo [expr {$xlo - $near}] $yhi]
      }
    }
  }
  puts "htree keep-out: [llength $strips] strips beside the wide wires on [join $layers {, }]"
  return $strips
}

proc htree_keepouts_remove {strips} {
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
}
