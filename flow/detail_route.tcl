source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spares.tcl
set ::clock_tree_built 1
load_stage 7_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
unset_dont_use $hold_cells

# fillers before the detailed route; decap cells would break Metal1 spacing (M1.b)
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build_dir/8_detail_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_markers $build_dir/8_detail_route_drc.rpt
check_antennas -report_file $build_dir/8_detail_route_antennas.rpt
check_wiring
check_supplies

# the database is written ahead of extraction, which drops the router's patches
check_spares_kept $build_dir/spare_cells.txt
save_stage 8_detail_route
write_verilog $build_dir/8_detail_route.v
source $flow_dir/cut_resistance.tcl
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_routed $platform_dir/lef/sg13g2_tech.lef -for_timing
check_constraints
write_timing_report 8_detail_route
