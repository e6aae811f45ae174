source [file join [file dirname [info script]] setup.tcl]
load_stage 5_placed

# global route of the placed design, for the congestion map; the database is not kept
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt
