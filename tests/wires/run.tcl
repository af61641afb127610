# Tests of flow/lib/wires.tcl, which the change stage uses to hold kept wires as special wiring and to copy the
# routed wires back: a wire of segments, vias, a patch and a branch is built by hand in a block of two cells;
# its shapes, its special wiring and its copy into a second database must match, a wire with one point moved
# must not, and copying onto a net that has a wire must stop.
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../../flow/lib/wires.tcl
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set failures 0
proc expect {what value} {
  if {$value} { puts "pass: $what" } else { puts "FAIL: $what"; incr ::failures }
}

# a block with an inverter driving another, and their net
proc two_cells {db} {
  set tech [$db getTech]
  set chip [odb::dbChip_create $db $tech]
  set block [odb::dbBlock_create $chip top]
  $block setDieArea [odb::new_Rect 0 0 20000 20000]
  set master [$db findMaster INVx1_ASAP7_75t_L]
  set a [odb::dbInst_create $block $master a]
  set b [odb::dbInst_create $block $master b]
  $a setLocation 1080 1080
  $b setLocation 8640 5400
  foreach inst [list $a $b] { $inst setPlacementStatus PLACED }
  set net [odb::dbNet_create $block n]
  [$a findITerm Y] connect $net
  [$b findITerm A] connect $net
  return $net
}

# M2 east, a via up, M3 north, a patch on M3, and a branch on M2 from the first point
proc draw {net {shift 0}} {
  set tech [[[$net getBlock] getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  set first [$encoder addPoint 1500 2000]
  $encoder addPoint 8800 2000
  $encoder addTechVia [$tech findVia VIA23]
  $encoder addPoint 8800 [expr {5800 + $shift}]
  $encoder addRect -18 -60 18 60
  $encoder newPath $first ROUTED
  $encoder addPoint 1500 1200
  $encoder end
  return $wire
}

set db [ord::get_db]
foreach lef $lefs { read_lef $lef }
set net [two_cells $db]
set wire [draw $net]
set shapes [wire_shapes $wire]
set layers [lsort [lmap shape $shapes { lindex $shape 0 }]]
expect "shapes of the drawn wire are three segments, a via and a patch ($layers)" \
  [expr {$layers eq [lsort {M2 M3 M2 via M3}]}]
set patch [lsearch -inline -all -index 0 $shapes M3]
expect "the patch lies at the point before it (-18 -60 18 60 from 8800 5800)" \
  [expr {[lsearch $patch {M3 8782 5740 8818 5860}] >= 0}]
expect "a wire has its own shapes" [same_shapes $wire $wire]

# copy into a second database
set other [odb::dbDatabase_create]
foreach lef $lefs { odb::read_lef $other $lef }
set copy_net [two_cells $other]
copy_wire $wire $copy_net
expect "the copy in a second database has the same shapes" [same_shapes $wire [$copy_net getWire]]
expect "the copy has the same number of operations" [expr {[$wire length] == [[$copy_net getWire] length]}]
expect "copying onto a net with a wire stops" [catch { copy_wire $wire $copy_net }]

# a wire with one point moved is told apart
set third [odb::dbDatabase_create]
foreach lef $lefs { odb::read_lef $third $lef }
set moved_net [two_cells $third]
set moved [draw $moved_net 36]
expect "a wire with one point moved differs (deliberate failure of same_shapes)" [expr {![same_shapes $wire $moved]}]

# held as special wiring
set count [hold_wire $net]
set boxes {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      lappend boxes via
    } else {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set want [lmap shape $shapes { expr {[lindex $shape 0] eq "via" ? "via" : $shape} }]
expect "the held net is special, without a wire" [expr {[$net isSpecial] && [$net getWire] eq "NULL"}]
expect "its special wiring has the wire's shapes ($count)" [expr {[lsort $boxes] eq [lsort $want]}]

puts "wires: $failures failed"
exit [expr {$failures > 0}]
