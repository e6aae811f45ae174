# The platform's wire settings give every via a tenth of the cut resistance in the kit's LEF, and an
# extraction after them reads that. Sign-off extracts with the LEF's, and on long nets of many vias
# its delays came out up to 0.5 ns longer, so every extraction here runs with the LEF's too.
proc kit_cut_resistances {lef} {
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set result {}
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set result $layer $ohms
    }
  }
  if {[dict size $result] == 0} {
    error "parasitics: no cut resistance in $lef"
  }
  return $result
}

# extraction with the LEF's cut resistances; estimates keep the platform's afterwards
proc extract_routed {lef args} {
  set tech [ord::get_db_tech]
  set saved {}
  dict for {layer ohms} [kit_cut_resistances $lef] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} continue
    dict set saved $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics {*}$args
  dict for {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }
}
