source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/units.tcl
set_thread_count $threads

read_views $synth_corner
read_db $::env(REVB_START_DB)
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]

# strip depth, as revision A's floorplan recorded it
set property [odb::dbDoubleProperty_find $block revision_b_strip_depth]
if {$property eq "NULL"} {
  error "$::env(REVB_START_DB) records no revision_b_strip_depth, so it was not built by a floorplan made for revision B"
}
set strip [$property getValue]
set rows_cut [expr {round($strip / $row_height)}]
if {abs($strip - $rows_cut * $row_height) > 0.0005} { error "strip depth $strip um is not a whole number of rows" }
set strip_dbu [expr {round($strip * $per_micron)}]

# fill and wires
# every signal net is routed again, because its cells move and the grid is made again
remove_fillers
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top_a [$die yMax]
set core_bottom [$core yMin]
set core_top_a [$core yMax]
set core_top [expr {$core_top_a - $strip_dbu}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {$die_top_a - $strip_dbu}]]
$block setCoreArea [odb::new_Rect [$core xMin] $core_bottom [$core xMax] $core_top]
set die [$block getDieArea]
set core [$block getCoreArea]

# west and east pins
# They keep their places. One above the band that revision A's floorplan keeps below B's core top, or below the
# core, stops the run, unless REVB_PIN_BAND=report lets a trial on an older database of A go on.
set band_top [expr {$core_top - round($band_rows_below * $row_height * $per_micron)}]
set outside {}
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} continue
    if {[$box yMax] > $band_top || [$box yMin] < $core_bottom} {
      lappend outside [format "%s at %.3f to %.3f um" [$bterm getName] [microns [$box yMin]] [microns [$box yMax]]]
      if {[$box yMax] > [$die yMax]} { lappend above [$bterm getName] }
    }
  }
}
set band [format "west and east pins outside %.3f to %.3f um: %d" [microns $core_bottom] [microns $band_top] [llength $outside]]
puts $band
foreach pin $outside { puts "  $pin" }
# a pin above B's die top stops the cut even in a trial
if {[llength $above]} {
  error "[llength $above] west and east pins reach above revision B's die top at [format %.3f [microns [$die yMax]]] um: [join $above {, }]"
}
if {[llength $outside] && !([info exists ::env(REVB_PIN_BAND)] && $::env(REVB_PIN_BAND) eq "report")} {
  error "[llength $outside] west and east pins lie outside revision B's band"
}

# clock tree
# Revision A's tree goes, down to the clock pins of the registers, clock gates and SRAMs, and the clock stage
# builds it again on B's placement. Moved with its sinks, it kept neither its skew nor its insertion.
set removed 0
foreach port {clk axi_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend nets [output_net $inst]
      } elseif {[is_buffer [$inst getMaster]]} {
        lappend buffers $inst
      }
    }
    foreach inst $buffers {
      set output [output_net $inst]
      # the tree builder's dummy loads are inverters that drive nothing
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        continue
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { error "[$inst getName] inverts $port" }
      set loads [lmap load [$output getITerms] { if {[$load getInst] eq $inst} continue; set load }]
      $inst setDoNotTouch 0
      $output setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach load $loads {
        if {[is_buffer [[$load getInst] getMaster]]} { [$load getInst] setDoNotTouch 0 }
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $output
      incr removed
    }
    if {[llength $buffers]} { lappend nets $net }
  }
}

# macros
# one that reaches above the new core moves straight down until it fits, on the grid of revision A's floorplan
proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set boxes_a [lmap inst $macros { box_list [$inst getBBox] }]
set moved {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] <= $core_top} continue
  set bottom [expr {round([snap_down [microns [expr {$core_top - [$box getDY]}]] 0.048] * $per_micron)}]
  set drop [expr {[$box yMin] - $bottom}]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $drop}]
  $inst setPlacementStatus $status
  lappend moved [format "%s down %.3f um" [plain_name $inst] [microns $drop]]
}
set boxes_b [lmap inst $macros { box_list [$inst getBBox] }]
require_legal_macros

# taps and rows
# The old ones go before the cells move, and new ones are made as revision A's floorplan makes them once the cells
# are clear of the macros' halos. Below the strip they fall where they were, except around a moved macro.
set taps_a {}
foreach inst [instances_of $tap_cell] {
  dict set taps_a [$inst getLocation] 1
  odb::dbInst_destroy $inst
}
foreach row [$block getRows] { odb::dbRow_destroy $row }

