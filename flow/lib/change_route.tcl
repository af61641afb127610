source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
source flow/lib/common.tcl
source flow/lib/wires.tcl
set_thread_count $threads

# The change stage's detailed route, in a scratch session of its own that reads the changed placement from DEF.
# Every net that keeps its wires is held: its wire becomes special wiring of the same shapes and vias, which the
# router treats as fixed metal and never routes, rips up or moves. Only the nets that the change stage cleared
# have no wire and stay regular, so global and detailed routing work on them alone, among the held metal. The
# change stage then copies their new wires into the changed database. A detailed route of the whole database
# instead sweeps every worker of the block in each pass (about 11 min a pass at twelve threads, run R4) and
# routes the kept nets again wherever a worker's violations touch them.
set session_start [clock seconds]
proc minutes_since {start} { format %.1f [expr {([clock seconds] - $start) / 60.0}] }
read_views $synth_corner
read_def $::env(CHANGE_ROUTE_DEF)
set block [ord::get_db_block]
read_constraints $sdc_func
# It works on the cleared nets alone, so it runs at four threads, beside another stage's twelve-thread route
# without loading the machine beyond its cores, and at this fixed count so that it repeats. (The count stays out
# of the block's setup, an input of every base stage.)
set route_threads 4
foreach {name variable} {ROUTE_END_ITERATION route_end_iteration ROUTE_THREADS route_threads} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}

# A net with a non-default rule (the clock spine's double spacing) stays regular with its wire, because the router
# spaces other wires from special wiring by the default rule only: on a small trial, wires routed beside such a
# net held as special wiring broke its rule. The router may change these too, and the change stage copies any
# that it changed.
set read_minutes [minutes_since $session_start]
set started [clock seconds]
set held 0
set held_shapes 0
set routed {}
set kept_with_rule {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed $net }
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend kept_with_rule $net
    continue
  }
  incr held_shapes [hold_wire $net]
  incr held
}
puts "change route: $held nets held as special wiring ($held_shapes shapes), [llength $kept_with_rule] kept with\
  a non-default rule, [llength $routed] nets to route"

set hold_minutes [minutes_since $started]
set started [clock seconds]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build/reports/change_route_congestion.rpt -verbose
set global_minutes [minutes_since $started]

# The router's passes visit every worker of the block and load all metal in each, whether or not a net to route
# lies there: with the whole block held, pass 0 over 110 nets took 23.8 min at four threads (run R5, first
# attempt). So the scratch block keeps only what lies near the nets to route: cells, held wiring and nets with
# a non-default rule within $crop_margin_um um of a global routing guide of a net to route. The router's maze
# stays inside its worker, which may reach beyond the guides, so after routing every shape that a net gained or
# lost must lie within $inner_margin_um um of a guide; the metal that the router could meet there, up to the
# rules' reach, is kept. A shape beyond stops the stage.
set started [clock seconds]
set crop_margin_um 6.0
set inner_margin_um 4.0
set dbu [$block getDbUnitsPerMicron]
set cell_size $dbu
proc mark_region {name boxes margin} {
  upvar #0 $name region
  global cell_size
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {int(floor(($x0 - $margin) / double($cell_size)))}]} {$i <= int(floor(($x1 + $margin) / double($cell_size)))} {incr i} {
      for {set j [expr {int(floor(($y0 - $margin) / double($cell_size)))}]} {$j <= int(floor(($y1 + $margin) / double($cell_size)))} {incr j} {
        set region($i,$j) 1
      }
    }
  }
}
# any or all of a box's grid cells in a region
proc in_region {name box all} {
  upvar #0 $name region
  global cell_size
  lassign $box x0 y0 x1 y1
  for {set i [expr {int(floor($x0 / double($cell_size)))}]} {$i <= int(floor($x1 / double($cell_size)))} {incr i} {
    for {set j [expr {int(floor($y0 / double($cell_size)))}]} {$j <= int(floor($y1 / double($cell_size)))} {incr j} {
      set found [info exists region($i,$j)]
      if {$found && !$all} { return 1 }
      if {!$found && $all} { return 0 }
    }
  }
  return $all
}
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
set guides {}
foreach net $routed {
  foreach guide [$net getGuides] { lappend guides [box_of [$guide getBox]] }
}
if {![llength $guides]} { error "global routing left no guide for the nets to route" }
mark_region outer $guides [expr {round($crop_margin_um * $dbu)}]
mark_region inner $guides [expr {round($inner_margin_um * $dbu)}]

