source $::env(BLOCK_SETUP)
source $::env(BLOCK_LAYOUT)
set build $::env(BUILD_DIR)
source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
set_thread_count $threads

read_views_at $repair_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
# the flow times scan shift paths as well, at the function period, so that they get hold repair
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations $global_route_iterations -congestion_report_file $build/reports/congestion.rpt -verbose \
  {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
estimate_parasitics -global_routing
report_setup_classes $build/reports/groute_timing_before.rpt
report_hold $build/reports/groute_hold_before.rpt $repair_corners

# repair on global routes
if {$repair_after_global_route} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 70
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 70
  # hold buffers load nets that setup repair had left just met, so setup is repaired once more
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 70
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt \
    {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
  estimate_parasitics -global_routing
}
require_supplies
write_db $build/groute.odb
report_cells $build/reports/groute_cells.rpt
report_setup_classes $build/reports/groute_timing.rpt
report_hold $build/reports/groute_hold.rpt $repair_corners

# the kit's technology LEF has no antenna rules, so there is nothing to repair and the check stands alone
check_antennas -report_file $build/reports/antenna_groute.rpt

# detailed route
# ROUTE_END_ITERATION and ROUTE_THREADS time-box a pass that must end at a given hour, with violations left
foreach {name variable} {ROUTE_END_ITERATION route_end_iteration ROUTE_THREADS route_threads} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}
puts "detailed routing: $route_threads threads, at most $route_end_iteration passes"
set_thread_count $route_threads
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $threads
check_antennas -report_file $build/reports/antenna.rpt
write_db $build/route.odb

# timing on extracted parasitics, the kit's one set of rules read for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build/route.spef
}
report_setup_classes $build/reports/route_timing.rpt
report_hold $build/reports/route_hold.rpt $repair_corners
