source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl

# Worst setup and hold path to each changed endpoint of a metal-only change, in one mode of one grade
# at one corner (FLOW_MODE, FLOW_GRADE, FLOW_CORNER), on the extracted wires of a routed database
# (FLOW_CHANGE_DB). FLOW_CHANGE_ENDPOINTS lists the endpoint pins; the table and the paths, with the
# place of every cell on them, go to FLOW_CHANGE_OUT.
set mode $::env(FLOW_MODE)
set grade $::env(FLOW_GRADE)
set corner [lindex $flow_corners 0]
set out_stem $::env(FLOW_CHANGE_OUT)
set ::clock_tree_built 1
read_db $::env(FLOW_CHANGE_DB)
set constraints [expr {$grade eq "120" || $mode eq "shift" ? "minv_$mode" : "minv${grade}_$mode"}]
read_sdc [file join $flow_dir .. constraints $constraints.sdc]
file mkdir [file dirname $out_stem]
read_corner_parasitics ${out_stem}_parasitics

set table [open $out_stem.tsv w]
set paths [open $out_stem.paths w]
puts $table "endpoint\tsetup_ns\tsetup_start\thold_ns\thold_start"
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $::env(FLOW_CHANGE_ENDPOINTS) {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "change paths: no pin $name"
  }
  set row [list $name]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "change paths: no $delay path to $name"
    }
    lappend row [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
    puts $paths "== $name $delay [format %.3f [get_property $path slack]]"
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $point_pin instance]]]
      set where ""
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        set where [format "%s (%.1f, %.1f)" [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
      puts $paths [format "  %8.3f  %-60s %s" [get_property $point arrival] [get_full_name $point_pin] $where]
    }
  }
  puts $table [join $row \t]
}
close $table
close $paths
puts "change paths: [llength $::env(FLOW_CHANGE_ENDPOINTS)] endpoints in $out_stem.tsv"
