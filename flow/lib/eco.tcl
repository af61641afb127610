source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
set_thread_count $threads

read_views_at $repair_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
# scan_en is freed as in the earlier stages, so that shift paths get hold repair at the function period.
# scan_mode is freed too, or repair_design never sees the slew of its net to the reset synchronizers.
unset_case_analysis [get_ports [list $scan_enable_port $scan_mode_port]]
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
# Placement estimates lie under the extracted parasitics, so that nets that repair changes are timed with
# wires. Without them those nets carry pin loads only (EST-0027).
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $build/route.spef
}
set block [ord::get_db_block]
report_setup_classes $build/reports/eco_timing_before.rpt
report_hold $build/reports/eco_hold_before.rpt $repair_corners
tee -quiet -file $build/reports/eco_electrical_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# The stage changes the routed database only where it fails on the extracted parasitics: a negative setup or
# hold slack at a repair corner (with scan_en and scan_mode free, as above), a slew, capacitance or fanout limit
# broken, or axi_clk's mean insertion further from clk's than the plan allows. Each change costs a new detailed
# route of the nets that it touches, and a database that fails nothing is written on unchanged. Once the stage
# acts, it repairs to the margins of the setup.
source flow/lib/clock.tcl
set failures {}
set wns [sta::worst_slack_cmd max]
if {$wns < 0} { lappend failures "setup WNS [ps $wns] ps" }
foreach corner $repair_corners {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
  if {$slack < 0} { lappend failures "hold at $corner [ps $slack] ps" }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} { lappend failures "$count $kind violations" }
}
set axi_offset [expr {[mean_clock_arrival axi_clk [lindex $repair_corners 0]] - [mean_clock_arrival clk [lindex $repair_corners 0]]}]
if {abs($axi_offset) > $axi_clk_offset_limit_ps} {
  lappend failures [format "axi_clk mean insertion %+.1f ps from clk's" $axi_offset]
}
if {![llength $failures]} {
  write_report $build/reports/eco_changes.rpt [format \
    "no failure on the extracted parasitics (setup WNS %s ps, axi_clk mean insertion %+.1f ps from clk's):\nthe routed database is written on unchanged" \
    [ps $wns] $axi_offset]
  puts "eco: no failure on the extracted parasitics, the routed database is written on unchanged"
  write_db $build/eco.odb
  file copy -force $build/route.spef $build/eco.spef
  report_cells $build/reports/eco_cells.rpt
  report_setup_classes $build/reports/eco_timing.rpt
  report_hold $build/reports/eco_hold.rpt $repair_corners
  tee -quiet -file $build/reports/eco_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  exit
}
puts "eco: [join $failures {, }]; repairing"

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

# repair on extracted parasitics
global_route -start_incremental
repair_design -max_utilization 70
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_utilization 70
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization 70

# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each gets a buffer of its own in front of the
# pin, unless its setup slack is too small to take one.
set mended {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port] || [get_full_name $pin] in $mended} continue
  if {[lindex [worst_path -to $pin] 0] < $eco_setup_margin_ps + 20} continue
  lappend mended [get_full_name $pin]
  insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
}
puts "eco: [llength $mended] hold endpoints buffered after repair"

# The axi_clk chain is trimmed to clk's mean insertion on the extracted parasitics, because the spine's wires,
# routed on M4 and M6 at twice the spacing, come out faster than the placement estimate that the tree stage
# balanced with. It comes after repair, since repair stops on the parasitics of cells swapped behind its back
# (EST-0104).
trim_delay_chain axi_clk clk $clock_delay_buffers {}

# legalize with only new and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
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
report_setup_classes $build/reports/eco_timing_repaired.rpt
report_hold $build/reports/eco_hold_repaired.rpt $repair_corners
tee -quiet -file $build/reports/eco_electrical_repaired.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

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
write_report $build/reports/eco_changes.rpt [join [list \
  "cells added $added, resized $resized, moved $moved, removed $removed" \
  "nets rerouted [llength $touched]"] \n]
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# detailed route
# ROUTE_END_ITERATION and ROUTE_THREADS time-box a pass that must end at a given hour, with violations left
foreach {name variable} {ROUTE_END_ITERATION route_end_iteration ROUTE_THREADS route_threads} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}
puts "detailed routing: $route_threads threads, at most $route_end_iteration passes"
set_thread_count $route_threads
# The router can stop on a pin of an untouched net that has lost its access beside a new cell (DRT-1231).
# Those nets lose their wires too, and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable routing [list detailed_route -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1]} failure]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $routing]
  if {$attempt == 3 || ![llength $pins]} { error $failure }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "$pin: no such instance" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: $pin has no access point, [$net getName] is routed again"
  }
}
unset routing
set_thread_count $threads
check_antennas -report_file $build/reports/eco_antenna.rpt
require_supplies
write_db $build/eco.odb

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build/eco.spef
}
report_cells $build/reports/eco_cells.rpt
report_setup_classes $build/reports/eco_timing.rpt
report_hold $build/reports/eco_hold.rpt $repair_corners
tee -quiet -file $build/reports/eco_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
