source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spares.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl
set ::clock_tree_built 1
set repair_slew_max ""
load_stage 8_detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
unset_dont_use $hold_cells

# extracted wires at both corners, as sign-off reads them
file mkdir $build_dir/eco
read_corner_parasitics $build_dir/eco/before
write_timing_report 9_eco_before

# repair on the extracted wires; the touched nets are routed again
remove_fillers
global_route -start_incremental

# a buffer on every input that meets logic directly: repairs leave some inputs straight on a flop or
# a hold cell, and sign-off wants a buffer at each port
foreach port [[block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] eq "CLOCK"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set name [string map {[ _ ] _} [$port getName]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
}

# The clock tree step balances the register tree on estimated wires, which price Metal5 at 0.86e-4
# pF/um where the extracted clock nets read 1.34e-4, and long trunks run there for over half their
# length. Branches with long trunks so come out up to 0.2 ns late once routed, different ones from
# route to route, and they are evened out here on the extracted wires.
even_register_tree $cts_even_routed $cts_even_passes

# srams that the routed tree clocks later than the planned offset get faster delay cells, nearest
# the macro first; the clock tree step set them by estimated wires
lassign $macro_clock_offset offset_low offset_high
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    tune_macro_branch $inst $macro_clock_target
  }
}
report_clock_offset

# The planned scan enable tree is repaired here too: its upper nets cross macro rows, and on the routed
# wires two of them ramped to 3.3 ns at the slow corner. Its nets are held again after the repair.
set scan_enable_nets [lsearch -all -inline -glob [lmap net [[block] getNets] { $net getName }] scan_en_tree_*]
foreach name $scan_enable_nets {
  [[block] findNet $name] setDoNotTouch 0
}
repair_design -cap_margin $eco_electrical_margin -slew_margin $eco_electrical_margin
foreach name $scan_enable_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
# no rebuilt cones, which could add loads to a copied flop
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin -skip_gate_cloning -skip_remap \
  -skip_last_gasp
write_timing_report 9_eco_repaired

# a buffer at every output whose net holds more than one buffer driving it: a flop that also feeds
# logic or the next flop of its chain, or a hold cell, would meet the port, and sign-off wants a
# buffer there. The cells move to a net of their own and the buffer drives the port's net.
foreach port [[block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] _} [$port getName]]
  set inner [odb::dbNet_create [block] ${name}_unbuffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_buffer] ${name}_buffer]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  lassign [[$port getBBox] ll] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/9_eco_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_markers $build_dir/9_eco_drc.rpt
check_antennas -report_file $build_dir/9_eco_antennas.rpt

# fillers into the gaps that the repair left
filler_placement $fill_cells
global_connect
check_placement
check_wiring
check_supplies

# the database is written ahead of extraction, which drops the router's patches
check_spares_kept $build_dir/spare_cells.txt
save_stage 9_eco
write_verilog $build_dir/9_eco.v
read_corner_parasitics $build_dir/eco/after
check_constraints
write_timing_report 9_eco
