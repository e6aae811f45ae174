source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl

# hand-off views, one mode (FLOW_MODE) of one speed grade (FLOW_GRADE) at one corner (FLOW_CORNER) a
# session
set mode $::env(FLOW_MODE)
set grade $::env(FLOW_GRADE)
set corner [lindex $flow_corners 0]
set views $::env(FLOW_VIEWS)
file mkdir $views
set ::clock_tree_built 1
read_db $build_dir/9_eco.odb

# the chip's own cells and clock tree drive the ports, so the views read the mode without the
# drivers that sign-off assumes
source [file join $flow_dir .. constraints grade_$grade.sdc]
read_sdc [file join $flow_dir .. constraints $mode.sdc]
set stem $build_dir/views_${grade}_${mode}_$corner
read_corner_parasitics $stem
file delete $stem.spef

# constraints of every mode and grade, from the slow corner
set constraints [expr {$grade eq "120" ? "minv_$mode" : "minv${grade}_$mode"}]
if {$corner eq "slow"} {
  write_sdc $views/$constraints.sdc
}
if {$mode ne "func" || $grade ne "120"} {
  file delete ${stem}_$corner.spef
  puts "views: $mode constraints written to $views"
  exit
}

# timing model and parasitics of the functional mode. The model's port checks and clock-to-output arcs
# carry no clock uncertainty, whatever the constraints give. Its minimum period keeps the block's own,
# because a chip's timer adds none to that check.
write_timing_model -library_name minv_$corner $views/minv_$corner.lib
file rename -force ${stem}_$corner.spef $views/minv_$corner.spef

# routed boundary for either edge at each port: what an input needs before (setup) and after (hold) the
# edge at clk, and an output's late and early arrival
proc boundary_times {period} {
  set times {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach check {setup hold} delay {max min} {
        set path [find_timing_paths -${edge}_from $port -path_delay $delay]
        set need none
        if {$path ne ""} {
          set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          if {$check eq "setup"} {
            set need [format %.4f [expr {$period - $slack - $port_arrival}]]
          } else {
            set need [format %.4f [expr {$port_arrival - $slack}]]
          }
        }
        dict set times "[get_full_name $port] $edge $check" $need
      }
    }
  }
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach check {late early} delay {max min} {
        set path [find_timing_paths -${edge}_to $port -path_delay $delay]
        set arrival none
        if {$path ne ""} {
          set arrival [format %.4f [get_property $path arrival]]
        }
        dict set times "[get_full_name $port] $edge $check" $arrival
      }
    }
  }
  return $times
}

# The model times rst_n as a setup check of the synchronizer at clk, and a Liberty arc cannot carry the
# wire bound that ignores the clock latency, so the bound is taken back to time the same check.
unset_path_exceptions -setup -from [get_ports rst_n]

set period [get_property [get_clocks clk] period]
set routed [boundary_times $period]
with_output_to_variable paths {
  foreach port {s_axis_tdata[0] s_axis_tvalid eq_addr[0] bist_addr[0] scan_in[0] rst_n} {
    report_checks -from [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 4
  }
  foreach port {eq_rdata[0] s_axis_tready bist_dout[0]} {
    report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 4
  }
}
set report [open $build_dir/views_paths_$corner.txt w]
puts $report $paths
close $report

# the same without the uncertainty, which is what the model must give
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set bare [boundary_times $period]

set report [open $build_dir/views_boundary_$corner.tsv w]
puts $report "port\tedge\tcheck\trouted\tless_uncertainty"
dict for {key time} $routed {
  puts $report [join [list {*}$key $time [dict get $bare $key]] \t]
}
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
