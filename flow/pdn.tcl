source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan_flops

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and stripes; the TopMetal1 stripes are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the srams cross their Metal4 supply pins. Straps across the whole core
# would block the rails' via stacks to TopMetal1 (PDN-0179), so they stay on the macros.
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
