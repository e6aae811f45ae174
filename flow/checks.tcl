proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[string trim $report] ne ""} {
    puts $report
    error "constraints: check_setup is not clean"
  }
}

proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macros: $name is turned to [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name lx ly ux uy
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        error "macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc check_supplies {} {
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc write_timing_report {name} {
  set file $::build_dir/${name}_timing.txt
  with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns
    report_worst_slack -min -digits 3
    report_design_area
  }
  with_output_to_variable ends { report_checks -path_delay max -group_path_count 20 -format end }
  with_output_to_variable paths { report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 }
  set out [open $file w]
  puts $out $summary
  puts $out $ends
  puts $out $paths
  close $out
  puts -nonewline $summary
}

# arrivals at the slow corner of an sram's clock pins
proc macro_clock_arrivals {inst} {
  set arrivals {}
  foreach pin $::macro_clock_pins {
    if {[$inst findITerm $pin] eq "NULL"} continue
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins [$inst getName]/$pin]]
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if {![llength $arrivals]} {
    error "clock: no arrival at the clock pins of [$inst getName]"
  }
  return $arrivals
}

# the srams' clock arrival against the registers' mean, at the slow corner
proc report_clock_offset {} {
  set register_mean [mean_clock_arrival clk slow]
  set arrivals {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend arrivals {*}[macro_clock_arrivals $inst]
    }
  }
  set macro_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {$register_mean - $macro_mean}]
  puts [format "clock: registers at %.3f ns, srams at %.3f ns (%d pins, %.3f to %.3f), offset %.3f ns" \
    $register_mean $macro_mean [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $offset]
  return $offset
}

# markers that the router's report lists at the end of a route
proc check_route_markers {file} {
  set in [open $file]
  set markers [regexp -all -line {^violation type:} [read $in]]
  close $in
  if {$markers} {
    error "route: $markers markers left, listed in $file"
  }
}
