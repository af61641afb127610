source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
set_thread_count $threads

# The change's ECO stage: the change stage's routed database, timed on its extracted parasitics, changed only
# where it fails. The change stage repairs before routing, on release 1.0's parasitics with placement estimates
# for new nets, and a short path through the change can come out of routing with less hold than that timing
# gave (run R6: on A, two paths into axi_regs' new STATUS bit, -18.4 and -13.0 ps at FF, where the change
# stage's timing after repair had no failure). This stage mends such failures as the release 1.0 ECO stage does,
# with every other cell fixed, but at a margin of zero for the block and to the flow's hold margin only on the
# failing endpoints, and without touching the clock tree.
read_views_at $repair_corners
read_db $build/change.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports [list $scan_enable_port $scan_mode_port]]
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $build/change.spef
}
report_setup_classes $build/reports/change_eco_timing_before.rpt
report_hold $build/reports/change_eco_hold_before.rpt $repair_corners
# (as in the release 1.0 ECO stage, the electrical report comes before the violation counts, which crashed without it)
tee -quiet -file $build/reports/change_eco_electrical_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Hold may not fall below release 1.0's worst hold at FF in the same revision (the base ECO stage's report), so an
# endpoint under that floor at either repair corner fails too, as does any negative slack.
set base $::env(CHANGE_BASE)
set floor ""
set in [open $base/reports/eco_hold.rpt]
foreach line [split [read $in] \n] { regexp {^FF hold: worst (\S+) ps} $line - floor }
close $in
if {![string is double -strict $floor]} { error "no FF hold in $base/reports/eco_hold.rpt" }
if {$floor >= $hold_margin_ps} { error "release 1.0's hold at FF, $floor ps, is not below the flow's hold margin" }
set failures {}
set wns [sta::worst_slack_cmd max]
if {$wns < 0} { lappend failures "setup WNS [ps $wns] ps" }
set hold_pins {}
set hold_start {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {min($floor, 0.0)}] -group_path_count 1000 -endpoint_path_count 1] {
  lappend failures "hold [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}
foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port] || [dict exists $hold_start $name]} continue
  if {[get_property $path slack] >= 0} { lappend failures "hold [format %.1f [get_property $path slack]] ps at $name, below release 1.0's $floor ps" }
  dict set hold_start $name [get_property $path slack]
  lappend hold_pins $pin
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} { lappend failures "$count $kind violations" }
}
if {![llength $failures]} {
  write_report $build/reports/change_eco.rpt [format \
    "no failure on the extracted parasitics (setup WNS %s ps, no hold below release 1.0's %s ps at FF): the change's routed database is written on unchanged" [ps $wns] $floor]
  puts "change eco: no failure on the extracted parasitics, the routed database is written on unchanged"
  write_db $build/change_eco.odb
  file copy -force $build/change.spef $build/change_eco.spef
  report_setup_classes $build/reports/change_eco_timing.rpt
  report_hold $build/reports/change_eco_hold.rpt $repair_corners
  exit
}
puts "change eco: [join $failures {; }]"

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

# Repair at a margin of zero, then each endpoint below the floor gets buffers in front of its pin until the
# delay that they add reaches what the extracted slack lacks of the flow's hold margin, while its setup slack
# allows one. Once repair has run, the session times with estimates, under which the failing paths read up to
# 37 ps better than extracted (run R6), so the buffers are counted by the delay that each adds there, not by
# the slack that they reach.
global_route -start_incremental
repair_design -max_utilization 70
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin 0 -max_utilization 70
proc hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no hold path to [get_full_name $pin]" }
  get_property [lindex $paths 0] slack
}
set mended {}
foreach pin $hold_pins {
  set name [get_full_name $pin]
  set need [expr {$hold_margin_ps - [dict get $hold_start $name]}]
  set added 0.0
  set count 0
  while {$added < $need && $count < 8} {
    if {[lindex [worst_path -to $pin] 0] < $eco_setup_margin_ps + 20} break
    set before [hold_slack $pin]
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins $pin -buffer_name change_eco_hold -net_name change_eco_hold_net
    set step [expr {[hold_slack $pin] - $before}]
    if {$step <= 0} { error "a buffer in front of $name added no hold slack" }
    set added [expr {$added + $step}]
    incr count
    lappend mended $name
  }
  puts [format "change eco: %s hold %.1f ps extracted, %d buffers adding %.1f ps of %.1f ps needed" \
    $name [dict get $hold_start $name] $count $added $need]
}

