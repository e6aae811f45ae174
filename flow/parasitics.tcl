source [file join [file dirname [info script]] cut_resistance.tcl]

# the kit's extraction rules are nominal; its other rule sets spread the capacitance by 12% either way
set capacitance_scales {slow 1.12 typ 1.0 fast 0.88}

proc scale_spef {file scale} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)} $text line value unit]} {
    error "parasitics: no C_UNIT in $file"
  }
  regsub {\*C_UNIT[^\n]*} $text "*C_UNIT [expr {$value * $scale}] $unit" text
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

# extracts the routed wires once and gives each loaded corner its own scaled copy
proc read_corner_parasitics {stem} {
  set_extraction_rules_file $::platform_dir/IHP_rcx_patterns.rules
  extract_routed $::platform_dir/lef/sg13g2_tech.lef
  write_spef $stem.spef
  foreach corner $::flow_corners {
    file copy -force $stem.spef ${stem}_$corner.spef
    scale_spef ${stem}_$corner.spef [dict get $::capacitance_scales $corner]
    if {[llength $::flow_corners] > 1} {
      read_spef -corner $corner ${stem}_$corner.spef
    } else {
      read_spef ${stem}_$corner.spef
    }
  }
}
