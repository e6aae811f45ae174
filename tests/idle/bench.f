+define+FUNCTIONAL
rtl/minv_schedule_pkg.sv
rtl/minv.sv
rtl/minv_align.sv
rtl/minv_bist.sv
rtl/minv_booth_mul.sv
rtl/minv_clock_gate.sv
rtl/minv_datapath.sv
rtl/minv_in_banks.sv
rtl/minv_input_norm.sv
rtl/minv_mul_tree.sv
rtl/minv_operand_mux.sv
rtl/minv_out_banks.sv
rtl/minv_packer.sv
rtl/minv_ram_in.sv
rtl/minv_ram_out.sv
rtl/minv_read_port.sv
rtl/minv_recip.sv
rtl/minv_renorm.sv
rtl/minv_reset_sync.sv
rtl/minv_sequencer.sv
rtl/minv_status.sv
rtl/minv_store.sv
rtl/minv_stream_in.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
tests/idle/minv_idle_tb.sv
tests/idle/minv_idle_deposit.sv
