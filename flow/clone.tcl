source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spares.tcl
source $flow_dir/scan.tcl
load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# loads of a flop output through buffers and inverters, each with its parity
proc flop_loads {inst} {
  set loads {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend loads {*}[lmap leaf [parity_sinks [$iterm getNet] 0] { linsert $leaf 1 $pin }]
  }
  return $loads
}

proc parity_sinks {net parity} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[is_repeater $inst] && $out ne "NULL"} {
      set inverted [string match {*_inv_*} [[$inst getMaster] getName]]
      lappend leaves {*}[parity_sinks $out [expr {$parity ^ $inverted}]]
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend leaves [list $bterm $parity]
    }
  }
  return $leaves
}

# names of the nets of a repeater tree, the root first
proc tree_nets {net} {
  set names [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[is_repeater $inst] && $out ne "NULL"} {
      lappend names {*}[tree_nets $out]
    }
  }
  return $names
}

proc clone_flop {inst loads limit} {
  set name [$inst getName]
  set old_nets {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend old_nets {*}[tree_nets [$iterm getNet]]
    }
  }

  # a flop that feeds its own input through repeaters (a toggle) gets that loop in every copy
  set own {}
  set others {}
  foreach load $loads {
    set object [lindex $load 0]
    if {[is_iterm $object] && [$object getInst] eq $inst} {
      lappend own $load
    } else {
      lappend others $load
    }
  }

  set copies {}
  set index 0
  foreach group [group_loads $others [expr {$limit - [llength $own]}]] {
    if {$index == 0} {
      set flop $inst
    } else {
      set flop [odb::dbInst_create [block] [$inst getMaster] [free_name "${name}_clone$index"]]
      $flop setLocation {*}[centre_of $group]
      $flop setPlacementStatus PLACED
      lappend copies $flop
    }
    set nets {}
    foreach load $group {
      lassign $load object pin parity
      set key $pin,$parity
      if {![dict exists $nets $key]} {
        dict set nets $key [clone_net $flop $pin $parity $index [centre_of $group]]
      }
      connect_load $object [dict get $nets $key]
    }
    foreach load $own {
      lassign $load object pin parity
      set key $pin,$parity
      if {![dict exists $nets $key]} {
        dict set nets $key [clone_net $flop $pin $parity $index [centre_of $group]]
      }
      connect_load [$flop findITerm [[$object getMTerm] getName]] [dict get $nets $key]
    }
    incr index
  }

  set looped [lmap load $own { [[lindex $load 0] getMTerm] getName }]
  foreach flop $copies {
    foreach pin {D CLK RESET_B SCE} {
      if {$pin in $looped} continue
      # a copy joins its original's leaf net of the scan enable tree, which the repairs leave alone
      set net [[$inst findITerm $pin] getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$flop findITerm $pin] connect $net
      $net setDoNotTouch $held
    }
  }
  foreach net_name [lreverse $old_nets] {
    remove_dangling [[block] findNet $net_name]
  }
  return [lmap flop $copies { $flop getName }]
}

# the net of one output and parity of a flop copy, with an inverter for the odd parity
proc clone_net {flop pin parity index centre} {
  set base "[$flop getName]_${pin}_$index"
  set iterm [$flop findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::clone_nets [$net getName]]} {
    if {$net ne "NULL"} {
      $iterm disconnect
    }
    set net [odb::dbNet_create [block] [free_name "${base}_net"]]
    dict set ::clone_nets [$net getName] 1
    $iterm connect $net
  }
  if {!$parity} {
    return $net
  }
  set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster $::clone_inverter] [free_name "${base}_inverter"]]
  [$inverter findITerm A] connect $net
  set inverted [odb::dbNet_create [block] [free_name "${base}_inverted"]]
  [$inverter findITerm Y] connect $inverted
  $inverter setLocation {*}$centre
  $inverter setPlacementStatus PLACED
  return $inverted
}

proc worst_flop_fanout {skip} {
  set worst 0
  set worst_name ""
  foreach inst [scan_flops] {
    if {$inst in $skip} continue
    set count [llength [flop_loads $inst]]
    if {$count > $worst} {
      set worst $count
      set worst_name [$inst getName]
    }
  }
  return [list $worst $worst_name]
}

proc clone_pass {stages limit list} {
  set ::clone_nets {}
  set cloned 0
  foreach inst [scan_flops] {
    if {$inst in $stages} continue
    set loads [flop_loads $inst]
    if {[llength $loads] <= $limit} continue
    set copies [clone_flop $inst $loads $limit]
    puts $list "[plain_name $inst] [llength $loads] [llength $copies] [string map {\\ {}} [join $copies { }]]"
    incr cloned
  }
  return $cloned
}

