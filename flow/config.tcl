# design
set design_top minv
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set input_bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set output_bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# floorplan
# The outline was frozen at revision 2's RTL freeze, from its trial outline: 53% of the core less the
# keep-out at an aspect of 1.5. It is an input from then on, so a new netlist changes the utilization,
# never the die or the pins.
set place_site CoreSite
set die_size {2341.92 1561.14}
set core_box {10.08 11.34 2331.84 1549.80}
set keepout_box {1639.20 0.00 2341.92 548.10}
set channel_n 526.52
set channel_s 294.84
set back_gap 40.0
set corridor 237.95
set corridor_min 150.0
# logic in the corridor, from its west edge and its top: a module's centre beside it lies within the
# read port's 120 um reach, less the 15 um plan margin and half a module
set corridor_logic_depth 80.0
set keepout_margin 1.92
set utilization_max 0.60
set macro_halo 10.0

# outline rule, which a trial outline follows before a freeze
set outline_utilization 0.53
set die_aspect 1.5
set core_margin 10.08
set keepout_width_share 0.30
set keepout_height_share 0.35
set channel_s_share 0.36
set channel_s_min 180.0

# pins
set west_pins {s_axis_*}
set east_pins {eq_*}
set north_pins {clk rst_n bist_* status_* scan_* test_mode}
set pin_pitch_min 0.84
set pin_margin 10.08

# scan
set scan_chains 8
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_strip_height 60.0

# power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 40.0
set topmetal1_width 2.2
set topmetal1_pitch 75.6

# placement
# Denser than the 0.60 of release 4.0: at 0.70 the shorter wires take 1.4 mW off the sustained
# workload at 120 MHz and the layout still routes clean.
set place_density 0.70
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl*
  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
# the kit's fanout limit, which sign-off holds every net to; tie nets and the scan enable tree
# are planned to it
set fanout_max 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# a tie net or a leaf net of that tree reaches no further (um), far less than a macro's height, so
# that none has to cross a macro row
set tree_reach 100.0

# cloning
set clone_fanout_max 24
set clone_inverter sg13g2_inv_2

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_macro_buffer sg13g2_buf_8
# the srams' input hold grows with their clock's slew (0.85 ns at 8 ps, 1.02 ns at 0.19 ns at the
# slow corner), so their leaf stays strong
set cts_macro_leaf_sizes {sg13g2_buf_16 sg13g2_buf_8}
set cts_cluster_size 8
# leaves gather up to 8 sinks within 120 um: within 60 um the registers spread along the macros and
# the lanes left 3.4 sinks a leaf, and the tree had 3,151 cells against 1,937
set cts_cluster_diameter 120
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set macro_clock_offset {0.6 1.0}
# the tree's steps aim this far inside the planned offset, since the routed tree and the ECO's
# repairs still move the arrivals by tens of picoseconds
set macro_clock_guard 0.1
# the branches aim near the top of that window: the macros' inputs hold for 0.92 to 1.01 ns after
# their clock at the slow corner, which the offset and a flop's clock-to-output then cover without a
# delay cell on each input; setup at those inputs keeps more than 5 ns
set macro_clock_target 0.85
set cts_delay_cell sg13g2_dlygate4sd3_1
set cts_delay_cells_max 6
# The routed register tree is evened out by buffer sizes, smallest first, to a band that leaves
# 0.10 ns of the 0.30 ns window for the ECO's own repairs and rerouting. A size may not slow a
# buffer's edge past 0.15 ns at the slow corner, the sign-off's limit at the typical one.
set cts_even_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_even_routed 0.20
set cts_even_passes 8
set cts_even_slew 0.15
set hold_margin 0.1
# Repairs up to the global route keep slews under 1.5 ns, 60% of the library's 2.5 ns, because near the
# library's limit the timing repair leaves minimum-size repeaters on long nets that a larger size would
# close. The ECO repairs to the library's limit, because its new buffers are routed around a finished
# block, where a buffer that the tighter bound adds to the scan enable tree can detour by millimetres.
set repair_slew_max 1.5
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set macro_metal5_adjustment 0.5
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set route_bottom_layer Metal2
set route_top_layer Metal5
# The 130 MHz grade's worst path must keep +0.10 ns at sign-off. The flow's reading of the worst paths
# lay within 0.015 ns of sign-off's either way at release 6.0, so the repairs work to 0.15 ns.
set setup_margin 0.15

# eco
# On run 38 the repair left +0.100 ns, the rerouted block +0.082 ns in the ECO's timing and +0.083 ns
# in sign-off's (runs/16-revision-4.rst), so the ECO's margin is the routing stage's.
set eco_setup_margin 0.15
# the ECO's repairs leave this much (percent) under the capacitance and slew limits, since the nets
# that they touch are routed again after them (one driver came back at 300.8 fF of 300)
set eco_electrical_margin 5
set port_buffer sg13g2_buf_2
