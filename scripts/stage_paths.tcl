set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(CHECK_THREADS)

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_DB)

# the tree is built from the clock-tree stage on, and then the clock is propagated
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# extraction takes the kit's nominal rules, whose smaller capacitance can only shorten a stage
if {$::env(CHECK_PARASITICS) eq "extract"} {
  source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
  set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
  extract_routed $platform_dir/lef/sg13g2_tech.lef
  write_spef $::env(CHECK_OUT).spef
  read_spef $::env(CHECK_OUT).spef
  # An open output (a spare's) has no net and so no wires, nor has a net that a metal-only change left
  # with its driver alone; every other driver must have them.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || ([$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1)} {
      error "parasitics: nets without extracted wires ($name)"
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "parasitics: no annotation report"
  }
} else {
  estimate_parasitics -placement
}

set ends [get_pins -hierarchical u_datapath.*/D]
if {![llength $ends]} {
  error "stages: no datapath register found"
}

# launch time of each start register: the late arrival of the rising clock at its clock pin, or
# none before the tree, where the arrival that the timer keeps at a clock pin is not the clock's
proc launch_time {instance} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  if {[info exists ::launch_times($instance)]} {
    return $::launch_times($instance)
  }
  set clock_pin [get_pins -quiet $instance/CLK]
  set time ""
  if {[llength $clock_pin]} {
    with_output_to_variable text { report_arrival -digits 6 $clock_pin }
    regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> time
  }
  set ::launch_times($instance) $time
  return $time
}

# The worst-slack path into an end need not be its longest, because start clocks differ, so each end
# gets three. One line a path: end register, start register, delay from the start's clock pin, slack.
set paths [find_timing_paths -to $ends -path_delay max -group_path_count [expr {3 * [llength $ends]}] \
  -endpoint_path_count 3 -unique_paths_to_endpoint]
set out [open $::env(CHECK_OUT) w]
set written 0
foreach path $paths {
  set end [get_full_name [get_property [$path pin] instance]]
  set start_pin [$path startpoint]
  if {[get_property $start_pin is_port]} {
    set start [get_full_name $start_pin]
    set launch 0.0
  } else {
    set start [get_full_name [get_property $start_pin instance]]
    set launch [launch_time $start]
  }
  if {$launch eq ""} {
    error "stages: no clock arrival at $start"
  }
  set delay [expr {[sta::time_sta_ui [$path data_arrival_time]] - $launch}]
  puts $out [format "%s\t%s\t%.4f\t%.4f" $end $start $delay [sta::time_sta_ui [$path slack]]]
  incr written
}
close $out
puts "stages: $written paths into [llength $ends] datapath registers"
