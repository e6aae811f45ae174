source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl

# one mode of one speed grade at one corner (FLOW_MODE, FLOW_GRADE, FLOW_CORNER) on the extracted wires
# of a routed stage; shift has one period for both grades
set mode $::env(FLOW_MODE)
set grade $::env(FLOW_GRADE)
set stage $::env(FLOW_STAGE)
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
set constraints [expr {$grade eq "120" || $mode eq "shift" ? "minv_$mode" : "minv${grade}_$mode"}]
read_sdc [file join $flow_dir .. constraints $constraints.sdc]
read_corner_parasitics $build_dir/timing/${stage}_${grade}_$mode

set file $build_dir/timing/${grade}_${mode}_[lindex $flow_corners 0].txt
with_output_to_variable summary {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
  puts "fanout violations [sta::max_fanout_violation_count]"
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout }
with_output_to_variable setup_paths { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 }
with_output_to_variable hold_paths { report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 }
set out [open $file w]
puts $out $summary
puts $out $limits
puts $out $setup_paths
puts $out $hold_paths
close $out
puts -nonewline $summary
