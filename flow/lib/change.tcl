source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
set base $::env(CHANGE_BASE)
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
set_thread_count $threads

# the base's routed database before fill, with its extracted parasitics
read_views_at $repair_corners
read_db $base/eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports [list $scan_enable_port $scan_mode_port]]
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $base/eco.spef
}
report_setup_classes $build/reports/change_timing_before.rpt
report_hold $build/reports/change_hold_before.rpt $repair_corners

# cells and nets as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

# the access points that the base routing ended its wires on, for every signal pin
proc access_points {iterm} {
  lsort [lmap point [$iterm getPrefAccessPoints] {
    list [[$point getLayer] getName] {*}[$point getPoint]
  }]
}
proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set iterm
  }
}
set access_before {}
set with_access 0
foreach inst [$block getInsts] {
  foreach iterm [signal_iterms $inst] {
    set points [access_points $iterm]
    dict set access_before "[$inst getName]/[[$iterm getMTerm] getName]" $points
    if {[llength $points]} { incr with_access }
  }
}
if {$with_access < [dict size $access_before] / 2} {
  error "only $with_access of [dict size $access_before] signal pins have access points in the base database"
}

# netlist edits by name
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc existing_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name in the base database" }
  return $inst
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} { error "no net $name in the base database" }
  return $net
}

# The net on the inner side of a port's buffer: every port of the base meets one buffer (a port buffer, or the
# first hold buffer of an input), and logic that the change adds must not hang on the port's own net (the sign-off
# command's electrical check failed on 11 such ports in run R6).
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no port $name in the base database" }
  set iterms [[$port getNet] getITerms]
  if {[llength $iterms] != 1} { error "port $name meets [llength $iterms] pins, not one buffer" }
  set buffer [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} { error "port $name meets [$buffer getName] with no buffer between" }
  set direction [expr {[$port getIoType] eq "INPUT" ? "isOutputSignal" : "isInputSignal"}]
  set inner [lmap iterm [$buffer getITerms] { if {![$iterm $direction]} continue; $iterm getNet }]
  if {[llength $inner] != 1 || [lindex $inner 0] eq "NULL"} { error "port $name: its buffer [$buffer getName] has no inner net" }
  lindex $inner 0
}

proc pin_net {inst pin} {
  set iterm [[existing_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$inst/$pin is not connected" }
  $iterm getNet
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

proc add_cell {name master pins} {
  global change_cells
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
  if {$inst eq "NULL"} { error "instance $name exists already" }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin" }
    $iterm connect $net
  }
  lappend change_cells $inst
  return $inst
}

# a gate with its own output net, which it returns
proc add_gate {name master inputs} {
  set output [add_net ${name}_y]
  add_cell $name $master [dict merge $inputs [list Y $output]]
  return $output
}

# the next scan input or scan-out port after a flip-flop, looking through the buffers that hold repair put on
# the chain: {pin ITERM} or {port BTERM}
proc scan_successor {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port $port] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {[llength $found] != 1} { error "[$flop getName] leads [llength $found] scan chain links" }
  lindex $found 0
}

# A new flip-flop takes the clock leaf net and scan enable of the flip-flop beside it and follows that one in
# its scan chain, behind the hold buffers of the link, so that chains keep their clock domain and their order
# by place.
proc add_scan_flop {name next beside output} {
  global change_flops
  set neighbour [existing_inst $beside]
  lassign [scan_successor $neighbour] kind successor
  set link [$successor getNet]
  set flop [add_cell $name SDFHx1_ASAP7_75t_L [list D $next CLK [[$neighbour findITerm CLK] getNet] \
    SE [[$neighbour findITerm SE] getNet] SI $link QN $output]]
  $successor disconnect
  $successor connect $output
  if {$kind eq "pin"} { lappend ::change_registers [$successor getInst] }
  lappend change_flops $flop
  lappend ::change_registers $flop
  dict set ::change_beside $flop $neighbour
  return $flop
}

# an OR gate in front of an existing pin
proc insert_or {inst pin name master other} {
  set iterm [[existing_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  set new [add_net ${name}_y]
  add_cell $name $master [list A $old B $other Y $new]
  $iterm disconnect
  $iterm connect $new
  lappend ::change_registers [$iterm getInst]
}

# Global routing's incremental mode starts before the edits, so that it routes again every net that the edits
# create or connect. Started after them (run R6), it left 38 new or changed nets without routes, and the sign-off
# command's parasitics check failed on them.
global_route -start_incremental
set change_cells {}
set change_flops {}
set change_registers {}
set change_beside {}
source $::env(CHANGE_SCRIPT)
require_supplies

# A new flip-flop starts on its neighbour's site, so that it stays on that one's clock leaf and in its unit's
# area. Each new gate starts at the mean of the pins that it connects to, gates chained behind others once
# those have a place. Nets of more than 16 pins (resets, scan enables, clock leaves) pull nowhere.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set placed {}
dict for {flop neighbour} $change_beside {
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  lappend placed $flop
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $change_cells {
    if {$inst in $change_flops} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ($peer in $change_cells && $peer ni $placed)} continue
        set box [$peer getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} continue
    set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$inst ni $placed} { lappend placed $inst }
  }
}
if {[llength $placed] != [llength $change_cells]} { error "[expr {[llength $change_cells] - [llength $placed]}] new cells found no place" }

# legalize with only new and resized cells free to move
proc legalize {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}
legalize $cells_before
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $base/eco.spef
}
report_setup_classes $build/reports/change_timing_edited.rpt
report_hold $build/reports/change_hold_edited.rpt $repair_corners

