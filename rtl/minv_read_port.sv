module minv_read_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] eq_addr,
  output logic [127:0] eq_rdata,

  output logic read_half,
  output logic [7:0] read_addr,
  input  logic [127:0] read_data,
  input  logic [3:0] read_fresh,

  input  logic join_valid,
  input  logic join_half,
  input  logic [6:0] join_last_tone,

  output logic error
);

  logic [7:0] addr_q;

  logic [3:0] entry_half;
  logic [3:0][6:0] entry_last_tone;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic finished;
  logic left_half;

  logic listed;
  logic head_half;
  logic [6:0] head_last_tone;
  logic stay_half;
  logic move_half;
  logic address_zero;
  logic leave;
  logic mark;
  logic accept;
  logic overflow;

  // east port registers
  always_ff @(posedge clk) begin
    addr_q <= eq_addr;
  end

  // each bank's word loads the cycle after its read register. The gates also open in reset,
  // because a simulation that starts in reset sees no falling edge of rst_n.
  for (genvar bank = 0; bank < 4; bank++) begin : g_data
    logic data_clk;

    minv_clock_gate u_gate (
      .clk(clk),
      .enable(read_fresh[bank] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        eq_rdata[32*bank +: 32] <= '0;
      end else begin
        eq_rdata[32*bank +: 32] <= read_data[32*bank +: 32];
      end
    end
  end

  // packet list, oldest first
  assign listed = count != 3'd0;
  assign head_half = entry_half[head];
  assign head_last_tone = entry_last_tone[head];
  assign stay_half = listed ? head_half : left_half;
  assign move_half = (count > 3'd1) ? entry_half[head + 2'd1] : head_half;

  // reads move to the next packet at the first address 0 after the last word
  assign address_zero = addr_q == 8'd0;
  assign leave = finished & address_zero;
  assign mark = listed & (addr_q == {head_last_tone, 1'b1});
  assign read_half = leave ? move_half : stay_half;
  assign read_addr = addr_q;

  // a packet that finds four listed is not listed, even if one leaves at the same edge
  assign accept = join_valid & (count != 3'd4);
  assign overflow = join_valid & (count == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      finished <= 1'b0;
      left_half <= 1'b0;
      error <= 1'b0;
    end else begin
      head <= head + 2'(leave);
      tail <= tail + 2'(accept);
      count <= count - 3'(leave) + 3'(accept);
      finished <= ~leave & (finished | mark);
      left_half <= leave ? head_half : left_half;
      error <= overflow;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;
    logic half_q;
    logic [6:0] last_tone_q;

    minv_clock_gate u_gate (
      .clk(clk),
      .enable(accept & (tail == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      half_q <= join_half;
      last_tone_q <= join_last_tone;
    end

    assign entry_half[entry] = half_q;
    assign entry_last_tone[entry] = last_tone_q;
  end

endmodule
