source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spares.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/scan.tcl
set ::clock_tree_built 1
set base [expr {[info exists ::env(FLOW_ECO_BASE)] ? $::env(FLOW_ECO_BASE) : "9_eco"}]
set changes_file $::env(FLOW_ECO_CHANGES)
set out_dir $::env(FLOW_ECO_OUT)
set repair_slew_max ""
load_stage $base

# names as the netlist and the chain list spell them, or with the database's escapes
proc find_object {kind name} {
  set object [[block] find$kind $name]
  if {$object eq "NULL"} {
    set object [[block] find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# wires and vias of a net, or the special wires of a supply net, as one string
proc net_shapes {net} {
  set shapes {}
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getName]
        } else {
          set layer [[$box getBlockVia] getName]
        }
        lappend shapes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    return [join [lsort $shapes] ,]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  return [join $shapes ,]
}

# read the change list
set in [open $changes_file]
set lines [split [read $in] "\n"]
close $in
set refusals {}
set uses {}
set new_nets {}
set moves {}
set number 0
foreach line $lines {
  incr number
  set text [string trim [regsub {#.*$} $line ""]]
  if {$text eq ""} continue
  set where "[file tail $changes_file]:$number"
  set keyword [lindex [split $text] 0]
  if {[regexp {^use\s+(\S+)\s+as\s+(.+)$} $text -> cell role]} {
    lappend uses [list $where $cell $role]
  } elseif {[regexp {^net\s+(\S+)$} $text -> name]} {
    lappend new_nets [list $where $name]
  } elseif {[regexp {^move\s+(\S+)/(\S+)\s+from\s+(\S+)\s+to\s+(\S+)$} $text -> cell pin from to]} {
    lappend moves [list $where $cell $pin $from $to]
  } elseif {$keyword in {place location orient flip} || ($keyword eq "move" && ![string match */* [lindex [split $text] 1]])} {
    lappend refusals "$where: '$text' would move a cell; a metal-only change moves none"
  } elseif {$keyword in {add insert remove delete size resize swap}} {
    lappend refusals "$where: '$text' would change the base layers; a metal-only change adds, removes and resizes no cell"
  } else {
    lappend refusals "$where: '$text' is not a use, net or move line"
  }
}

# spares by use line; a copy of a register must end on its original's input nets
set used {}
foreach entry $uses {
  lassign $entry where cell role
  if {![string match spare_* $cell]} {
    lappend refusals "$where: $cell is not a spare cell (spare_*), so it cannot take new logic"
    continue
  }
  set inst [find_object Inst $cell]
  if {$inst eq "NULL"} {
    lappend refusals "$where: no instance $cell in $base"
    continue
  }
  set cell [plain_name $inst]
  if {[regexp {^copy of (\S+)$} $role -> original] && [find_object Inst $original] eq "NULL"} {
    lappend refusals "$where: no instance $original in $base"
    continue
  }
  dict set used $cell [list $where $role]
}

foreach entry $new_nets {
  lassign $entry where name
  if {[find_object Net $name] ne "NULL"} {
    lappend refusals "$where: net $name already exists in $base"
  }
}
set declared [lmap entry $new_nets { lindex $entry 1 }]

# every pin from the net that it is on in the base to an existing or declared signal net
set planned {}
set edits {}
foreach entry $moves {
  lassign $entry where cell pin from to
  set inst [find_object Inst $cell]
  if {$inst eq "NULL"} {
    lappend refusals "$where: no instance $cell in $base"
    continue
  }
  set cell [plain_name $inst]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend refusals "$where: $cell ([[$inst getMaster] getName]) has no pin $pin"
    continue
  }
  if {[dict exists $planned $cell/$pin]} {
    lappend refusals "$where: $cell/$pin is moved twice"
    continue
  }
  if {[$iterm isOutputSignal] && ![is_spare $inst]} {
    lappend refusals "$where: $cell is not a spare cell (spare_*), so its output $pin cannot drive new logic"
    continue
  }
  if {[is_spare $inst] && ![dict exists $used $cell]} {
    lappend refusals "$where: spare $cell is wired without a use line"
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [plain_name $current]}]
  if {$from ne $current_name} {
    lappend refusals "$where: $cell/$pin is on $current_name, not on $from"
    continue
  }
  set target [find_object Net $to]
  if {$target ne "NULL"} {
    set to [plain_name $target]
  } elseif {$to ni $declared} {
    lappend refusals "$where: no net $to in $base, and no net line declares it"
    continue
  }
  foreach net [list $current $target] {
    if {$net eq "NULL"} continue
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      lappend refusals "$where: [plain_name $net] is a [string tolower [$net getSigType]] net, whose wiring a metal-only change keeps"
    }
  }
  dict set planned $cell/$pin $to
  lappend edits [list $where $cell $pin $current_name $to]
}

# net of a pin once the list is applied
proc planned_net {inst pin} {
  set key [plain_name $inst]/$pin
  set planned $::planned
  if {[dict exists $planned $key]} {
    return [dict get $planned $key]
  }
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
}

dict for {cell entry} $used {
  lassign $entry where role
  if {![regexp {^copy of (\S+)$} $role -> original]} continue
  set copy [find_object Inst $cell]
  set original [find_object Inst $original]
  foreach iterm [$original getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {CLK RESET_B SCD SCE}} continue
    if {[$copy findITerm $pin] eq "NULL"} {
      lappend refusals "$where: $cell has no pin $pin of [plain_name $original]"
    } elseif {[planned_net $copy $pin] ne [planned_net $original $pin]} {
      lappend refusals "$where: $cell/$pin ends on [planned_net $copy $pin], its original's on [planned_net $original $pin]"
    }
  }
}

# A used spare flip-flop keeps the chain that the base stitched it into: its scan input and scan
# enable stay, and every chain must still run from its scan input through its flops in the listed
# order to its scan output once the list is applied.
foreach entry $edits {
  lassign $entry where cell pin from to
  set inst [find_object Inst $cell]
  if {[is_spare $inst] && [chain_flop $inst] && $pin in {SCD SCE}} {
    lappend refusals "$where: $cell/$pin would leave [expr {$pin eq "SCD" ? "its chain" : "scan_en"}]; a used spare flip-flop keeps its chain, and only its D, Q and its gate's enable move"
  }
}

# loads of a net once the list is applied, as cell/pin
proc planned_loads {name} {
  set loads {}
  set net [find_object Net $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![dict exists $::planned $key]} {
        lappend loads $key
      }
    }
  }
  dict for {key target} $::planned {
    if {$target eq $name} {
      lappend loads $key
    }
  }
  return $loads
}

# the scan inputs and outputs that a net reaches through repeaters once the list is applied, and
# the nets on the way (in nets_var)
proc planned_scan_stops {name nets_var} {
  upvar $nets_var seen
  set stops {}
  set nets [list $name]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "-" || [dict exists $seen $current]} continue
    dict set seen $current 1
    set net [find_object Net $current]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [$bterm getName]
        }
      }
    }
    foreach key [planned_loads $current] {
      set inst [find_object Inst [file dirname $key]]
      set pin [file tail $key]
      if {$pin eq "SCD"} {
        lappend stops $key
      } elseif {[is_repeater $inst] || [string match {*_dlygate*} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets [planned_net $inst [[$iterm getMTerm] getName]]
          }
        }
      }
    }
  }
  set seen [dict keys $seen]
  return $stops
}

set chain_list_file $build_dir/scan_chains.txt
set in [open $chain_list_file]
set chain_list [read $in]
close $in
set chain_ports {}
set chain_flops {}
foreach line [split $chain_list "\n"] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain scan_in scan_out]} {
    dict set chain_ports $chain [list $scan_in $scan_out]
    dict set chain_flops $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chain_flops $chain [lindex [string trim $line] 0]
  }
}
# only a hop that the list touches can break, which also keeps a list on an earlier stage than the
# chain list (the bad cases on the placed database) from refusals of its own
set touched {}
foreach entry $edits {
  lassign $entry where cell pin from to
  dict set touched $from 1
  dict set touched $to 1
}
dict for {chain flops} $chain_flops {
  lassign [dict get $chain_ports $chain] scan_in scan_out
  set port [[block] findBTerm $scan_in]
  set net [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "-" : [plain_name [$port getNet]]}]
  foreach stop [concat $flops [list $scan_out]] {
    set inst [expr {$stop eq $scan_out ? "NULL" : [find_object Inst $stop]}]
    set wanted [expr {$stop eq $scan_out ? $scan_out : "[plain_name $inst]/SCD"}]
    if {$inst eq "NULL" && $stop ne $scan_out} {
      lappend refusals "[file tail $changes_file]: $stop of chain $chain is not in $base"
      break
    }
    set hop [planned_scan_stops $net hop_nets]
    set moved [expr {[dict exists $::planned $wanted] || [llength [lmap name $hop_nets { expr {[dict exists $touched $name] ? $name : [continue]} }]]}]
    if {$moved && $hop ne [list $wanted]} {
      lappend refusals "[file tail $changes_file]: chain $chain would break ahead of $wanted: $net reaches [expr {[llength $hop] ? [join $hop { }] : "no scan input"}]"
      break
    }
    if {$inst ne "NULL"} {
      set net [planned_net $inst Q]
    }
  }
}

if {[llength $refusals]} {
  foreach refusal $refusals {
    puts "eco: refused $refusal"
  }
  error "eco: [llength $refusals] refusals in $changes_file; nothing was changed"
}
puts "eco: [llength $edits] pins move, [dict size $used] spares used, [llength $new_nets] new nets"
file mkdir $out_dir

# the base as read: every cell's master and place, and every net's shapes
set base_cells {}
foreach inst [[block] getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_shapes {}
foreach net [[block] getNets] {
  dict set base_shapes [$net getName] [net_shapes $net]
}

# Connections, in the order of the list. The spare logic, its ties and some repair nets are held
# from the repairs by dont_touch, which also refuses a connection: it is lifted for each edit.
foreach name $declared {
  odb::dbNet_create [block] $name
}
set changed {}
foreach entry $edits {
  lassign $entry where cell pin from to
  set inst [find_object Inst $cell]
  set iterm [$inst findITerm $pin]
  set target [find_object Net $to]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set current [$iterm getNet]
  if {$current ne "NULL"} {
    set held_net [$current isDoNotTouch]
    $current setDoNotTouch 0
    $iterm disconnect
    $current setDoNotTouch $held_net
    lappend changed [$current getName]
  }
  set held_net [$target isDoNotTouch]
  $target setDoNotTouch 0
  $iterm connect $target
  $target setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  lappend changed [$target getName]
}
set changed [lsort -unique $changed]
foreach name $changed {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Every other net is held as special wiring, clock nets first, so that the router sees its shapes
# as fixed and cannot move them. Its own wire is set aside meanwhile and put back as it was.
set nets [lsort -command {apply {{a b} {expr {([$b getSigType] eq "CLOCK") - ([$a getSigType] eq "CLOCK")}}}} [[block] getNets]]
set held {}
set held_clocks 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net $nets {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco: [plain_name $net] has no wiring in $base and would be routed"
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
  incr held_clocks [expr {[$net getSigType] eq "CLOCK"}]
}
puts "eco: [llength $held] nets held, $held_clocks of them clock nets"

# route the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
detailed_route -output_drc $out_dir/eco_metal_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_markers $out_dir/eco_metal_drc.rpt
set rerouted [lmap name $changed { expr {[[[block] findNet $name] getWire] ne "NULL" ? $name : [continue]} }]
puts "eco: nets_rerouted [llength $rerouted]: [join [lmap name $rerouted { string map {\\ {}} $name }] { }]"

# nothing above the signal layers
set top_level [[[ord::get_db_tech] findLayer $route_top_layer] getRoutingLevel]
foreach name $rerouted {
  $walk begin [[[block] findNet $name] getWire]
  while {[$walk next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > $top_level} {
      error "eco: [string map {\\ {}} $name] is routed on [$layer getName]"
    }
  }
}

foreach pair $held {
  lassign $pair net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# the base layers and every other net's wiring as in the base
if {[llength [[block] getInsts]] != [dict size $base_cells]} {
  error "eco: [llength [[block] getInsts]] cells against [dict size $base_cells] in $base"
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $now} {
    error "eco: cell [plain_name $inst] is not as in $base"
  }
}
set kept 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {$name in $changed || $name in $declared} continue
  if {[dict get $base_shapes $name] ne [net_shapes $net]} {
    error "eco: the wiring of [plain_name $net] differs from $base"
  }
  incr kept
}
puts "eco: [dict size $base_cells] cells and the wiring of $kept nets as in $base"
check_spares_kept $build_dir/spare_cells.txt

# the whole layout against the rules, with the held wires back
detailed_route -check_only -output_drc $out_dir/eco_metal_check.rpt
check_route_markers $out_dir/eco_metal_check.rpt
set antennas [check_antennas -report_file $out_dir/eco_metal_antennas.rpt]
if {$antennas} {
  error "eco: $antennas antenna violations, listed in $out_dir/eco_metal_antennas.rpt"
}
set faults [check_wiring]
if {$faults} {
  error "eco: check_wiring finds $faults faults"
}

# the database is written ahead of extraction, which drops the router's patches
write_db $out_dir/minv.odb
write_def $out_dir/minv.def
write_verilog $out_dir/minv.v
file copy -force $build_dir/spare_cells.txt $out_dir/spare_cells.txt
file copy -force $chain_list_file $out_dir/scan_chains.txt

# parasitics for every corner, and the timing of the changed nets on them
read_corner_parasitics $out_dir/minv
file copy -force $out_dir/minv.spef $out_dir/minv_typ.spef
scale_spef $out_dir/minv_typ.spef [dict get $capacitance_scales typ]
file delete $out_dir/minv.spef
set report [open $out_dir/eco_metal_timing.txt w]
puts $report "net setup_slow hold_fast"
foreach name $rerouted {
  set driver ""
  foreach iterm [[[block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} continue
  set slacks {}
  foreach delay {max min} corner {slow fast} {
    set path [lindex [find_timing_paths -through $driver -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      lappend slacks -
    } else {
      lappend slacks [format %.3f [get_property $path slack]]
    }
  }
  puts $report [format "%s %s %s" [string map {\\ {}} $name] {*}$slacks]
}
close $report
with_output_to_variable summary {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
puts -nonewline $summary