# Repair acts on failures anywhere at a margin of zero, then on the change's own registers to the stage's
# margins: hold by a delay buffer in front of the pin, setup by repair with every other cell kept as it is.
proc change_pins {registers} {
  set pins {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

repair_design -max_utilization 70
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin 0 -max_utilization 70

set mended 0
foreach pin [change_pins $change_registers] {
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $eco_hold_margin_ps} break
    if {[lindex [worst_path -to $pin] 0] < $eco_setup_margin_ps + 20} break
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins $pin -buffer_name change_hold -net_name change_hold_net
    incr mended
  }
}
puts "change: $mended hold buffers on the change's registers"

# The setup margin reaches only the change's registers, as clock uncertainty on their clock pins. Uncertainty on
# a pin replaces its clock's, so each pin's own is measured first from the slack that it gives without one.
set short {}
foreach inst $change_registers {
  set data [lindex [change_pins [list $inst]] 0]
  set clock_pin [get_pins "[$inst getName]/CLK"]
  set slack [lindex [worst_path -to $data] 0]
  if {$slack eq "" || $slack >= $eco_setup_margin_ps} continue
  lappend short $clock_pin
  set_clock_uncertainty -setup 0 $clock_pin
  set own [expr {[lindex [worst_path -to $data] 0] - $slack}]
  set_clock_uncertainty -setup [expr {$own + $eco_setup_margin_ps}] $clock_pin
}
if {[llength $short]} {
  repair_timing -setup -setup_margin 0 -max_utilization 70
  unset_clock_uncertainty -setup $short
}
puts "change: [llength $short] of the change's registers below the setup margin before repair"
legalize $cells_before
report_setup_classes $build/reports/change_timing_repaired.rpt
report_hold $build/reports/change_hold_repaired.rpt $repair_corners

# cell changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

# nets whose pins were added, removed, resized or moved lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  lappend touched $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_db $build/change_placed.odb
if {[info exists ::env(CHANGE_STOP)] && $::env(CHANGE_STOP) eq "placed"} exit

# Pin access is worked out again for the changed placement, in a session of its own. A pin of an unchanged
# cell whose access points moved (a new or resized neighbour now blocks the old one) still has the base wire
# that ended on the old point, and held as fixed metal that wire would stay beside the new neighbour's shapes
# where the router neither sees nor mends a violation between them, so such nets are routed again too. Each
# is listed with the nearest new or resized cell.
set access_file $build/reports/change_access_points.txt
exec env CHANGE_ACCESS_DB=$build/change_placed.odb CHANGE_ACCESS_FILE=$access_file \
  openroad -exit flow/lib/change_access.tcl > $build/logs/change_access.log 2>@1
