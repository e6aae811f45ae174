module minv_status (
  input  logic clk,
  input  logic rst_n,

  input  logic load_busy,
  input  logic [1:0] in_full,
  input  logic pipe_busy,

  input  logic singular_load,
  input  logic out_singular,
  input  logic done_valid,
  input  logic done_last,

  input  logic stream_error,
  input  logic list_error,

  output logic status_busy,
  output logic status_tone_done,
  output logic status_singular,
  output logic status_packet_done,
  output logic status_error
);

  logic singular;

  // the datapath holds the flag with the tone's words, taken with word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      singular <= 1'b0;
    end else if (singular_load) begin
      singular <= out_singular;
    end
  end

  // north port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_tone_done <= 1'b0;
      status_singular <= 1'b0;
      status_packet_done <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_busy <= load_busy | in_full[0] | in_full[1] | pipe_busy;
      status_tone_done <= done_valid;
      status_singular <= done_valid & singular;
      status_packet_done <= done_valid & done_last;
      status_error <= stream_error | list_error;
    end
  end

endmodule
