source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spares.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
load_stage 6_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
unset_dont_use $hold_cells

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# over the srams only Metal5 is free, and the grid's straps share it: fewer signals cross there
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]] -layer Metal5 -adjustment $macro_metal5_adjustment
}
global_route -congestion_report_file $build_dir/7_global_route_congestion.rpt
estimate_parasitics -global_routing
write_timing_report 7_global_route_unrepaired

# repair on the global routes
global_route -start_incremental
repair_design
# no rebuilt cones, which could add loads to a copied flop
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_gate_cloning -skip_remap \
  -skip_last_gasp
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas
global_connect

check_placement
check_supplies
check_constraints
write_timing_report 7_global_route
check_spares_kept $build_dir/spare_cells.txt
save_stage 7_global_route
