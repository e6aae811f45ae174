# spare modules: cells in the base layers for later metal-only changes

# one module, as rows of cells from its lower left corner: role and master
set spare_rows {
  {flop0 sg13g2_sdfrbp_1 tie0 sg13g2_tielo gate sg13g2_slgcp_1 inv0 sg13g2_inv_2 diode0 sg13g2_antennanp}
  {flop1 sg13g2_sdfrbp_1 tie1 sg13g2_tielo mux sg13g2_mux2_2 aoi sg13g2_a21oi_2 tie2 sg13g2_tielo}
  {nand0 sg13g2_nand2_2 nand1 sg13g2_nand2_2 nor0 sg13g2_nor2_2 nor1 sg13g2_nor2_2 tie3 sg13g2_tielo
   inv1 sg13g2_inv_2 and sg13g2_and2_2 xor sg13g2_xor2_1 tie4 sg13g2_tielo oai sg13g2_o21ai_1
   buf sg13g2_buf_4 delay sg13g2_dlygate4sd2_1 diode1 sg13g2_antennanp}
}

# Tied inputs by tie cell, at most the kit's fanout limit on each. The flip-flops' clock, reset and
# scan enables and the gate's clock and test enable are live, so that a used flip-flop needs no new
# branch of the clock, reset or scan enable trees. The flip-flops' inputs and the gate's enable wait
# on tie0 until the chains are stitched in the clock tree's order (wire_spare_capture).
set spare_ties {
  tie0 {flop0/D flop0/SCD flop1/D flop1/SCD gate/GATE inv0/A}
  tie1 {mux/A0 mux/A1 mux/S aoi/A1 aoi/A2 aoi/B1}
  tie2 {nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B nor1/A nor1/B}
  tie3 {inv1/A and/A and/B xor/A xor/B}
  tie4 {oai/A1 oai/A2 oai/B1 buf/A delay/A}
}

# Distance bound (um, Manhattan) from a logic flip-flop to its nearest module centre, and the units
# where control changes usually land, which get the tighter one. The plan keeps a margin for the
# moves of the final placement and legalization.
set spare_reach 150.0
set spare_reach_dense 120.0
set spare_dense_units {u_sequencer u_stream_in u_status u_read_port u_datapath.u_packer u_bist}
set spare_plan_margin 15.0
set spare_candidate_pitch 20.0
set spare_seed_pitch 1.0
set spare_spacing 5.0

