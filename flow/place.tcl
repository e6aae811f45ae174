source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
load_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# first placement, for the chains; synthesis buffers are planned again by place
remove_buffers
global_placement -density $place_density
stitch_scan_chains
write_scan_chains $build_dir/scan_chains.txt

# spare modules, fixed in legal places ahead of the tie splitting, the scan enable tree and the
# timing-driven placement, which place the rest around them
insert_spares [plan_spare_sites {}]

# tie cells and the scan enable tree, by place; the timed repairs would buffer the netlist's single
# tie net and plan scan_en afresh
split_ties $fanout_max $tree_reach
plan_tree [port_net scan_en] $scan_enable_buffers $fanout_max $tree_reach scan_en_tree

# timing-driven placement with the chains in
global_placement -incremental -timing_driven -density $place_density

# that placement moves some flops by up to 400 um, so the modules move to places planned again from
# the flops' new places, and the legalization below makes room for them
resite_spares [plan_spare_sites {}]
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
write_spare_list $build_dir/spare_cells.txt

check_placement
check_macros
check_supplies
check_constraints
write_timing_report 4_place
save_stage 4_place
write_verilog $build_dir/4_place.v
