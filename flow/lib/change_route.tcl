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
set_thread_count $route_threads
set started [clock seconds]
tee -variable routing [list detailed_route -output_drc $build/reports/change_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1]
set minutes [expr {([clock seconds] - $started) / 60.0}]
set_thread_count $threads
set passes [lmap {line count} [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} $routing] { set count }]
set times [lmap {line time} [regexp -all -inline -line {DRT-0267\].*elapsed time = (\S+),} $routing] { set time }]
if {![llength $passes]} { error "the router's log gives no pass" }
set unrouted [lmap net $routed { if {[$net getWire] ne "NULL"} continue; $net getName }]
if {[llength $unrouted]} { error "[llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]" }
write_report $build/reports/change_route.rpt [join [list \
  "nets held $held ($held_shapes shapes), kept with a non-default rule [llength $kept_with_rule], routed [llength $routed]" \
  "minutes: reading the DEF $read_minutes, holding wires $hold_minutes, global routing $global_minutes,\
  detailed routing [format %.1f $minutes] at $route_threads threads" \
  "violations by pass [join $passes { / }]" \
  "elapsed at each pass end [join $times { / }]"] \n]
write_db $::env(CHANGE_ROUTE_DB)