proc spare_name {module role} {
  return [format "spare_m%02d_%s" $module $role]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_width {} {
  set widest 0
  foreach row $::spare_rows {
    set width 0
    foreach {role master} $row {
      incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

proc dense_flop {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $::spare_dense_units {
    if {[string match "$unit.*" $name]} {
      return 1
    }
  }
  return 0
}

# boxes where no module may stand: placement blockages (keep-out, macro halos, the gap between the
# macro rows' backs) and the corridor beside the output pair, which carries channel S's routing
proc placement_blockages {} {
  set boxes {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_exclusions {} {
  set boxes [placement_blockages]
  set output_east 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::output_bank_master} {
      set output_east [expr {max($output_east, [[$inst getBBox] xMax])}]
    }
  }
  lassign $::keepout_box keepout_lx keepout_ly keepout_ux keepout_uy
  lappend boxes [list $output_east 0 [dbu $keepout_lx] [dbu [expr {$keepout_uy + $::macro_halo}]]]
  return $boxes
}

# rows by their lower edge
proc spare_row_index {} {
  set index {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend index [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  return $index
}

# the row under a span, or NULL
proc spare_row_at {index y low high} {
  if {![dict exists $index $y]} {
    return NULL
  }
  foreach entry [dict get $index $y] {
    lassign $entry row_low row_high row
    if {$row_low <= $low && $high <= $row_high} {
      return $row
    }
  }
  return NULL
}

# lower left corners on the site and row grid where a whole module fits, at the given pitch (um)
# and within a window, the whole core by default
proc spare_candidates {{pitch ""} {window {}}} {
  set site [[lindex [[block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width [spare_width]
  set height [expr {[llength $::spare_rows] * $row_height}]
  set exclusions [spare_exclusions]
  set index [spare_row_index]
  set core [[block] getCoreArea]
  set step [dbu [expr {$pitch eq "" ? $::spare_candidate_pitch : $pitch}]]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] low_x low_y high_x high_y
  if {[llength $window]} {
    lassign $window window_lx window_ly window_ux window_uy
    set low_x [expr {max($low_x, $window_lx)}]
    set low_y [expr {max($low_y, $window_ly)}]
    set high_x [expr {min($high_x, $window_ux)}]
    set high_y [expr {min($high_y, $window_uy)}]
  }
  set step_y [expr {[llength $window] ? $row_height : $step}]
  set candidates {}
  for {set x $low_x} {$x + $width <= $high_x} {incr x $step} {
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    for {set y $low_y} {$y + $height <= $high_y} {incr y $step_y} {
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      set fits 1
      for {set row 0} {$row < [llength $::spare_rows]} {incr row} {
        if {[spare_row_at $index [expr {$y + $row * $row_height}] $x [expr {$x + $width}]] eq "NULL"} {
          set fits 0
          break
        }
      }
      if {!$fits} continue
      foreach box $exclusions {
        lassign $box lx ly ux uy
        if {$x < $ux && $lx < $x + $width && $y < $uy && $ly < $y + $height} {
          set fits 0
          break
        }
      }
      if {$fits} {
        lappend candidates [list $x $y [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      }
    }
  }
  return $candidates
}

proc blocked_box {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return $box
    }
  }
  return {}
}

# the nearest point straight out from a blocked one that no box holds
proc free_point {x y boxes} {
  if {![llength [blocked_box $x $y $boxes]]} {
    return [list $x $y]
  }
  set step [dbu 2]
  for {set distance $step} {$distance < [dbu 1000]} {incr distance $step} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set point_x [expr {$x + $dx * $distance}]
      set point_y [expr {$y + $dy * $distance}]
      if {![llength [blocked_box $point_x $point_y $boxes]]} {
        return [list $point_x $point_y]
      }
    }
  }
  return [list $x $y]
}

# flip-flops not yet covered within reach of a candidate
proc covered_by {candidate flops span bin flop_var uncovered_var} {
  upvar $flop_var flop $uncovered_var uncovered
  lassign $candidate lx ly x y
  set found {}
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
      if {![dict exists $flops $i,$j]} continue
      foreach index [dict get $flops $i,$j] {
        if {![info exists uncovered($index)]} continue
        lassign $flop($index) fx fy reach
        if {abs($fx - $x) + abs($fy - $y) <= $reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# picks added to the given ones by greedy cover: each is the candidate that brings the most logic
# flip-flops within their reach. Scores only fall as flops are covered, so a pick's score is
# computed again only when it comes to the top.
proc greedy_spare_sites {picks scored flops span bin flop_var uncovered_var} {
  upvar $flop_var flop $uncovered_var uncovered
  set width [expr {[spare_width] + [dbu $::spare_spacing]}]
  set height [expr {[llength $::spare_rows] * [[[lindex [[block] getRows] 0] getSite] getHeight] + [dbu $::spare_spacing]}]
  while {[array size uncovered] && [llength $scored]} {
    set scored [lassign $scored top]
    set candidate [lindex $top 1]
    if {[spare_site_taken $candidate $picks $width $height]} continue
    set found [covered_by $candidate $flops $span $bin flop uncovered]
    if {![llength $found]} continue
    set next [expr {[llength $scored] ? [lindex $scored 0 0] : 0}]
    if {[llength $found] < $next} {
      # insert in order by the new score
      set position [lsearch -integer -decreasing -index 0 -bisect $scored [llength $found]]
      set scored [linsert $scored [expr {$position + 1}] [list [llength $found] $candidate]]
      continue
    }
    lappend picks $candidate
    foreach index $found {
      unset uncovered($index)
    }
  }
  return $picks
}

proc spare_site_taken {candidate picks width height} {
  lassign $candidate lx ly x y
  foreach pick $picks {
    if {abs([lindex $pick 2] - $x) < $width && abs([lindex $pick 3] - $y) < $height} {
      return 1
    }
  }
  return 0
}

# Module places for every logic flip-flop. Flops that the greedy cover leaves with no free place in
# reach get the nearest free places first, and the cover is planned again around those.
proc plan_spare_sites {existing} {
  set bin [dbu 25]
  set flops {}
  set count 0
  # the first placement is not legal, but flops may stand in the corridor
  set exclusions [placement_blockages]
  foreach inst [scan_flops] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # a flop over a macro, its halo or the gap goes to the nearest free point
    lassign [free_point $x $y $exclusions] x y
    set reach [expr {[dense_flop $inst] ? $::spare_reach_dense : $::spare_reach}]
    set reach [dbu [expr {$reach - $::spare_plan_margin}]]
    set flop($count) [list $x $y $reach]
    set flop_name($count) [$inst getName]
    dict lappend flops [expr {$x / $bin}],[expr {$y / $bin}] $count
    incr count
  }
  set span [expr {[dbu $::spare_reach] / $bin + 1}]
  set width [expr {[spare_width] + [dbu $::spare_spacing]}]
  set height [expr {[llength $::spare_rows] * [[[lindex [[block] getRows] 0] getSite] getHeight] + [dbu $::spare_spacing]}]

  set first {}
  for {set pass 0} {$pass < 3} {incr pass} {
    array unset uncovered
    for {set index 0} {$index < $count} {incr index} {
      set uncovered($index) 1
    }
    foreach site [concat $existing $first] {
      foreach index [covered_by $site $flops $span $bin flop uncovered] {
        unset uncovered($index)
      }
    }
    foreach index [array names forced] {
      unset -nocomplain uncovered($index)
    }
    set scored {}
    foreach candidate [spare_candidates] {
      set score [llength [covered_by $candidate $flops $span $bin flop uncovered]]
      if {$score} {
        lappend scored [list $score $candidate]
      }
    }
    set scored [lsort -integer -decreasing -index 0 $scored]
    set picks [greedy_spare_sites [concat $existing $first] $scored $flops $span $bin flop uncovered]
    if {![array size uncovered]} break

    # Each flop left over takes the free place nearest to it on a fine grid, ahead of the cover on
    # the next pass. Such flops stand deep in the corridor, where the nearest places lie above it,
    # so the place is taken within the flop's full reach when the planning margin leaves none.
    set left [array names uncovered]
    foreach index [lsort -integer $left] {
      if {[info exists forced($index)]} continue
      lassign $flop($index) x y reach
      set full [expr {$reach + [dbu $::spare_plan_margin]}]
      foreach site $first {
        if {abs([lindex $site 2] - $x) + abs([lindex $site 3] - $y) <= $full} {
          set forced($index) 1
          break
        }
      }
      if {[info exists forced($index)]} continue
      set best {}
      foreach candidate [spare_candidates $::spare_seed_pitch [list [expr {$x - $full}] [expr {$y - $full}] \
          [expr {$x + $full}] [expr {$y + $full}]]] {
        if {[spare_site_taken $candidate [concat $existing $first] $width $height]} continue
        set distance [expr {abs([lindex $candidate 2] - $x) + abs([lindex $candidate 3] - $y)}]
        if {$distance <= $full && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $candidate]
        }
      }
      if {$best eq ""} continue
      lappend first [lindex $best 1]
      set forced($index) 1
    }
    puts "spares: [llength $left] flip-flops beyond reach of the cover, [llength $first] places taken for them first"
  }
  if {[array size uncovered]} {
    foreach index [array names uncovered] {
      puts [format "spares: flip-flop %s at %.1f %.1f uncovered" $flop_name($index) [microns [lindex $flop($index) 0]] \
        [microns [lindex $flop($index) 1]]]
    }
    error "spares: [array size uncovered] flip-flops lie beyond reach of every place a module fits"
  }
  set picks [lrange $picks [llength $existing] end]
  puts "spares: [llength $picks] modules more than [llength $existing] cover $count flip-flops"
  return [lsort -integer -index 1 [lsort -integer -index 0 $picks]]
}

# tie-low nets of the module, named by tie cell
# a module's cells in rows from its lower left corner, in each row's orientation
proc place_spare_module {module corner} {
  lassign $corner x y
  set site [[lindex [[block] getRows] 0] getSite]
  set index [spare_row_index]
  set row_y $y
  foreach row $::spare_rows {
    set place_x $x
    set orient [[spare_row_at $index $row_y $x [expr {$x + [spare_width]}]] getOrient]
    foreach {role master_name} $row {
      set inst [[block] findInst [spare_name $module $role]]
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $place_x $row_y
      $inst setPlacementStatus FIRM
      incr place_x [[$inst getMaster] getWidth]
    }
    incr row_y [$site getHeight]
  }
}

proc insert_spare_module {module corner clock reset enable} {
  foreach row $::spare_rows {
    foreach {role master_name} $row {
      odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] [spare_name $module $role]
    }
  }
  place_spare_module $module $corner

  # flip-flops behind their gate, on the register tree, the reset tree and scan_en
  set gate [[block] findInst [spare_name $module gate]]
  set gated [odb::dbNet_create [block] [spare_name $module clock]]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm SCE] connect $enable
  [$gate findITerm GCLK] connect $gated
  foreach role {flop0 flop1} {
    set flop [[block] findInst [spare_name $module $role]]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm SCE] connect $enable
  }


  foreach {tie pins} $::spare_ties {
    set cell [[block] findInst [spare_name $module $tie]]
    set net [odb::dbNet_create [block] [spare_name $module ${tie}_net]]
    [$cell findITerm L_LO] connect $net
    foreach pin $pins {
      lassign [split $pin /] role terminal
      [[[block] findInst [spare_name $module $role]] findITerm $terminal] connect $net
    }
    $net setDoNotTouch 1
  }

  # Combinational spares and ties are held from the repairs. The flip-flops and the gate stay free,
  # because the clock tree builder stops on a held sink.
  foreach row $::spare_rows {
    foreach {role master_name} $row {
      if {$role ni {flop0 flop1 gate}} {
        [[block] findInst [spare_name $module $role]] setDoNotTouch 1
      }
    }
  }
}

# the reset net that most registers share: the functional reset tree's root after synthesis
proc functional_reset_net {} {
  set counts {}
  foreach inst [scan_flops] {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match {*_buf_*} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $driver eq "NULL" || [string match {*_tie*} [[[$driver getInst] getMaster] getName]]} continue
    dict incr counts [$net getName]
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  puts "spares: reset from $best, which resets [dict get $counts $best] flip-flops"
  return [[block] findNet $best]
}

# Modules added once the repairs have buffered the reset tree take the reset of the nearest module
# already in, a leaf of the same tree with its polarity.
proc insert_spares {sites} {
  set clock [port_net clk]
  set enable [port_net scan_en]
  if {![llength $::spare_sites]} {
    set root [functional_reset_net]
  }
  foreach pick $sites {
    set reset [expr {[llength $::spare_sites] ? [nearest_spare_reset $pick] : $root}]
    insert_spare_module [llength $::spare_sites] [lrange $pick 0 1] $clock $reset $enable
    lappend ::spare_sites $pick
  }
}

# Each capture toggles the spare flip-flops: their data is their own Q_N and their gate opens on
# test_mode, which is low in func and bist, so there the gate stays shut and draws no clock power.
# The modules are wired so once the clock tree stands, as the chains take them in, so that the
# placement, the spare cover and the tree are the base's. Wired at insertion on one trial, the copy
# step ended with -1.7 ns of reset recovery, on which the tree builder spent 0.85 ns of skew.
proc wire_spare_capture {} {
  set wired 0
  foreach gate [lmap inst [spare_cells] { expr {[string match spare_m*_gate [$inst getName]] ? $inst : [continue]} }] {
    regexp {^spare_m0*([0-9]+)_gate$} [$gate getName] -> module
    set enable [$gate findITerm GATE]
    set tie [$enable getNet]
    if {$tie eq "NULL" || ![string match spare_m*_tie0_net [$tie getName]]} continue
    $tie setDoNotTouch 0
    $enable disconnect
    $enable connect [test_mode_spare_net]
    foreach role {flop0 flop1} {
      set flop [[block] findInst [spare_name $module $role]]
      [$flop findITerm D] disconnect
      set toggle [odb::dbNet_create [block] [spare_name $module ${role}_toggle]]
      [$flop findITerm Q_N] connect $toggle
      [$flop findITerm D] connect $toggle
      $toggle setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    incr wired
  }
  if {$wired} {
    plan_test_mode_tree
    puts "spares: $wired modules wired to toggle in capture on test_mode"
  }
}

# test_mode reaches the gates through a buffer at its port and a tree of its own below it, planned
# again whenever modules come, go or move; the reset bypass stays on the port's net as it was
proc test_mode_spare_net {} {
  set net [[block] findNet test_mode_spares]
  if {$net ne "NULL"} {
    return $net
  }
  set root [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::scan_enable_buffers end-1]] test_mode_spares_root]
  lassign [[[[block] findBTerm test_mode] getBBox] ll] pin_x pin_y
  $root setLocation $pin_x [expr {$pin_y - [dbu 20]}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [port_net test_mode]
  set net [odb::dbNet_create [block] test_mode_spares]
  [$root findITerm X] connect $net
  return $net
}

# The tree's leaves group the modules by columns, not within the scan enable tree's leaf reach: the
# modules stand about one reach apart, so at that reach nearly every module took a buffer of its own
# (53 buffers for 103 modules). Its nets are left to the repairs, which held leaves could not mend
# where a column crosses a macro row (4.1 ns at a gate's enable on the routed wires); test_mode is
# constant in every mode, so a repair has no timing to plan it for.
proc plan_test_mode_tree {} {
  set net [test_mode_spare_net]
  remove_tree $net
  plan_tree $net $::scan_enable_buffers $::fanout_max "" test_mode_tree 0
}

proc nearest_spare_reset {pick} {
  set best ""
  set module 0
  foreach site $::spare_sites {
    set distance [expr {abs([lindex $site 2] - [lindex $pick 2]) + abs([lindex $site 3] - [lindex $pick 3])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $module
    }
    incr module
  }
  return [[[[block] findInst [spare_name $nearest flop0]] findITerm RESET_B] getNet]
}
set spare_sites {}

# modules moved to places planned again from the flops' new places; any more that the plan needs
# are inserted, and any that it leaves over are taken out with their nets
proc resite_spares {sites} {
  set count [llength $::spare_sites]
  set module 0
  set added {}
  foreach site $sites {
    if {$module < $count} {
      place_spare_module $module [lrange $site 0 1]
      lset ::spare_sites $module $site
    } else {
      lappend added $site
    }
    incr module
  }
  if {[llength $added]} {
    insert_spares $added
  }
  for {} {$module < $count} {incr module} {
    set cells [lmap inst [spare_cells] { expr {[string match [spare_name $module *] [$inst getName]] ? $inst : [continue]} }]
    set held {}
    foreach inst $cells {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend held [$net getName]
        }
      }
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    foreach name [lsort -unique $held] {
      if {![string match [spare_name $module *] $name]} {
        [[block] findNet $name] setDoNotTouch 1
      }
    }
    foreach net [[block] getNets] {
      if {[string match [spare_name $module *] [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  set ::spare_sites [lrange $::spare_sites 0 [expr {[llength $sites] - 1}]]
  puts "spares: [llength $sites] modules at the placed flops' places, against $count before"
}

# module places of a database, as plan_spare_sites gives them
proc existing_spare_sites {} {
  set sites {}
  set height [expr {[llength $::spare_rows] * [[[lindex [[block] getRows] 0] getSite] getHeight]}]
  for {set module 0} {[set flop [[block] findInst [spare_name $module flop0]]] ne "NULL"} {incr module} {
    lassign [$flop getLocation] x y
    lappend sites [list $x $y [expr {$x + [spare_width] / 2}] [expr {$y + $height / 2}]]
  }
  return $sites
}

proc spare_cells {} {
  return [lmap inst [[block] getInsts] { expr {[is_spare $inst] ? $inst : [continue]} }]
}

proc write_spare_list {file} {
  set out [open $file w]
  puts $out "# instance cell x y module"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_cells]] {
    lassign [$inst getLocation] x y
    regexp {^spare_(m[0-9]+)_} [$inst getName] -> module
    puts $out [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $module]
  }
  close $out
}

# every spare where it was inserted, in its master and fixed
proc check_spares_kept {file} {
  set expected {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name master x y
    dict set expected $name [list $master $x $y]
  }
  close $in
  set found 0
  foreach inst [spare_cells] {
    set name [$inst getName]
    if {![dict exists $expected $name]} {
      error "spares: $name was not inserted by the place stage"
    }
    lassign [dict get $expected $name] master x y
    lassign [$inst getLocation] place_x place_y
    if {[[$inst getMaster] getName] ne $master || abs([microns $place_x] - $x) > 0.005 || abs([microns $place_y] - $y) > 0.005} {
      error "spares: $name changed to [[$inst getMaster] getName] at [microns $place_x] [microns $place_y]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "spares: $name is not fixed"
    }
    incr found
  }
  if {$found != [dict size $expected]} {
    error "spares: [expr {[dict size $expected] - $found}] spare cells are missing"
  }
  puts "spares: $found cells kept"
}
