# register tree below the root buffer: the parent and children of each repeater and clock gate, and
# the clock pins of the registers that each drives
proc collect_clock_tree {inst} {
  set name [$inst getName]
  set ::tree_sinks($name) {}
  set ::tree_children($name) {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set out [output_net $load]
    if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
      lappend ::tree_children($name) [$load getName]
      collect_clock_tree $load
    } else {
      lappend ::tree_sinks($name) [$load getName]/[[$iterm getMTerm] getName]
    }
  }
}

proc register_root {} {
  foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clk_macros* [$inst getName]]} {
      return $inst
    }
  }
  error "clock: no register tree at the clock port"
}

proc slow_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc output_slew {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    }
  }
}

# earliest and latest register below a node, as {time pin time pin}
proc subtree_extremes {name} {
  set found {}
  foreach pin $::tree_sinks($name) {
    set time $::sink_time($pin)
    if {![llength $found]} {
      set found [list $time $pin $time $pin]
    }
    if {$time < [lindex $found 0]} {
      lset found 0 $time
      lset found 1 $pin
    }
    if {$time > [lindex $found 2]} {
      lset found 2 $time
      lset found 3 $pin
    }
  }
  foreach child $::tree_children($name) {
    set below [subtree_extremes $child]
    if {![llength $below]} continue
    if {![llength $found]} {
      set found $below
      continue
    }
    if {[lindex $below 0] < [lindex $found 0]} {
      lset found 0 [lindex $below 0]
      lset found 1 [lindex $below 1]
    }
    if {[lindex $below 2] > [lindex $found 2]} {
      lset found 2 [lindex $below 2]
      lset found 3 [lindex $below 3]
    }
  }
  set ::tree_extremes($name) $found
  return $found
}

# the buffer whose size moves a whole branch: the node itself, or below a clock gate its only child
proc sized_node {name} {
  set inst [[block] findInst $name]
  if {[[$inst getMaster] getName] in $::cts_even_sizes} {
    return $inst
  }
  if {[llength $::tree_children($name)] == 1 && ![llength $::tree_sinks($name)]} {
    return [sized_node [lindex $::tree_children($name) 0]]
  }
  return NULL
}

proc band_excess {low high} {
  expr {max(0, $high - $::band_high) + max(0, $::band_low - $low)}
}