set access_after {}
set in [open $access_file]
while {[gets $in line] >= 0} { dict set access_after {*}$line }
close $in
set changed_cells [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} continue
  set inst
}]
set moved_access {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $changed_cells} continue
  foreach iterm [signal_iterms $inst] {
    set pin "$name/[[$iterm getMTerm] getName]"
    if {![dict exists $access_before $pin]} continue
    set before [dict get $access_before $pin]
    if {![dict exists $access_after $pin]} { error "$pin has no access points in the change's pin access" }
    set after [dict get $access_after $pin]
    if {$before eq $after} continue
    set nearest ""
    set distance Inf
    lassign [$inst getLocation] x y
    foreach cell $changed_cells {
      lassign [$cell getLocation] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $distance} { set distance $d; set nearest [$cell getName] }
    }
    lappend moved_access [list $pin [[$iterm getNet] getName] $before $after $nearest [format %.2f [microns $distance]]]
    set net [$iterm getNet]
    if {$net ni $touched} {
      lappend touched $net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}
write_report $build/reports/change_access.rpt [join [concat \
  [list "[llength $moved_access] pins of unchanged cells with new access points (pin, net, before, after, nearest changed cell, um)"] \
  $moved_access] \n]

# A new or resized cell stands where release 1.0's wires were routed without it. A kept wire on M1 or M2, or a
# via between M1 and M3, over such a cell or within 0.1 um of its sides can touch its pins or take their
# access, and held as fixed metal the router can neither move it nor mend the violation. Such nets are routed
# again too. (Holding them, run R5's second attempt on A stalled at about 650 violations from pass 2 on.)
source flow/lib/wires.tcl
set halo [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set changed_boxes [lmap inst $changed_cells {
  set box [$inst getBBox]
  list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set over_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $touched} continue
  set shapes [wire_shapes [$net getWire]]
  set corners [lmap shape $shapes { expr {[lindex $shape 0] eq "via" ? [list {*}[lrange $shape 2 3] {*}[lrange $shape 2 3]] : [lrange $shape 1 4]} }]
  # the box of the wire's segments and via points, widened by the halo for the vias' own extent
  set wire_box [list [expr {[tcl::mathfunc::min {*}[lmap c $corners { lindex $c 0 }]] - $halo}] \
    [expr {[tcl::mathfunc::min {*}[lmap c $corners { lindex $c 1 }]] - $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap c $corners { lindex $c 2 }]] + $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap c $corners { lindex $c 3 }]] + $halo}]]
  set near {}
  foreach changed $changed_boxes {
    if {[overlaps $wire_box [lrange $changed 1 4]]} { lappend near $changed }
  }
  if {![llength $near]} continue
  set hit {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via_name x y via
      if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      set via_box [$via getBBox]
      set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    } elseif {[lindex $shape 0] in {M1 M2}} {
      set box [lrange $shape 1 4]
    } else {
      continue
    }
    foreach changed $near {
      if {[overlaps $box [lrange $changed 1 4]]} { set hit [lindex $changed 0]; break }
    }
    if {$hit ne ""} break
  }
  if {$hit eq ""} continue
  lappend over_cells [list [$net getName] $hit]
  lappend touched $net
  odb::dbWire_destroy [$net getWire]
}
write_report $build/reports/change_over_cells.rpt [join [concat \
  [list "[llength $over_cells] nets with a kept M1 or M2 wire or a via from M1 or M2 on or beside a new or resized cell (net, cell)"] \
  $over_cells] \n]
# How the cleared nets are routed: "block" (the default) routes them in this database among the kept wires, which
# the router may rip up and route again where its workers find violations; "scratch" routes them alone in a
# scratch session that holds every other wire as fixed metal (flow/lib/change_route.tcl). Run R5 tried the
# scratch session on both revisions: held metal that the router cannot move crowds the cleared nets' pins
# (2,144 violations after pass 0 for 315 nets and 13 mm of wire on A, 366 of them M1 spacing, and a stall near
# 650 before nets on new cells were cleared too), so the block route is the default.
set route_mode block
if {[info exists ::env(CHANGE_ROUTE_MODE)] && $::env(CHANGE_ROUTE_MODE) ne ""} { set route_mode $::env(CHANGE_ROUTE_MODE) }
if {$route_mode ni {block scratch}} { error "CHANGE_ROUTE_MODE is $route_mode, not block or scratch" }

