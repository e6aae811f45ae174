set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CHECK_CORNER)
set_thread_count $::env(CHECK_THREADS)

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(CHECK_DB)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The base ties each spare clock gate shut, which stops the clock there. Its flip-flops are timed
# with the gate opened on its test enable, as a change that uses them would clock them.
set spare_gates [get_pins -quiet spare_*_gate/SCE]
if {[llength $spare_gates]} {
  set_case_analysis 1 $spare_gates
}
source $platform_dir/setRC.tcl

# the kit's extraction rules are nominal; the capacitance is scaled for the corner, as the flow
# and sign-off scale it
if {$::env(CHECK_PARASITICS) eq "extract"} {
  source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
  set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
  extract_routed $platform_dir/lef/sg13g2_tech.lef
  write_spef $::env(CHECK_OUT).spef
  set spef [open $::env(CHECK_OUT).spef]
  set text [read $spef]
  close $spef
  if {![regexp {\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)} $text -> value unit]} {
    error "parasitics: no C_UNIT in $::env(CHECK_OUT).spef"
  }
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  regsub {\*C_UNIT[^\n]*} $text "*C_UNIT [expr {$value * $scale}] $unit" text
  set spef [open $::env(CHECK_OUT).spef w]
  puts -nonewline $spef $text
  close $spef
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

proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clocks: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# one line a clock pin: kind (register or macro), pin, early and late arrival of the rising edge
set out [open $::env(CHECK_OUT) w]
set macro_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set macro_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_pins {
    if {[$inst findITerm $name] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$name]
    dict set macro_sinks [get_full_name $pin] 1
    puts $out [join [concat macro [get_full_name $pin] [arrival $pin]] \t]
  }
}

# the srams are among the registers, and their is_macro property is not set
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macro_sinks [get_full_name $pin]]} continue
  puts $out [join [concat register [get_full_name $pin] [arrival $pin]] \t]
}
close $out
