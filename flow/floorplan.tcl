source [file join [file dirname [info script]] setup.tcl]
load_netlist

# area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_masters $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_masters $name]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $place_site]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# A trial outline follows the outline rule for this netlist. It is used before a freeze to size the
# die, and its figures become the frozen outline below.
set trial [info exists ::env(FLOW_OUTLINE_TRIAL)]
if {$trial} {
  proc placeable_area {height} {
    set width [expr {$::die_aspect * $height}]
    set core [expr {($width - 2 * $::core_margin) * ($height - 2 * $::core_margin)}]
    set keepout [expr {($::keepout_width_share * $width - $::core_margin) * ($::keepout_height_share * $height - $::core_margin)}]
    return [expr {$core - $keepout}]
  }
  set needed [expr {($cell_area + $macro_area) / $outline_utilization}]
  set low 100.0
  set high 10000.0
  while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[placeable_area $middle] < $needed} { set low $middle } else { set high $middle }
  }
  set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
  set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
  set core_height [expr {ceil(($high - 2 * $margin_y) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set core_width [expr {ceil(($die_aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_size [list $die_width $die_height]
  set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set keepout_box [list [snap [expr {(1 - $keepout_width_share) * $die_width}] $site_width] 0.0 \
    $die_width [snap [expr {$keepout_height_share * $die_height}] $row_height]]
}

# the outline, and the utilization that this netlist gives over the core less the keep-out
lassign $die_size die_width die_height
lassign $core_box core_lx core_ly core_ux core_uy
lassign $keepout_box keepout_lx keepout_ly keepout_ux keepout_uy
initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
set core_height [expr {$core_uy - $core_ly}]
set placeable [expr {($core_ux - $core_lx) * $core_height - ($core_ux - $keepout_lx) * ($keepout_uy - $core_ly)}]
set utilization [expr {($cell_area + $macro_area) / $placeable}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, %.1f%% of the core less the keep-out" \
  $cell_area $macro_area $die_width $die_height [expr {100 * $utilization}]]
if {!$trial && $utilization > $utilization_max} {
  error [format "floorplan: the netlist fills %.1f%% of the frozen core less the keep-out, over %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pll keep-out: no cells, no wires and no grid on any layer
set keepout $keepout_box
create_blockage -region $keepout
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create [block] $layer [dbu $keepout_lx] 0 [dbu $die_width] [dbu $keepout_uy]
}

# macros by master, in instance order
proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set input_banks [macros_of $input_bank_master]
set output_banks [macros_of $output_bank_master]
if {[llength $input_banks] != 4 || [llength $output_banks] != 4} {
  error "floorplan: expected four input and four output banks"
}
set input_master [[ord::get_db] findMaster $input_bank_master]
set output_master [[ord::get_db] findMaster $output_bank_master]
set input_width [microns [$input_master getWidth]]
set input_height [microns [$input_master getHeight]]
set output_width [microns [$output_master getWidth]]
set output_height [microns [$output_master getHeight]]
set macro_gap [expr {2 * $macro_halo}]

# rows of macros from the top: input pair around channel N, output pair around channel S
set free_height [expr {$core_height - 2 * $input_height - 2 * $output_height - $back_gap}]
if {$trial} {
  set channel_s [snap [expr {max($channel_s_share * $free_height, $channel_s_min)}] $row_height]
  set channel_n [expr {$free_height - $channel_s}]
}
if {abs($channel_n + $channel_s - $free_height) > 0.005} {
  error [format "floorplan: channels of %.2f and %.2f um do not fill the %.2f um between the macro rows" \
    $channel_n $channel_s $free_height]
}
set input_top_y [expr {$core_uy - $input_height}]
set input_bottom_y [expr {$input_top_y - $channel_n - $input_height}]
set output_top_y [expr {$input_bottom_y - $back_gap - $output_height}]
set output_bottom_y $core_ly
set input_second_x [expr {round(($core_lx + $input_width + $macro_gap) / $site_width) * $site_width}]
set output_second_x [expr {round(($core_lx + $output_width + $macro_gap) / $site_width) * $site_width}]

set macro_places [list \
  [lindex $input_banks 0] $core_lx $input_top_y R0 \
  [lindex $input_banks 1] $input_second_x $input_top_y R0 \
  [lindex $input_banks 2] $core_lx $input_bottom_y MX \
  [lindex $input_banks 3] $input_second_x $input_bottom_y MX \
  [lindex $output_banks 0] $core_lx $output_top_y R0 \
  [lindex $output_banks 1] $output_second_x $output_top_y R0 \
  [lindex $output_banks 2] $core_lx $output_bottom_y MX \
  [lindex $output_banks 3] $output_second_x $output_bottom_y MX]
foreach {inst x y orientation} $macro_places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set output_east [microns [[[lindex $output_banks 1] getBBox] xMax]]
set placed_corridor [expr {$keepout_lx - $output_east}]
if {$trial} {
  set corridor $placed_corridor
}
if {abs($placed_corridor - $corridor) > 0.005 || $placed_corridor < $corridor_min} {
  error [format "floorplan: corridor %.2f um, frozen at %.2f um and at least %.1f um" \
    $placed_corridor $corridor $corridor_min]
}
puts [format "floorplan: channel N %.1f um, channel S %.1f um, corridor %.1f um" $channel_n $channel_s $placed_corridor]

# only Metal5 crosses a macro row, so wires between the channels take the corridor and the
# east region instead of the narrow gaps beside and between the macros
set crossing_layers {Metal1 Metal2 Metal3 Metal4}
foreach {west east} [list {*}[lrange $input_banks 0 1] {*}[lrange $input_banks 2 3] \
    {*}[lrange $output_banks 0 1] {*}[lrange $output_banks 2 3]] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  foreach gap [list [list 0 [$west_box xMin]] [list [$west_box xMax] [$east_box xMin]]] {
    lassign $gap low high
    if {$high <= $low} continue
    foreach layer_name $crossing_layers {
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      odb::dbObstruction_create [block] $layer $low [$west_box yMin] $high [$west_box yMax]
    }
  }
}

# The corridor beyond a spare module's reach from channel S and from the east region above carries
# routing only, because a flip-flop there would have no module within reach.
create_blockage -region [list [expr {$output_east + $corridor_logic_depth}] $core_ly $keepout_lx \
  [expr {$keepout_uy + $macro_halo - $corridor_logic_depth}]]

# halos, and the gap between the pairs' backs, carry routing only
foreach {inst x y orientation} $macro_places {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_ly, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_ux, [microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_uy, [microns [$box yMax]] + $macro_halo)}]]
}
create_blockage -region [list $core_lx [expr {$output_top_y + $output_height}] \
  [expr {$output_east + $macro_halo}] $input_bottom_y]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows in the keep-out, and the row on its edge, whose rail would reach into it. Rows beside it end
# short of its edge, because the cells' wells and implants reach past their outlines.
set row_end [dbu [expr {$keepout_lx - $keepout_margin}]]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [dbu $keepout_uy] || [$box xMax] <= $row_end} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create [block] $name $site [$box xMin] [lindex $origin 1] $orient HORIZONTAL \
      $sites [$site getWidth]
  }
}

# pins by edge, spread over their segment in port order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}
proc spread_pins {names layer side low high fixed} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  if {$step < $::pin_pitch_min} {
    error "floorplan: [llength $names] pins on the $side edge need [expr {$count * $::pin_pitch_min}] um"
  }
  set position [expr {$low + $step / 2}]
  foreach name $names {
    if {$side in {west east}} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position $fixed] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}
