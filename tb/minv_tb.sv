`timescale 1ns / 1ps

module minv_tb;

  import minv_schedule_pkg::MULTIPLIERS;
  import minv_schedule_pkg::INTERVAL;
  import minv_schedule_pkg::LATENCY;

  localparam int II = INTERVAL;
  localparam int NEVER = 32'h3fff_0000;
  localparam int UNKNOWN = -1;

  localparam int MAX_VECTORS = 4096;
  localparam int MAX_PACKETS = 512;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_TONES = 16384;
  localparam int MAX_WRITES = 32768;
  localparam int MAX_LOG = 262144;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_ERRORS = 20;
  localparam int ERROR_SLACK = 8;

  localparam int IDLE_HOLD = 0;
  localparam int IDLE_ZERO = 1;
  localparam int IDLE_STEP = 2;

  localparam int SRC_ZERO = -1;
  localparam int SRC_PARTIAL = -2;

  localparam int MODE_FIRST = 0;
  localparam int MODE_DATA = 1;
  localparam int MODE_DROP = 2;

  localparam int DROP_RESET = 1;
  localparam int DROP_BIST = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  logic [7:0] eq_addr = '0;
  wire [127:0] eq_rdata;
  logic bist_en = 1'b0;
  logic [2:0] bist_sel = '0;
  logic bist_port = 1'b0;
  logic [8:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  wire [63:0] bist_dout;
  wire status_busy;
  wire status_tone_done;
  wire status_singular;
  wire status_packet_done;
  wire status_error;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic test_mode = 1'b0;
  wire [7:0] scan_out;

  minv dut (
    .clk (clk),
    .rst_n (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .eq_addr (eq_addr),
    .eq_rdata (eq_rdata),
    .bist_en (bist_en),
    .bist_sel (bist_sel),
    .bist_port (bist_port),
    .bist_addr (bist_addr),
    .bist_din (bist_din),
    .bist_bm (bist_bm),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_dout (bist_dout),
    .status_busy (status_busy),
    .status_tone_done (status_tone_done),
    .status_singular (status_singular),
    .status_packet_done (status_packet_done),
    .status_error (status_error),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .test_mode (test_mode),
    .scan_out (scan_out)
  );

  // run control
  string test_name = "workload";
  int seed_value = 1;
  int unsigned rng = 32'h2545_f491;
  int unsigned junk_rng = 32'h9e37_79b9;
  real period_ns = 8.333;
  int cycle = 0;
  int watchdog_limit = 100000;
  int error_count = 0;
  string first_error = "";

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (error_count <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  function automatic int unsigned random_next();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic [31:0] junk_next();
    junk_rng ^= junk_rng << 13;
    junk_rng ^= junk_rng >> 17;
    junk_rng ^= junk_rng << 5;
    return junk_rng;
  endfunction

  function automatic logic [127:0] junk_data();
    logic [127:0] data;
    for (int k = 0; k < 4; k++) data[32*k +: 32] = junk_next();
    return data;
  endfunction

  // tone vectors
  logic [511:0] vectors [MAX_VECTORS];
  logic [511:0] file_lines [MAX_VECTORS];
  int random_count = 0;
  int edge_base = 0;
  int edge_total = 0;

  function automatic int lines_read();
    int count = 0;
    for (int i = 0; i < MAX_VECTORS; i++) begin
      if (file_lines[i] !== '1) count = i + 1;
    end
    return count;
  endfunction

  task automatic load_vectors();
    for (int i = 0; i < MAX_VECTORS; i++) file_lines[i] = '1;
    $readmemh("tests/cases/tones_random.hex", file_lines);
    random_count = lines_read();
    for (int i = 0; i < random_count; i++) vectors[i] = file_lines[i];

    for (int i = 0; i < MAX_VECTORS; i++) file_lines[i] = '1;
    $readmemh("tests/cases/tones_edge.hex", file_lines);
    edge_base = random_count;
    edge_total = lines_read();
    if (edge_base + edge_total > MAX_VECTORS) edge_total = MAX_VECTORS - edge_base;
    for (int i = 0; i < edge_total; i++) vectors[edge_base + i] = file_lines[i];

    if (random_count == 0) fail("tests/cases/tones_random.hex holds no tones");
    if (edge_total == 0) fail("tests/cases/tones_edge.hex holds no tones");
    for (int i = 0; i < edge_base + edge_total; i++) begin
      if ($isunknown(vectors[i])) fail($sformatf("vector %0d has unknown digits", i));
      else if (vectors[i][0] && vectors[i][255:16] != '0)
        fail($sformatf("vector %0d is singular but has nonzero mantissas", i));
    end
  endtask

  function automatic int random_source(int index);
    return modulo(index, random_count);
  endfunction

  function automatic int edge_source(int index);
    return edge_base + modulo(index, edge_total);
  endfunction

  // tones listed by vector index, for packets that need particular exponents
  int picked [MAX_VECTORS];

  function automatic int vector_with_exponent(int eo);
    for (int i = 0; i < edge_base + edge_total; i++)
      if (!vectors[i][0] && int'($signed(vectors[i][15:6])) == eo) return i;
    fail($sformatf("no tone vector with output exponent %0d", eo));
    return 0;
  endfunction

  function automatic int singular_vector();
    for (int i = 0; i < edge_base + edge_total; i++) if (vectors[i][0]) return i;
    fail("no singular tone vector");
    return 0;
  endfunction

  // both output words of a tone, word 1 in [255:128]
  function automatic logic [255:0] expected_words(int source, int bias);
    logic [255:0] words;
    logic [511:0] line;
    int exponent;
    words = '0;
    if (source == SRC_ZERO) begin
      words[248] = 1'b1;
      return words;
    end
    line = vectors[source];
    if (line[0]) begin
      words[248] = 1'b1;
      return words;
    end
    exponent = $signed(line[15:6]);
    exponent = exponent + bias;
    if (exponent > 127 || exponent < -128) begin
      words[248] = 1'b1;
      return words;
    end
    words[127:120] = exponent[7:0];
    for (int i = 0; i < 8; i++) words[15*i +: 15] = line[16 + 15*i +: 15];
    for (int i = 8; i < 16; i++) words[128 + 15*(i-8) +: 15] = line[16 + 15*i +: 15];
    return words;
  endfunction

  function automatic bit source_singular(int source);
    if (source == SRC_ZERO) return 1'b1;
    return vectors[source][0];
  endfunction

  function automatic bit source_out_of_range(int source, int bias);
    int exponent;
    if (source < 0 || vectors[source][0]) return 1'b0;
    exponent = $signed(vectors[source][15:6]);
    exponent = exponent + bias;
    return exponent > 127 || exponent < -128;
  endfunction

  // beat queue
  logic [127:0] beat_data [MAX_BEATS];
  bit beat_last [MAX_BEATS];
  bit beat_user [MAX_BEATS];
  int beat_source [MAX_BEATS];
  int beat_gap [MAX_BEATS];
  int beat_eq_offset [MAX_BEATS];
  int beat_eq_idle [MAX_BEATS];
  bit beat_eq_read [MAX_BEATS];
  bit beat_verify [MAX_BEATS];
  int queue_head = 0;
  int queue_tail = 0;

  bit driver_busy = 1'b0;
  int driver_index = 0;
  int gap_left = -1;
  bit beat_taken = 1'b0;
  int flush_to = -1;

  int eq_offset_default = 4;
  int eq_idle_default = IDLE_HOLD;
  bit eq_read_default = 1'b1;
  bit verify_default = 1'b1;

  // the test queues packets as commands, and the stream driver turns them into beats
  localparam int MAX_COMMANDS = 1024;
  localparam int COMMAND_CONFIG = 0;
  localparam int COMMAND_DATA = 1;
  localparam int COMMAND_JUNK = 2;
  localparam int FROM_PICKED = 2;

  int command_kind [MAX_COMMANDS];
  int command_arg [MAX_COMMANDS][7];
  int command_eq_offset [MAX_COMMANDS];
  int command_eq_idle [MAX_COMMANDS];
  bit command_eq_read [MAX_COMMANDS];
  bit command_verify [MAX_COMMANDS];
  int command_head = 0;
  int command_tail = 0;
  int unsigned gap_rng = 32'h6a09_e667;

  function automatic void push_command(int kind, int a0, int a1, int a2, int a3, int a4, int a5, int a6);
    int k;
    k = command_tail % MAX_COMMANDS;
    command_kind[k] = kind;
    command_arg[k][0] = a0;
    command_arg[k][1] = a1;
    command_arg[k][2] = a2;
    command_arg[k][3] = a3;
    command_arg[k][4] = a4;
    command_arg[k][5] = a5;
    command_arg[k][6] = a6;
    command_eq_offset[k] = eq_offset_default;
    command_eq_idle[k] = eq_idle_default;
    command_eq_read[k] = eq_read_default;
    command_verify[k] = verify_default;
    command_tail++;
  endfunction

  function automatic void push_config(int count, int bias, int half, int gap, bit last);
    push_command(COMMAND_CONFIG, count, bias, half, gap, int'(last), 0, 0);
  endfunction

  function automatic void push_junk(int count, bit last_on_final, int gap);
    push_command(COMMAND_JUNK, count, int'(last_on_final), gap, 0, 0, 0, 0);
  endfunction

  // a data packet: last_at moves tlast (-1 for the last beat), user_at sets tuser on a later beat
  function automatic void push_data(int count, int base, bit from_edge, int gap_before, int beat_gap_max,
                                    int last_at, int user_at);
    push_command(COMMAND_DATA, count, base, int'(from_edge), gap_before, beat_gap_max, last_at, user_at);
  endfunction

  function automatic void push_picked(int count, int base);
    push_command(COMMAND_DATA, count, base, FROM_PICKED, 0, 0, -1, -1);
  endfunction

  function automatic int gap_next(int high);
    gap_rng ^= gap_rng << 13;
    gap_rng ^= gap_rng >> 17;
    gap_rng ^= gap_rng << 5;
    return high > 0 ? int'(gap_rng % (high + 1)) : 0;
  endfunction

  function automatic void push_beat(logic [127:0] data, bit last, bit user, int source, int gap);
    int i;
    i = queue_tail % MAX_BEATS;
    beat_data[i] = data;
    beat_last[i] = last;
    beat_user[i] = user;
    beat_source[i] = source;
    beat_gap[i] = gap;
    beat_eq_offset[i] = command_eq_offset[command_head % MAX_COMMANDS];
    beat_eq_idle[i] = command_eq_idle[command_head % MAX_COMMANDS];
    beat_eq_read[i] = command_eq_read[command_head % MAX_COMMANDS];
    beat_verify[i] = command_verify[command_head % MAX_COMMANDS];
    queue_tail++;
  endfunction

  function automatic void expand_command();
    int k;
    int count;
    int total;
    int final_beat;
    int source;
    logic [127:0] data;
    logic [511:0] line;
    k = command_head % MAX_COMMANDS;
    count = command_arg[k][0];
    case (command_kind[k])
      COMMAND_CONFIG: begin
        data = '0;
        data[7:0] = count[7:0];
        data[15:8] = command_arg[k][1][7:0];
        data[16] = command_arg[k][2][0];
        push_beat(data, command_arg[k][4] != 0, 1'b1, -1, command_arg[k][3]);
      end
      COMMAND_JUNK: begin
        for (int b = 0; b < count; b++)
          push_beat(junk_data(), command_arg[k][1] != 0 && b == count - 1,
                    junk_next() % 2 == 0, -1, b == 0 ? command_arg[k][2] : 0);
      end
      default: begin
        total = 2 * count;
        final_beat = command_arg[k][5] < 0 ? total - 1 : command_arg[k][5];
        for (int b = 0; b <= final_beat && b < total; b++) begin
          source = command_arg[k][2] == FROM_PICKED ? picked[command_arg[k][1] + b / 2]
                 : command_arg[k][2] != 0 ? edge_source(command_arg[k][1] + b / 2)
                                          : random_source(command_arg[k][1] + b / 2);
          line = vectors[source];
          push_beat(b % 2 == 0 ? line[383:256] : line[511:384], b == final_beat, b == command_arg[k][6],
                    2 * source + b % 2, b == 0 ? command_arg[k][3] : gap_next(command_arg[k][4]));
        end
        for (int b = total; b <= final_beat; b++)
          push_beat(junk_data(), b == final_beat, 1'b0, -1, 0);
      end
    endcase
    command_head++;
  endfunction

  // packets
  int n_packets = 0;
  int pk_n [MAX_PACKETS];
  int pk_bias [MAX_PACKETS];
  int pk_half [MAX_PACKETS];
  int pk_first [MAX_PACKETS];
  int pk_loaded [MAX_PACKETS];
  int pk_tlast [MAX_PACKETS];
  int pk_fill_end [MAX_PACKETS];
  int pk_penult [MAX_PACKETS];
  int pk_t0 [MAX_PACKETS];
  int pk_prev [MAX_PACKETS];
  int pk_epoch [MAX_PACKETS];
  int pk_done_count [MAX_PACKETS];
  int pk_error_window [MAX_PACKETS];
  int pk_eq_offset [MAX_PACKETS];
  int pk_eq_idle [MAX_PACKETS];
  bit pk_eq_read [MAX_PACKETS];
  bit pk_verify [MAX_PACKETS];
  bit pk_complete [MAX_PACKETS];
  bit pk_zero_fill [MAX_PACKETS];
  bit pk_lost [MAX_PACKETS];
  bit pk_marked [MAX_PACKETS];
  bit pk_finished [MAX_PACKETS];
  int pk_beat_source [MAX_PACKETS][256];
  bit pk_word_checked [MAX_PACKETS][256];

  function automatic int tone_source(int p, int t);
    int first;
    int second;
    first = pk_beat_source[p][2*t];
    second = pk_beat_source[p][2*t + 1];
    if (first < 0 && second < 0) return SRC_ZERO;
    if (first >= 0 && second >= 0 && first / 2 == second / 2 && first % 2 == 0 && second % 2 == 1)
      return first / 2;
    return SRC_PARTIAL;
  endfunction

  function automatic int last_read(int p);
    return pk_t0[p] + (pk_n[p] - 1) * II;
  endfunction

  function automatic int done_cycle(int p, int t);
    return pk_t0[p] + t * II + LATENCY + 2;
  endfunction

  // epochs between resets and BIST sessions
  int epoch = 0;
  int ep_start [MAX_EVENTS];
  int ep_grid [MAX_EVENTS];
  int ep_first_packet [MAX_EVENTS];
  int reserved_phase = -1;

  // expected status_error windows and other activity
  int n_windows = 0;
  int er_from [MAX_EVENTS];
  int er_to [MAX_EVENTS];
  int er_epoch [MAX_EVENTS];
  string er_what [MAX_EVENTS];
  int n_activity = 0;
  int act_from [MAX_EVENTS];
  int act_to [MAX_EVENTS];
  int act_epoch [MAX_EVENTS];

  function automatic int expect_error(int from, int to, string what);
    int k;
    k = n_windows;
    if (n_windows < MAX_EVENTS) begin
      er_from[k] = from;
      er_to[k] = to;
      er_epoch[k] = epoch;
      er_what[k] = what;
      n_windows++;
    end
    return k;
  endfunction

  function automatic int note_activity(int from, int to);
    int k;
    k = n_activity;
    if (n_activity < MAX_EVENTS) begin
      act_from[k] = from;
      act_to[k] = to;
      act_epoch[k] = epoch;
      n_activity++;
    end
    return k;
  endfunction

  // stream model
  int stream_mode = MODE_FIRST;
  int stream_packet = -1;
  int stream_beats = 0;
  int config_count = 114;
  int config_bias = 0;
  int config_half = 0;
  int last_data_packet = -1;
  int drop_window = -1;
  int drop_activity = -1;
  int beats_accepted = 0;
  int first_accept_cycle = -1;

  // tones expected on status_tone_done, in order
  int expect_packet [MAX_TONES];
  int expect_tone [MAX_TONES];
  int expect_head = 0;
  int expect_tail = 0;

  function automatic void start_packet(int e, int i);
    int p;
    p = n_packets;
    if (n_packets == MAX_PACKETS - 1) fail("too many packets for the bench");
    else n_packets++;
    pk_n[p] = config_count;
    pk_bias[p] = config_bias;
    pk_half[p] = config_half;
    config_half = 1 - config_half;
    pk_first[p] = e;
    pk_loaded[p] = UNKNOWN;
    pk_tlast[p] = UNKNOWN;
    pk_fill_end[p] = UNKNOWN;
    pk_penult[p] = UNKNOWN;
    pk_t0[p] = UNKNOWN;
    pk_prev[p] = last_data_packet;
    pk_epoch[p] = epoch;
    pk_done_count[p] = 0;
    pk_error_window[p] = -1;
    pk_eq_offset[p] = beat_eq_offset[i];
    pk_eq_idle[p] = beat_eq_idle[i];
    pk_eq_read[p] = beat_eq_read[i];
    pk_verify[p] = beat_verify[i];
    pk_complete[p] = 1'b0;
    pk_zero_fill[p] = 1'b0;
    pk_lost[p] = 1'b0;
    pk_marked[p] = 1'b0;
    pk_finished[p] = 1'b0;
    for (int b = 0; b < 256; b++) begin
      pk_beat_source[p][b] = -1;
      pk_word_checked[p][b] = 1'b0;
    end
    last_data_packet = p;
    stream_packet = p;
    stream_beats = 0;
    stream_mode = MODE_DATA;
  endfunction

  function automatic void complete_packet(int p);
    pk_complete[p] = 1'b1;
    for (int t = 0; t < pk_n[p]; t++) begin
      expect_packet[expect_tail % MAX_TONES] = p;
      expect_tone[expect_tail % MAX_TONES] = t;
      expect_tail++;
    end
  endfunction

  function automatic void data_beat(int e, int i);
    int p;
    p = stream_packet;
    pk_beat_source[p][stream_beats] = beat_source[i];
    stream_beats++;
    if (stream_beats == 2 * pk_n[p] - 1) pk_penult[p] = e;
    if (stream_beats == 2 * pk_n[p]) begin
      pk_loaded[p] = e;
      complete_packet(p);
      if (!beat_last[i]) begin
        stream_mode = MODE_DROP;
        drop_window = expect_error(e, NEVER, $sformatf("packet %0d without tlast on its last beat", p));
        drop_activity = note_activity(e, NEVER);
      end else begin
        stream_mode = MODE_FIRST;
      end
    end else if (beat_last[i]) begin
      pk_zero_fill[p] = 1'b1;
      pk_tlast[p] = e;
      pk_fill_end[p] = fill_end(e, 2 * pk_n[p] - stream_beats);
      complete_packet(p);
      pk_error_window[p] = expect_error(e, NEVER, $sformatf("packet %0d with an early tlast", p));
      stream_mode = MODE_FIRST;
    end
  endfunction

  function automatic void parse_beat(int e, int index);
    int i;
    int count;
    logic [127:0] data;
    i = index % MAX_BEATS;
    data = beat_data[i];
    beats_accepted++;
    if (first_accept_cycle < 0) first_accept_cycle = e;
    case (stream_mode)
      MODE_FIRST: begin
        if (beat_user[i]) begin
          count = data[7:0];
          void'(note_activity(e, e));
          if (count == 0 || count > 128) begin
            void'(expect_error(e, e, $sformatf("configuration with tone count %0d", count)));
          end else begin
            config_count = count;
            config_bias = $signed(data[15:8]);
            config_half = data[16];
            if (!beat_last[i]) begin
              stream_mode = MODE_DROP;
              drop_window = expect_error(e, NEVER, "configuration without tlast");
              drop_activity = note_activity(e, NEVER);
            end
          end
        end else begin
          start_packet(e, i);
          data_beat(e, i);
        end
      end
      MODE_DATA: data_beat(e, i);
      default: begin
        if (beat_last[i]) begin
          if (drop_window >= 0) er_to[drop_window] = e;
          if (drop_activity >= 0) act_to[drop_activity] = e;
          stream_mode = MODE_FIRST;
        end
      end
    endcase
  endfunction

  // output bank model, address {half, tone, word}
  logic [127:0] bk_cur [512];
  logic [127:0] bk_prev [512];
  bit bk_cur_known [512];
  bit bk_prev_known [512];
  int bk_cur_w [512];
  int bk_cur_tag [512];
  int bk_prev_tag [512];
  bit bk_hold [512];
  int bk_hold_packet [512];

  int wr_address [MAX_WRITES];
  logic [127:0] wr_value [MAX_WRITES];
  bit wr_known [MAX_WRITES];
  int wr_cycle [MAX_WRITES];
  int wr_tag [MAX_WRITES];
  int wr_apply = 0;
  int wr_tail = 0;

  function automatic void forget_address(int a);
    bk_cur_known[a] = 1'b0;
    bk_prev_known[a] = 1'b0;
    bk_cur_tag[a] = -1;
    bk_prev_tag[a] = -1;
    bk_cur_w[a] = -NEVER;
  endfunction

  function automatic void register_write(int a, logic [127:0] value, bit known, int w, int tag);
    int k;
    k = wr_tail % MAX_WRITES;
    wr_address[k] = a;
    wr_value[k] = value;
    wr_known[k] = known;
    wr_cycle[k] = w;
    wr_tag[k] = tag;
    wr_tail++;
  endfunction

  // a read sampled at edge e reaches port B in cycle e or e + 1
  function automatic void apply_writes(int e);
    int k;
    int a;
    while (wr_apply < wr_tail && wr_cycle[wr_apply % MAX_WRITES] <= e + 2) begin
      k = wr_apply % MAX_WRITES;
      a = wr_address[k];
      bk_prev[a] = bk_cur[a];
      bk_prev_known[a] = bk_cur_known[a];
      bk_prev_tag[a] = bk_cur_tag[a];
      bk_cur[a] = wr_value[k];
      bk_cur_known[a] = wr_known[k];
      bk_cur_w[a] = wr_cycle[k];
      bk_cur_tag[a] = wr_tag[k];
      if (bk_hold[a] && wr_tag[k] / 256 == bk_hold_packet[a]) bk_hold[a] = 1'b0;
      wr_apply++;
    end
  endfunction

  function automatic bit bank_lookup(int a, int e, output logic [127:0] value, output int tag);
    value = '0;
    tag = -1;
    if (bk_hold[a]) return 1'b0;
    if (e >= bk_cur_w[a] + 1) begin
      value = bk_cur[a];
      tag = bk_cur_tag[a];
      return bk_cur_known[a];
    end
    if (e <= bk_cur_w[a] - 2) begin
      value = bk_prev[a];
      tag = bk_prev_tag[a];
      return bk_prev_known[a];
    end
    return 1'b0;
  endfunction

  // issue grid and tone schedule
  bit grid_known = 1'b0;
  int grid_ref = 0;
  int schedule_next = 0;

  function automatic int grid_ceil(int value);
    return value + modulo(grid_ref - value, II);
  endfunction

  // cycle of the last zero beat, with one zero beat a cycle after the early tlast except in phase II - 1
  function automatic int fill_end(int e, int beats);
    int c;
    if (!grid_known) return UNKNOWN;
    c = e;
    while (beats > 0) begin
      c++;
      if (modulo(c - grid_ref, II) != II - 1) beats--;
    end
    return c;
  endfunction

  function automatic void set_start(int p, int t0);
    logic [255:0] words;
    int source;
    int a;
    pk_t0[p] = t0;
    if (pk_error_window[p] >= 0) er_to[pk_error_window[p]] = t0;
    for (int t = 0; t < pk_n[p]; t++) begin
      source = tone_source(p, t);
      words = source == SRC_PARTIAL ? '0 : expected_words(source, pk_bias[p]);
      for (int w = 0; w < 2; w++) begin
        a = pk_half[p] * 256 + t * 2 + w;
        register_write(a, w == 0 ? words[127:0] : words[255:128], source != SRC_PARTIAL,
                       t0 + t * II + LATENCY - 1 + w, p * 256 + t * 2 + w);
      end
    end
  endfunction

  function automatic void mark_unknown(int p);
    int a;
    pk_marked[p] = 1'b1;
    for (int x = 0; x < 2 * pk_n[p]; x++) begin
      a = pk_half[p] * 256 + x;
      bk_hold[a] = 1'b1;
      bk_hold_packet[a] = p;
    end
  endfunction

  function automatic void schedule_packets();
    int p;
    int q;
    int t0;
    while (schedule_next < n_packets) begin
      p = schedule_next;
      if (pk_lost[p] || pk_t0[p] != UNKNOWN) begin
        schedule_next++;
        continue;
      end
      if (!pk_complete[p]) break;
      q = pk_prev[p];
      if (q >= 0 && pk_t0[q] == UNKNOWN) break;
      if (grid_known && (!pk_zero_fill[p] || pk_fill_end[p] != UNKNOWN)) begin
        t0 = grid_ceil((pk_zero_fill[p] ? pk_fill_end[p] : pk_loaded[p]) + 3);
        if (q >= 0 && t0 < last_read(q) + II) t0 = last_read(q) + II;
        set_start(p, t0);
        schedule_next++;
      end else begin
        if (!pk_marked[p]) mark_unknown(p);
        break;
      end
    end
  endfunction

  // the first tone of a packet whose start the bench cannot predict
  function automatic void learn_start(int p, int c);
    int t0;
    int q;
    t0 = c - LATENCY - 2;
    q = pk_prev[p];
    if (pk_zero_fill[p]) begin
      if (t0 < pk_tlast[p] + 3)
        fail($sformatf("packet %0d read at cycle %0d, less than three cycles after its tlast at edge %0d",
                       p, t0, pk_tlast[p]));
      if (grid_known && modulo(t0 - grid_ref, II) != 0)
        fail($sformatf("packet %0d read at cycle %0d, off the issue grid (phase %0d)", p, t0,
                       modulo(t0 - grid_ref, II)));
    end else if (t0 < pk_loaded[p] + 3 || t0 >= pk_loaded[p] + 3 + II) begin
      fail($sformatf("packet %0d: first tone read at cycle %0d, expected the first phase-0 cycle from %0d",
                     p, t0, pk_loaded[p] + 3));
    end
    if (q >= 0 && t0 < last_read(q) + II)
      fail($sformatf("packet %0d read at cycle %0d, within one interval of packet %0d's last tone at %0d",
                     p, t0, q, last_read(q)));
    if (!grid_known) begin
      grid_known = 1'b1;
      grid_ref = t0;
      ep_grid[epoch] = t0;
    end
    set_start(p, t0);
  endfunction

  // equalizer
  bit eq_manual = 1'b0;
  logic [7:0] eq_manual_address = '0;
  int eq_packet = 0;
  int eq_tone = 0;
  int eq_word = 0;
  logic [7:0] eq_idle_address = '0;
  int eq_late = 0;

  // read port model
  int rp_list [4];
  int rp_count = 0;
  int rp_last_half = 0;
  int rp_join_next = 0;

  logic [127:0] rd_value [8];
  bit rd_known [8];
  int rd_edge [8];
  int rd_tag [8];
  int rd_address [8];
  int rd_half [8];
  bit rd_certain [8];

  function automatic void read_port_sample(int e, logic [7:0] address);
    int p;
    int w0;
    int served;
    bit uncertain;
    bit known;
    int slot;
    int tag;
    logic [127:0] value;

    // joins: a packet is listed once its first word is at port A
    while (rp_join_next < n_packets) begin
      p = rp_join_next;
      if (pk_lost[p] && pk_t0[p] == UNKNOWN) begin
        rp_join_next++;
        continue;
      end
      if (pk_t0[p] == UNKNOWN) break;
      w0 = pk_t0[p] + LATENCY - 1;
      if (w0 > e - 1) break;
      if (rp_count == 4) begin
        void'(expect_error(w0 - 5, w0, $sformatf("packet %0d joining a full read-port list", p)));
      end else begin
        rp_list[rp_count] = p;
        rp_count++;
      end
      rp_join_next++;
    end

    if (rp_count > 0 && pk_finished[rp_list[0]] && address == 0) begin
      rp_last_half = pk_half[rp_list[0]];
      for (int k = 1; k < 4; k++) rp_list[k-1] = rp_list[k];
      rp_count--;
    end
    served = rp_count > 0 ? pk_half[rp_list[0]] : rp_last_half;

    // the served half is open while a join is one cycle away
    uncertain = 1'b0;
    if (rp_count == 0 && rp_join_next < n_packets) begin
      p = rp_join_next;
      if (pk_t0[p] == UNKNOWN) uncertain = pk_complete[p] && !pk_lost[p];
      else uncertain = pk_t0[p] + LATENCY - 1 <= e + 1;
    end
    if (rp_count > 0 && address == 2 * pk_n[rp_list[0]] - 1) pk_finished[rp_list[0]] = 1'b1;

    known = bank_lookup(served * 256 + address, e, value, tag);
    slot = (e + 4) % 8;
    rd_edge[slot] = e + 4;
    rd_known[slot] = known && !uncertain;
    rd_certain[slot] = !uncertain;
    rd_value[slot] = value;
    rd_tag[slot] = tag;
    rd_address[slot] = address;
    rd_half[slot] = served;
  endfunction

  // BIST model
  logic [63:0] bist_memory [8][512];
  logic [63:0] bist_known [8][512];
  bit bist_on = 1'b0;
  int bist_reads = 0;
  logic [63:0] bd_ring_value [8];
  logic [63:0] bd_ring_mask [8];
  int bd_ring_edge [8];
  logic [63:0] bd_value = '0;
  logic [63:0] bd_mask = '0;
  bit bd_known = 1'b0;

  function automatic void forget_bist();
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 512; a++) bist_known[s][a] = '0;
  endfunction

  // resets and BIST sessions as sampled
  int n_resets = 0;
  int rs_a [MAX_EVENTS];
  int rs_b [MAX_EVENTS];
  bit reset_on = 1'b0;
  int n_bist = 0;
  int bs_e [MAX_EVENTS];
  int bs_f [MAX_EVENTS];
  int drop_at = -1;
  int drop_kind = 0;
  int drop_end = 0;
  int optional_from = NEVER;
  int optional_to = -NEVER;
  int first_accept_deadline = NEVER;
  int post_reset_read_cycle = -1;
  int post_reset_reads = 0;
  bit offered_early = 1'b0;

  function automatic bit reset_ready_low(int c);
    for (int k = 0; k < n_resets; k++) if (c >= rs_a[k] + 2 && c <= rs_b[k] + 3) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_zero(int c);
    for (int k = 0; k < n_resets; k++) if (c >= rs_a[k] + 3 && c <= rs_b[k] + 3) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_no_accept(int e);
    for (int k = 0; k < n_resets; k++) if (e >= rs_a[k] + 3 && e <= rs_b[k] + 4) return 1'b1;
    return 1'b0;
  endfunction

  // nothing is defined at the outputs before the first internal reset asserts
  function automatic bit outputs_defined(int c);
    return n_resets > 0 && c >= rs_a[0] + 3;
  endfunction

  // the read pipeline is not cleared by reset, so words from reads sampled in reset are not judged
  function automatic bit reset_settling(int c);
    for (int k = 0; k < n_resets; k++) if (c >= rs_b[k] + 4 && c <= rs_b[k] + 7) return 1'b1;
    return 1'b0;
  endfunction

  // the interface gives no edge for the functional hold in BIST mode, so it is judged from e + 3
  function automatic bit bist_zero(int c);
    for (int k = 0; k < n_bist; k++) if (c >= bs_e[k] + 3 && c <= bs_f[k]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit bist_no_accept(int e);
    for (int k = 0; k < n_bist; k++) if (e >= bs_e[k] + 4 && e <= bs_f[k]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit bist_settling(int c);
    for (int k = 0; k < n_bist; k++)
      if ((c >= bs_e[k] && c <= bs_e[k] + 2) || (c > bs_f[k] && c <= bs_f[k] + 8)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit bist_holding(int e);
    for (int k = 0; k < n_bist; k++) if (e >= bs_e[k] && e <= bs_f[k]) return 1'b1;
    return 1'b0;
  endfunction

  // cycle logs for the checks made at the end of each epoch
  bit rdy_log [MAX_LOG];
  bit busy_log [MAX_LOG];
  bit err_log [MAX_LOG];
  bit acc_log [MAX_LOG];
  int tone_done_log [MAX_TONES];
  int packet_done_log [MAX_PACKETS];
  int n_tone_done = 0;
  int n_packet_done = 0;
  int n_tone_checked = 0;
  int n_words_checked = 0;
  int n_out_of_range = 0;
  int n_singular = 0;
  int n_flags_checked = 0;
  bit ready_seen = 1'b0;

  // status_singular as seen for each tone, against the flag in the words read back
  bit pk_flag_seen [MAX_PACKETS][128];
  bit pk_flag [MAX_PACKETS][128];

  // biased exponents and zero products reached, by value and by bias
  bit biased_seen [int];
  bit zero_product_seen [int];
  bit first_after_change [int];

  // a packet's first tone counts after a change of bias only when it follows the old packet with no gap
  function automatic void note_range(int p, int t, int source);
    int q;
    int biased;
    if (source_singular(source)) begin
      zero_product_seen[pk_bias[p]] = 1'b1;
      return;
    end
    biased = int'($signed(vectors[source][15:6])) + pk_bias[p];
    biased_seen[biased] = 1'b1;
    q = pk_prev[p];
    if (t == 0 && q >= 0 && pk_bias[q] != pk_bias[p] && pk_t0[p] == last_read(q) + II)
      first_after_change[biased] = 1'b1;
  endfunction

  // edge: inputs as sampled
  always @(posedge clk) begin
    cycle = cycle + 1;
    on_edge(cycle);
  end

  function automatic void on_edge(int e);
    bit accepted;

    if (rst_n === 1'b0 && !reset_on) begin
      reset_on = 1'b1;
      rs_a[n_resets] = e;
      rs_b[n_resets] = NEVER;
      n_resets++;
      drop_at = e + 2;
      drop_kind = DROP_RESET;
      drop_end = e;
      bd_known = 1'b0;
      for (int k = 0; k < 8; k++) bd_ring_edge[k] = -1;
    end else if (rst_n === 1'b1 && reset_on) begin
      reset_on = 1'b0;
      rs_b[n_resets - 1] = e;
      ep_start[epoch] = e + 4;
      first_accept_deadline = e + 6;
      post_reset_read_cycle = e + 8;
    end

    if (bist_en === 1'b1 && !bist_on) begin
      bist_on = 1'b1;
      bs_e[n_bist] = e;
      bs_f[n_bist] = NEVER;
      n_bist++;
      forget_bist();
      drop_at = e + 3;
      drop_kind = DROP_BIST;
      drop_end = e;
      optional_from = e + 1;
      optional_to = e + 3;
    end else if (bist_en === 1'b0 && bist_on) begin
      bist_on = 1'b0;
      bs_f[n_bist - 1] = e;
      ep_start[epoch] = e + 9;
    end

    // stream handshake at the pins
    accepted = s_axis_tvalid === 1'b1 && ready_seen === 1'b1;
    if (accepted) begin
      beat_taken = 1'b1;
      if (e < MAX_LOG) acc_log[e] = 1'b1;
      if (reset_no_accept(e)) fail($sformatf("beat accepted at edge %0d while the block is in reset", e));
      else if (bist_no_accept(e)) fail($sformatf("beat accepted at edge %0d in BIST mode", e));
      else if (!bist_holding(e)) parse_beat(e, driver_index);
    end

    // after reset the first beat offered goes in at edge b + 4, or b + 5 after a reserved cycle
    if (first_accept_deadline != NEVER) begin
      if (accepted) begin
        first_accept_deadline = NEVER;
      end else if (e == first_accept_deadline - 1) begin
        offered_early = s_axis_tvalid === 1'b1;
      end else if (e >= first_accept_deadline) begin
        if (offered_early && s_axis_tvalid === 1'b1)
          fail($sformatf("first beat after reset not accepted by edge %0d (tready can be high from edge %0d)",
                         e, e - 2));
        first_accept_deadline = NEVER;
      end
    end

    apply_writes(e);
    read_port_sample(e, eq_addr);

    // BIST requests; the two edges after a change of bist_en drop them
    if (bist_on && e >= bs_e[n_bist - 1] + 3 && bist_men === 1'b1) bist_request(e);
  endfunction

  function automatic void bist_request(int e);
    int s;
    int a;
    logic [63:0] mask;
    s = bist_sel;
    a = s < 4 ? int'(bist_addr[7:0]) : int'(bist_addr);
    mask = bist_bm;
    if (s >= 4) mask[63:32] = '0;
    if (bist_wen === 1'b1) begin
      bist_memory[s][a] = (bist_memory[s][a] & ~mask) | (bist_din & mask);
      bist_known[s][a] = bist_known[s][a] | mask;
    end
    if (bist_ren === 1'b1) begin
      bd_ring_edge[(e + 4) % 8] = e + 4;
      if (s >= 4) begin
        bd_ring_value[(e + 4) % 8] = {32'b0, bist_memory[s][a][31:0]};
        bd_ring_mask[(e + 4) % 8] = {32'hffff_ffff, bist_known[s][a][31:0]};
      end else begin
        bd_ring_value[(e + 4) % 8] = bist_memory[s][a];
        bd_ring_mask[(e + 4) % 8] = bist_known[s][a];
      end
    end
  endfunction

  // negedge: outputs from the last edge
  function automatic void monitor_outputs();
    int c;
    c = cycle;
    ready_seen = s_axis_tready === 1'b1;
    if (c < 1) return;
    if (c < MAX_LOG) begin
      rdy_log[c] = s_axis_tready === 1'b1;
      busy_log[c] = status_busy === 1'b1;
      err_log[c] = status_error === 1'b1;
    end

    if (reset_ready_low(c) && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b in reset (low from edge a + 2 to b + 3)", s_axis_tready));
    if (bist_zero(c) && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b in BIST mode", s_axis_tready));

    if (reset_zero(c)) begin
      if (eq_rdata !== '0) fail($sformatf("eq_rdata is %h in reset", eq_rdata));
      if (bist_dout !== '0) fail($sformatf("bist_dout is %h in reset", bist_dout));
      if ({status_busy, status_tone_done, status_singular, status_packet_done, status_error} !== '0)
        fail($sformatf("status outputs %b%b%b%b%b in reset", status_busy, status_tone_done, status_singular,
                       status_packet_done, status_error));
    end else if (outputs_defined(c)) begin
      check_read_data(c);
      check_bist_data(c);
      check_tones(c);
    end

    if (c == drop_at) drop_functional();
  endfunction

  function automatic void check_read_data(int c);
    int slot;
    int tag;
    if (bist_zero(c)) begin
      if (eq_rdata !== '0) fail($sformatf("eq_rdata is %h in BIST mode", eq_rdata));
      return;
    end
    if (reset_settling(c) || bist_settling(c)) return;
    slot = c % 8;
    if (rd_edge[slot] != c) return;
    tag = rd_tag[slot];
    if (tag >= 0 && rd_certain[slot]) check_word_flag(tag);
    if (!rd_known[slot]) return;
    if (eq_rdata !== rd_value[slot]) begin
      fail($sformatf("eq_rdata for address %0d of half %0d sampled at edge %0d is %h, expected %h%s",
                     rd_address[slot], rd_half[slot], c - 4, eq_rdata, rd_value[slot],
                     tag >= 0 ? $sformatf(" (packet %0d tone %0d word %0d)", tag / 256, (tag % 256) / 2, tag % 2)
                              : ""));
    end else begin
      n_words_checked++;
      if (tag >= 0) pk_word_checked[tag / 256][tag % 256] = 1'b1;
      if (c == post_reset_read_cycle) post_reset_reads++;
    end
  endfunction

  // also judges tones whose words the bench cannot predict, such as those of a packet that ended early
  function automatic void check_word_flag(int tag);
    int p;
    int t;
    bit flag;
    p = tag / 256;
    t = (tag % 256) / 2;
    if (!pk_flag_seen[p][t]) return;
    flag = pk_flag[p][t];
    if (tag % 2 == 1) begin
      if (eq_rdata[127:121] !== '0)
        fail($sformatf("word 1 of packet %0d tone %0d has %h in bits 127:121", p, t, eq_rdata[127:121]));
      if (eq_rdata[120] !== flag)
        fail($sformatf("word 1 of packet %0d tone %0d has singular flag %b, but status_singular was %b", p, t,
                       eq_rdata[120], flag));
      else if (flag && eq_rdata[119:0] !== '0)
        fail($sformatf("word 1 of singular packet %0d tone %0d has mantissas %h", p, t, eq_rdata[119:0]));
    end else if (flag && eq_rdata !== '0) begin
      fail($sformatf("word 0 of singular packet %0d tone %0d is %h", p, t, eq_rdata));
    end
    n_flags_checked++;
  endfunction

  function automatic void check_bist_data(int c);
    int slot;
    slot = c % 8;
    if (bd_ring_edge[slot] == c) begin
      bd_value = bd_ring_value[slot];
      bd_mask = bd_ring_mask[slot];
      bd_known = 1'b1;
      bist_reads++;
    end
    if (bd_known && (bist_dout & bd_mask) !== (bd_value & bd_mask))
      fail($sformatf("bist_dout is %h, expected %h under mask %h", bist_dout, bd_value, bd_mask));
  endfunction

  function automatic void check_tones(int c);
    int p;
    int t;
    int expected;
    int source;
    bit singular;

    // pulses that should have come by now
    while (expect_head != expect_tail) begin
      p = expect_packet[expect_head % MAX_TONES];
      t = expect_tone[expect_head % MAX_TONES];
      if (pk_t0[p] != UNKNOWN) begin
        expected = done_cycle(p, t);
        if (expected >= c) break;
        if (!(expected >= optional_from && expected <= optional_to))
          fail($sformatf("no status_tone_done for packet %0d tone %0d at cycle %0d", p, t, expected));
        expect_head++;
        continue;
      end
      if (!pk_zero_fill[p] && !grid_known && c > pk_loaded[p] + 3 + II - 1 + LATENCY + 2) begin
        fail($sformatf("no status_tone_done for packet %0d tone 0 by cycle %0d (loaded at edge %0d)", p,
                       pk_loaded[p] + 3 + II - 1 + LATENCY + 2, pk_loaded[p]));
        pk_lost[p] = 1'b1;
        expect_head += pk_n[p];
        continue;
      end
      break;
    end

    if (status_tone_done === 1'b1) begin
      if (c < MAX_LOG && n_tone_done < MAX_TONES) tone_done_log[n_tone_done] = c;
      n_tone_done++;
      if (expect_head == expect_tail) begin
        fail("status_tone_done with no tone in flight");
        return;
      end
      p = expect_packet[expect_head % MAX_TONES];
      t = expect_tone[expect_head % MAX_TONES];
      expect_head++;
      if (pk_t0[p] == UNKNOWN) learn_start(p, c);
      else if (done_cycle(p, t) != c)
        fail($sformatf("status_tone_done for packet %0d tone %0d at cycle %0d, expected %0d (read at %0d)", p, t,
                       c, done_cycle(p, t), pk_t0[p] + t * II));
      pk_done_count[p]++;
      n_tone_checked++;
      pk_flag_seen[p][t] = 1'b1;
      pk_flag[p][t] = status_singular === 1'b1;
      source = tone_source(p, t);
      if (source != SRC_PARTIAL) begin
        singular = source_singular(source);
        if (singular) n_singular++;
        if (source_out_of_range(source, pk_bias[p])) begin
          singular = 1'b1;
          n_out_of_range++;
        end
        note_range(p, t, source);
        if (status_singular !== singular)
          fail($sformatf("status_singular is %b for packet %0d tone %0d, expected %b", status_singular, p, t,
                         singular));
      end
      if (status_packet_done !== (t == pk_n[p] - 1))
        fail($sformatf("status_packet_done is %b with packet %0d tone %0d of %0d", status_packet_done, p, t,
                       pk_n[p]));
      if (status_packet_done === 1'b1) begin
        if (n_packet_done < MAX_PACKETS) packet_done_log[n_packet_done] = c;
        n_packet_done++;
      end
    end else begin
      if (status_tone_done !== 1'b0) fail($sformatf("status_tone_done is %b", status_tone_done));
      if (status_singular !== 1'b0) fail($sformatf("status_singular is %b without status_tone_done", status_singular));
      if (status_packet_done !== 1'b0)
        fail($sformatf("status_packet_done is %b without status_tone_done", status_packet_done));
    end
  endfunction

  // reset or BIST entry: tones in flight and the packet loading are gone
  function automatic void drop_functional();
    int i;
    int cut;
    expect_head = expect_tail;
    for (int p = 0; p < n_packets; p++) begin
      if (pk_epoch[p] == epoch && (!pk_complete[p] || pk_done_count[p] < pk_n[p])) pk_lost[p] = 1'b1;
      if (p >= eq_packet) pk_eq_read[p] = 1'b0;
    end
    eq_tone = 0;
    eq_word = 0;

    if (drop_kind == DROP_RESET) begin
      cut = drop_at;
      i = wr_tail;
      while (i > 0 && i > wr_tail - MAX_WRITES && wr_cycle[(i - 1) % MAX_WRITES] >= cut) i--;
      for (int k = i; k < wr_apply; k++) forget_address(wr_address[k % MAX_WRITES]);
      wr_tail = i;
      if (wr_apply > wr_tail) wr_apply = wr_tail;
    end else begin
      for (int a = 0; a < 512; a++) begin
        forget_address(a);
        bk_hold[a] = 1'b0;
      end
      wr_apply = wr_tail;
    end

    rp_count = 0;
    rp_last_half = 0;
    rp_join_next = n_packets;
    stream_mode = MODE_FIRST;
    config_count = 114;
    config_bias = 0;
    config_half = 0;
    last_data_packet = -1;
    grid_known = 1'b0;
    schedule_next = n_packets;
    optional_from = NEVER;
    optional_to = -NEVER;

    check_epoch(epoch, drop_end);
    epoch++;
    ep_start[epoch] = NEVER;
    ep_grid[epoch] = UNKNOWN;
    ep_first_packet[epoch] = n_packets;
    drop_at = -1;
  endfunction

  // checks over a whole epoch
  function automatic int epoch_last_packet(int k);
    return k == epoch ? n_packets - 1 : ep_first_packet[k + 1] - 1;
  endfunction

  function automatic int read_end(int p, int t);
    return pk_t0[p] != UNKNOWN ? last_read(p) : t;
  endfunction

  function automatic bit input_full(int k, int c, int t);
    int q;
    int loaded;
    for (int p = ep_first_packet[k]; p <= epoch_last_packet(k); p++) begin
      q = pk_prev[p];
      if (q < 0 || !pk_complete[p]) continue;
      // a beat at the edge after an early tlast is taken before the loader knows, and waits for a half
      loaded = pk_zero_fill[p] ? pk_tlast[p] + 1 : pk_loaded[p];
      if (c >= loaded && c <= read_end(q, t)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // tready stays low while the loader writes zero beats, and one cycle longer when a beat taken at the
  // edge after the early tlast waits in the port register
  function automatic int zero_fill_excused(int p, int t);
    if (pk_fill_end[p] == UNKNOWN) return pk_t0[p] != UNKNOWN ? pk_t0[p] - 3 : t;
    if (pk_tlast[p] + 1 < MAX_LOG && acc_log[pk_tlast[p] + 1]) return pk_fill_end[p] + 1;
    return pk_fill_end[p];
  endfunction

  function automatic bit ready_excused(int k, int c, int t);
    int q;
    for (int p = ep_first_packet[k]; p <= epoch_last_packet(k); p++) begin
      if (pk_zero_fill[p] && c >= pk_tlast[p] && c <= zero_fill_excused(p, t)) return 1'b1;
      // the loader reckons with a beat at every edge where tready was high, so with the other half
      // full it skips the cycle after one in which the packet's last beat could have been taken
      q = pk_prev[p];
      if (q >= 0 && pk_penult[p] != UNKNOWN && c > pk_penult[p] && c > 0 && rdy_log[c - 1] &&
          c <= read_end(q, t) && (pk_loaded[p] == UNKNOWN || c <= pk_loaded[p])) return 1'b1;
    end
    return input_full(k, c, t);
  endfunction

  // a tone counts as in the pipeline to the end of the interval that holds its status_tone_done,
  // and status_busy is registered
  function automatic int busy_end(int p, int t);
    if (pk_lost[p] || pk_t0[p] == UNKNOWN) return t + 3;
    return done_cycle(p, pk_n[p] - 1) - (LATENCY + 2) + II * ((LATENCY + 3 + II - 1) / II);
  endfunction

  function automatic bit busy_required(int k, int c, int t);
    for (int p = ep_first_packet[k]; p <= epoch_last_packet(k); p++)
      if (c >= pk_first[p] + 2 && c <= busy_end(p, t)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit busy_allowed(int k, int c, int t);
    for (int p = ep_first_packet[k]; p <= epoch_last_packet(k); p++)
      if (c >= pk_first[p] - 1 && c <= busy_end(p, t) + 2) return 1'b1;
    for (int x = 0; x < n_activity; x++)
      if (act_epoch[x] == k && c >= act_from[x] - 1 && c <= (act_to[x] == NEVER ? t : act_to[x]) + 2) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_epoch(int k, int t);
    int s;
    int ref_cycle;
    int dip;
    int phase;
    bit reported;
    bit matched [MAX_EVENTS];
    int window_end;
    bit found;

    s = ep_start[k];
    if (t >= MAX_LOG) t = MAX_LOG - 1;
    if (s == NEVER || s > t) return;
    ref_cycle = ep_grid[k] == UNKNOWN ? 0 : ep_grid[k];

    // one reserved tready cycle in every interval, at one phase
    dip = -1;
    reported = 1'b0;
    for (int c = s; c <= t; c++) begin
      if (rdy_log[c] || ready_excused(k, c, t)) continue;
      phase = modulo(c - ref_cycle, II);
      if (dip < 0) dip = phase;
      else if (phase != dip && !reported) begin
        fail($sformatf("s_axis_tready low at cycle %0d (phase %0d) besides its reserved phase %0d, with an input half free",
                       c, phase, dip));
        reported = 1'b1;
      end
    end
    if (t - s + 1 >= 2 * II) begin
      if (dip < 0) begin
        fail($sformatf("s_axis_tready never low for the tone read between cycles %0d and %0d", s, t));
      end else begin
        for (int c = s; c <= t; c++) begin
          if (modulo(c - ref_cycle, II) == dip && rdy_log[c]) begin
            fail($sformatf("s_axis_tready high at cycle %0d in its reserved phase", c));
            break;
          end
        end
      end
    end
    if (ep_grid[k] != UNKNOWN && dip >= 0) begin
      if (reserved_phase < 0) reserved_phase = dip;
      else if (dip != reserved_phase)
        fail($sformatf("reserved tready phase %0d after the tone read phase, earlier %0d", dip, reserved_phase));
    end

    // tready low through the zero beats, and high again in the next cycle when a half is free
    for (int p = ep_first_packet[k]; p <= epoch_last_packet(k); p++) begin
      if (!pk_zero_fill[p] || pk_fill_end[p] == UNKNOWN || pk_fill_end[p] + 1 > t) continue;
      for (int c = pk_tlast[p] + 1; c <= pk_fill_end[p]; c++) begin
        if (rdy_log[c]) begin
          fail($sformatf("s_axis_tready high at cycle %0d while the loader writes the zero beats of packet %0d (to cycle %0d)",
                         c, p, pk_fill_end[p]));
          break;
        end
      end
      if (!rdy_log[pk_fill_end[p] + 1] && !ready_excused(k, pk_fill_end[p] + 1, t) && dip >= 0 &&
          modulo(pk_fill_end[p] + 1 - ref_cycle, II) != dip)
        fail($sformatf("s_axis_tready low at cycle %0d, after the last zero beat of packet %0d at cycle %0d",
                       pk_fill_end[p] + 1, p, pk_fill_end[p]));
    end

    // no beat while both input halves hold unread packets
    for (int c = s; c <= t + 1 && c < MAX_LOG; c++) begin
      if (acc_log[c] && input_full(k, c - 1, t)) begin
        fail($sformatf("beat accepted at edge %0d while both input halves held unread packets", c));
        break;
      end
    end

    // status_busy
    for (int c = s; c <= t; c++) begin
      if (busy_log[c] && !busy_allowed(k, c, t)) begin
        fail($sformatf("status_busy high at cycle %0d with no packet loading, waiting or in the pipeline", c));
        break;
      end
      if (!busy_log[c] && busy_required(k, c, t)) begin
        fail($sformatf("status_busy low at cycle %0d while a packet is loading, waiting or in the pipeline", c));
        break;
      end
    end

    // status_error pulses against the malformed packets and overflows
    for (int x = 0; x < MAX_EVENTS; x++) matched[x] = 1'b0;
    for (int c = s; c <= t; c++) begin
      if (!err_log[c]) continue;
      if (c > s && err_log[c - 1]) begin
        fail($sformatf("status_error high for more than one cycle at cycle %0d", c));
        continue;
      end
      found = 1'b0;
      for (int x = 0; x < n_windows && !found; x++) begin
        window_end = (er_to[x] == NEVER ? t : er_to[x]) + ERROR_SLACK;
        if (er_epoch[x] == k && !matched[x] && c > er_from[x] && c <= window_end) begin
          matched[x] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) fail($sformatf("status_error at cycle %0d with no malformed packet or list overflow", c));
    end
    for (int x = 0; x < n_windows; x++) begin
      window_end = (er_to[x] == NEVER ? t : er_to[x]) + ERROR_SLACK;
      if (er_epoch[x] == k && !matched[x] && window_end <= t)
        fail($sformatf("no status_error for %s (edge %0d)", er_what[x], er_from[x]));
    end
  endfunction

  function automatic bit equalizer_done();
    while (eq_packet < n_packets && !pk_eq_read[eq_packet]) begin
      eq_packet++;
      eq_tone = 0;
      eq_word = 0;
    end
    return eq_packet >= n_packets;
  endfunction

  function automatic void drive_equalizer();
    int target;
    int p;
    int due;
    target = cycle + 1;
    if (eq_manual) begin
      eq_addr = eq_manual_address;
      return;
    end
    if (!equalizer_done() && pk_t0[eq_packet] != UNKNOWN) begin
      p = eq_packet;
      due = pk_t0[p] + eq_tone * II + LATENCY - 1 + eq_word + pk_eq_offset[p];
      if (due <= target) begin
        if (due < target) eq_late++;
        eq_addr = {eq_tone[6:0], eq_word[0]};
        eq_idle_address = eq_addr;
        if (eq_word == 1) begin
          eq_word = 0;
          eq_tone++;
        end else begin
          eq_word = 1;
        end
        if (eq_tone == pk_n[p]) begin
          case (pk_eq_idle[p])
            IDLE_ZERO: eq_idle_address = '0;
            IDLE_STEP: eq_idle_address = 8'(2 * pk_n[p]);
            default: eq_idle_address = 8'(2 * pk_n[p] - 1);
          endcase
          eq_packet++;
          eq_tone = 0;
        end
        return;
      end
    end
    eq_addr = eq_idle_address;
  endfunction

  // stream driver
  int config_count_pushed = 114;
  int long_gaps [4] = '{40, 177, 400, 1000};

  function automatic void drive_stream();
    int i;
    if (flush_to >= 0) begin
      if (command_head < flush_to) command_head = flush_to;
      queue_head = queue_tail;
      driver_busy = 1'b0;
      beat_taken = 1'b0;
      gap_left = -1;
      flush_to = -1;
    end
    if (driver_busy && beat_taken) begin
      driver_busy = 1'b0;
      beat_taken = 1'b0;
    end
    beat_taken = 1'b0;
    while (command_head != command_tail) expand_command();
    if (!driver_busy && queue_head != queue_tail) begin
      i = queue_head % MAX_BEATS;
      if (gap_left < 0) gap_left = beat_gap[i];
      if (gap_left == 0) begin
        driver_busy = 1'b1;
        driver_index = queue_head;
        queue_head++;
        gap_left = -1;
      end else begin
        gap_left--;
      end
    end
    if (driver_busy) begin
      i = driver_index % MAX_BEATS;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_data[i];
      s_axis_tlast = beat_last[i];
      s_axis_tuser = beat_user[i];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = junk_data();
      s_axis_tlast = junk_next() % 2 == 0;
      s_axis_tuser = junk_next() % 2 == 0;
    end
  endfunction

  // one clock cycle of the bench: outputs are checked and inputs driven before the test resumes
  event stepped;
  bit abort_requested = 1'b0;
  bit test_done = 1'b0;

  int trace_from = -1;
  int trace_to = -1;

  always @(negedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: tvalid %b tlast %b tuser %b tready %b eq_addr %0d eq_rdata %h busy %b done %b singular %b packet %b error %b bist_dout %h rst_n %b bist_en %b",
               cycle, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tready, eq_addr, eq_rdata, status_busy,
               status_tone_done, status_singular, status_packet_done, status_error, bist_dout, rst_n, bist_en);
    monitor_outputs();
    schedule_packets();
    drive_stream();
    drive_equalizer();
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: %0s still running after %0d cycles", test_name, cycle));
      abort_requested = 1'b1;
    end
    if (error_count >= MAX_ERRORS || abort_requested || test_done) finish_run();
    -> stepped;
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  function automatic bit stream_idle();
    return command_head == command_tail && queue_head == queue_tail && !driver_busy;
  endfunction

  function automatic bit all_quiet();
    if (!stream_idle() || expect_head != expect_tail) return 1'b0;
    if (stream_mode == MODE_DATA) return 1'b0;
    if (!eq_manual && !equalizer_done()) return 1'b0;
    if (wr_apply != wr_tail) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(string what);
    int start;
    start = cycle;
    while (!all_quiet()) begin
      tick();
      if (cycle - start > 1250 * II) begin
        fail($sformatf("timeout waiting for %s", what));
        abort_requested = 1'b1;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_until_tready(int limit, string what);
    int start;
    start = cycle;
    while (!ready_seen) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("s_axis_tready not high within %0d cycles %s", limit, what));
        return;
      end
    end
  endtask

  // rst_n sampled low at length edges from the next one
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    tick();
    tick();
    flush_to = command_tail;
    repeat (length - 2) tick();
    rst_n = 1'b1;
  endtask

  task automatic bist_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // a read at the second edge after the change must be dropped
  task automatic bist_enter(bit dropped_read);
    flush_to = command_tail;
    bist_en = 1'b1;
    bist_idle();
    tick();
    tick();
    if (dropped_read) begin
      bist_sel = 3'd2;
      bist_addr = 9'd17;
      bist_men = 1'b1;
      bist_ren = 1'b1;
    end
    tick();
    bist_idle();
  endtask

  task automatic bist_leave();
    bist_en = 1'b0;
    bist_idle();
    repeat (3) tick();
  endtask

  task automatic bist_drive(int s, bit port, int a, logic [63:0] din, logic [63:0] bm, bit men, bit wen, bit ren);
    bist_sel = 3'(s);
    bist_port = port;
    bist_addr = 9'(a);
    bist_din = din;
    bist_bm = bm;
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    tick();
    bist_idle();
  endtask

  task automatic bist_access(int s, bit port, int a, logic [63:0] din, logic [63:0] bm, bit write);
    bist_drive(s, port, a, din, bm, 1'b1, write, !write);
  endtask

  // enables without bist_men, for a few cycles
  task automatic bist_idle_enables(int s, int cycles);
    for (int k = 0; k < cycles; k++)
      bist_drive(s, k % 2 == 1, random_range(0, 511), pattern(s, k, 12), '1, 1'b0, k % 3 != 0, k % 2 == 0);
  endtask

  // bist_dout through idle cycles, writes and requests without a read, and write-through requests
  task automatic hold_test();
    int a;
    int b;
    int other;
    for (int s = 0; s < 8; s++) begin
      other = (s + 1) % 8;
      for (int port = 0; port < (s < 4 ? 1 : 2); port++) begin
        a = random_range(0, 127) * 2;
        b = a + 1;
        if (s >= 4) begin
          a = a + 256 * random_range(0, 1);
          b = b + 256 * random_range(0, 1);
        end
        bist_access(s, port, a, pattern(s, a, 20), '1, 1'b1);
        bist_access(s, port, b, pattern(s, b, 21), '1, 1'b1);
        bist_access(s, port, a, '0, '0, 1'b0);
        bist_idle_enables(s, 6);
        bist_access(s, port, a, pattern(s, a, 22), pattern(s, a, 23), 1'b1);
        bist_access(s, port, b, pattern(s, b, 24), '1, 1'b1);
        bist_drive(s, port, a, pattern(s, a, 25), '1, 1'b1, 1'b0, 1'b0);
        bist_drive(other, port, a, pattern(other, a, 25), '1, 1'b1, 1'b0, 1'b0);
        bist_idle_enables(s, 4);
        bist_drive(s, port, b, pattern(s, b, 26), pattern(s, b, 27), 1'b1, 1'b1, 1'b1);
        bist_idle_enables(s, 5);
        bist_drive(other, port ^ 1'b1, b, pattern(other, b, 28), '1, 1'b1, 1'b0, 1'b0);
        bist_access(s, port, a, '0, '0, 1'b0);
        bist_drive(s, port, a, pattern(s, a, 29), '0, 1'b1, 1'b1, 1'b1);
        bist_idle_enables(s, 5);
      end
    end
  endtask

  function automatic logic [63:0] pattern(int s, int a, int pass);
    int unsigned x;
    logic [63:0] value;
    x = 32'h1000_0001 + s * 32'h0101_0101 + a * 32'h0002_0003 + pass * 32'h3333_0007;
    for (int k = 0; k < 3; k++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
    end
    value[31:0] = x;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    value[63:32] = x;
    return value;
  endfunction

  function automatic int known_address(int half);
    logic [127:0] value;
    int tag;
    for (int a = 0; a < 256; a++) begin
      if (bank_lookup(half * 256 + a, cycle + 8, value, tag) && value != '0 && bk_cur_w[half * 256 + a] < cycle)
        return a;
    end
    return -1;
  endfunction

  // end of a run
  bit finished = 1'b0;

  function automatic void finish_run();
    int missing;
    if (finished) return;
    finished = 1'b1;
    check_epoch(epoch, cycle);
    if (expect_head != expect_tail)
      fail($sformatf("%0d tones never gave status_tone_done", expect_tail - expect_head));
    missing = 0;
    for (int p = 0; p < n_packets; p++) begin
      if (!pk_verify[p] || !pk_eq_read[p] || pk_lost[p]) continue;
      for (int t = 0; t < pk_n[p]; t++) begin
        if (tone_source(p, t) == SRC_PARTIAL) continue;
        for (int w = 0; w < 2; w++) begin
          if (!pk_word_checked[p][2*t + w]) begin
            if (missing == 0)
              fail($sformatf("packet %0d tone %0d word %0d was never read back and checked", p, t, w));
            missing++;
          end
        end
      end
    end
    $display("checked: %0d packets, %0d tones, %0d read words, %0d flag words, %0d BIST reads, %0d singular, %0d out of range, %0d late reads",
             n_packets, n_tone_checked, n_words_checked, n_flags_checked, bist_reads, n_singular, n_out_of_range, eq_late);
    if (error_count == 0) $display("BENCH PASS");
    else $fatal(1, "BENCH FAIL %0d errors, first at %s", error_count, first_error);
    $finish;
  endfunction

  // sustained back-to-back 114-tone packets
  task automatic run_workload();
    int longest_tone;
    int longest_packet;
    watchdog_limit = 12000;
    eq_offset_default = 6;
    push_config(114, 0, 0, 0, 1'b1);
    for (int k = 0; k < 4; k++) push_data(114, 114 * k, 1'b0, 0, 0, -1, -1);
    wait_quiet("the workload");

    longest_tone = 0;
    longest_packet = 0;
    for (int k = 1; k < n_tone_done && k < MAX_TONES; k++)
      if (tone_done_log[k] - tone_done_log[k - 1] > longest_tone) longest_tone = tone_done_log[k] - tone_done_log[k - 1];
    for (int k = 1; k < n_packet_done && k < MAX_PACKETS; k++)
      if (packet_done_log[k] - packet_done_log[k - 1] > longest_packet)
        longest_packet = packet_done_log[k] - packet_done_log[k - 1];
    $display("FIGURE tone_cycles %0d", longest_tone);
    $display("FIGURE packet_cycles %0d", longest_packet);
    $display("FIGURE multipliers %0d", MULTIPLIERS);
    $display("FIGURE cycles %0d", cycle);
    if (n_tone_done > 0) begin
      $display("FIGURE power_from_ns %0d", int'((first_accept_cycle - 0.5) * period_ns));
      $display("FIGURE power_to_ns %0d", int'((tone_done_log[n_tone_done - 1] - 0.5) * period_ns));
    end
    if (n_packet_done != 4) fail($sformatf("%0d status_packet_done pulses for 4 packets", n_packet_done));
    if (longest_tone != II) fail($sformatf("tone interval %0d cycles, expected %0d", longest_tone, II));
    if (longest_packet != 114 * II)
      fail($sformatf("packet interval %0d cycles, expected %0d", longest_packet, 114 * II));
  endtask

  // random configurations
  task automatic run_config();
    int counts [5] = '{1, 2, 56, 114, 128};
    int biases [6] = '{0, 127, -128, 96, -96, 5};
    int count;
    int bias;
    int half;
    int previous_half;
    int base;
    int gap;
    int spacing;
    watchdog_limit = 40000;
    eq_offset_default = 1;
    previous_half = 0;
    base = random_range(0, 999);
    for (int k = 0; k < 12; k++) begin
      count = k < 5 ? counts[(k + seed_value) % 5] : random_range(1, 128);
      if (k >= 5 && random_range(0, 2) == 0) count = counts[random_range(0, 4)];
      bias = random_range(0, 2) == 0 ? random_range(-128, 127) : biases[random_range(0, 5)];
      half = random_range(0, 2) == 0 ? previous_half : random_range(0, 1);
      eq_idle_default = random_range(0, 2);
      if (eq_idle_default == IDLE_STEP && count == 128) eq_idle_default = IDLE_HOLD;
      if (k == 0 || random_range(0, 3) != 0) push_config(count, bias, half, random_range(0, 20), 1'b1);
      else begin
        count = config_count_pushed;
        half = 1 - previous_half;
      end
      config_count_pushed = count;
      gap = random_range(0, 30);
      spacing = random_range(0, 1) * 2;
      push_data(count, base, 1'b0, gap, spacing, -1, -1);
      base += count;
      previous_half = half;
    end
    wait_quiet("the configuration packets");
  endtask

  // singular and near-singular tones
  task automatic run_edge();
    int done;
    int count;
    int bias [3] = '{0, -7, 120};
    watchdog_limit = 30000;
    eq_offset_default = 2;
    for (int pass = 0; pass < 3; pass++) begin
      done = 0;
      while (done < edge_total) begin
        count = edge_total - done > 128 ? 128 : edge_total - done;
        push_config(count, bias[pass], pass % 2, 0, 1'b1);
        push_data(count, done, 1'b1, 0, 0, -1, -1);
        done += count;
      end
    end
    wait_quiet("the edge tones");
  endtask

  // Gap-free packets alternate between biases 127 and -128. Every packet holds tones at both edges of the
  // field and a zero product, and opens with a tone that changes range with the bias, so that a bias
  // taken from the old packet shows on its first tone.
  task automatic run_range();
    int biases [5] = '{127, -128, 127, -128, 127};
    int openers [5];
    int edges [4] = '{127, 128, -128, -129};
    int flips [4] = '{128, -129, -127, 126};
    int high;
    int zero;
    int low;
    int singular;
    int base;
    int start;
    watchdog_limit = 20000;
    eq_offset_default = 2;
    high = vector_with_exponent(1);
    zero = vector_with_exponent(0);
    low = vector_with_exponent(-1);
    singular = singular_vector();
    openers = '{high, low, high, high, low};
    base = random_range(0, 999);
    for (int k = 0; k < 5; k++) begin
      picked[8*k] = openers[k];
      picked[8*k + 1] = zero;
      picked[8*k + 2] = high;
      picked[8*k + 3] = low;
      picked[8*k + 4] = singular;
      for (int j = 5; j < 8; j++) picked[8*k + j] = random_source(base + 3*k + j);
    end

    start = n_packets;
    for (int k = 0; k < 5; k++) begin
      push_config(8, biases[k], k % 2, 0, 1'b1);
      push_picked(8, 8 * k);
    end
    wait_quiet("the out-of-range packets");

    if (n_packets != start + 5) fail($sformatf("%0d packets for the 5 of the range run", n_packets - start));
    for (int p = start + 1; p < n_packets; p++)
      if (pk_t0[p] != last_read(p - 1) + II)
        fail($sformatf("packet %0d read from cycle %0d, not gap-free after packet %0d", p, pk_t0[p], p - 1));
    foreach (edges[k])
      if (!biased_seen.exists(edges[k])) fail($sformatf("no tone checked at biased exponent %0d", edges[k]));
    foreach (flips[k])
      if (!first_after_change.exists(flips[k]))
        fail($sformatf("no first tone after a change of bias checked at biased exponent %0d", flips[k]));
    if (!zero_product_seen.exists(127) || !zero_product_seen.exists(-128))
      fail("no zero product checked under both biases 127 and -128");
  endtask

  // tvalid gaps within packets and gaps between them
  task automatic run_gaps();
    int base;
    watchdog_limit = 30000;
    eq_offset_default = 1;
    base = random_range(0, 999);
    push_config(2, 0, 0, 0, 1'b1);
    for (int g = 1; g <= 15; g++) begin
      push_data(2, base, 1'b0, g, 3, -1, -1);
      base += 2;
    end
    for (int g = 0; g < 16; g++) begin
      push_data(2, base, 1'b0, 2 * II + g, 2, -1, -1);
      base += 2;
    end
    push_config(3, -3, 1, 5, 1'b1);
    for (int g = 0; g < 16; g++) begin
      push_data(3, base, 1'b0, 3 * II + 3 + g, 0, -1, -1);
      base += 3;
    end
    foreach (long_gaps[k]) begin
      push_data(3, base, 1'b0, long_gaps[k], 1, -1, -1);
      base += 3;
    end
    push_config(24, 2, 0, 3, 1'b1);
    push_data(24, base, 1'b0, 0, 7, -1, -1);
    push_data(24, base + 24, 1'b0, 9, 4, -1, -1);
    wait_quiet("the gapped packets");
  endtask

  // malformed packets, each followed by a clean one
  task automatic run_malformed();
    int base;
    watchdog_limit = 30000;
    eq_offset_default = 4;
    base = random_range(0, 999);
    push_config(4, 3, 0, 0, 1'b1);
    push_data(4, base, 1'b0, 0, 0, -1, -1);
    wait_quiet("the first clean packet");

    push_config(0, 50, 1, 4, 1'b1);
    push_data(4, base + 4, 1'b0, 2, 0, -1, -1);
    wait_quiet("a packet after a configuration of 0 tones");

    push_config(129, -50, 0, 4, 1'b1);
    push_config(255, -50, 0, 4, 1'b1);
    push_data(4, base + 8, 1'b0, 2, 0, -1, -1);
    wait_quiet("a packet after configurations of 129 and 255 tones");

    push_config(3, -4, 1, 4, 1'b0);
    push_junk(3, 1'b1, 1);
    push_data(3, base + 12, 1'b0, 2, 0, -1, -1);
    wait_quiet("a packet after a configuration without tlast");

    push_data(3, base + 15, 1'b0, 4, 0, 3, -1);
    wait_quiet("a packet ending after two tones");
    push_data(3, base + 18, 1'b0, 4, 0, -1, -1);
    wait_quiet("a clean packet");

    push_data(3, base + 21, 1'b0, 4, 1, 2, -1);
    wait_quiet("a packet ending inside its second tone");

    push_data(3, base + 24, 1'b0, 4, 0, 0, -1);
    wait_quiet("a packet ending on its first beat");

    push_data(3, base + 27, 1'b0, 4, 0, 8, -1);
    wait_quiet("a packet without tlast on its last beat");

    push_data(3, base + 30, 1'b0, 4, 0, -1, 3);
    wait_quiet("a packet with tuser on a later beat");

    // the next packet's first beat is taken at the edge after the early tlast and waits out the fill
    push_data(3, base + 36, 1'b0, 4, 0, 3, -1);
    push_data(3, base + 39, 1'b0, 0, 0, -1, -1);
    wait_quiet("a packet right after an early tlast");

    // the zero beats end while the other half still holds an unread packet
    push_data(8, base + 42, 1'b0, 4, 0, -1, -1);
    push_data(3, base + 50, 1'b0, 0, 0, 1, -1);
    push_data(3, base + 53, 1'b0, 0, 0, -1, -1);
    wait_quiet("an early tlast while the other half is full");

    push_config(5, 0, 1, 4, 1'b1);
    push_data(5, base + 33, 1'b0, 2, 0, -1, -1);
    wait_quiet("the last clean packet");
  endtask

  // read port: packet list, halves, tone counts and equalizer offsets
  task automatic sweep(int half_count, int hold_last);
    eq_manual = 1'b1;
    for (int a = 0; a < 2 * half_count; a++) begin
      eq_manual_address = 8'(a);
      tick();
    end
    eq_manual_address = 8'(2 * half_count - 1);
    wait_cycles(hold_last);
    eq_manual_address = '0;
    wait_cycles(8);
  endtask

  task automatic run_readport();
    int base;
    watchdog_limit = 60000;
    base = random_range(0, 999);
    eq_offset_default = 4;
    push_config(2, 0, 0, 0, 1'b1);
    push_data(2, base, 1'b0, 0, 0, -1, -1);
    wait_quiet("the first packet");

    // largest offsets in a burst into halves 1, 0, 1, then idle at 0
    eq_offset_default = 57 * II - 3;
    push_config(56, 1, 1, 0, 1'b1);
    push_data(56, base + 2, 1'b0, 0, 0, -1, -1);
    push_data(56, base + 58, 1'b0, 0, 0, -1, -1);
    eq_offset_default = 2000;
    eq_idle_default = IDLE_ZERO;
    push_data(56, base + 114, 1'b0, 0, 0, -1, -1);
    wait_quiet("a burst read at the largest offsets");
    eq_manual = 1'b1;
    eq_manual_address = '0;
    wait_cycles(300);
    sweep(56, 20);

    // smallest offsets, tone counts changing, bank select repeating a half
    eq_manual = 1'b0;
    eq_idle_address = '0;
    eq_offset_default = 1;
    eq_idle_default = IDLE_HOLD;
    push_config(1, 0, 0, 0, 1'b1);
    push_data(1, base + 170, 1'b0, 0, 0, -1, -1);
    eq_idle_default = IDLE_ZERO;
    push_config(2, 3, 0, 0, 1'b1);
    push_data(2, base + 171, 1'b0, 0, 0, -1, -1);
    eq_idle_default = IDLE_HOLD;
    push_config(128, -2, 0, 0, 1'b1);
    push_data(128, base + 173, 1'b0, 0, 0, -1, -1);
    eq_idle_default = IDLE_STEP;
    push_config(114, 0, 1, 0, 1'b1);
    push_data(114, base + 301, 1'b0, 0, 0, -1, -1);
    wait_quiet("packets read at the smallest offset");
    wait_cycles(200);
    eq_idle_default = IDLE_ZERO;
    push_config(56, 0, 0, 0, 1'b1);
    push_data(56, base + 415, 1'b0, 0, 0, -1, -1);
    wait_quiet("packets read at the smallest offset");
    eq_manual = 1'b1;
    eq_manual_address = '0;
    wait_cycles(200);
    sweep(56, 100);

    // largest offsets with tone counts changing
    eq_manual = 1'b0;
    eq_idle_address = '0;
    eq_idle_default = IDLE_HOLD;
    eq_offset_default = 2 * II - 3;
    push_config(128, 0, 1, 0, 1'b1);
    push_data(128, base + 471, 1'b0, 0, 0, -1, -1);
    eq_offset_default = 3 * II - 3;
    push_config(1, 0, 0, 0, 1'b1);
    push_data(1, base + 599, 1'b0, 0, 0, -1, -1);
    eq_offset_default = 500;
    eq_idle_default = IDLE_ZERO;
    push_config(2, 0, 1, 0, 1'b1);
    push_data(2, base + 600, 1'b0, 0, 0, -1, -1);
    wait_quiet("packets of changing tone counts at the largest offsets");

    // five packets against a list of four, then the list is walked
    eq_manual = 1'b1;
    eq_manual_address = '0;
    eq_read_default = 1'b0;
    eq_idle_default = IDLE_ZERO;
    push_config(1, 0, 0, 0, 1'b1);
    for (int k = 0; k < 5; k++) push_data(1, base + 602 + k, 1'b0, 0, 0, -1, -1);
    wait_quiet("five packets without reads");
    for (int k = 0; k < 5; k++) begin
      eq_manual_address = 8'd0;
      wait_cycles(3);
      eq_manual_address = 8'd1;
      wait_cycles(3);
    end
    eq_manual_address = '0;
    wait_cycles(8);

    eq_manual = 1'b0;
    eq_idle_address = '0;
    eq_read_default = 1'b1;
    eq_offset_default = 4;
    push_config(2, 0, 1, 0, 1'b1);
    push_data(2, base + 607, 1'b0, 0, 0, -1, -1);
    wait_quiet("a packet after the list overflow");
  endtask

  // BIST: every macro and port, entry in mid-traffic
  task automatic memory_test();
    bit port;
    int high;
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < 256; a++) begin
        port = random_range(0, 1) == 1;
        high = random_range(0, 1);
        bist_access(s, port, a + 256 * high, pattern(s, a, 0), '1, 1'b1);
      end
      for (int a = 0; a < 256; a++) begin
        port = random_range(0, 1) == 1;
        bist_access(s, port, a, '0, '0, 1'b0);
      end
      for (int a = 0; a < 256; a += 4) begin
        bist_access(s, 1'b0, a, pattern(s, a, 1), pattern(s, a, 2), 1'b1);
        bist_access(s, 1'b0, a, '0, '0, 1'b0);
      end
    end
    for (int s = 4; s < 8; s++) begin
      for (int a = 0; a < 512; a++) bist_access(s, 1'b0, a, pattern(s, a, 0), '1, 1'b1);
      for (int a = 0; a < 512; a++) bist_access(s, 1'b1, a, pattern(s, a, 5), pattern(s, a, 6), 1'b0);
      for (int a = 0; a < 512; a++) bist_access(s, 1'b1, a, pattern(s, a, 3), pattern(s, a, 4), 1'b1);
      for (int a = 0; a < 512; a++) bist_access(s, 1'b0, a, '0, '0, 1'b0);
    end
  endtask

  task automatic run_bist();
    int base;
    int target;
    watchdog_limit = 40000;
    base = random_range(0, 999);
    eq_offset_default = 4;
    push_config(8, 0, 1, 0, 1'b1);
    push_data(8, base, 1'b0, 0, 0, -1, -1);
    wait_quiet("the first packet");

    // enter with tones in flight, a packet waiting and one loading
    push_data(8, base + 8, 1'b0, 0, 0, -1, -1);
    push_data(8, base + 16, 1'b0, 0, 3, -1, -1);
    push_data(8, base + 24, 1'b0, 0, 5, -1, -1);
    target = n_packets + 2;
    while (n_packets <= target || stream_packet != target || stream_beats < 3) tick();
    bist_enter(1'b0);
    memory_test();
    bist_leave();
    wait_until_tready(64, "after BIST");

    // defaults after BIST: 114 tones, bias 0, half 0
    push_data(114, base + 32, 1'b0, 0, 0, -1, -1);
    wait_quiet("a clean packet after BIST");

    // bist_dout keeps the last read through a dropped request
    push_config(16, 1, 1, 0, 1'b1);
    push_data(16, base + 146, 1'b0, 0, 0, -1, -1);
    target = n_packets;
    while (n_packets <= target || stream_beats < 10) tick();
    bist_enter(1'b1);
    wait_cycles(8);
    bist_access(6, 1'b1, 300, pattern(6, 300, 9), '1, 1'b1);
    bist_access(6, 1'b0, 300, '0, '0, 1'b0);
    bist_access(1, 1'b0, 12, pattern(1, 12, 9), '1, 1'b1);
    bist_access(1, 1'b0, 12, '0, '0, 1'b0);
    hold_test();
    wait_cycles(8);
    bist_leave();
    wait_until_tready(64, "after the second BIST session");
    push_config(4, 0, 1, 0, 1'b1);
    push_data(4, base + 162, 1'b0, 0, 0, -1, -1);
    wait_quiet("a clean packet after the second BIST session");
  endtask

  // reset alone at its minimum length, at several offsets within a packet
  task automatic reset_scenario(int kind, int base);
    int target;
    int address;
    int resets_checked;
    push_config(4, 0, 1, 0, 1'b1);
    push_data(4, base, 1'b0, 0, kind == 6 ? 0 : 1, -1, -1);
    if (kind == 6) push_data(4, base + 4, 1'b0, 0, 2, -1, -1);
    target = n_packets;
    case (kind)
      1: while (n_packets <= target || stream_beats < 1) tick();
      2: while (n_packets <= target || stream_beats < 2) tick();
      3: while (n_packets <= target || stream_beats < 5) tick();
      4: while (n_packets <= target || stream_beats < 6) tick();
      5: while (n_packets <= target || !pk_complete[target]) tick();
      default: while (n_packets <= target || pk_done_count[target] < 2) tick();
    endcase

    // hold a known word of half 0 on the read port through the reset
    address = known_address(0);
    if (address < 0) fail("no known word in output half 0 to read after reset");
    eq_manual = 1'b1;
    eq_manual_address = 8'(address < 0 ? 0 : address);
    resets_checked = post_reset_reads;
    apply_reset(4);
    if (kind == 7) begin
      push_data(114, base + 10, 1'b0, 0, 0, -1, -1);
    end else begin
      push_config(4, 1, 0, 0, 1'b1);
      push_data(4, base + 10, 1'b0, 0, 0, -1, -1);
    end
    wait_cycles(10);
    if (address >= 0 && post_reset_reads == resets_checked)
      fail("the read in the first cycle after reset was not checked");
    eq_manual = 1'b0;
    eq_idle_address = '0;
    wait_quiet("the packet after a reset");
  endtask

  task automatic run_reset();
    int base;
    watchdog_limit = 30000;
    base = random_range(0, 999);
    eq_offset_default = 4;
    push_config(4, 1, 0, 0, 1'b1);
    push_data(4, base, 1'b0, 0, 0, -1, -1);
    wait_quiet("the first packet");
    for (int kind = 1; kind <= 7; kind++) reset_scenario(kind, base + 20 * kind);
  endtask

  initial begin
    for (int k = 0; k < MAX_LOG; k++) begin
      rdy_log[k] = 1'b0;
      busy_log[k] = 1'b0;
      err_log[k] = 1'b0;
      acc_log[k] = 1'b0;
    end
    for (int a = 0; a < 512; a++) begin
      forget_address(a);
      bk_cur[a] = '0;
      bk_prev[a] = '0;
      bk_hold[a] = 1'b0;
      bk_hold_packet[a] = -1;
    end
    for (int k = 0; k < 8; k++) begin
      rd_edge[k] = -1;
      bd_ring_edge[k] = -1;
    end
    forget_bist();
    ep_start[0] = NEVER;
    ep_grid[0] = UNKNOWN;
    ep_first_packet[0] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = 32'h2545_f491 ^ (seed_value * 32'h9e37_79b9);
    gap_rng = 32'h6a09_e667 ^ (seed_value * 32'h85eb_ca6b);
    if (rng == 0) rng = 1;
    if (gap_rng == 0) gap_rng = 1;
    $display("test %0s seed %0d: MULTIPLIERS %0d, INTERVAL %0d, LATENCY %0d", test_name, seed_value, MULTIPLIERS,
             II, LATENCY);
    load_vectors();
    if (error_count > 0) abort_requested = 1'b1;

    // reset from the first edge
    repeat (8) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    case (test_name)
      "workload": run_workload();
      "config": run_config();
      "edge": run_edge();
      "range": run_range();
      "gaps": run_gaps();
      "malformed": run_malformed();
      "readport": run_readport();
      "bist": run_bist();
      "reset": run_reset();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    test_done = 1'b1;
    forever tick();
  end

endmodule
