source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage $::env(FLOW_STAGE)

# registers and tree cells below a clock net, through the tree's buffers and inverters
proc clock_loads {net} {
  set flops {}
  set buffers 0
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[is_repeater $inst] && $out ne "NULL"} {
      lassign [clock_loads $out] below below_buffers below_depth
      lappend flops {*}$below
      incr buffers [expr {$below_buffers + 1}]
      set depth [expr {max($depth, $below_depth + 1)}]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return [list $flops $buffers $depth]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set out [open $::env(FLOW_REPORT) w]
puts $out [format "%-64s %6s %6s %6s %9s %9s %9s %9s" gate flops tree levels "to median" "median to" "over 400" "farthest"]
puts $out [format "%-64s %6s %6s %6s %9s %9s %9s %9s" "" "" "" "" "um" "flop um" "um" "flop um"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [clock_loads $net] flops buffers depth
  if {[llength $flops] == 0} continue
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $flops] / 2}]
  set median_x [lindex [lsort -real $xs] $middle]
  set median_y [lindex [lsort -real $ys] $middle]
  lassign [center $inst] gate_x gate_y
  set spread 0.0
  set farthest 0.0
  set far 0
  foreach x $xs y $ys {
    set distance [expr {(abs($x - $median_x) + abs($y - $median_y)) / $micron}]
    set spread [expr {$spread + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 400} {
      incr far
    }
  }
  set name [string map {.u_cell ""} [$inst getName]]
  puts $out [format "%-64s %6d %6d %6d %9.1f %9.1f %9d %9.1f" $name [llength $flops] $buffers $depth \
    [expr {(abs($gate_x - $median_x) + abs($gate_y - $median_y)) / $micron}] \
    [expr {$spread / [llength $flops]}] $far $farthest]
}
close $out
