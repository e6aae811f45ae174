source [file join [file dirname [info script]] setup.tcl]

# every setup endpoint of one mode under a slack bound (FLOW_SLACK_MAX) at one corner, on the
# parasitics that a sign-off run extracted (FLOW_SPEF), with the constraints FLOW_CONSTRAINTS
set ::clock_tree_built 1
read_db $build_dir/$::env(FLOW_STAGE).odb
read_sdc [file join $flow_dir .. constraints $::env(FLOW_CONSTRAINTS).sdc]
read_spef $::env(FLOW_SPEF)

set out [open $::env(FLOW_REPORT) w]
puts $out "endpoint\tstartpoint\tslack"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(FLOW_SLACK_MAX)] {
  puts $out [format "%s\t%s\t%.4f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $out
