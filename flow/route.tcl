source [file join [file dirname [info script]] setup.tcl]
load_stage 6_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# delay cells serve hold repair and the sram branch from the clock tree on
unset_dont_use $hold_cells
set ::clock_tree_built 1
read_constraints

# global route, and repair on its wires
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/7_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning
detailed_placement
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# filler before the detailed route; decap cells would break Metal1 spacing (M1.b)
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $build_dir/7_route_antennas.rpt
check_supplies
check_constraints
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing
write_timing_report 7_route
save_stage 7_route
write_verilog $build_dir/7_route.v