# In the block route, the router's first three passes keep the wires of nets that have them and cut the block
# into workers of seven global routing cells, from offsets of 0, -2 and -5 cells. A worker sets up every pin
# that a kept wire touches inside it, from the pin's access points inside it, and stops (DRT-1231) when the pin
# has none there: a kept wire of the scan enable that lands on the east end of biased_i[0]'s pin, beyond a
# worker edge from its one access point, stopped every ECO route of release 1.0's databases (run R4). The nets
# of such pins are routed again too.
proc path_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# a pin's metal shapes in the block, for the rows' two orientations
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { error "[$inst getName] is $orient" }
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {$orient eq "R0"} {
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      } else {
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
      }
    }
  }
  return $shapes
}

set split_pins {}
if {$route_mode eq "block"} {
  set gcell [lindex [[$block getGCellGrid] getGridX] 1]
  set worker [expr {7 * $gcell}]
  set shapes_of {}
  foreach inst [$block getInsts] {
    if {$inst in $changed_cells || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] ix iy
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net in $touched || [$net getWire] eq "NULL"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $access_after $pin] || ![llength [dict get $access_after $pin]]} continue
      set box [$iterm getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set split 0
      foreach offset {0 -2 -5} {
        set origin [expr {$offset * $gcell}]
        set columns [list [expr {($x0 - $origin) / $worker}] [expr {($x1 - $origin) / $worker}]]
        set rows [list [expr {($y0 - $origin) / $worker}] [expr {($y1 - $origin) / $worker}]]
        if {[lindex $columns 0] == [lindex $columns 1] && [lindex $rows 0] == [lindex $rows 1]} continue
        set with_access {}
        foreach point [dict get $access_after $pin] {
          lassign $point layer px py
          lappend with_access [list [expr {($ix + $px - $origin) / $worker}] [expr {($iy + $py - $origin) / $worker}]]
        }
        if {![dict exists $shapes_of $net]} { dict set shapes_of $net [path_shapes $net] }
        for {set c [lindex $columns 0]} {$c <= [lindex $columns 1] && !$split} {incr c} {
          for {set r [lindex $rows 0]} {$r <= [lindex $rows 1] && !$split} {incr r} {
            if {[list $c $r] in $with_access} continue
            set wx0 [expr {$origin + $c * $worker}]
            set wx1 [expr {$origin + ($c + 1) * $worker}]
            set wy0 [expr {$origin + $r * $worker}]
            set wy1 [expr {$origin + ($r + 1) * $worker}]
            # a kept shape of the net on one of the pin's shapes, on its layer, inside this worker
            foreach pin_shape [pin_shapes $iterm] {
              lassign $pin_shape layer px0 py0 px1 py1
              set px0 [expr {max($px0, $wx0)}]
              set px1 [expr {min($px1, $wx1)}]
              set py0 [expr {max($py0, $wy0)}]
              set py1 [expr {min($py1, $wy1)}]
              if {$px0 >= $px1 || $py0 >= $py1} continue
              foreach shape [dict get $shapes_of $net] {
                lassign $shape wire_layer sx0 sy0 sx1 sy1
                if {$wire_layer eq $layer && $sx0 < $px1 && $px0 < $sx1 && $sy0 < $py1 && $py0 < $sy1} { set split 1; break }
              }
              if {$split} break
            }
          }
        }
        if {$split} {
          lappend split_pins [list $pin [$net getName] $offset]
          lappend touched $net
          odb::dbWire_destroy [$net getWire]
          break
        }
      }
    }
  }
  write_report $build/reports/change_split_pins.rpt [join [concat \
    [list "[llength $split_pins] pins of kept nets that a kept wire touches in a worker without their access points (pin, net, worker offset in cells)"] \
    $split_pins] \n]
}
global_route -end_incremental -congestion_report_file $build/reports/change_congestion.rpt

