# boundary paths as a chip's timer reads them from the block's timing model, in a top that holds only
# the block: clock at clk with no driver, 20 fF on the outputs, without and then with a 5% cell derate
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set period 8.333
read_liberty $views/minv_$corner.lib

set top [open $views/model_top.v w]
puts $top "module model_top (clk, s_axis_tdata, s_axis_tready, eq_rdata);
  input clk;
  input \[127:0\] s_axis_tdata;
  output s_axis_tready;
  output \[127:0\] eq_rdata;
  minv u_minv (.clk(clk), .s_axis_tdata(s_axis_tdata), .s_axis_tready(s_axis_tready), .eq_rdata(eq_rdata));
endmodule"
close $top
read_verilog $views/model_top.v
link_design model_top

create_clock -name clk -period $period [get_ports clk]
# the chip's clock is propagated, and the model's clock arcs then add nothing ahead of the block's pin
set_propagated_clock [all_clocks]
set_load 0.020 [get_ports {s_axis_tready eq_rdata[0]}]
set_output_delay 0 -clock clk [get_ports {s_axis_tready eq_rdata[0]}]
set_input_delay 0 -clock clk [get_ports {s_axis_tdata[0]}]

proc boundary {out label} {
  foreach port {eq_rdata[0] s_axis_tready} {
    foreach delay {max min} {
      set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
      if {$path eq ""} {
        error "model: no $delay path to $port"
      }
      puts $out [format "%s %s %s arrival %.4f" $label $port $delay [get_property $path arrival]]
    }
  }
  set port s_axis_tdata[0]
  foreach delay {max min} {
    set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
    if {$path eq ""} {
      error "model: no $delay path from $port"
    }
    set slack [get_property $path slack]
    set need [expr {$delay eq "max" ? $::period - $slack : -$slack}]
    puts $out [format "%s %s %s need %.4f" $label $port $delay $need]
  }
}

set out [open $views/model_boundary_$corner.txt w]
boundary $out model
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95
boundary $out derated
close $out
puts "model: boundary of the $corner model written to $views/model_boundary_$corner.txt"
