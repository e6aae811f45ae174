source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl

# hand-off views, one mode (FLOW_MODE) at one corner (FLOW_CORNER) a session
set mode $::env(FLOW_MODE)
set corner [lindex $flow_corners 0]
set views $::env(FLOW_VIEWS)
file mkdir $views
set ::clock_tree_built 1
read_db $build_dir/9_eco.odb

# the chip's own cells and clock tree drive the ports, so the views read the mode without the
# drivers that sign-off assumes
read_sdc [file join $flow_dir .. constraints $mode.sdc]
set stem $build_dir/views_${mode}_$corner
read_corner_parasitics $stem
file delete $stem.spef

# constraints of every mode, from the slow corner
if {$corner eq "slow"} {
  write_sdc $views/minv_$mode.sdc
}
if {$mode ne "func"} {
  file delete ${stem}_$corner.spef
  puts "views: $mode constraints written to $views"
  exit
}

# timing model and parasitics of the functional mode
write_timing_model -library_name minv_$corner $views/minv_$corner.lib
file rename -force ${stem}_$corner.spef $views/minv_$corner.spef

# boundary paths as the chip sees them, to hold the model against
set report [open $build_dir/views_boundary_$corner.txt w]
foreach port {eq_rdata[0] s_axis_tready} {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    puts $report [format "%s %s arrival %.4f" $port $delay [get_property $path arrival]]
  }
}

# what an input needs before (setup) and after (hold) the clock edge at clk, with the uncertainty
set port s_axis_tdata[0]
foreach delay {max min} {
  set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
  set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  if {$delay eq "max"} {
    set need [expr {$clock_period - $slack - $port_arrival}]
  } else {
    set need [expr {$port_arrival - $slack}]
  }
  puts $report [format "%s %s need %.4f" $port $delay $need]
}
with_output_to_variable paths {
  report_checks -to [get_ports {eq_rdata[0]}] -path_delay min_max -format full_clock_expanded -digits 4
  report_checks -to [get_ports s_axis_tready] -path_delay min_max -format full_clock_expanded -digits 4
  report_checks -from [get_ports {s_axis_tdata[0]}] -path_delay min_max -format full_clock_expanded -digits 4
}
puts $report $paths
close $report

# abstract and netlist
if {$corner eq "slow"} {
  write_verilog $views/minv.v

  # the keep-out's blockages reach up to TopMetal2, which belongs to the chip, so they are left out
  # of the abstract
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [dbu [lindex $keepout_box 0]] && [$box yMax] == [dbu [lindex $keepout_box 3]]} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  # within 10 um of the edge the abstract keeps the wires at the pins, and it closes every layer in
  # use over the whole core
  write_abstract_lef -edge_detail 10 $views/minv.lef
}
puts "views: $corner written to $views"
