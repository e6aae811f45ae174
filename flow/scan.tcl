proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*_buf_*} $master] || [string match {*_inv_*} $master]}]
}

proc is_iterm {object} {
  return [string match {*dbITerm*} $object]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# sinks of a net through buffers and inverters
proc leaf_sinks {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[is_repeater $inst] && $out ne "NULL"} {
      lappend leaves {*}[leaf_sinks $out]
    } else {
      lappend leaves $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend leaves $bterm
    }
  }
  return $leaves
}

# logic flops: the spare cover, the copies and the synchronizer stages count these alone
proc scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_masters] && ![string match spare_* [$inst getName]]}]
}

proc scan_flops {} {
  return [lmap inst [[block] getInsts] { expr {[scan_flop $inst] ? $inst : [continue]} }]
}

# every flop on a chain: the logic flops and the spare flip-flops
proc chain_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_masters]}]
}

proc chain_flops {} {
  return [lmap inst [[block] getInsts] { expr {[chain_flop $inst] ? $inst : [continue]} }]
}

# removes buffers, inverters and ties that are left driving nothing
proc remove_dangling {net} {
  if {$net eq "NULL" || [$net isSpecial]} return
  if {[llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set master [[$driver getMaster] getName]
  if {![is_repeater $driver] && ![string match {*_tie*} $master]} return
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

# plain flops become their scan twins, with the test enable on scan_en
proc swap_scan_flops {} {
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_masters $name]} continue
    set master [[ord::get_db] findMaster [dict get $::scan_masters $name]]
    set inst_name [$inst getName]
    set twin [odb::dbInst_create [block] $master "${inst_name}_scan_twin"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# the two stages behind rst_n, which must not end a chain
proc synchronizer_stages {} {
  set first {}
  foreach iterm [leaf_sinks [port_net rst_n]] {
    if {[is_iterm $iterm] && [[$iterm getMTerm] getName] eq "D" && [scan_flop [$iterm getInst]]} {
      lappend first [$iterm getInst]
    }
  }
  set stages $first
  foreach inst $first {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    foreach iterm [leaf_sinks $q] {
      if {[is_iterm $iterm] && [[$iterm getMTerm] getName] eq "D" && [scan_flop [$iterm getInst]]} {
        lappend stages [$iterm getInst]
      }
    }
  }
  return [lsort -unique $stages]
}

proc disconnect_chains {} {
  foreach inst [chain_flops] {
    set scd [$inst findITerm SCD]
    set net [$scd getNet]
    # a spare flop that waits for its chain keeps its module's tie
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $scd disconnect
    remove_dangling $net
  }
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    $bterm disconnect
    # synthesis may have hung other constant loads on the tied-low output; that net keeps them under
    # a name of its own, or the netlist would join it to the port again
    if {[llength [$net getITerms]] > 1} {
      $net rename "scan_out_${chain}_tied"
    }
    remove_dangling $net
  }
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# position along a serpentine through strips from north to south
proc serpentine_key {x y} {
  set band [expr {([[[block] getDieArea] yMax] - $y) / [dbu $::scan_strip_height]}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# chains of the logic flops by location; the spare flops join at the clock tree stage, so that the
# placement and the tree are built as for the base
proc stitch_scan_chains {} {
  set keyed [lmap inst [scan_flops] { concat [serpentine_key {*}[$inst getLocation]] [list [$inst getName] $inst] }]
  stitch_chains [lmap key [lsort -command compare_band_along $keyed] { lindex $key 3 }]
}

# Spare flip-flops follow the logic flop nearest to them, whatever order the logic flops take: the
# clock tree's order would put them where their gate hangs on the tree, in hops of up to 700 um.
proc spares_by_place {ordered} {
  set logic {}
  set spares {}
  foreach inst $ordered {
    if {[scan_flop $inst]} {
      lappend logic $inst
    } else {
      lappend spares [list [$inst getName] $inst]
    }
  }
  set behind {}
  foreach entry [lsort -index 0 $spares] {
    set spare [lindex $entry 1]
    lassign [$spare getLocation] x y
    set best -1
    foreach inst $logic {
      lassign [$inst getLocation] logic_x logic_y
      set distance [expr {abs($logic_x - $x) + abs($logic_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    dict lappend behind $nearest $spare
  }
  set result {}
  foreach inst $logic {
    lappend result $inst
    if {[dict exists $behind $inst]} {
      lappend result {*}[dict get $behind $inst]
    }
  }
  return $result
}

# the flops in the given order, spares by place, cut into equal runs
proc stitch_chains {ordered} {
  if {[llength [lmap inst $ordered { expr {[scan_flop $inst] ? [continue] : $inst} }]]} {
    wire_spare_capture
  }
  set ordered [spares_by_place $ordered]
  disconnect_chains
  set count [llength $ordered]
  set base [expr {$count / $::scan_chains}]
  set extra [expr {$count % $::scan_chains}]
  set stages [synchronizer_stages]
  set start 0
  set ::scan_chain_lists {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set flops [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    # a synchronizer stage never ends a chain: the nearest other flop takes its place
    set last [expr {$length - 1}]
    while {$last > 0 && [lindex $flops $last] in $stages} {
      incr last -1
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
      set scd [$inst findITerm SCD]
      set tie [$scd getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $scd disconnect
        $tie setDoNotTouch 1
      }
      $scd connect $net
      set net [q_net $inst]
    }
    [[block] findBTerm "scan_out\[$chain\]"] connect $net
    lappend ::scan_chain_lists $flops
  }
  set spares [llength [lmap inst $ordered { expr {[scan_flop $inst] ? [continue] : $inst} }]]
  puts "scan: $count flops, $spares of them spare, on $::scan_chains chains of $base to [expr {$base + ($extra > 0)}]"
}

# scan flops in the order of the built clock tree, depth first and the nearest branch first, so
# that most chain hops join two flops of one leaf net and see no skew
proc clock_tree_order {net} {
  set ::tree_order {}
  set ::tree_position {0 0}
  visit_clock_net $net
  set count [llength [chain_flops]]
  if {[llength $::tree_order] != $count} {
    error "scan: the clock tree reaches [llength $::tree_order] of $count scan flops"
  }
  return $::tree_order
}

proc visit_clock_net {net} {
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  while {[llength $sinks]} {
    lassign $::tree_position from_x from_y
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $sinks]} {incr index} {
      lassign [[lindex $sinks $index] getLocation] x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set inst [lindex $sinks $nearest]
    set sinks [lreplace $sinks $nearest $nearest]
    if {[chain_flop $inst]} {
      lappend ::tree_order $inst
      set ::tree_position [$inst getLocation]
    } elseif {![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL"} {
      visit_clock_net [output_net $inst]
    }
  }
}

proc compare_band_along {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}

# instance names as the netlist spells them, without the database's escapes
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc write_scan_chains {file} {
  set out [open $file w]
  set chain 0
  foreach flops $::scan_chain_lists {
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    foreach inst $flops {
      puts $out "  [plain_name $inst][expr {[scan_flop $inst] ? "" : " spare"}]"
    }
    incr chain
  }
  close $out
}

# places of loads; a macro pin stands where its shape is
proc load_location {object} {
  if {[is_iterm $object]} {
    set inst [$object getInst]
    if {![[$inst getMaster] isBlock]} {
      return [$inst getLocation]
    }
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most limit loads, by columns and then rows of their places
proc group_loads {loads limit} {
  set count [llength $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set column_size [expr {($count + $columns - 1) / $columns}]
  set placed [lmap load $loads { concat [load_location [lindex $load 0]] [list $load] }]
  set result {}
  set by_x [lsort -integer -index 0 $placed]
  for {set start 0} {$start < $count} {incr start $column_size} {
    set column [lsort -integer -index 1 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $limit} {
      lappend result [lmap entry [lrange $column $first [expr {$first + $limit - 1}]] { lindex $entry 2 }]
    }
  }
  return $result
}

proc centre_of {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [load_location [lindex $load 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# groups of at most limit loads along the serpentine, none reaching further than reach (um) from
# its first load
proc group_by_reach {loads limit reach} {
  set keyed [lmap load $loads { concat [serpentine_key {*}[load_location [lindex $load 0]]] [list {} $load] }]
  set groups {}
  set group {}
  foreach key [lsort -command compare_band_along $keyed] {
    set load [lindex $key 3]
    if {[llength $group]} {
      lassign [load_location [lindex $load 0]] x y
      lassign [load_location [lindex $group 0 0]] first_x first_y
      if {[llength $group] == $limit || abs($x - $first_x) + abs($y - $first_y) > [dbu $reach]} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# a name not yet taken by an instance or a net: copies can be copied again
proc free_name {base} {
  set name $base
  set count 1
  while {[[block] findInst $name] ne "NULL" || [[block] findNet $name] ne "NULL"} {
    set name "${base}_$count"
    incr count
  }
  return $name
}

proc connect_load {object net} {
  $object disconnect
  $object connect $net
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [list $iterm] : [continue]} }]
}

# a new cell of the given master, placed at a point, whose output drives a new net
proc place_driver {master name location} {
  set inst [odb::dbInst_create [block] $master [free_name $name]]
  set net [odb::dbNet_create [block] [free_name "${name}_net"]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# every tie cell's loads shared out by place among tie cells of their own, at most limit to each
proc split_ties {limit reach} {
  set added 0
  foreach tie [lmap inst [[block] getInsts] { expr {[string match {*_tie*} [[$inst getMaster] getName]] ? $inst : [continue]} }] {
    set net [output_net $tie]
    if {$net eq "NULL" || [llength [input_loads $net]] <= $limit} continue
    foreach group [group_by_reach [input_loads $net] $limit $reach] {
      set cell [place_driver [$tie getMaster] "[$tie getName]_$added" [centre_of $group]]
      foreach load $group {
        connect_load [lindex $load 0] [output_net $cell]
      }
      incr added
    }
    remove_dangling $net
  }
  puts "ties: $added tie cells, at most $limit loads each"
}

# a buffer tree planned by place from the loads up, at most limit loads a net and the leaf nets
# within reach, or grouped by columns like the levels above where no reach is given; masters are
# given by level from the leaves, and the tree's nets are held against the repairs, which would
# plan it afresh, unless hold is 0
proc plan_tree {net masters limit reach prefix {hold 1}} {
  set loads [input_loads $net]
  set level 0
  set count 0
  # The strongest buffers drive half as many: their loads lie across the die, and eight of them
  # put 0.9 pF on one net, 2.9 ns of slew at sign-off.
  set strongest [expr {[llength $masters] - 1}]
  while {[llength $loads] > ($level >= $strongest ? $limit / 2 : $limit)} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, $strongest)}]]]
    set group_limit [expr {$level >= $strongest ? $limit / 2 : $limit}]
    set inputs {}
    if {$level || $reach eq ""} {
      set groups [group_loads $loads $group_limit]
    } else {
      set groups [group_by_reach $loads $limit $reach]
    }
    foreach group $groups {
      set buffer [place_driver $master "${prefix}_$count" [centre_of $group]]
      set group_net [output_net $buffer]
      foreach load $group {
        connect_load [lindex $load 0] $group_net
      }
      $group_net setDoNotTouch $hold
      set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      $input connect $net
      lappend inputs [list $input]
      incr count
    }
    set loads $inputs
    incr level
  }
  puts "tree: $count buffers in $level levels under [$net getName]"
}

# takes out the buffers below a net and hangs their loads on it
proc remove_tree {net} {
  set buffers {}
  set tree_nets {}
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [lmap load [input_loads $current] { lindex $load 0 }] {
      set inst [$iterm getInst]
      set out [output_net $inst]
      if {[string match {*_buf_*} [[$inst getMaster] getName]] && $out ne "NULL"} {
        lappend buffers $inst
        lappend tree_nets $out
        lappend nets $out
      } elseif {$current ne $net} {
        lappend leaves $iterm
      }
    }
  }
  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 0
  }
  foreach leaf $leaves {
    connect_load $leaf $net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach tree_net $tree_nets {
    odb::dbNet_destroy $tree_net
  }
  puts "tree: [llength $buffers] buffers taken out under [$net getName]"
}
