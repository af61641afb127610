source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views $synth_corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set lines [list "targets of $::env(CHECK_DB)"]
set passed 0
set failed 0

proc verdict {ok name detail} {
  global passed failed lines
  if {$ok} {
    incr passed
    lappend lines "PASS $name: $detail"
  } else {
    incr failed
    lappend lines "FAIL $name: $detail"
  }
}

# utilization, with taps, fill and decap left out of the cells
set cell_area 0.0
set macro_area 0.0
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr fast }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
lappend lines [format "cells %d, %.1f um2, macros %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
set outline_cells [odb::dbDoubleProperty_find $block outline_cell_area]
if {$outline_cells eq "NULL"} {
  verdict 0 "outline utilization" "the database does not record the cell area that sized its outline"
} else {
  set outline [expr {([$outline_cells getValue] + $macro_area) / $core_area}]
  verdict [expr {abs($outline - $utilization) <= $utilization_tolerance}] "outline utilization" \
    [format "%.2f%% of the core from the scan netlist and macros (target %.0f%% within %.0f point)" [expr {100 * $outline}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}
# Revision B holds the same cells in a core 8.37 um lower, so it may hold the cell area that A's limit allows in
# A's core.
if {[odb::dbDoubleProperty_find $block revision_b_core_top] ne "NULL"} {
  set strip [[odb::dbDoubleProperty_find $block revision_b_strip_depth] getValue]
  set placed_utilization_limit [expr {$placed_utilization_limit * ([microns [$core dy]] + $strip) / [microns [$core dy]]}]
}
verdict [expr {$used <= $placed_utilization_limit}] "utilization" \
  [format "%.2f%% of the core with every cell the flow added, at most %.1f%%" [expr {100 * $used}] [expr {100 * $placed_utilization_limit}]]

# threshold voltage
set slvt_limit 0.25
if {!$cells} {
  verdict 0 "SLVT share" "no standard cell"
} else {
  verdict [expr {double($fast) / $cells <= $slvt_limit}] "SLVT share" \
    [format "%d of %d cells, %.1f%%, at most %.0f%%" $fast $cells [expr {100.0 * $fast / $cells}] [expr {100 * $slvt_limit}]]
}

# scan chains, followed from each scan_in through buffers and flip-flops to its scan_out
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}
set inputs [lmap bterm [$block getBTerms] { if {![string match scan_in* [$bterm getName]]} continue; $bterm getName }]
set on_chain {}
set bad {}
set lengths {}
set complete 0
if {[llength $inputs] != $scan_chain_count} { lappend bad "[llength $inputs] scan_in ports for $scan_chain_count chains" }
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$in eq "NULL"} {
    lappend bad "no scan_in\[$chain\]"
    continue
  }
  set clock [lindex $scan_chain_clocks $chain]
  set seen {}
  set loads [scan_loads [$in getNet]]
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set inst [lindex $loads 0 1]
    if {[dict exists $seen $inst] || [dict exists $on_chain $inst]} {
      lappend bad "chain $chain meets [plain_name $inst] twice"
      break
    }
    dict set seen $inst 1
    if {[clock_root $inst] ne $clock} { lappend bad "chain $chain ($clock) holds [plain_name $inst] on '[clock_root $inst]'" }
    set loads {}
    foreach load [scan_loads [[$inst findITerm QN] getNet]] {
      if {[lindex $load 0] eq "flop" || [lindex $load 1] eq "scan_out\[$chain\]"} { lappend loads $load }
    }
  }
  set on_chain [dict merge $on_chain $seen]
  lappend lengths [dict size $seen]
  if {$loads eq [list [list port "scan_out\[$chain\]"]]} {
    incr complete
  } else {
    lappend bad "chain $chain breaks after [dict size $seen] flip-flops"
  }
}
set missing [lmap inst [scan_flops] { if {[dict exists $on_chain $inst]} continue; plain_name $inst }]
if {[llength $missing]} { lappend bad "[llength $missing] scan flip-flops on no chain: [lrange $missing 0 4]" }
verdict [expr {![llength $bad] && $complete == $scan_chain_count}] "scan chains" \
  [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$complete chains of {$lengths} flip-flops hold all [llength [scan_flops]] scan flip-flops"}]

# routing layers, from every path and via of the signal and clock wires
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wired 0
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] { dict set layers [$box getTechLayer] 1 }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    # opcodes of the decoder: 0 to 3 start a path on a layer, 6 is a block via, 7 a tech via, 12 the end
    while {[set op [$decoder next]] != 12} {
      if {$op <= 3} {
        dict set layers [$decoder getLayer] 1
      } elseif {$op == 6} {
        dict set layers [[$decoder getVia] getTopLayer] 1
      } elseif {$op == 7} {
        dict set layers [[$decoder getTechVia] getTopLayer] 1
      }
    }
  }
  if {![dict size $layers]} continue
  incr wired
  foreach layer [dict keys $layers] {
    if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] on [$layer getName]" }
  }
}
if {!$wired} {
  verdict 0 "routing layers" "no signal or clock net has a wire, nothing measured"
} else {
  verdict [expr {![llength $high]}] "routing layers" \
    [expr {[llength $high] ? "wires above $top_signal_layer: [join [lrange $high 0 9] {, }]" : "$wired wired nets, none above $top_signal_layer"}]
}

# revision B: no lane cell in the west unit's strip, whose fence the clock stage leaves in the database
if {[odb::dbDoubleProperty_find $block revision_b_core_top] ne "NULL"} {
  source flow/lib/units.tcl
  set region [$block findRegion west_strip]
  if {$region eq "NULL"} {
    verdict 0 "west strip" "revision B's database has no west_strip fence"
  } else {
    set edge [[lindex [$region getBoundaries] 0] xMax]
    set inside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getBBox] xMin] >= $edge} continue
      if {[lane_cell $inst]} { lappend inside [plain_name $inst] }
    }
    verdict [expr {![llength $inside]}] "west strip" [expr {[llength $inside] ? \
      "[llength $inside] lane cells west of [format %.3f [microns $edge]] um: [join [lrange $inside 0 4] {, }]" : \
      [format "no lane cell west of %.3f um" [microns $edge]]}]
  }
}

lappend lines "targets check: $passed passed, $failed failed"
write_report $build/reports/targets.rpt [join $lines \n]
if {$failed} { exit 1 }