if {$route_mode eq "block"} {
  # Detailed route of the cleared nets among the kept wires of this database. Each pass visits every worker of the
  # block (about 11 min a pass at twelve threads in run R4); the kept nets are routed again only where a
  # worker's violations touch them, and those are counted below.
  set kept_shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $touched || [$net getWire] eq "NULL"} continue
    dict set kept_shapes [$net getName] [wire_shapes [$net getWire]]
  }
  foreach {name variable} {ROUTE_END_ITERATION route_end_iteration ROUTE_THREADS route_threads} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
  }
  puts "detailed routing: $route_threads threads, at most $route_end_iteration passes"
  set_thread_count $route_threads
  set started [clock seconds]
  tee -variable routing [list detailed_route -output_drc $build/reports/change_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1]
  set route_minutes [expr {([clock seconds] - $started) / 60.0}]
  set passes [lmap {line count} [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} $routing] { set count }]
  set times [lmap {line time} [regexp -all -inline -line {DRT-0267\].*elapsed time = (\S+),} $routing] { set time }]
  if {![llength $passes]} { error "the router's log gives no pass" }
  unset routing
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} { error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]" }
  set changed_kept {}
  dict for {name shapes} $kept_shapes {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [lsort $shapes] ne [lsort [wire_shapes $wire]]} { lappend changed_kept $name }
  }
  set changed_with_rule $changed_kept
  write_report $build/reports/change_route.rpt [join [list \
    "block route of [llength $touched] cleared nets among the kept wires" \
    "detailed routing $route_threads threads, [format %.1f $route_minutes] min" \
    "violations by pass [join $passes { / }]" \
    "elapsed at each pass end [join $times { / }]" \
    "kept nets whose wires the router changed: [llength $changed_kept]"] \n]
} else {
  # Detailed route of the cleared nets alone, in a scratch session that holds every other wire as fixed metal
  # (flow/lib/change_route.tcl), then their new wires copied into this database. The scratch session also
  # keeps the nets with a non-default rule as regular nets, so any of those that its router changed are copied too.
  write_def $build/change_route.def
  set started [clock seconds]
  exec env CHANGE_ROUTE_DEF=$build/change_route.def CHANGE_ROUTE_DB=$build/change_route.odb \
    openroad -exit flow/lib/change_route.tcl > $build/logs/change_route.log 2>@1
  set route_minutes [expr {([clock seconds] - $started) / 60.0}]
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $build/change_route.odb
  set scratch_block [[$scratch getChip] getBlock]
  foreach net $touched {
    set routed [$scratch_block findNet [$net getName]]
    if {$routed eq "NULL" || [$routed getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "[$net getName] was not routed" }
      continue
    }
    copy_wire [$routed getWire] $net
  }
  set changed_with_rule {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || $net in $touched || [$net getWire] eq "NULL"} continue
    set routed [[$scratch_block findNet [$net getName]] getWire]
    if {$routed eq "NULL"} { error "[$net getName] lost its wire in the scratch route" }
    if {[same_shapes $routed [$net getWire]]} continue
    odb::dbWire_destroy [$net getWire]
    copy_wire $routed $net
    lappend changed_with_rule [$net getName]
  }
  odb::dbDatabase_destroy $scratch
  set in [open $build/reports/change_route.rpt]
  set route_report [read -nonewline $in]
  close $in
  write_report $build/reports/change_route.rpt [join [list $route_report \
    "nets with a non-default rule that the router changed: [llength $changed_with_rule] $changed_with_rule" \
    "scratch session from DEF to routed database [format %.1f $route_minutes] min"] \n]
}
write_report $build/reports/change_cells.rpt [join [list \
  "cells added $added, resized $resized, moved $moved, removed $removed" \
  "nets rerouted [expr {[llength $touched] + [llength $changed_with_rule]}]: [llength $touched] cleared\
  ([llength $moved_access] for moved access points, [llength $over_cells] for wires on or beside new or resized\
  cells, [llength $split_pins] for pins split by a worker edge), [llength $changed_with_rule] kept nets changed\
  by the router ($route_mode route)"] \n]
set_thread_count $threads
check_antennas -report_file $build/reports/change_antenna.rpt
require_supplies
write_db $build/change.odb

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/change.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build/change.spef
}
report_cells $build/reports/change_cell_count.rpt
report_setup_classes $build/reports/change_timing.rpt
report_hold $build/reports/change_hold.rpt $repair_corners
tee -quiet -file $build/reports/change_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
