# drivers that the block is closed against in synthesis, layout and sign-off, which the hand-off
# views leave out because the chip's own cells and clock tree drive the ports
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