# the chains are stitched again once the copies stand, and each chain input takes one load
disconnect_chains
set stages [synchronizer_stages]
set load_limit [expr {$clone_fanout_max - 1}]
set clone_list [open $build_dir/clones.txt w]
puts "clone: [clone_pass $stages $load_limit $clone_list] flops copied"

# the copies stand at their loads, so their inputs carry longer wires than before; timing
# repair can give a flop a load or two more, and those are copied again
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_gate_cloning
puts "clone: [clone_pass $stages $load_limit $clone_list] flops copied after repair"
close $clone_list

# A clock gate's registers in another region than the gate, across the output macro row or farther
# than gate_split_reach from it, get a copy of the gate among them: the tree otherwise reaches them
# over 700 to 1,000 um of trunk, through the corridor across the row, which the routed tree could not
# even out (runs 64 and 69).
set output_height [microns [[[ord::get_db] findMaster $output_bank_master] getHeight]]
set input_height [microns [[[ord::get_db] findMaster $input_bank_master] getHeight]]
set channel_s_top [dbu [expr {[lindex $core_box 1] + 2 * $output_height + $channel_s}]]
set channel_n_bottom [dbu [expr {[lindex $core_box 3] - $input_height - $channel_n}]]
set channel_s_east 0
set channel_n_east 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $output_bank_master} {
    set channel_s_east [expr {max($channel_s_east, [[$inst getBBox] xMax])}]
  } elseif {$master eq $input_bank_master} {
    set channel_n_east [expr {max($channel_n_east, [[$inst getBBox] xMax])}]
  }
}
proc gate_region {inst} {
  lassign [$inst getLocation] x y
  if {$x < $::channel_s_east && $y < $::channel_s_top} {
    return south
  }
  if {$x < $::channel_n_east && $y > $::channel_n_bottom} {
    return north
  }
  return east
}
set gate_split_reach 800.0
set split_gates 0
foreach gate [[block] getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$gate getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set home [gate_region $gate]
  lassign [$gate getLocation] gate_x gate_y
  set groups {}
  set far {}
  set at_home 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set region [gate_region [$iterm getInst]]
    if {$region eq $home} {
      incr at_home
      continue
    }
    dict lappend groups $region $iterm
    lassign [[$iterm getInst] getLocation] x y
    if {"south" in [list $region $home] || abs($x - $gate_x) + abs($y - $gate_y) > [dbu $gate_split_reach]} {
      dict set far $region 1
    }
  }
  # a gate with none of its registers in its own region moves to its largest group instead
  if {!$at_home && [dict size $groups]} {
    set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] 0]
    $gate setLocation {*}[centre_of [lmap iterm [dict get $groups $largest] { list $iterm }]]
    dict unset groups $largest
  }
  dict for {region moved} $groups {
    if {![dict exists $far $region]} continue
    set copy [odb::dbInst_create [block] [$gate getMaster] [free_name "[$gate getName]_$region"]]
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $held
    }
    set copy_net [odb::dbNet_create [block] [free_name "[$gated getName]_$region"]]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $moved {
      connect_load $iterm $copy_net
    }
    $copy setLocation {*}[centre_of [lmap iterm $moved { list $iterm }]]
    $copy setPlacementStatus PLACED
    incr split_gates
  }
}
puts "clone: $split_gates clock gate copies for registers in other regions"

# the copies stand at their loads, and a copy out of every module's reach gets a module of its own,
# whose scan enables join the tree planned below
set spare_sites [existing_spare_sites]
insert_spares [plan_spare_sites $spare_sites]

# the copies share their originals' leaf nets of the scan enable tree, so the tree is planned again
remove_tree [port_net scan_en]
plan_tree [port_net scan_en] $scan_enable_buffers $fanout_max $tree_reach scan_en_tree

stitch_scan_chains
write_scan_chains $build_dir/scan_chains.txt
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
write_spare_list $build_dir/spare_cells.txt

lassign [worst_flop_fanout $stages] worst worst_name
puts "clone: largest flop fanout $worst ($worst_name)"
if {$worst > $clone_fanout_max} {
  error "clone: $worst_name drives $worst loads"
}
check_placement
check_macros
check_supplies
check_constraints
write_timing_report 5_placed
check_spares_kept $build_dir/spare_cells.txt
save_stage 5_placed
write_verilog $build_dir/5_placed.v