# A start cell may be resized but never moved (the sign-off command's frozen placement). A resized cell whose new
# master overlaps another cell where it stands gets its old master back and is kept from repair, and repair runs
# again, so that it mends those failures by buffering. (In run R6 the legalizer moved a flip-flop that repair had
# resized, g_row[2]'s g_gate[4] enable, by 4.6 um, and frozen failed.) Then every start cell is fixed while
# the new cells are legalized.
proc overlapping {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      return [$other getName]
    }
  }
  return ""
}
set restored {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master location
  if {$master eq [[$inst getMaster] getName]} continue
  if {[$inst getLocation] ne $location} { error "repair moved $name" }
  set neighbour [overlapping $inst]
  if {$neighbour eq ""} continue
  puts "change eco: $name as [[$inst getMaster] getName] overlaps $neighbour; it keeps $master"
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} { error "$name cannot take $master again" }
  set_dont_touch [get_cells $name]
  lappend restored $name
}
if {[llength $restored]} {
  repair_design -max_utilization 70
  repair_timing -setup -setup_margin 0 -max_utilization 70
  repair_timing -hold -hold_margin 0 -max_utilization 70
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName] \
        && [overlapping $inst] ne ""} { error "$name, resized, overlaps [overlapping $inst]" }
  }
  unset_dont_touch [get_cells $restored]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
report_setup_classes $build/reports/change_eco_timing_repaired.rpt
report_hold $build/reports/change_eco_hold_repaired.rpt $repair_corners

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
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  lappend touched $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/reports/change_eco_congestion.rpt
write_db $build/change_eco_placed.odb
if {[info exists ::env(CHANGE_STOP)] && $::env(CHANGE_STOP) eq "placed"} exit

# Detailed route of the touched nets among the kept wires. A pin of an untouched net whose kept wire lies in one of
# the first passes' workers without the pin's access points stops the router (DRT-1231, runs R4 and R3's forced
# ECO trials); that net loses its wire too and the route starts again, at most three times.
foreach {name variable} {ROUTE_END_ITERATION route_end_iteration ROUTE_THREADS route_threads} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}
puts "detailed routing: $route_threads threads, at most $route_end_iteration passes"
set_thread_count $route_threads
set started [clock seconds]
set stops {}
set passes {}
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable routing [list detailed_route -output_drc $build/reports/change_eco_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1]} failure]
  lappend passes [lmap {line count} [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} $routing] { set count }]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $routing]
  if {$attempt == 3 || ![llength $pins]} { error $failure }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "$pin: no such instance" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $net
    lappend stops $pin
    puts "change eco: $pin has no access point, [$net getName] is routed again"
  }
}
unset routing
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]" }
set route_minutes [expr {([clock seconds] - $started) / 60.0}]
set_thread_count $threads
write_report $build/reports/change_eco.rpt [join [list \
  "release 1.0's hold at FF: $floor ps" \
  "failures on the change's extracted parasitics: [join $failures {; }]" \
  "hold buffers on failing endpoints [llength $mended]: [lsort -unique $mended]" \
  "cells added $added, resized $resized, moved $moved, removed $removed; resized back for want of room [llength $restored]: $restored" \
  "nets rerouted [llength [lsort -unique $touched]]" \
  "router stops on pins without access (DRT-1231) [llength $stops]: $stops" \
  "violations by pass, each attempt: [join [lmap counts $passes { join $counts { / } }] {; }]" \
  "detailed routing $route_threads threads, [format %.1f $route_minutes] min"] \n]
check_antennas -report_file $build/reports/change_eco_antenna.rpt
require_supplies
write_db $build/change_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/change_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build/change_eco.spef
}
report_cells $build/reports/change_eco_cell_count.rpt
report_setup_classes $build/reports/change_eco_timing.rpt
report_hold $build/reports/change_eco_hold.rpt $repair_corners
tee -quiet -file $build/reports/change_eco_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
