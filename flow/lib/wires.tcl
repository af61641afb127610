# A wire's shapes, {layer xMin yMin xMax yMax} or {layer x y via} for a via at its point: each segment and via
# as the wire path iterator gives it (widths, extensions and non-default rules applied), and each patch (a RECT
# operation, which the path iterator skips) from the decoder, relative to the point before it.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        if {$via eq "NULL"} { error "[[$wire getNet] getName]: a via shape without a via" }
        set point [$shape cget -point]
        lappend shapes [list via [$via getName] [$point getX] [$point getY] $via]
      } else {
        lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set at [$decoder getJunctionId]
      lassign [lmap i {0 1 2 3} { $wire getData [expr {$at + $i}] }] dx0 dy0 dx1 dy1
      lappend shapes [list [[$decoder getLayer] getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  return $shapes
}

# A held net: its wire becomes special wiring of the same shapes, which the router treats as fixed metal.
proc hold_wire {net} {
  set wire [$net getWire]
  set tech [[[$net getBlock] getDataBase] getTech]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y via
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [llength $shapes]
}

# A routed net's wire copied from another database, operation by operation, with layers, vias, non-default rules
# and pins found by name in this one. The copy must give the same bounding box and length.
proc copy_wire {source net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} { error "[$net getName] has a wire already" }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set junctions {}
  unset -nocomplain branch
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set at [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION {
        set type [$decoder getWireType]
        if {$op == $odb::dbWireDecoder_PATH} {
          set layer [$tech findLayer [[$decoder getLayer] getName]]
          if {$layer eq "NULL"} { error "no layer [[$decoder getLayer] getName]" }
          set start [list $layer]
        } else {
          # the encoder writes the junction's point itself, and the decoder gives it next as a point
          set branch [dict get $junctions [$decoder getJunctionValue]]
          set start [list $branch]
        }
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set layer_rule [$decoder getRule]
          set name [[$layer_rule getNonDefaultRule] getName]
          set rule [$block findNonDefaultRule $name]
          if {$rule eq "NULL"} { error "no non-default rule $name" }
          set rule [$rule getLayerRule [$tech findLayer [[$layer_rule getLayer] getName]]]
          if {$rule eq "NULL"} { error "non-default rule $name has no rule for [[$layer_rule getLayer] getName]" }
          lappend start $type $rule
        } else {
          lappend start $type
        }
        $encoder newPath {*}$start
      } \
      $odb::dbWireDecoder_POINT {
        if {[info exists branch]} {
          dict set junctions $at $branch
          unset branch
        } else {
          dict set junctions $at [$encoder addPoint {*}[$decoder getPoint]]
        }
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        if {$via eq "NULL"} { error "no technology via [[$decoder getTechVia] getName]" }
        dict set junctions $at [$encoder addTechVia $via]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "no via [[$decoder getVia] getName] in the block" }
        dict set junctions $at [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        $encoder addRect {*}[lmap i {0 1 2 3} { $source getData [expr {$at + $i}] }]
      } \
      $odb::dbWireDecoder_ITERM {
        set pin [$decoder getITerm]
        set inst [$block findInst [[$pin getInst] getName]]
        if {$inst eq "NULL"} { error "no instance [[$pin getInst] getName]" }
        $encoder addITerm [$inst findITerm [[$pin getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "[$net getName]: wire operation $op is not copied"
      }
  }
  $encoder end
  if {![same_shapes $source $wire]} { error "[$net getName]: the copied wire's shapes differ from the routed ones" }
}

# two wires, in one database or two, have the same segments, vias and patches
proc same_shapes {a b} {
  expr {[lsort [lmap shape [wire_shapes $a] { lrange $shape 0 3 }]] eq [lsort [lmap shape [wire_shapes $b] { lrange $shape 0 3 }]]}
}