# cells
# Each cell keeps its x and moves to the same fraction of the free span of its column, between the core's edges
# and the macros' halos above and below it. The strip's cells are then not pressed into the rows under it, and no
# cell lands in a macro that keeps its place while the rows around it close up.
proc free_span {left right y boxes bottom top} {
  global macro_halo per_micron
  set halo [expr {round($macro_halo * $per_micron)}]
  set low $bottom
  set high $top
  set index -1
  set lower -1
  set upper -1
  foreach box $boxes {
    incr index
    lassign $box box_left box_bottom box_right box_top
    if {$box_right + $halo <= $left || $box_left - $halo >= $right} continue
    if {$box_top <= $y && $box_top + $halo > $low} { set low [expr {$box_top + $halo}]; set lower $index }
    if {$box_bottom > $y && $box_bottom - $halo < $high} { set high [expr {$box_bottom - $halo}]; set upper $index }
  }
  list $low $high $lower $upper
}
set shift_total 0.0
set shift_largest 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  lassign [free_span $x [expr {$x + $width}] $y $boxes_a $core_bottom $core_top_a] low_a high_a lower upper
  set low_b [expr {$lower < 0 ? $core_bottom : [lindex $boxes_b $lower 3] + ($low_a - [lindex $boxes_a $lower 3])}]
  set high_b [expr {$upper < 0 ? $core_top : [lindex $boxes_b $upper 1] - ([lindex $boxes_a $upper 1] - $high_a)}]
  set span_a [expr {max($high_a - $low_a - [$master getHeight], 1)}]
  set span_b [expr {max($high_b - $low_b - [$master getHeight], 0)}]
  set new_y [expr {$low_b + round(min(max($y - $low_a, 0), $span_a) * double($span_b) / $span_a)}]
  set new_y [expr {min($new_y, $core_top - [$master getHeight])}]
  $inst setLocation $x $new_y
  set shift [microns [expr {$y - $new_y}]]
  set shift_total [expr {$shift_total + abs($shift)}]
  set shift_largest [expr {max($shift_largest, abs($shift))}]
  incr cells
}

# taps, rows and legal places
make_rows -site asap7sc7p5t -core_area [list [microns [$core xMin]] [microns $core_bottom] [microns [$core xMax]] [microns $core_top]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
set taps_b [instances_of $tap_cell]
set taps_new [llength [lmap inst $taps_b { if {[dict exists $taps_a [$inst getLocation]]} continue; set inst }]]

fence_west_strip
detailed_placement
improve_placement
check_placement
release_west_strip

# north pins
# each keeps its x, layer and shape, and moves down with the north edge
set north 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    if {[[$pin getBBox] yMax] != $die_top_a} continue
    set shapes [lmap box [$pin getBoxes] {
      list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $strip_dbu}] [$box xMax] [expr {[$box yMax] - $strip_dbu}]
    }]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes { odb::dbBox_create $pin {*}$shape }
    $pin setPlacementStatus $status
    incr north
  }
}

# grid
# the old grid's wires and pins go first, so that the grid file alone decides the straps
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
}
source flow/channel_tracker/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
require_supplies

# revision B's figures
# revision A's middle line for B's clock spine (design review V1): B's own middle runs through the tap macros
set spine_line_a [microns [expr {($core_bottom + $core_top_a) / 2}]]
foreach {name value} [list clock_spine_line $spine_line_a revision_b_strip_depth $strip revision_b_core_top [microns $core_top] revision_b_pin_band_top [microns $band_top]] {
  set found [odb::dbDoubleProperty_find $block $name]
  if {$found eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $found setValue $value
  }
}

set cell_area [[odb::dbDoubleProperty_find $block outline_cell_area] getValue]
set macro_area [tcl::mathop::+ 0.0 {*}[lmap inst $macros { master_area [$inst getMaster] }]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set lines [list \
  [format "strip %.3f um, %d rows" $strip $rows_cut] \
  [format "die %.3f x %.3f um, %.1f um2" [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}]] \
  [format "core %.3f x %.3f um, top %.3f um, %d rows" [microns [$core dx]] [microns [$core dy]] [microns $core_top] [expr {round([$core dy] / ($row_height * $per_micron))}]] \
  [format "utilization %.2f%% from the scan netlist's %.1f um2 and the macros' %.1f um2" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area] \
  "macros moved [llength $moved][expr {[llength $moved] ? ": [join $moved {, }]" : ""}]" \
  [format "taps and end caps %d, %d of them on new places" [llength $taps_b] $taps_new] \
  [format "cells moved to their column's span %d, by %.3f um on average and %.3f um at most, then legalized" $cells [expr {$shift_total / max($cells, 1)}] $shift_largest] \
  "clock buffers removed $removed" \
  "north pins moved down by the strip: $north" \
  $band \
]
foreach pin $outside { lappend lines "  $pin" }
write_report $build/reports/cut.rpt [join $lines \n]

write_db $build/place.odb