set channel_n_low [expr {$input_bottom_y + $input_height}]
spread_pins [ports_matching $west_pins] Metal3 west $channel_n_low $input_top_y 0
spread_pins [ports_matching $east_pins] Metal3 east [expr {$keepout_uy + $macro_halo}] \
  [expr {$die_height - $pin_margin}] $die_width
set north_names {}
foreach pattern $north_pins {
  lappend north_names {*}[ports_matching $pattern]
}
set east_region_x [expr {$input_second_x + $input_width + $macro_halo}]
spread_pins $north_names Metal2 north $east_region_x [expr {$die_width - $pin_margin}] $die_height

set floorplan_report [open $build_dir/floorplan.txt w]
puts $floorplan_report [format "die %.2f %.2f" $die_width $die_height]
puts $floorplan_report [format "core %.2f %.2f %.2f %.2f" $core_lx $core_ly $core_ux $core_uy]
puts $floorplan_report [format "keepout %.2f %.2f %.2f %.2f" {*}$keepout]
puts $floorplan_report [format "cell_area %.1f" $cell_area]
puts $floorplan_report [format "macro_area %.1f" $macro_area]
puts $floorplan_report [format "utilization %.4f" $utilization]
puts $floorplan_report [format "channel_n %.2f" $channel_n]
puts $floorplan_report [format "channel_s %.2f" $channel_s]
puts $floorplan_report [format "corridor %.2f" $placed_corridor]
puts $floorplan_report [format "back_gap %.2f" $back_gap]
puts $floorplan_report "signal_layers $signal_layers"
close $floorplan_report

save_stage 1_floorplan
