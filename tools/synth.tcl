# arguments: output folder, constraints, RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count 8

# slow corner, cells first so that they give the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# every flop must have a scan twin, and clock gates come only from the wrapper
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
}

# registers pair by name with the RTL for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top minv $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/minv_synth.v
