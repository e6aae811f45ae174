# arguments: output folder, constraints, borders (kept or across), file of modules to keep, RTL files
lassign $argv out_dir sdc_file borders module_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $env(FLOW_THREADS)

# libraries, cell rules and register policy as in synth.tcl
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top minv $rtl_files

# unit modules
set channel [open $module_file]
set kept [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $kept] == 0} {
  error "$module_file names no module to keep"
}

# Kept borders pass only constants, so logic that two units share is built in each. Across them
# the design is optimised whole and each cell is given to one module afterwards, and the small
# modules are flattened.
switch -- $borders {
  kept {
    set_keep_hierarchy {*}$kept
  }
  across {
    set_keep_hierarchy -all -across -min_size 10 {*}$kept
  }
  default {
    error "borders must be kept or across, not $borders"
  }
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize

report_results > $out_dir/units_results.txt
report_cell_usage > $out_dir/unit_cells.txt
write_netlist $out_dir/minv_units.v
