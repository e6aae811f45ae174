# A timing model read as a chip's timer reads it, in a top that holds only the block: clock propagated at
# clk with no driver, 20 fF on the outputs and the chip's own 5% cell derate. Every check is held to the
# routed block's figure less the clock uncertainty, which the chip applies itself.
set model $::env(FLOW_MODEL)
set routed_file $::env(FLOW_ROUTED)
set report $::env(FLOW_REPORT)
set period 8.333
# Output arrivals come from tables that the timer interpolates, where the routed figure comes from the
# wire itself, which leaves a few ps. The smallest fault to be found is the 50 ps hold uncertainty.
set tolerance 0.010
read_liberty $model

# top from the model's own pins
set cells [get_lib_cells */minv]
if {[llength $cells] != 1} {
  error "model: $model holds [llength $cells] cells named minv"
}
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins */minv/*] {
  set name [get_property $pin name]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    if {![dict exists $widths $base] || [dict get $widths $base] < $bit} {
      dict set widths $base $bit
    }
  } else {
    set base $name
    dict set widths $base -1
  }
  dict set directions $base [get_property $pin direction]
}
if {![dict exists $widths clk]} {
  error "model: $model has no pin clk"
}
set declarations {}
set connections {}
dict for {base msb} $widths {
  set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
set top_file ${report}_top.v
set top [open $top_file w]
puts $top "module model_top ([join [dict keys $widths] {, }]);"
puts $top [join $declarations \n]
puts $top "  minv u_minv ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design model_top

create_clock -name clk -period $period [get_ports clk]
# the chip's clock is propagated, and the model's clock arcs then add nothing ahead of the block's pin
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.020 [all_outputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95

# routed figures: port, edge, check, with and without the uncertainty
set routed [dict create]
set in [open $routed_file]
gets $in header
if {$header ne "port\tedge\tcheck\trouted\tless_uncertainty"} {
  error "model: $routed_file does not begin with the routed boundary's header"
}
set line_number 1
while {[gets $in line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields port edge check with without
  if {[llength $fields] != 5 || $edge ni {rise fall} || $check ni {setup hold late early}
      || !([string is double -strict $with] || $with eq "none")
      || !([string is double -strict $without] || $without eq "none")} {
    error "model: $routed_file line $line_number cannot be read: $line"
  }
  dict set routed "$port $edge $check" [list $with $without]
}
close $in

proc model_time {port edge check} {
  if {$check in {setup hold}} {
    set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
    if {$path eq ""} {
      return none
    }
    set slack [get_property $path slack]
    return [format %.4f [expr {$check eq "setup" ? $::period - $slack : -$slack}]]
  }
  set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay [expr {$check eq "late" ? "max" : "min"}]]
  if {$path eq ""} {
    return none
  }
  return [format %.4f [get_property $path arrival]]
}

# port classes of the summary, first match wins
set classes {
  "stream data" {s_axis_tdata*}
  "stream control" {s_axis_tvalid s_axis_tlast s_axis_tuser}
  "stream ready" {s_axis_tready}
  "equalizer address" {eq_addr*}
  "equalizer data" {eq_rdata*}
  "BIST data out" {bist_dout*}
  "BIST inputs" {bist_*}
  "status" {status_*}
  "scan out" {scan_out*}
  "scan and test inputs" {scan_* test_mode}
  "reset" {rst_n}
}
proc class_of {port} {
  foreach {class patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $class
      }
    }
  }
  return other
}

set model_ports [lmap object [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $object}]
set model_keys {}
foreach port [lmap object [all_inputs -no_clocks] {get_full_name $object}] {
  foreach edge {rise fall} {
    foreach check {setup hold} {
      lappend model_keys "$port $edge $check"
    }
  }
}
foreach port [lmap object [all_outputs] {get_full_name $object}] {
  foreach edge {rise fall} {
    foreach check {late early} {
      lappend model_keys "$port $edge $check"
    }
  }
}
foreach key [dict keys $routed] {
  if {$key ni $model_keys} {
    lappend model_keys $key
  }
}

set out [open $report.tsv w]
puts $out "port\tedge\tcheck\trouted\tless_uncertainty\tmodel\tdifference"
set failures {}
set compared 0
set summary [dict create]
foreach key $model_keys {
  lassign $key port edge check
  if {[dict exists $routed $key]} {
    lassign [dict get $routed $key] with without
  } else {
    set with missing
    set without missing
  }
  if {$port in $model_ports} {
    set time [model_time $port $edge $check]
  } else {
    set time missing
  }
  set difference -
  if {$time eq $without && $time in {none missing}} {
    # neither side has this check
  } elseif {![string is double -strict $time] || ![string is double -strict $without]
      || ![string is double -strict $with]} {
    lappend failures "FAIL $port $edge $check: model $time, routed $with, routed less uncertainty $without"
  } else {
    incr compared
    set difference [format %+.4f [expr {$time - $without}]]
    set group "[class_of $port] $check"
    foreach {name value} [list before [expr {$time - $with}] after $difference] {
      foreach bound {min max} {
        set field "$group $name $bound"
        if {![dict exists $summary $field]
            || ($bound eq "min" && $value < [dict get $summary $field])
            || ($bound eq "max" && $value > [dict get $summary $field])} {
          dict set summary $field $value
        }
      }
    }
    dict incr summary "$group count"
    if {abs($difference) > $tolerance} {
      lappend failures [format "FAIL %s %s %s: model %s, routed less uncertainty %s, difference %s ns" \
        $port $edge $check $time $without $difference]
    }
  }
  puts $out [join [list $port $edge $check $with $without $time $difference] \t]
}
close $out

# summary by class and check: model less routed, and model less routed less uncertainty
set lines [list [format "%-22s %-6s %6s  %-20s  %-20s" class check count "against routed" "against routed less unc."]]
foreach class [concat [dict keys $classes] other] {
  foreach check {setup hold late early} {
    set group "$class $check"
    if {![dict exists $summary "$group count"]} {
      continue
    }
    set ranges {}
    foreach name {before after} {
      lappend ranges [format "%+.4f to %+.4f" [dict get $summary "$group $name min"] [dict get $summary "$group $name max"]]
    }
    lappend lines [format "%-22s %-6s %6d  %-20s  %-20s" $class $check [dict get $summary "$group count"] {*}$ranges]
  }
}
lappend lines {*}$failures
if {[llength $failures]} {
  lappend lines "FAIL model boundary of $model: [llength $failures] of [llength $model_keys] checks beyond $tolerance ns or missing"
} else {
  lappend lines "PASS model boundary of $model: $compared checks within $tolerance ns of the routed block less the uncertainty"
}
set out [open $report.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