# top down: a branch that lies wholly outside the band takes the size of its buffer that brings it
# furthest in; one that straddles the band, or that no size helps, is left to its branches
proc even_branch {name} {
  set extremes $::tree_extremes($name)
  if {![llength $extremes]} return
  lassign $extremes low low_pin high high_pin
  if {$low >= $::band_low && $high <= $::band_high} return
  if {$low > $::band_high || $high < $::band_low} {
    set inst [sized_node $name]
    if {$inst ne "NULL"} {
      set master [[$inst getMaster] getName]
      set slew_limit [expr {max($::cts_even_slew, [output_slew $inst])}]
      set best $master
      set best_excess [expr {[band_excess $low $high] - 0.005}]
      foreach size $::cts_even_sizes {
        if {$size eq $master} continue
        $inst swapMaster [[ord::get_db] findMaster $size]
        set excess [band_excess [slow_clock_arrival $low_pin] [slow_clock_arrival $high_pin]]
        if {$excess < $best_excess && [output_slew $inst] <= $slew_limit} {
          set best $size
          set best_excess $excess
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $master} {
        incr ::even_moves
        return
      }
    }
  }
  foreach child $::tree_children($name) {
    even_branch $child
  }
}

# The tree is evened out by buffer sizes alone, so that its cells stay where they stand and, once
# routed, its wires stay as they are: the band of width aim ns that holds the most registers is
# found, and the branches outside it are moved in, pass after pass.
proc even_register_tree {aim passes} {
  array unset ::tree_sinks
  array unset ::tree_children
  set root [[register_root] getName]
  collect_clock_tree [register_root]
  set ::even_moves 0
  for {set pass 0} {$pass <= $passes} {incr pass} {
    set times {}
    foreach name [array names ::tree_sinks] {
      foreach pin $::tree_sinks($name) {
        set ::sink_time($pin) [slow_clock_arrival $pin]
        lappend times $::sink_time($pin)
      }
    }
    set times [lsort -real $times]
    set width [expr {[lindex $times end] - [lindex $times 0]}]
    if {$pass == 0} {
      set start $width
    }
    if {$width <= $aim || $pass == $passes} break
    set best 0
    set last 0
    for {set first 0} {$first < [llength $times]} {incr first} {
      while {$last + 1 < [llength $times] && [lindex $times $last+1] <= [lindex $times $first] + $aim} {
        incr last
      }
      if {$last - $first >= $best} {
        set best [expr {$last - $first}]
        set ::band_low [lindex $times $first]
      }
    }
    set ::band_high [expr {$::band_low + $aim}]
    subtree_extremes $root
    set moves $::even_moves
    even_branch $root
    if {$::even_moves == $moves} break
  }
  puts [format "clock: registers spread over %.3f ns, %.3f ns after %d new sizes" $start $width $::even_moves]
}

# an sram's branch: its leaf buffer, the delay cells ahead of the leaf, nearest first, and the cell
# above them
proc macro_branch {inst} {
  set leaf [[[[$inst findITerm [lindex $::macro_clock_pins 0]] getNet] getFirstOutput] getInst]
  set delays {}
  set cell [branch_driver $leaf]
  while {$cell ne "NULL" && [[$cell getMaster] getName] in $::hold_cells} {
    lappend delays $cell
    set cell [branch_driver $cell]
  }
  list $leaf $delays $cell
}

proc branch_driver {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# distance from the aim inside the guarded offset window, and 10 more outside it
proc offset_miss {early target} {
  lassign $::macro_clock_offset low high
  set bottom [expr {$low + $::macro_clock_guard}]
  set top [expr {$high - $::macro_clock_guard}]
  if {$early > $top} {
    return [expr {10 + $early - $top}]
  }
  if {$early < $bottom} {
    return [expr {10 + $bottom - $early}]
  }
  expr {abs($early - $target)}
}

# The leaf buffer and the nearest delay cell are sized together, because a larger leaf loads the
# delay cell and comes later, not earlier. Further delay cells are sized in turn while the sram
# stays outside the guarded window, and one still late gets the strongest buffers above them.
proc tune_macro_branch {inst target} {
  set mean [mean_clock_arrival clk slow]
  lassign [macro_branch $inst] leaf delays cell
  set before [[$leaf getMaster] getName]
  set chain [expr {[llength $delays] ? $delays : [list NULL]}]
  foreach delay $chain {
    set best {}
    set best_miss ""
    foreach size $::cts_macro_leaf_sizes {
      $leaf swapMaster [[ord::get_db] findMaster $size]
      foreach master [expr {$delay eq "NULL" ? [list {}] : $::hold_cells}] {
        if {$master ne ""} {
          $delay swapMaster [[ord::get_db] findMaster $master]
        }
        set early [expr {$mean - [tcl::mathfunc::min {*}[macro_clock_arrivals $inst]]}]
        set miss [offset_miss $early $target]
        if {$best_miss eq "" || $miss < $best_miss} {
          set best_miss $miss
          set best [list $size $master]
        }
      }
    }
    lassign $best size master
    $leaf swapMaster [[ord::get_db] findMaster $size]
    if {$master ne ""} {
      $delay swapMaster [[ord::get_db] findMaster $master]
    }
    if {$best_miss < 10} break
  }

  # still too early: one more delay cell at the leaf, sized in turn
  set early [expr {$mean - [tcl::mathfunc::min {*}[macro_clock_arrivals $inst]]}]
  set top [expr {[lindex $::macro_clock_offset 1] - $::macro_clock_guard}]
  if {$early > $top && [llength $delays] < $::cts_delay_cells_max} {
    set number [string range [$leaf getName] [string length clk_macros_leaf] end]
    insert_buffer -buffer_cell $::cts_delay_cell -load_pins [get_pins [$leaf getName]/A] \
      -buffer_name clk_macros_delay${number}_ -net_name clk_macros_delay${number}_net_
    tune_macro_branch $inst $target
    return
  }

  set bottom [expr {[lindex $::macro_clock_offset 0] + $::macro_clock_guard}]
  while {$cell ne "NULL" && $mean - [tcl::mathfunc::min {*}[macro_clock_arrivals $inst]] < $bottom} {
    set name [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $name] && $name ne $::cts_root_buffer} {
      $cell swapMaster [[ord::get_db] findMaster $::cts_root_buffer]
    }
    set cell [branch_driver $cell]
  }
  puts [format "clock: %s from %s to %s for %s, delay cells %s, %.3f ns early" [$leaf getName] $before \
    [[$leaf getMaster] getName] [$inst getName] [lmap delay $delays { [$delay getMaster] getName }] \
    [expr {$mean - [tcl::mathfunc::min {*}[macro_clock_arrivals $inst]]}]]
}
