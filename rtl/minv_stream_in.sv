module minv_stream_in (
  input  logic clk,
  input  logic rst_n,
  input  logic early_rst_n,
  input  logic scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  input  logic phase_last,
  input  logic phase_ready_off,

  input  logic release_valid,
  input  logic release_half,
  output logic [1:0] in_full,
  output logic [1:0][6:0] snap_last_tone,
  output logic [1:0][7:0] snap_bias,
  output logic [1:0] snap_out_half,

  output logic write_valid,
  output logic write_half,
  output logic [6:0] write_tone,
  output logic write_beat,
  output logic write_zero,
  output logic [127:0] write_data,

  output logic load_busy,
  output logic error
);

  localparam logic [1:0] START = 2'd0;
  localparam logic [1:0] DATA = 2'd1;
  localparam logic [1:0] DROP = 2'd2;
  localparam logic [1:0] FILL = 2'd3;

  logic beat_clk;
  logic [127:0] tdata_q;
  logic tlast_q;
  logic tuser_q;
  logic tvalid_q;
  logic offered_q;

  logic [1:0] state;
  logic [7:0] beat;
  logic [6:0] packet_last_tone;
  logic load_half;
  logic out_half_next;
  logic pending;
  logic [7:0] config_count;
  logic [7:0] config_bias;
  logic [6:0] config_last_tone;

  logic beat_valid;
  logic at_last;
  logic at_penult;
  logic can_take;
  logic consume;
  logic fill_step;
  logic first_beat;
  logic data_beat;
  logic config_beat;
  logic config_ok;
  logic config_take;
  logic early_last;
  logic packet_end;
  logic [1:0] state_next;
  logic [7:0] beat_next;
  logic load_half_next;
  logic pending_next;
  logic full_current;
  logic full_other;
  logic single_tone;
  logic ready_idle;
  logic ready_config_last;
  logic ready_config_more;
  logic ready_data_last;
  logic ready_data_more;
  logic ready_beat;
  logic ready_next;
  logic error_next;
  logic [1:0] full_set;
  logic [1:0] full_clear;

  // west port registers. Data loads only on a transfer, so a beat that cannot be
  // taken at once waits here for the loader.
  minv_clock_gate u_beat_gate (
    .clk(clk),
    .enable(s_axis_tready & s_axis_tvalid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    tdata_q <= s_axis_tdata;
    tlast_q <= s_axis_tlast;
    tuser_q <= s_axis_tuser;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      tvalid_q <= s_axis_tvalid;
      offered_q <= s_axis_tready;
    end
  end

  assign beat_valid = (tvalid_q & offered_q) | pending;

  // beat position in the packet
  assign at_last = beat == {packet_last_tone, 1'b1};
  assign at_penult = beat == {packet_last_tone, 1'b0};

  // the loader never writes in the cycle before a read slot
  always_comb begin
    case (state)
      START: can_take = ~phase_last & (tuser_q | ~in_full[load_half]);
      FILL: can_take = 1'b0;
      default: can_take = ~phase_last;
    endcase
  end

  assign consume = beat_valid & can_take;
  assign fill_step = (state == FILL) & ~phase_last;
  assign config_beat = (state == START) & tuser_q;
  assign first_beat = consume & (state == START) & ~tuser_q;
  assign data_beat = consume & (state == DATA);
  assign config_ok = tdata_q[7] ? (tdata_q[6:0] == 7'd0) : (tdata_q[6:0] != 7'd0);
  assign config_take = consume & config_beat & config_ok;
  assign early_last = tlast_q & (first_beat | (data_beat & ~at_last));
  assign packet_end = (data_beat | fill_step) & at_last;

  // loader state
  always_comb begin
    state_next = state;
    case (state)
      START: begin
        if (consume & tuser_q) begin
          state_next = tlast_q ? START : DROP;
        end else if (consume) begin
          state_next = tlast_q ? FILL : DATA;
        end
      end
      DATA: begin
        if (consume & at_last) begin
          state_next = tlast_q ? START : DROP;
        end else if (consume & tlast_q) begin
          state_next = FILL;
        end
      end
      DROP: begin
        if (consume & tlast_q) begin
          state_next = START;
        end
      end
      default: begin
        if (packet_end) begin
          state_next = START;
        end
      end
    endcase
  end

  always_comb begin
    if (first_beat) begin
      beat_next = 8'd1;
    end else if (packet_end) begin
      beat_next = 8'd0;
    end else if (data_beat | fill_step) begin
      beat_next = beat + 8'd1;
    end else begin
      beat_next = beat;
    end
  end

  assign load_half_next = load_half ^ packet_end;
  assign pending_next = beat_valid & ~consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      beat <= 8'd0;
      packet_last_tone <= 7'd0;
      load_half <= 1'b0;
      pending <= 1'b0;
    end else begin
      state <= state_next;
      beat <= beat_next;
      packet_last_tone <= first_beat ? config_last_tone : packet_last_tone;
      load_half <= load_half_next;
      pending <= pending_next;
    end
  end

  // configuration, in force from the next data packet's first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_count <= 8'd114;
      config_bias <= 8'd0;
    end else if (config_take) begin
      config_count <= tdata_q[7:0];
      config_bias <= tdata_q[15:8];
    end
  end

  assign config_last_tone = 7'(config_count - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_half_next <= 1'b0;
    end else if (config_take) begin
      out_half_next <= tdata_q[16];
    end else if (first_beat) begin
      out_half_next <= ~out_half_next;
    end
  end

  // snapshot that travels with the packet, one per input half
  for (genvar half = 0; half < 2; half++) begin : g_snapshot
    logic snapshot_clk;
    logic [6:0] last_tone_q;
    logic [7:0] bias_q;
    logic out_half_q;

    minv_clock_gate u_gate (
      .clk(clk),
      .enable(first_beat & (load_half == 1'(half))),
      .test_enable(scan_en),
      .gated_clk(snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      last_tone_q <= config_last_tone;
      bias_q <= config_bias;
      out_half_q <= out_half_next;
    end

    assign snap_last_tone[half] = last_tone_q;
    assign snap_bias[half] = bias_q;
    assign snap_out_half[half] = out_half_q;
  end

  // input halves, full from the edge after the packet's last write request
  assign full_set = {packet_end & load_half, packet_end & ~load_half};
  assign full_clear = {release_valid & release_half, release_valid & ~release_half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_full <= 2'b00;
    end else begin
      in_full <= (in_full | full_set) & ~full_clear;
    end
  end

  // s_axis_tready for the next cycle. A beat that it admits must be taken in the
  // cycle it arrives, and the beat after a possible last beat is a first beat.
  // Each case of the beat in the port register is decoded from registered state
  // alone, so that the port registers only drive the final selection.
  assign full_current = in_full[load_half];
  assign full_other = in_full[~load_half];
  assign single_tone = config_count == 8'd1;

  always_comb begin
    case (state)
      START: begin
        ready_idle = ~full_current;
        ready_config_last = ~phase_last & ~full_current;
        ready_config_more = ~phase_last & ~(s_axis_tready & full_current);
        ready_data_last = 1'b0;
        ready_data_more = ~phase_last & ~full_current & ~(s_axis_tready & single_tone & full_other);
      end
      DATA: begin
        ready_idle = ~(s_axis_tready & at_last & full_other);
        ready_data_last = ~phase_last & at_last & ~full_other;
        ready_data_more = ~phase_last & ~(s_axis_tready & full_other & (at_last | at_penult));
        ready_config_last = ready_data_last;
        ready_config_more = ready_data_more;
      end
      DROP: begin
        ready_idle = ~(s_axis_tready & full_current);
        ready_data_last = ~phase_last & ~full_current;
        ready_data_more = ~phase_last & ~(s_axis_tready & full_current);
        ready_config_last = ready_data_last;
        ready_config_more = ready_data_more;
      end
      default: begin
        ready_idle = ~phase_last & at_last & ~full_other;
        ready_config_last = 1'b0;
        ready_config_more = 1'b0;
        ready_data_last = 1'b0;
        ready_data_more = 1'b0;
      end
    endcase
  end

  always_comb begin
    case ({beat_valid, tuser_q, tlast_q})
      3'b111: ready_beat = ready_config_last;
      3'b110: ready_beat = ready_config_more;
      3'b101: ready_beat = ready_data_last;
      3'b100: ready_beat = ready_data_more;
      default: ready_beat = ready_idle;
    endcase
  end

  assign ready_next = early_rst_n & ~phase_ready_off & ready_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // malformed packets
  assign error_next = (consume & config_beat & (~config_ok | ~tlast_q)) | early_last | (data_beat & at_last & ~tlast_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= error_next;
    end
  end

  // write requests to the input banks, zero beats fill a short packet
  assign write_valid = first_beat | data_beat | fill_step;
  assign write_half = load_half;
  assign write_tone = beat[7:1];
  assign write_beat = beat[0];
  assign write_zero = fill_step;
  assign write_data = tdata_q;

  assign load_busy = (state == DATA) | (state == FILL);

endmodule
