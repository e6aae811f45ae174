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

proc scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_masters]}]
}

proc scan_flops {} {
  return [lmap inst [[block] getInsts] { expr {[scan_flop $inst] ? $inst : [continue]} }]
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
  foreach inst [scan_flops] {
    set scd [$inst findITerm SCD]
    set net [$scd getNet]
    if {$net eq "NULL"} continue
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

# chains by location: a serpentine through strips from north to south, cut into equal runs
proc stitch_scan_chains {} {
  disconnect_chains
  set strip [dbu $::scan_strip_height]
  set die_top [[[block] getDieArea] yMax]
  set keyed {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    set band [expr {($die_top - $y) / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered [lmap key [lsort -command compare_band_along $keyed] { lindex $key 3 }]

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
      [$inst findITerm SCD] connect $net
      set net [q_net $inst]
    }
    [[block] findBTerm "scan_out\[$chain\]"] connect $net
    lappend ::scan_chain_lists $flops
  }
  puts "scan: $count flops on $::scan_chains chains of $base to [expr {$base + ($extra > 0)}]"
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
      puts $out "  [plain_name $inst]"
    }
    incr chain
  }
  close $out
}
