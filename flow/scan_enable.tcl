source [file join [file dirname [info script]] setup.tcl]

# worst setup and hold of the paths from scan_en in shift mode, at one corner (FLOW_CORNER), on the
# parasitics that the sign-off run extracted (FLOW_SPEF)
set corner [lindex $flow_corners 0]
set ::clock_tree_built 1
read_db $build_dir/9_eco.odb
read_sdc [file join $flow_dir .. constraints minv_shift.sdc]
read_spef $::env(FLOW_SPEF)

set out [open $::env(FLOW_REPORT) w]
foreach delay {max min} {
  set path [find_timing_paths -from [get_ports scan_en] -path_delay $delay]
  if {$path eq ""} {
    error "scan_en: no $delay path in shift"
  }
  puts $out [format "%s %s slack %.4f to %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out
with_output_to_variable paths { report_checks -from [get_ports scan_en] -path_delay min_max -digits 3 }
puts $paths
