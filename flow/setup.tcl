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

# corners: the flow repairs at slow and fast together, a timing session loads one (FLOW_CORNER)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[info exists ::env(FLOW_CORNER)]} {
  set flow_corners [list $::env(FLOW_CORNER)]
} else {
  set flow_corners {slow fast}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
  }
}

# a warning while the constraints are read (a name that matches nothing) stops the flow
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(FLOW_SDC) }
  puts -nonewline $messages
  if {[string match {*WARNING STA-*} $messages]} {
    error "constraints: warnings while reading $::env(FLOW_SDC)"
  }
  source $::platform_dir/setRC.tcl
  if {$::repair_slew_max ne ""} {
    set_max_transition $::repair_slew_max [current_design]
  }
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
