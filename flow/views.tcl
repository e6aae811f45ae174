source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl

# hand-off views of the final layout at one corner (FLOW_CORNER); the abstract, netlist and
# constraints come with the slow corner's session
set corner [lindex $flow_corners 0]
set views $build_dir/views
file mkdir $views
set ::clock_tree_built 1
read_db $build_dir/9_eco.odb
read_sdc [file join $flow_dir .. constraints minv_func.sdc]
read_corner_parasitics $views/minv

# the abstract keeps the keep-out free of obstructions, so the chip can place the PLL there
if {$corner eq "slow"} {
  write_abstract_lef $views/minv.lef
  write_verilog $views/minv.v
  write_sdc $views/minv_func.sdc
}
write_timing_model -library_name minv_$corner $views/minv_$corner.lib
puts "views: $corner written to $views"
