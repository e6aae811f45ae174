source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spares.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl
load_stage 5_placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# delay cells serve hold repair and the sram branch from the clock tree on
unset_dont_use $hold_cells

# the srams' clock pins leave the register tree: they get a short branch of their own from the
# root, so that they are clocked ahead of the registers by the planned offset
set macro_clock [odb::dbNet_create [block] clk_macros]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    $iterm connect $macro_clock
  }
}

# register tree; the kit's fanout limit of 8 holds on clocks too
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set clock_root [[[block] findBTerm clk] getNet]

# sram branch: a trunk buffer at the clock pin and a leaf buffer at each macro
set trunk [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_root_buffer] clk_macros_trunk]
lassign [[[[block] findBTerm clk] getBBox] ll] pin_x pin_y
$trunk setLocation $pin_x [expr {$pin_y - [dbu 20]}]
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $clock_root
set trunk_net [odb::dbNet_create [block] clk_macros_trunk_net]
[$trunk findITerm X] connect $trunk_net
set branch_nets [list $trunk_net]

# The output banks lie some 2,400 um of trunk from the clock pin, through the corridor, and on one
# unbuffered trunk their branch came 0.05 to 0.15 ns short of the offset once the spare modules
# made the register tree faster. A repeater at the corridor's mouth splits that wire.
set output_east 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $output_bank_master} {
    set output_east [expr {max($output_east, [[$inst getBBox] xMax])}]
  }
}
set south_trunk [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_root_buffer] clk_macros_south]
$south_trunk setLocation [expr {$output_east + [dbu [expr {2 * $macro_halo}]]}] \
  [dbu [expr {[lindex $core_box 1] + [microns [[[ord::get_db] findMaster $output_bank_master] getHeight]] + $channel_s / 2}]]
$south_trunk setPlacementStatus PLACED
[$south_trunk findITerm A] connect $trunk_net
set south_net [odb::dbNet_create [block] clk_macros_south_net]
[$south_trunk findITerm X] connect $south_net
lappend branch_nets $south_net

set index 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set leaf [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_macro_buffer] clk_macros_leaf$index]
  set leaf_net [odb::dbNet_create [block] clk_macros_leaf${index}_net]
  lappend branch_nets $leaf_net
  [$leaf findITerm A] connect [expr {[[$inst getMaster] getName] eq $output_bank_master ? $south_net : $trunk_net}]
  [$leaf findITerm X] connect $leaf_net
  set first [$inst findITerm [lindex $macro_clock_pins 0]]
  lassign [[$first getBBox] ll] x y
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr index
}
odb::dbNet_destroy $macro_clock
foreach net $branch_nets {
  $net setSigType CLOCK
}
repair_clock_nets
detailed_placement

# the chains again, in the order of the built tree: a hop between two flops of one leaf net sees
# no skew, so shift needs few hold cells
stitch_chains [clock_tree_order [[[block] findBTerm clk] getNet]]
write_scan_chains $build_dir/scan_chains.txt

# port budgets and timing follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# srams nearer the clock pin than the planned offset allows get delay cells ahead of their leaf
lassign $macro_clock_offset offset_low offset_high
set register_mean [mean_clock_arrival clk slow]
# every delay cell takes load off the shared trunk and speeds up the other branches, so a second
# pass sees the trunk as the first one left it
for {set pass 0} {$pass < 2} {incr pass} {
  set index 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set leaf [[block] findInst clk_macros_leaf$index]
    for {set step 0} {$step < $cts_delay_cells_max} {incr step} {
      set early [expr {$register_mean - [tcl::mathfunc::min {*}[macro_clock_arrivals $inst]]}]
      if {$early <= $offset_high - $macro_clock_guard} break
      insert_buffer -buffer_cell $cts_delay_cell -load_pins [get_pins [$leaf getName]/A] \
        -buffer_name clk_macros_delay${index}_ -net_name clk_macros_delay${index}_net_
      estimate_parasitics -placement
    }
    # a delay cell can overshoot: the branch then gets faster cells before hold repair reads it
    tune_macro_branch $inst $macro_clock_target
    incr index
  }
}
detailed_placement
estimate_parasitics -placement
set offset [report_clock_offset]
if {$offset < $offset_low || $offset > $offset_high} {
  puts [format "clock: the srams' offset %.3f ns lies outside the planned %.1f to %.1f ns" $offset $offset_low $offset_high]
}

# Repairs after the copy step rebuild no cones of logic, because a rebuilt cone can read a flop at
# more pins than before and take it past the copy step's limit (three lane flops went from 24 loads
# to 25). Sizing, pin swaps and buffers leave every flop's loads as they are.
repair_timing -setup -hold -hold_margin $hold_margin -skip_gate_cloning -skip_remap -skip_last_gasp
detailed_placement
global_connect

check_placement
check_macros
check_supplies
check_constraints
write_timing_report 6_cts
check_spares_kept $build_dir/spare_cells.txt
save_stage 6_cts
write_verilog $build_dir/6_cts.v
