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