# nets with a non-default rule away from the guides are held too
set kept_near {}
foreach net $kept_with_rule {
  set near 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} continue
    if {[in_region outer [lrange $shape 1 4] 0]} { set near 1; break }
  }
  if {$near} {
    lappend kept_near $net
  } else {
    incr held_shapes [hold_wire $net]
    incr held
  }
}
set kept_with_rule $kept_near
set rule_shapes {}
foreach net $kept_with_rule { dict set rule_shapes $net [wire_shapes [$net getWire]] }

# held wiring and cells beyond the region go; a cell on a net that the router works on stays
set removed_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_region outer [box_of $box] 0]} {
        odb::dbSBox_destroy $box
        incr removed_shapes
      }
    }
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[in_region outer [box_of [$inst getBBox]] 0]} continue
  set working 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { set working 1; break }
  }
  if {$working} continue
  odb::dbInst_destroy $inst
  incr removed_cells
}
set crop_minutes [minutes_since $started]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($cell_size)))}]
set rows [expr {int(ceil([$die dy] / double($cell_size)))}]
set kept_cells 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} { if {[info exists outer($i,$j)]} { incr kept_cells } }
}
puts "change route: kept $kept_cells of [expr {$columns * $rows}] um2 grid cells around [llength $guides] guides;\
  removed $removed_cells cells and $removed_shapes held shapes;\
  [llength $kept_with_rule] nets with a non-default rule stay regular"
set_thread_count $route_threads
set started [clock seconds]
tee -variable routing [list detailed_route -output_drc $build/reports/change_drc.rpt \
  -drc_report_iter_step 1 -droute_end_iter $route_end_iteration -verbose 1]
set minutes [expr {([clock seconds] - $started) / 60.0}]
set_thread_count $threads
set passes [lmap {line count} [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} $routing] { set count }]
set times [lmap {line time} [regexp -all -inline -line {DRT-0267\].*elapsed time = (\S+),} $routing] { set time }]
if {![llength $passes]} { error "the router's log gives no pass" }
set unrouted [lmap net $routed { if {[$net getWire] ne "NULL"} continue; $net getName }]
if {[llength $unrouted]} { error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]" }
proc shape_box {shape} {
  if {[lindex $shape 0] ne "via"} { return [lrange $shape 1 4] }
  lassign $shape - - x y via
  set box [$via getBBox]
  list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}
set beyond {}
foreach net $routed {
  foreach shape [wire_shapes [$net getWire]] {
    if {![in_region inner [shape_box $shape] 1]} { lappend beyond [list [$net getName] [lrange $shape 0 3]] }
  }
}
foreach net $kept_with_rule {
  set before [lmap shape [dict get $rule_shapes $net] { lrange $shape 0 3 }]
  set after [lmap shape [wire_shapes [$net getWire]] { lrange $shape 0 3 }]
  foreach shape [concat [dict get $rule_shapes $net] [wire_shapes [$net getWire]]] {
    set key [lrange $shape 0 3]
    if {($key in $before) == ($key in $after)} continue
    if {![in_region inner [shape_box $shape] 1]} { lappend beyond [list [$net getName] $key] }
  }
}
if {[llength $beyond]} { error "[llength $beyond] routed shapes lie beyond the kept region: [lrange $beyond 0 4]" }
write_report $build/reports/change_route.rpt [join [list \
  "nets held $held ($held_shapes shapes), kept with a non-default rule [llength $kept_with_rule], routed [llength $routed]" \
  "kept region $kept_cells of [expr {$columns * $rows}] um2 grid cells; cells removed beyond it $removed_cells, held shapes removed $removed_shapes" \
  "minutes: reading the DEF $read_minutes, holding wires $hold_minutes, global routing $global_minutes,\
  cropping $crop_minutes,\
  detailed routing [format %.1f $minutes] at $route_threads threads" \
  "violations by pass [join $passes { / }]" \
  "elapsed at each pass end [join $times { / }]"] \n]
write_db $::env(CHANGE_ROUTE_DB)
