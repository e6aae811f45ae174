set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# libraries
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# a warning while the constraints are read (a name that matches nothing) stops the flow
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(FLOW_SDC) }
  puts -nonewline $messages
  if {[string match {*WARNING STA-*} $messages]} {
    error "constraints: warnings while reading $::env(FLOW_SDC)"
  }
  source $::platform_dir/setRC.tcl
}

proc load_netlist {} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::design_top
  read_constraints
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
