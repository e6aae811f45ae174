`timescale 1ns / 1ps

module minv_read_tb;

  localparam int II = minv_schedule_pkg::INTERVAL;
  localparam int LATENCY = minv_schedule_pkg::LATENCY;
  localparam int FAR = 1 << 28;
  localparam int LINES = 1024;
  localparam int PACKETS = 64;
  localparam int BEATS = 4096;
  localparam int EVENTS = 32;
  localparam int REPORTED = 25;

  // ports; the clock starts low so that time 0 gives no falling edge
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tuser;
  wire s_axis_tready;
  logic [7:0] eq_addr;
  wire [127:0] eq_rdata;
  logic bist_en;
  logic [2:0] bist_sel;
  logic bist_port;
  logic [8:0] bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  wire [63:0] bist_dout;
  wire status_busy, status_tone_done, status_singular, status_packet_done, status_error;
  logic scan_en;
  logic [7:0] scan_in;
  logic test_mode;
  wire [7:0] scan_out;

  minv dut (
    .clk, .rst_n,
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tlast, .s_axis_tuser, .s_axis_tready,
    .eq_addr, .eq_rdata,
    .bist_en, .bist_sel, .bist_port, .bist_addr, .bist_din, .bist_bm,
    .bist_men, .bist_wen, .bist_ren, .bist_dout,
    .status_busy, .status_tone_done, .status_singular, .status_packet_done, .status_error,
    .scan_en, .scan_in, .test_mode, .scan_out
  );

  // run control
  string test = "hold_write";
  int seed = 1;
  real period_ns = 8.333;
  int now = 0;
  int cycle_limit = 4000;
  int trace_from = FAR;
  int trace_to = -FAR;
  int errors = 0;
  string first_error = "";
  int unsigned draw_state = 32'h1f12_3bb5;
  int unsigned noise_state = 32'h5151_a3a3;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  function automatic void miss(string text);
    errors++;
    if (errors == 1) first_error = $sformatf("edge %0d: %s", now, text);
    if (errors <= REPORTED) $display("ERROR edge %0d: %s", now, text);
  endfunction

  function automatic int unsigned draw();
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    return draw_state ^ (draw_state >> 15);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic logic [31:0] noise();
    noise_state = noise_state * 32'd22695477 + 32'd1;
    return noise_state ^ (noise_state >> 13);
  endfunction

  function automatic int wrap(int value, int base);
    int rest;
    rest = value % base;
    return rest < 0 ? rest + base : rest;
  endfunction

  function automatic logic [63:0] pattern(int first, int second);
    logic [63:0] value;
    value = 64'h9e37_79b9_7f4a_7c15 * (64'(first) * 64'd131 + 64'(second) + 64'd7);
    value = value ^ (value >> 29);
    value = value * 64'hbf58_476d_1ce4_e5b9;
    return value ^ (value >> 32);
  endfunction

  // tone vectors
  logic [511:0] tone_line [LINES];
  logic [511:0] file_buffer [LINES];
  int tone_total = 0;
  int random_total = 0;

  task automatic read_tones(string path);
    int found;
    found = 0;
    for (int i = 0; i < LINES; i++) file_buffer[i] = '0;
    $readmemh(path, file_buffer);
    for (int i = 0; i < LINES; i++) if (file_buffer[i] != '0) found = i + 1;
    if (found == 0) miss($sformatf("%s holds no tone", path));
    for (int i = 0; i < found && tone_total < LINES; i++) begin
      if ($isunknown(file_buffer[i])) miss($sformatf("%s line %0d is not hexadecimal", path, i + 1));
      tone_line[tone_total] = file_buffer[i];
      tone_total++;
    end
  endtask

  function automatic int tone_index(int base, int tone);
    return wrap(base + tone, tone_total);
  endfunction

  function automatic logic [127:0] result_word(int index, int bias, int word);
    logic [511:0] line;
    logic [127:0] value;
    int exponent;
    line = tone_line[index];
    value = '0;
    if (line[0]) begin
      value[120] = word == 1;
      return value;
    end
    for (int i = 0; i < 8; i++) value[15*i +: 15] = line[16 + 15*(8*word + i) +: 15];
    if (word == 0) begin
      exponent = int'($signed(line[15:6])) + bias;
      if (exponent > 127) exponent = 127;
      if (exponent < -128) exponent = -128;
      value[127:120] = exponent[7:0];
    end
    return value;
  endfunction

  // output banks as words {half, tone, word}; bank b holds bits 32b + 31 to 32b
  logic [127:0] word_now [512];
  logic [127:0] word_now_known [512];
  logic [127:0] word_before [512];
  logic [127:0] word_before_known [512];
  int word_written [512];

  // input banks
  logic [63:0] input_word [4][256];
  logic [63:0] input_known [4][256];

  // packets
  int packet_total = 0;
  int packet_tones [PACKETS];
  int packet_base [PACKETS];
  int packet_bias [PACKETS];
  int packet_half [PACKETS];
  int packet_beats [PACKETS];
  int packet_loaded [PACKETS];
  int packet_start [PACKETS];
  int packet_first [PACKETS];
  bit packet_lost [PACKETS];

  function automatic int word_edge(int p, int word);
    return packet_start[p] + (word / 2) * II + LATENCY - 1 + word % 2;
  endfunction

  function automatic int last_edge(int p);
    return word_edge(p, 2 * packet_tones[p] - 1);
  endfunction

  // stream beats, offered in order
  logic [127:0] beat_data [BEATS];
  bit beat_last [BEATS];
  bit beat_user [BEATS];
  int beat_packet [BEATS];
  int beat_head = 0;
  int beat_tail = 0;
  bit ready_before = 1'b0;
  bit keep_offer = 1'b0;

  function automatic void queue_beat(logic [127:0] data, bit last, bit user, int p);
    if (beat_tail - beat_head >= BEATS) begin
      miss("bench: beat queue full");
      return;
    end
    beat_data[beat_tail % BEATS] = data;
    beat_last[beat_tail % BEATS] = last;
    beat_user[beat_tail % BEATS] = user;
    beat_packet[beat_tail % BEATS] = p;
    beat_tail++;
  endfunction

  function automatic void send_config(int tones, int bias, int half);
    logic [127:0] data;
    data = '0;
    data[7:0] = 8'(tones);
    data[15:8] = 8'(bias);
    data[16] = half[0];
    queue_beat(data, 1'b1, 1'b1, -1);
  endfunction

  function automatic int send_packet(int tones, int base);
    int p;
    logic [511:0] line;
    p = packet_total;
    if (p == PACKETS) begin
      miss("bench: too many packets");
      return 0;
    end
    packet_total++;
    packet_tones[p] = tones;
    packet_base[p] = base;
    packet_beats[p] = 0;
    packet_loaded[p] = -1;
    packet_start[p] = -1;
    packet_lost[p] = 1'b0;
    packet_first[p] = -1;
    for (int t = 0; t < tones; t++) begin
      line = tone_line[tone_index(base, t)];
      queue_beat(line[383:256], 1'b0, 1'b0, p);
      queue_beat(line[511:384], t == tones - 1, 1'b0, p);
    end
    return p;
  endfunction

  // stream input model
  int config_tones = 114;
  int config_bias = 0;
  int config_half = 0;
  int loading = -1;

  // tone grid, learned again after each reset and BIST session
  bit grid_known = 1'b0;
  int grid_phase_edge = 0;
  int last_started = -1;
  int waiting [$];

  // expected status_tone_done pulses and port A writes, in time order
  int pulse_edge [$];
  int pulse_packet [$];
  int pulse_tone [$];
  int write_edge [$];
  int write_address [$];
  logic [127:0] write_value [$];
  int join_order [$];

  function automatic int first_read(int p);
    int start;
    start = packet_loaded[p] + 3;
    start = start + wrap(grid_phase_edge - start, II);
    if (last_started >= 0 && packet_start[last_started] + packet_tones[last_started] * II > start)
      start = packet_start[last_started] + packet_tones[last_started] * II;
    return start;
  endfunction

  function automatic void set_start(int p, int start);
    int index;
    packet_start[p] = start;
    last_started = p;
    join_order.push_back(p);
    for (int t = 0; t < packet_tones[p]; t++) begin
      index = tone_index(packet_base[p], t);
      pulse_edge.push_back(start + t * II + LATENCY + 2);
      pulse_packet.push_back(p);
      pulse_tone.push_back(t);
      for (int w = 0; w < 2; w++) begin
        write_edge.push_back(word_edge(p, 2 * t + w));
        write_address.push_back(packet_half[p] * 256 + 2 * t + w);
        write_value.push_back(result_word(index, packet_bias[p], w));
      end
    end
  endfunction

  function automatic void packet_complete(int p);
    packet_loaded[p] = now;
    if (grid_known) set_start(p, first_read(p));
    else waiting.push_back(p);
  endfunction

  function automatic void take_beat(int slot);
    int p;
    logic [127:0] data;
    data = beat_data[slot];
    p = beat_packet[slot];
    if (loading < 0 && beat_user[slot]) begin
      config_tones = int'(data[7:0]);
      config_bias = int'($signed(data[15:8]));
      config_half = int'(data[16]);
      return;
    end
    if (loading < 0) begin
      if (p < 0 || packet_tones[p] != config_tones) begin
        miss("bench: data packet does not match the configured tone count");
        return;
      end
      for (int bank = 0; bank < 4; bank++)
        for (int a = 0; a < 256; a++) input_known[bank][a] = '0;
      packet_bias[p] = config_bias;
      packet_half[p] = config_half;
      packet_first[p] = now;
      config_half = 1 - config_half;
      loading = p;
    end
    packet_beats[loading]++;
    if (packet_beats[loading] == 2 * packet_tones[loading]) begin
      if (!beat_last[slot]) miss("bench: last beat without tlast");
      packet_complete(loading);
      loading = -1;
    end
  endfunction

  function automatic void apply_first_write();
    int a;
    a = write_address[0];
    word_before[a] = word_now[a];
    word_before_known[a] = word_now_known[a];
    word_now[a] = write_value[0];
    word_now_known[a] = '1;
    word_written[a] = write_edge[0];
    void'(write_edge.pop_front());
    void'(write_address.pop_front());
    void'(write_value.pop_front());
  endfunction

  // a sample at edge e of a word written in cycle W: old for e <= W - 2, undefined at W - 1, new from W
  function automatic void lookup(int a, int e, output logic [127:0] value, output logic [127:0] known);
    if (e >= word_written[a]) begin
      value = word_now[a];
      known = word_now_known[a];
    end else if (e == word_written[a] - 1) begin
      value = '0;
      known = '0;
    end else begin
      value = word_before[a];
      known = word_before_known[a];
    end
  endfunction

  // resets and BIST sessions as sampled
  int reset_low [EVENTS];
  int reset_high [EVENTS];
  int reset_count = 0;
  bit reset_sampled = 1'b0;
  int bist_on [EVENTS];
  int bist_off [EVENTS];
  int bist_count = 0;
  bit bist_sampled = 1'b0;

  function automatic bit bus_cleared(int e);
    for (int k = 0; k < reset_count; k++) if (e >= reset_low[k] + 2 && e <= reset_high[k] + 3) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_zero(int c);
    for (int k = 0; k < reset_count; k++) if (c >= reset_low[k] + 3 && c <= reset_high[k] + 3) return 1'b1;
    return 1'b0;
  endfunction

  // the functional logic is held in reset from edge on + 1 to edge off + 1 of a BIST session
  function automatic bit function_held(int c);
    for (int k = 0; k < bist_count; k++) if (c >= bist_on[k] + 1 && c <= bist_off[k] + 1) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ready_low(int c);
    for (int k = 0; k < reset_count; k++) if (c >= reset_low[k] + 2 && c <= reset_high[k] + 3) return 1'b1;
    return function_held(c);
  endfunction

  function automatic bit accept_forbidden(int e);
    for (int k = 0; k < reset_count; k++) if (e >= reset_low[k] + 3 && e <= reset_high[k] + 4) return 1'b1;
    for (int k = 0; k < bist_count; k++) if (e >= bist_on[k] + 2 && e <= bist_off[k] + 2) return 1'b1;
    return 1'b0;
  endfunction

  // eq_rdata is zero from the reset edge until the first read after the release has returned
  function automatic bit read_zero(int c);
    for (int k = 0; k < reset_count; k++) if (c >= reset_low[k] + 3 && c <= reset_high[k] + 6) return 1'b1;
    for (int k = 0; k < bist_count; k++) if (c >= bist_on[k] + 1 && c <= bist_off[k] + 5) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit list_cleared(int e);
    for (int k = 0; k < reset_count; k++) if (e >= reset_low[k] + 3 && e <= reset_high[k] + 2) return 1'b1;
    for (int k = 0; k < bist_count; k++) if (e >= bist_on[k] + 1 && e <= bist_off[k] + 1) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_has_acted(int c);
    return reset_count > 0 && c >= reset_low[0] + 3;
  endfunction

  // read port model
  int listed [$];
  bit head_finished = 1'b0;
  int list_half = 0;
  int join_next = 0;
  logic [7:0] sampled_address [64];
  bit must_judge [int];
  int words_judged = 0;
  int samples_open = 0;

  function automatic void read_port_step(int e, int address, output int served);
    int p;
    if (list_cleared(e)) begin
      listed.delete();
      head_finished = 1'b0;
      list_half = 0;
      while (join_next < join_order.size() && (packet_lost[join_order[join_next]] ||
             word_edge(join_order[join_next], 0) <= e))
        join_next++;
      served = 0;
      return;
    end

    // a packet is listed from the sample at the edge that starts the cycle of its first word's write
    while (join_next < join_order.size()) begin
      p = join_order[join_next];
      if (!packet_lost[p]) begin
        if (word_edge(p, 0) > e) break;
        if (listed.size() == 4) miss("bench: a fifth packet joins the read port's list");
        else listed.push_back(p);
      end
      join_next++;
    end
    if (listed.size() > 0 && head_finished && address == 0) begin
      list_half = packet_half[listed[0]];
      void'(listed.pop_front());
      head_finished = 1'b0;
    end
    served = listed.size() > 0 ? packet_half[listed[0]] : list_half;
    if (listed.size() > 0 && address == 2 * packet_tones[listed[0]] - 1) head_finished = 1'b1;
  endfunction

  function automatic void check_read_data(int c);
    int e;
    int address;
    int served;
    bit judged;
    logic [127:0] value;
    logic [127:0] known;
    e = c - 4;
    if (e < 1) return;
    address = int'(sampled_address[e % 64]);
    while (write_edge.size() > 0 && write_edge[0] <= e + 1) apply_first_write();
    read_port_step(e, address, served);
    judged = 1'b0;
    if (reset_has_acted(c) && !read_zero(c)) begin
      lookup(served * 256 + address, e, value, known);
      if (c >= trace_from && c <= trace_to)
        $display("trace %0d: sample %0d address %0d half %0d listed %0d, eq_rdata %h, expected %h known %h", c, e,
                 address, served, listed.size(), eq_rdata, value, known);
      if (known == '0) begin
        samples_open++;
      end else if ((eq_rdata & known) !== (value & known)) begin
        miss($sformatf("eq_rdata for address %0d of half %0d sampled at edge %0d is %h, expected %h", address,
                       served, e, eq_rdata, value));
      end else begin
        words_judged++;
        judged = known == '1;
      end
    end
    if (must_judge.exists(e)) begin
      if (!judged) miss($sformatf("bench: the sample at edge %0d was not judged in full", e));
      must_judge.delete(e);
    end
  endfunction

  // BIST model
  logic [63:0] return_value [8];
  logic [63:0] return_known [8];
  int return_edge [8];
  logic [63:0] dout_value = '0;
  logic [63:0] dout_known = '0;
  bit dout_defined = 1'b0;
  int bist_reads = 0;
  int bist_writes = 0;
  int bist_dropped = 0;
  int dout_checks = 0;
  bit dout_strict = 1'b0;

  function automatic void bist_access();
    int select;
    int address;
    int lane;
    logic [63:0] mask;
    logic [63:0] value;
    logic [63:0] known;
    select = int'(bist_sel);
    mask = bist_bm;
    if (select < 4) begin
      address = int'(bist_addr[7:0]);
      if (bist_wen === 1'b1) begin
        input_word[select][address] = (input_word[select][address] & ~mask) | (bist_din & mask);
        input_known[select][address] = input_known[select][address] | mask;
      end
      value = input_word[select][address];
      known = input_known[select][address];
    end else begin
      address = int'(bist_addr);
      lane = 32 * (select - 4);
      if (bist_wen === 1'b1) begin
        word_now[address][lane +: 32] = (word_now[address][lane +: 32] & ~mask[31:0]) | (bist_din[31:0] & mask[31:0]);
        word_now_known[address][lane +: 32] = word_now_known[address][lane +: 32] | mask[31:0];
      end
      value = {32'b0, word_now[address][lane +: 32]};
      known = {32'hffff_ffff, word_now_known[address][lane +: 32]};
    end
    if (bist_wen === 1'b1) bist_writes++;
    if (bist_ren === 1'b1 && dout_strict && known !== '1)
      miss($sformatf("bench: a BIST read of macro %0d address %0d whose word is not known in full", select,
                     address));
    if (bist_ren === 1'b1) begin
      return_value[(now + 4) % 8] = value;
      return_known[(now + 4) % 8] = known;
      return_edge[(now + 4) % 8] = now + 4;
    end
  endfunction

  function automatic void check_bist_data(int c);
    if (return_edge[c % 8] == c) begin
      dout_value = return_value[c % 8];
      dout_known = return_known[c % 8];
      dout_defined = 1'b1;
      bist_reads++;
    end
    if (!dout_defined || reset_zero(c)) return;
    if ((bist_dout & dout_known) !== (dout_value & dout_known))
      miss($sformatf("bist_dout is %h, expected %h under mask %h", bist_dout, dout_value, dout_known));
    else dout_checks++;
  endfunction

  // status
  int tones_seen = 0;
  int busy_low_from = FAR;
  int busy_low_to = -FAR;
  int busy_high_from = FAR;
  int busy_high_to = -FAR;

  function automatic void consume_pulse();
    int p;
    int t;
    bit singular;
    p = pulse_packet[0];
    t = pulse_tone[0];
    void'(pulse_edge.pop_front());
    void'(pulse_packet.pop_front());
    void'(pulse_tone.pop_front());
    singular = tone_line[tone_index(packet_base[p], t)][0];
    if (status_singular !== singular)
      miss($sformatf("status_singular is %b for packet %0d tone %0d", status_singular, p, t));
    if (status_packet_done !== (t == packet_tones[p] - 1))
      miss($sformatf("status_packet_done is %b with packet %0d tone %0d of %0d", status_packet_done, p, t,
                     packet_tones[p]));
    tones_seen++;
  endfunction

  function automatic void learn_grid();
    int p;
    int start;
    p = waiting.pop_front();
    start = now - LATENCY - 2;
    if (start < packet_loaded[p] + 3 || start > packet_loaded[p] + 2 + II)
      miss($sformatf("packet %0d read at cycle %0d, loaded at edge %0d", p, start, packet_loaded[p]));
    grid_known = 1'b1;
    grid_phase_edge = start;
    set_start(p, start);
    while (waiting.size() > 0) begin
      p = waiting.pop_front();
      set_start(p, first_read(p));
    end
  endfunction

  function automatic void check_status(int c);
    int p;
    if (!reset_has_acted(c) || reset_zero(c)) return;
    if (status_error !== 1'b0) miss($sformatf("status_error is %b", status_error));
    if (c >= busy_low_from && c <= busy_low_to && status_busy !== 1'b0)
      miss($sformatf("status_busy is %b with no packet in the block", status_busy));
    if (c >= busy_high_from && c <= busy_high_to && status_busy !== 1'b1)
      miss($sformatf("status_busy is %b with tones in the pipeline", status_busy));
    if (status_tone_done === 1'b1) begin
      if (pulse_edge.size() > 0 && pulse_edge[0] == c) begin
        consume_pulse();
      end else if (waiting.size() > 0 && (pulse_edge.size() == 0 || pulse_edge[0] > c)) begin
        learn_grid();
        consume_pulse();
      end else begin
        miss("status_tone_done with no tone due");
      end
      return;
    end
    if (status_tone_done !== 1'b0) miss($sformatf("status_tone_done is %b", status_tone_done));
    if (status_singular !== 1'b0 || status_packet_done !== 1'b0)
      miss($sformatf("status_singular %b, status_packet_done %b without status_tone_done", status_singular,
                     status_packet_done));
    if (pulse_edge.size() > 0 && pulse_edge[0] == c) begin
      p = pulse_packet[0];
      miss($sformatf("no status_tone_done for packet %0d tone %0d", p, pulse_tone[0]));
      void'(pulse_edge.pop_front());
      void'(pulse_packet.pop_front());
      void'(pulse_tone.pop_front());
    end
    if (waiting.size() > 0 && c > packet_loaded[waiting[0]] + 2 + II + LATENCY + 2) begin
      miss($sformatf("no status_tone_done for the first tone of packet %0d", waiting[0]));
      while (waiting.size() > 0) packet_lost[waiting.pop_front()] = 1'b1;
    end
  endfunction

  function automatic void check_quiet_outputs(int c);
    if (!reset_has_acted(c)) return;
    if (reset_zero(c) && bist_dout !== '0) miss($sformatf("bist_dout is %h in reset", bist_dout));
    if ((reset_zero(c) || function_held(c)) &&
        {status_busy, status_tone_done, status_singular, status_packet_done, status_error} !== 5'b0)
      miss("status outputs not low in reset or BIST");
    if (ready_low(c) && s_axis_tready !== 1'b0) miss($sformatf("s_axis_tready is %b in reset or BIST", s_axis_tready));
    if (read_zero(c) && eq_rdata !== '0) miss($sformatf("eq_rdata is %h in or after reset or BIST", eq_rdata));
  endfunction

  // The functional reset asserts at edge from. Port A writes of earlier cycles are made, and later writes,
  // the status pulses from that edge on and the packet loading are lost.
  function automatic void cut(int from);
    int k;
    k = 0;
    while (k < write_edge.size()) begin
      if (write_edge[k] >= from) begin
        write_edge.delete(k);
        write_address.delete(k);
        write_value.delete(k);
      end else begin
        k++;
      end
    end
    while (write_edge.size() > 0) apply_first_write();
    k = 0;
    while (k < pulse_edge.size()) begin
      if (pulse_edge[k] >= from) begin
        pulse_edge.delete(k);
        pulse_packet.delete(k);
        pulse_tone.delete(k);
      end else begin
        k++;
      end
    end
    for (int p = 0; p < packet_total; p++) begin
      if (keep_offer && packet_first[p] < 0) continue;
      if (packet_start[p] < 0 || word_edge(p, 0) >= from) packet_lost[p] = 1'b1;
    end
    waiting.delete();

    // with keep_offer the queued beats stay offered through the reset or BIST session
    if (keep_offer) begin
      if (loading >= 0) miss("bench: a packet partly loaded while its beats are kept offered");
    end else begin
      if (beat_head != beat_tail) miss("bench: beats still queued at a reset or BIST entry");
      beat_head = beat_tail;
    end
    loading = -1;
    config_tones = 114;
    config_bias = 0;
    config_half = 0;
    grid_known = 1'b0;
    last_started = -1;
  endfunction

  // one edge: outputs after it, then the inputs it sampled
  function automatic void observe();
    int c;
    c = now;
    check_status(c);
    check_read_data(c);
    check_bist_data(c);
    check_quiet_outputs(c);

    if (rst_n === 1'b0 && !reset_sampled) begin
      reset_sampled = 1'b1;
      reset_low[reset_count] = c;
      reset_high[reset_count] = FAR;
      reset_count++;
    end else if (rst_n === 1'b1 && reset_sampled) begin
      reset_sampled = 1'b0;
      reset_high[reset_count - 1] = c;
    end
    if (bist_en === 1'b1 && !bist_sampled) begin
      bist_sampled = 1'b1;
      bist_on[bist_count] = c;
      bist_off[bist_count] = FAR;
      bist_count++;
      cut(c + 1);
    end else if (bist_en === 1'b0 && bist_sampled) begin
      bist_sampled = 1'b0;
      bist_off[bist_count - 1] = c;
    end
    if (reset_sampled && c == reset_low[reset_count - 1] + 3) begin
      cut(c);
      dout_defined = 1'b0;
      for (int k = 0; k < 8; k++) return_edge[k] = -1;
    end

    if (s_axis_tvalid === 1'b1 && ready_before) begin
      if (accept_forbidden(c)) miss("beat accepted while the block is in reset or BIST");
      else if (beat_head == beat_tail) miss("bench: a beat accepted that was not offered");
      else take_beat(beat_head % BEATS);
      if (beat_head != beat_tail) beat_head++;
    end
    ready_before = s_axis_tready === 1'b1;

    // a reset clears the BIST bus registers, but the session goes on
    if (bist_men === 1'b1) begin
      if (bist_sampled && c >= bist_on[bist_count - 1] + 3 && !bus_cleared(c)) bist_access();
      else if (bist_sampled || (bist_count > 0 && c <= bist_off[bist_count - 1] + 2)) bist_dropped++;
      else miss("bench: bist_men high outside BIST");
    end

    sampled_address[c % 64] = eq_addr;
  endfunction

  // equalizer: planned addresses by sample edge, or a sweep that changes the address every cycle
  int address_plan [int];
  bit sweeping = 1'b0;
  int sweep_list [$];
  int sweep_index = 0;
  int sweep_pointer = 0;
  int sweep_previous = 0;
  bit sweep_closing = 1'b0;

  // the address for edge now + 1 is already driven when the test runs
  function automatic void plan(int e, int address);
    if (e <= now + 1) miss($sformatf("bench: address for edge %0d planned at edge %0d", e, now));
    address_plan[e] = address;
  endfunction

  function automatic int words_readable(int p, int e);
    int since;
    int count;
    if (packet_start[p] < 0) return 0;
    since = e - 1 - word_edge(p, 0);
    if (since < 0) return 0;
    count = 2 * (since / II) + (since % II >= 1 ? 2 : 1);
    return count > 2 * packet_tones[p] ? 2 * packet_tones[p] : count;
  endfunction

  function automatic int sweep_address(int e);
    int p;
    int next;
    int words;
    int readable;
    int limit;
    if (sweep_index >= sweep_list.size()) return sweep_previous;
    p = sweep_list[sweep_index];
    words = 2 * packet_tones[p];
    if (sweep_closing) begin
      sweep_closing = 1'b0;
      sweep_index++;
      sweep_pointer = 0;
      return 0;
    end
    readable = words_readable(p, e);
    if (readable == 0) return 0;
    if (readable == words && sweep_index + 1 < sweep_list.size()) begin
      next = sweep_list[sweep_index + 1];
      if (packet_start[next] >= 0 && word_edge(next, 1) <= e) begin
        sweep_closing = 1'b1;
        return words - 1;
      end
    end
    if (word_edge(p, readable - 1) == e - 1 && readable - 1 != words - 1 && readable - 1 != sweep_previous)
      return readable - 1;
    limit = readable < words - 1 ? readable : words - 1;
    if (limit < 2) return 0;
    sweep_pointer = (sweep_pointer + 1) % limit;
    if (sweep_pointer == sweep_previous) sweep_pointer = (sweep_pointer + 1) % limit;
    return sweep_pointer;
  endfunction

  function automatic void hold(int address);
    eq_addr = 8'(address);
  endfunction

  function automatic void steer_equalizer();
    if (address_plan.exists(now + 1)) begin
      eq_addr = 8'(address_plan[now + 1]);
      address_plan.delete(now + 1);
    end else if (sweeping) begin
      sweep_previous = sweep_address(now + 1);
      eq_addr = 8'(sweep_previous);
    end
  endfunction

  function automatic void feed_stream();
    int slot;
    if (beat_head != beat_tail) begin
      slot = beat_head % BEATS;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_data[slot];
      s_axis_tlast = beat_last[slot];
      s_axis_tuser = beat_user[slot];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {noise(), noise(), noise(), noise()};
      s_axis_tlast = noise() % 2 == 0;
      s_axis_tuser = noise() % 2 == 0;
    end
  endfunction

  // end of a run
  function automatic void finish_run();
    if (pulse_edge.size() > 0) miss($sformatf("%0d tones never gave status_tone_done", pulse_edge.size()));
    if (waiting.size() > 0) miss($sformatf("%0d packets never started", waiting.size()));
    foreach (must_judge[e]) miss($sformatf("bench: the sample at edge %0d was never reached", e));
    $display("checked: %0d packets, %0d tones, %0d words, %0d open samples, %0d BIST reads, %0d bist_dout cycles, %0d BIST writes, %0d dropped requests, %0d edges",
             packet_total, tones_seen, words_judged, samples_open, bist_reads, dout_checks, bist_writes,
             bist_dropped, now);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first at %s", errors, first_error);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endfunction

  // one edge: checks and bookkeeping, then the stream and the equalizer for the next edge, then the test
  event cycle_done;

  always @(negedge clk) begin
    now++;
    observe();
    feed_stream();
    steer_equalizer();
    if (now >= cycle_limit) begin
      miss($sformatf("watchdog: test %0s still running at edge %0d", test, now));
      finish_run();
    end
    if (errors >= REPORTED) finish_run();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_for(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic run_to(int e);
    while (now < e) tick();
  endtask

  task automatic wait_started(int p);
    while (packet_start[p] < 0) begin
      if (packet_lost[p]) begin
        miss($sformatf("packet %0d was lost", p));
        return;
      end
      tick();
    end
  endtask

  function automatic bit settled();
    return pulse_edge.size() == 0 && waiting.size() == 0 && beat_head == beat_tail && loading < 0 &&
           write_edge.size() == 0 && address_plan.size() == 0;
  endfunction

  task automatic wait_settled();
    while (!settled()) tick();
    run_for(6);
  endtask

  // rst_n low at the next cycles edges
  task automatic reset_for(int cycles);
    rst_n = 1'b0;
    run_for(cycles);
    rst_n = 1'b1;
  endtask

  // rst_n first sampled low at edge low and high again at edge high, with the last two samples served
  // before it and the first two after it judged
  task automatic reset_between(int low, int high);
    must_judge[low - 3] = 1'b1;
    must_judge[low - 2] = 1'b1;
    must_judge[high + 3] = 1'b1;
    must_judge[high + 4] = 1'b1;
    run_to(low - 1);
    reset_for(high - low);
  endtask

  // the equalizer reads each word lag cycles after it is written, then steps to 0
  function automatic int trail(int p, int lag, bit close);
    for (int k = 0; k < 2 * packet_tones[p]; k++) plan(word_edge(p, k) + lag, k);
    if (close) plan(last_edge(p) + lag + 1, 0);
    return last_edge(p) + lag + 1;
  endfunction

  // every word in order from edge e, then 0
  function automatic int read_all(int p, int e);
    for (int k = 0; k < 2 * packet_tones[p]; k++) plan(e + k, k);
    plan(e + 2 * packet_tones[p], 0);
    return e + 2 * packet_tones[p];
  endfunction

  // a new address at every edge from edge first to edge last, among the first words words
  function automatic void roam(int first, int last, int words);
    int address;
    int previous;
    previous = -1;
    for (int e = first; e <= last; e++) begin
      address = pick(0, words - 1);
      if (address == previous) address = (address + 1) % words;
      plan(e, address);
      previous = address;
    end
  endfunction

  // every word of packet p must differ from the known word that its address holds now
  function automatic void expect_change(int p);
    int a;
    logic [127:0] value;
    for (int w = 0; w < 2 * packet_tones[p]; w++) begin
      a = packet_half[p] * 256 + w;
      value = result_word(tone_index(packet_base[p], w / 2), packet_bias[p], w % 2);
      if (word_now_known[a] !== '1 || word_now[a] === value)
        miss($sformatf("bench: word %0d of packet %0d would not show whether it was written", w, p));
    end
  endfunction

  function automatic int random_base();
    return pick(0, random_total - 1);
  endfunction

  // BIST bus
  function automatic void bist_quiet();
    logic [31:0] junk;
    junk = noise();
    bist_men = 1'b0;
    bist_wen = junk[3];
    bist_ren = junk[7];
    bist_sel = junk[10:8];
    bist_port = junk[12];
    bist_addr = junk[24:16];
    bist_din = {noise(), noise()};
    bist_bm = {noise(), noise()};
  endfunction

  function automatic void bist_drive(int select, bit port, int address, logic [63:0] data, logic [63:0] mask,
                                     bit write, bit read);
    bist_sel = 3'(select);
    bist_port = port;
    bist_addr = 9'(address);
    bist_din = data;
    bist_bm = mask;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = read;
  endfunction

  task automatic bist_do(int select, bit port, int address, logic [63:0] data, logic [63:0] mask, bit write,
                         bit read);
    bist_drive(select, port, address, data, mask, write, read);
    tick();
    bist_quiet();
  endtask

  task automatic bist_write(int select, bit port, int address, logic [63:0] data);
    bist_do(select, port, address, data, '1, 1'b1, 1'b0);
  endtask

  task automatic bist_read(int select, bit port, int address);
    bist_do(select, port, address, '0, '0, 1'b0, 1'b1);
  endtask

  // leaves the bench before the first legal request, at edge e + 3
  task automatic enter_bist();
    bist_en = 1'b1;
    bist_quiet();
    run_for(3);
  endtask

  task automatic leave_bist();
    bist_en = 1'b0;
    bist_quiet();
    tick();
  endtask

  function automatic int session_start();
    return bist_on[bist_count - 1];
  endfunction

  function automatic int session_end();
    return bist_off[bist_count - 1];
  endfunction

  function automatic int release_edge();
    return reset_high[reset_count - 1];
  endfunction

  function automatic int edge_ns(int e);
    return int'((e - 0.5) * period_ns);
  endfunction

  // runs

  // One word of each tone is held from an offset around its write to eight cycles after it, and the
  // address changes in every cycle between holds. The packet ends with its last word and then 0.
  int hold_offsets [8] = '{-9, -3, -2, -1, 0, 1, 2, 5};

  function automatic int plan_holds(int p, int from, int rotation);
    int words;
    int target;
    int roam;
    int t;
    int finish;
    int held [128];
    int window_from [128];
    int window_to [128];
    words = 2 * packet_tones[p];
    for (int k = 0; k < packet_tones[p]; k++) begin
      held[k] = 2 * k + pick(0, 1);
      window_from[k] = word_edge(p, held[k]) + hold_offsets[(k + rotation) % 8];
      window_to[k] = word_edge(p, held[k]) + 8;
      must_judge[window_from[k] > word_edge(p, held[k]) + 1 ? window_from[k] : word_edge(p, held[k]) + 1] = 1'b1;
      must_judge[window_to[k]] = 1'b1;
    end
    if (from >= window_from[0]) miss($sformatf("bench: the holds of packet %0d start at edge %0d, before %0d", p,
                                               window_from[0], from));
    finish = window_to[packet_tones[p] - 1] + 2;
    roam = pick(0, words - 2);
    t = 0;
    for (int e = from; e < finish - 1; e++) begin
      while (t < packet_tones[p] && e > window_to[t]) t++;
      if (t < packet_tones[p] && e >= window_from[t]) begin
        target = held[t];
      end else begin
        roam = (roam + 3) % (words - 1);
        if (t < packet_tones[p] && roam == held[t]) roam = (roam + 1) % (words - 1);
        target = roam;
      end
      plan(e, target);
    end
    plan(finish - 1, words - 1);
    plan(finish, 0);
    return finish;
  endfunction

  task automatic run_hold_write();
    int base;
    int first;
    int finish;
    int halves [4] = '{0, 1, 1, 0};
    int held [4];
    cycle_limit = 3000;
    base = random_base();

    // half 0 written once, which also gives the grid
    send_config(8, 0, 0);
    first = send_packet(8, base);
    wait_started(first);
    void'(trail(first, 5, 1'b1));
    wait_settled();

    // both halves, the first packet of each after one of the same half or of the other
    for (int k = 0; k < 4; k++) begin
      send_config(8, pick(-20, 20), halves[k]);
      held[k] = send_packet(8, base + 8 * (k + 1));
    end
    wait_started(held[0]);
    finish = now + 1;
    for (int k = 0; k < 4; k++) begin
      wait_started(held[k]);
      finish = plan_holds(held[k], finish + 1, seed + 3 * k);
    end
    wait_settled();
  endtask

  task automatic run_half_change();
    int base;
    int prime [2];
    int a;
    int b;
    int c;
    int d;
    int x [7];
    int y [3];
    int shifts [6] = '{-3, -1, 0, 1, 2, -2};
    int step;
    int e;
    cycle_limit = 3500;
    base = random_base();

    // both halves written once
    send_config(4, 0, 0);
    prime[0] = send_packet(4, base);
    wait_started(prime[0]);
    void'(trail(prime[0], 5, 1'b1));
    wait_settled();
    send_config(4, 5, 1);
    prime[1] = send_packet(4, base + 4);
    wait_started(prime[1]);
    void'(trail(prime[1], 2, 1'b1));
    wait_settled();

    // address 0 held on the empty list while a packet of half 0 joins
    hold(0);
    send_config(3, -2, 0);
    a = send_packet(3, base + 8);
    wait_started(a);
    must_judge[word_edge(a, 0) - 2] = 1'b1;
    must_judge[word_edge(a, 0) + 1] = 1'b1;
    void'(trail(a, 12, 1'b1));
    wait_settled();

    // address 5 held on the empty list while a packet of half 1 joins and later writes it
    hold(5);
    send_config(4, 0, 1);
    b = send_packet(4, base + 11);
    wait_started(b);
    must_judge[word_edge(b, 0) - 2] = 1'b1;
    must_judge[word_edge(b, 0) + 1] = 1'b1;
    must_judge[word_edge(b, 5) - 2] = 1'b1;
    must_judge[word_edge(b, 5) + 1] = 1'b1;
    void'(read_all(b, last_edge(b) + 9));
    wait_settled();

    // the list steps at address 0 to a packet already listed, and 0 is held
    send_config(2, 1, 0);
    c = send_packet(2, base + 15);
    d = send_packet(2, base + 17);
    wait_started(d);
    for (int k = 0; k < 4; k++) plan(word_edge(c, k) + 2, k);
    e = word_edge(d, 0) + 4;
    plan(e, 0);
    must_judge[e - 1] = 1'b1;
    must_judge[e] = 1'b1;
    void'(read_all(d, e + 12));
    wait_settled();

    // the list steps at address 0 at each edge around the next packet's join, halves alternating
    send_config(1, 3, 0);
    for (int k = 0; k < 7; k++) x[k] = send_packet(1, base + 20 + k);
    wait_started(x[0]);
    hold(0);
    step = now + 1;
    for (int k = 0; k < 6; k++) begin
      wait_started(x[k + 1]);
      plan(word_edge(x[k], 1) + 1 > step + 1 ? word_edge(x[k], 1) + 1 : step + 1, 1);
      step = word_edge(x[k + 1], 0) + shifts[k];
      plan(step, 0);
      if (shifts[k] <= -2 || shifts[k] >= 1) must_judge[step] = 1'b1;
      must_judge[word_edge(x[k + 1], 0) + 1] = 1'b1;
    end
    plan(word_edge(x[6], 1) + 2, 1);
    plan(word_edge(x[6], 1) + 3, 0);
    wait_settled();

    // the same half again: address 0 held on the empty list while its word is rewritten
    for (int k = 0; k < 3; k++) begin
      send_config(1, 4 * k - 4, 1);
      y[k] = send_packet(1, base + 27 + k);
    end
    wait_started(y[2]);
    plan(word_edge(y[0], 0) + 2, 0);
    plan(word_edge(y[0], 1) + 2, 1);
    for (int k = 1; k < 3; k++) begin
      step = word_edge(y[k], 0) + (k == 1 ? -2 : 1);
      plan(step, 0);
      must_judge[step] = 1'b1;
      must_judge[word_edge(y[k], 0) + 1] = 1'b1;
      plan(word_edge(y[k], 1) + 3, 1);
    end
    plan(word_edge(y[2], 1) + 4, 0);
    wait_settled();
  endtask

  task automatic run_reset_hold();
    int base;
    int p [5];
    cycle_limit = 3000;
    base = random_base();

    send_config(4, 0, 0);
    p[0] = send_packet(4, base);
    wait_started(p[0]);
    void'(trail(p[0], 5, 1'b1));
    wait_settled();

    // address 5 of a listed packet of half 1 held through a reset of the minimum length
    hold(5);
    send_config(4, 2, 1);
    p[1] = send_packet(4, base + 4);
    wait_started(p[1]);
    must_judge[word_edge(p[1], 5) + 1] = 1'b1;
    run_to(last_edge(p[1]) + 20);
    reset_for(4);
    run_for(1);
    must_judge[release_edge() + 4] = 1'b1;
    run_for(30);

    // address 6 of half 0 rewritten, then the same word held through a reset
    hold(6);
    send_config(4, -3, 0);
    p[2] = send_packet(4, base + 8);
    wait_started(p[2]);
    must_judge[word_edge(p[2], 6) + 1] = 1'b1;
    run_to(word_edge(p[2], 6) + 12);
    reset_for(6);
    run_for(1);
    must_judge[release_edge() + 4] = 1'b1;
    run_for(30);

    // reset while a packet of half 1 is being written, its address 2 held
    hold(2);
    send_config(6, 1, 1);
    p[3] = send_packet(6, base + 12);
    wait_started(p[3]);
    must_judge[word_edge(p[3], 2) + 1] = 1'b1;
    run_to(word_edge(p[3], 6) - 1);
    reset_for(4);
    run_for(1);
    must_judge[release_edge() + 4] = 1'b1;
    run_for(20);

    // a long reset, then a packet that writes the held address
    hold(3);
    run_for(5);
    reset_for(11);
    run_for(1);
    must_judge[release_edge() + 4] = 1'b1;
    run_for(12);
    send_config(3, 0, 0);
    p[4] = send_packet(3, base + 18);
    wait_started(p[4]);
    must_judge[word_edge(p[4], 3) - 2] = 1'b1;
    must_judge[word_edge(p[4], 3) + 1] = 1'b1;
    void'(read_all(p[4], last_edge(p[4]) + 10));
    wait_settled();
  endtask

  task automatic run_bist_hold();
    int base;
    int p [4];
    cycle_limit = 3000;
    base = random_base();

    send_config(4, 0, 0);
    p[0] = send_packet(4, base);
    wait_started(p[0]);
    void'(trail(p[0], 5, 1'b1));
    wait_settled();

    // address 3 of a listed packet of half 1 held, then BIST writes word 3 of half 0 on port A
    hold(3);
    send_config(4, 6, 1);
    p[1] = send_packet(4, base + 4);
    wait_started(p[1]);
    must_judge[word_edge(p[1], 3) + 1] = 1'b1;
    wait_settled();
    run_for(10);
    enter_bist();
    for (int bank = 0; bank < 4; bank++) bist_write(4 + bank, 1'b0, 3, pattern(1, bank));
    for (int bank = 0; bank < 4; bank++) bist_read(4 + bank, 1'b1, 3);
    run_for(4);
    leave_bist();
    must_judge[session_end() + 5] = 1'b1;
    run_for(30);

    // a packet after BIST rewrites the held word
    send_config(4, 7, 0);
    p[2] = send_packet(4, base + 8);
    wait_started(p[2]);
    must_judge[word_edge(p[2], 3) - 2] = 1'b1;
    must_judge[word_edge(p[2], 3) + 1] = 1'b1;
    wait_settled();
    run_for(10);

    // the same applied word, rewritten in BIST on both ports
    enter_bist();
    for (int bank = 0; bank < 4; bank++)
      bist_do(4 + bank, bank % 2 == 1, 3, pattern(2, bank), '1, 1'b1, bank == 3);
    bist_read(6, 1'b1, 3);
    run_for(3);
    leave_bist();
    must_judge[session_end() + 5] = 1'b1;
    run_for(30);

    // a session that writes other words leaves the held one as the last session wrote it
    enter_bist();
    bist_write(5, 1'b0, 256 + 3, pattern(3, 1));
    bist_write(7, 1'b1, 4, pattern(3, 3));
    bist_write(2, 1'b0, 3, pattern(3, 4));
    bist_read(5, 1'b1, 3);
    leave_bist();
    must_judge[session_end() + 5] = 1'b1;
    run_for(30);

    // a listed packet of half 1 under the held address, then BIST and reads of half 0 again
    send_config(4, -5, 1);
    p[3] = send_packet(4, base + 12);
    wait_started(p[3]);
    must_judge[word_edge(p[3], 0) + 1] = 1'b1;
    must_judge[word_edge(p[3], 3) + 1] = 1'b1;
    wait_settled();
    run_for(8);
    enter_bist();
    for (int bank = 0; bank < 4; bank++) bist_write(4 + bank, bank == 2, 3, pattern(4, bank));
    leave_bist();
    must_judge[session_end() + 5] = 1'b1;
    run_for(30);
  endtask

  task automatic run_bist_switch();
    cycle_limit = 1500;
    run_for(10);

    // base words
    enter_bist();
    for (int k = 10; k < 16; k++) bist_write(2, 1'b0, k, pattern(20, k));
    for (int k = 20; k < 26; k++) bist_write(5, 1'b0, k, pattern(21, k));
    for (int k = 30; k < 36; k++) bist_write(7, 1'b1, k, pattern(22, k));
    bist_read(2, 1'b0, 15);
    run_for(2);

    // reads just before the exit return after it; requests at the exit edge and the two after it are
    // dropped
    bist_read(2, 1'b0, 10);
    bist_read(5, 1'b1, 21);
    bist_read(7, 1'b0, 32);
    bist_en = 1'b0;
    bist_drive(2, 1'b0, 11, pattern(30, 11), '1, 1'b1, 1'b0);
    tick();
    bist_drive(5, 1'b1, 20, '0, '0, 1'b0, 1'b1);
    tick();
    bist_drive(7, 1'b1, 33, pattern(30, 33), '1, 1'b1, 1'b1);
    tick();
    bist_quiet();
    run_for(12);

    // requests at the entry edge and the two after it are dropped, then each edge acts
    bist_en = 1'b1;
    bist_drive(2, 1'b0, 12, pattern(31, 12), '1, 1'b1, 1'b0);
    tick();
    bist_drive(5, 1'b0, 22, '0, '0, 1'b0, 1'b1);
    tick();
    bist_drive(5, 1'b0, 23, pattern(31, 23), '1, 1'b1, 1'b1);
    tick();
    bist_read(2, 1'b0, 11);
    bist_read(2, 1'b0, 12);
    bist_read(5, 1'b1, 23);
    bist_read(7, 1'b0, 33);
    bist_write(2, 1'b0, 13, pattern(32, 13));
    bist_read(2, 1'b0, 13);
    run_for(3);
    bist_read(5, 1'b0, 20);
    run_for(3);
    bist_read(7, 1'b1, 31);
    bist_do(5, 1'b1, 24, pattern(32, 24), '1, 1'b1, 1'b1);
    bist_en = 1'b0;
    bist_drive(2, 1'b0, 14, '0, '0, 1'b0, 1'b1);
    tick();
    bist_drive(2, 1'b0, 14, pattern(33, 14), '1, 1'b1, 1'b0);
    tick();
    bist_drive(7, 1'b1, 34, '0, '0, 1'b0, 1'b1);
    tick();
    bist_quiet();
    run_for(12);

    // the first request that acts is a read
    bist_en = 1'b1;
    bist_drive(7, 1'b0, 35, '0, '0, 1'b0, 1'b1);
    tick();
    bist_drive(2, 1'b0, 15, pattern(34, 15), '1, 1'b1, 1'b0);
    tick();
    bist_drive(5, 1'b1, 25, '0, '0, 1'b0, 1'b1);
    tick();
    bist_read(2, 1'b0, 14);
    bist_read(2, 1'b0, 15);
    bist_read(5, 1'b0, 24);
    bist_read(7, 1'b1, 34);
    bist_read(5, 1'b1, 25);
    run_for(5);
    bist_read(4, 1'b1, 9);
    bist_write(4, 1'b0, 9, pattern(35, 9));
    bist_read(4, 1'b1, 9);
    leave_bist();
    run_for(12);
  endtask

  task automatic run_bist_first();
    cycle_limit = 1200;
    run_for(8);

    // base words, so that a lost first write reads back as the old word
    enter_bist();
    bist_write(1, 1'b0, 40, pattern(40, 1));
    bist_write(3, 1'b0, 41, pattern(40, 3));
    bist_write(5, 1'b0, 42, pattern(40, 5));
    bist_write(6, 1'b1, 43, pattern(40, 6));
    bist_write(0, 1'b0, 44, pattern(40, 0));
    leave_bist();
    run_for(8);

    // input bank
    enter_bist();
    bist_write(1, 1'b0, 40, pattern(41, 1));
    bist_read(1, 1'b0, 40);
    bist_read(3, 1'b0, 41);
    run_for(2);
    leave_bist();
    run_for(8);

    // output bank 1, port A written first, read on port B and port A
    enter_bist();
    bist_write(5, 1'b0, 42, pattern(42, 5));
    bist_read(5, 1'b1, 42);
    bist_read(5, 1'b0, 42);
    run_for(2);
    leave_bist();
    run_for(8);

    // output bank 2, port B written first, read on port A and port B
    enter_bist();
    bist_write(6, 1'b1, 43, pattern(43, 6));
    bist_read(6, 1'b0, 43);
    bist_read(6, 1'b1, 43);
    run_for(2);
    leave_bist();
    run_for(8);

    // a masked first write, and a first write that reads back at once
    enter_bist();
    bist_do(0, 1'b0, 44, pattern(44, 0), 64'h00ff_ff00_f0f0_0ff0, 1'b1, 1'b0);
    bist_read(0, 1'b0, 44);
    run_for(2);
    leave_bist();
    run_for(8);
    enter_bist();
    bist_do(4, 1'b1, 45, pattern(45, 4), '1, 1'b1, 1'b1);
    bist_read(4, 1'b0, 45);
    run_for(2);
    leave_bist();
    run_for(8);

    // a first request that reads
    enter_bist();
    bist_read(6, 1'b1, 43);
    bist_read(1, 1'b0, 40);
    bist_read(5, 1'b0, 42);
    run_for(2);
    leave_bist();
    run_for(8);
  endtask

  task automatic run_bist_portb();
    int base;
    int p [2];
    int a [3];
    cycle_limit = 2500;
    base = random_base();

    // functional reads first, so that the read registers of port B hold equalizer words
    send_config(2, 0, 0);
    p[0] = send_packet(2, base);
    wait_started(p[0]);
    void'(trail(p[0], 5, 1'b1));
    wait_settled();

    enter_bist();
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 3; k++) a[k] = 100 * k + 7 * bank + pick(0, 6);
      bist_write(4 + bank, 1'b1, a[0], pattern(50 + bank, a[0]));
      bist_read(4 + bank, 1'b1, a[0]);
      run_for(3);
      bist_write(4 + bank, 1'b0, a[1], pattern(50 + bank, a[1]));
      bist_read(4 + bank, 1'b1, a[1]);
      bist_read(4 + bank, 1'b0, a[1]);
      bist_write(4 + bank, 1'b1, a[2], pattern(50 + bank, a[2]));
      bist_do(4 + bank, 1'b1, a[2], pattern(60 + bank, a[2]), pattern(70 + bank, a[2]), 1'b1, 1'b0);
      run_for(2);
      bist_read(4 + bank, 1'b1, a[2]);
      bist_do((bank + 1) % 4, 1'b0, a[0] % 256, '0, '0, 1'b0, 1'b0);
      bist_write(4 + (bank + 2) % 4, 1'b1, a[1], pattern(80 + bank, a[1]));
      run_for(2);
      bist_read(4 + bank, 1'b1, a[0]);
      bist_read(4 + bank, 1'b1, a[1]);
      bist_read(4 + bank, 1'b1, a[2]);
      bist_read(4 + bank, 1'b0, a[0]);
      run_for(4);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 2; k++) a[k] = 90 * k + 11 * bank + pick(0, 9);
      bist_write(bank, 1'b0, a[0], pattern(90 + bank, a[0]));
      bist_read(bank, 1'b0, a[0]);
      run_for(2);
      bist_write(bank, 1'b1, a[1], pattern(90 + bank, a[1]));
      bist_do(bank, 1'b0, a[1], pattern(95 + bank, a[1]), pattern(99 + bank, a[1]), 1'b1, 1'b0);
      bist_read(bank, 1'b0, a[1]);
      bist_read(bank, 1'b0, a[0]);
      bist_read(bank, 1'b0, a[1]);
      run_for(3);
    end
    bist_read(7, 1'b1, a[0]);
    leave_bist();
    run_for(12);

    // equalizer reads in every cycle after BIST leave bist_dout as the last BIST read left it
    send_config(4, 0, 0);
    p[1] = send_packet(4, base + 2);
    wait_started(p[1]);
    sweep_list.push_back(p[1]);
    sweeping = 1'b1;
    wait_settled();
    run_for(40);
  endtask

  // The samples from two edges before each join to one edge after it are judged. Kind 0 joins an empty
  // list, kind 1 steps the list at the first address 0 of the pattern, kind 2 joins behind an unfinished
  // packet.
  int join_kind [8] = '{0, 1, 0, 1, 2, 1, 0, 1};
  int join_around [32] = '{3, 2, 3, 2,  0, 0, 0, 0,  0, 0, 0, 0,  3, 0, 0, 0,
                           2, 3, 2, 3,  2, 3, 0, 0,  2, 0, 0, 3,  3, 2, 3, 0};

  task automatic run_join_edge();
    int base;
    int prime [2];
    int x [8];
    int joined;
    int cursor;
    cycle_limit = 2000;
    base = random_base();

    // both halves written, the list left empty at half 1
    send_config(2, 0, 0);
    prime[0] = send_packet(2, base);
    wait_started(prime[0]);
    void'(trail(prime[0], 5, 1'b1));
    wait_settled();
    send_config(2, 5, 1);
    prime[1] = send_packet(2, base + 2);
    wait_started(prime[1]);
    void'(trail(prime[1], 3, 1'b1));
    wait_settled();

    // one-tone packets, halves alternating from half 0
    send_config(1, 2, 0);
    for (int k = 0; k < 8; k++) x[k] = send_packet(1, base + 4 + k);
    for (int k = 0; k < 8; k++) begin
      wait_started(x[k]);
      if (k == 0) cursor = now + 2;
      joined = word_edge(x[k], 0);

      // the packet before: its first word, then its last word unless it stays unfinished, then a step
      // to an empty list
      if (k > 0) begin
        plan(cursor, 0);
        cursor++;
        if (join_kind[k] != 2) begin
          plan(cursor, 1);
          cursor++;
        end
        if (join_kind[k] == 0) begin
          plan(cursor, 0);
          cursor++;
        end
      end
      for (int e = cursor; e < joined - 2; e++) plan(e, 2 + e % 2);

      for (int d = 0; d < 4; d++) begin
        plan(joined - 2 + d, join_around[4 * k + d]);
        must_judge[joined - 2 + d] = 1'b1;
      end
      cursor = joined + 2;
      if (join_kind[k] == 2) begin
        plan(cursor, 1);
        plan(cursor + 1, 0);
        cursor += 2;
      end
    end
    plan(cursor, 0);
    plan(cursor + 1, 1);
    plan(cursor + 2, 0);
    wait_settled();
  endtask

  task automatic run_reset_edge();
    int base;
    int p [3];
    int low;
    cycle_limit = 2000;
    base = random_base();

    // half 0 written, then a packet of half 1 read to its end and left listed
    send_config(4, 0, 0);
    p[0] = send_packet(4, base);
    wait_started(p[0]);
    void'(trail(p[0], 5, 1'b1));
    wait_settled();
    send_config(4, 3, 1);
    p[1] = send_packet(4, base + 4);
    wait_started(p[1]);
    void'(trail(p[1], 4, 1'b0));
    wait_settled();

    // a new address at every edge through a reset of the minimum length
    low = now + 10;
    roam(now + 2, low + 4 + 12, 8);
    reset_between(low, low + 4);
    run_for(20);

    // one word held through a reset of five cycles, a packet of half 1 listed before it
    send_config(4, -2, 1);
    p[2] = send_packet(4, base + 8);
    wait_started(p[2]);
    void'(trail(p[2], 5, 1'b0));
    wait_settled();
    hold(6);
    low = now + 8;
    reset_between(low, low + 5);
    run_for(20);

    // a new address at every edge through a long reset, half 0 on both sides
    low = now + 10;
    roam(now + 2, low + 9 + 12, 8);
    reset_between(low, low + 9);
    run_for(20);
  endtask

  task automatic run_bist_edge();
    int base;
    int p [3];
    int on;
    cycle_limit = 2000;
    base = random_base();

    send_config(4, 0, 0);
    p[0] = send_packet(4, base);
    wait_started(p[0]);
    void'(trail(p[0], 5, 1'b1));
    wait_settled();
    send_config(4, 3, 1);
    p[1] = send_packet(4, base + 4);
    wait_started(p[1]);
    void'(trail(p[1], 4, 1'b0));
    wait_settled();

    // a new address at every edge through the shortest session, of three edges
    on = now + 10;
    roam(now + 2, on + 4 + 14, 8);
    must_judge[on - 5] = 1'b1;
    must_judge[on - 4] = 1'b1;
    run_to(on - 1);
    enter_bist();
    run_for(0);
    leave_bist();
    must_judge[session_end() + 2] = 1'b1;
    must_judge[session_end() + 3] = 1'b1;
    run_for(20);

    // one word held through a session that rewrites it and reads half 1 on port B
    send_config(4, -4, 1);
    p[2] = send_packet(4, base + 8);
    wait_started(p[2]);
    void'(trail(p[2], 5, 1'b0));
    wait_settled();
    hold(3);
    on = now + 8;
    must_judge[on - 5] = 1'b1;
    must_judge[on - 4] = 1'b1;
    run_to(on - 1);
    enter_bist();
    for (int bank = 0; bank < 4; bank++) bist_write(4 + bank, 1'b0, 3, pattern(6, bank));
    for (int bank = 0; bank < 4; bank++) bist_read(4 + bank, 1'b1, 256 + 3);
    leave_bist();
    must_judge[session_end() + 2] = 1'b1;
    must_judge[session_end() + 3] = 1'b1;
    run_for(20);

    // a new address at every edge through a longer session, half 0 on both sides
    on = now + 10;
    roam(now + 2, on + 40, 8);
    must_judge[on - 5] = 1'b1;
    must_judge[on - 4] = 1'b1;
    run_to(on - 1);
    enter_bist();
    for (int bank = 0; bank < 4; bank++) bist_read(4 + bank, 1'b1, 5);
    run_for(12);
    leave_bist();
    must_judge[session_end() + 2] = 1'b1;
    must_judge[session_end() + 3] = 1'b1;
    run_for(30);
  endtask

  // A two-tone packet of half 0 is cut by the functional reset at the edge offset cycles after the
  // cycle of its second tone's first word, and every word of it is read back afterwards.
  int flight_offsets [6] = '{-1, 0, 1, 2, 3, 4};

  function automatic int flight_packet(int k, int base);
    int p;
    send_config(2, k - 3, 0);
    p = send_packet(2, base + 2 * k + 2);
    return p;
  endfunction

  task automatic run_reset_flight();
    int base;
    int p;
    int low;
    int high;
    cycle_limit = 3000;
    base = random_base();

    send_config(2, 0, 0);
    p = send_packet(2, base);
    wait_started(p);
    void'(trail(p, 5, 1'b1));
    wait_settled();

    for (int k = 0; k < 6; k++) begin
      p = flight_packet(k, base);
      while (packet_loaded[p] < 0) tick();
      expect_change(p);
      wait_started(p);
      low = word_edge(p, 2) + flight_offsets[k] - 3;
      high = low + 4;
      run_to(low - 1);
      reset_for(high - low);
      for (int w = 0; w < 4; w++) begin
        plan(high + 3 + w, w);
        must_judge[high + 3 + w] = 1'b1;
      end
      run_to(high + 12);
    end
  endtask

  task automatic run_bist_flight();
    int base;
    int p;
    int on;
    cycle_limit = 3000;
    base = random_base();

    send_config(2, 0, 0);
    p = send_packet(2, base);
    wait_started(p);
    void'(trail(p, 5, 1'b1));
    wait_settled();

    // the session reads every word on both ports, then the equalizer reads it after the exit
    dout_strict = 1'b1;
    for (int k = 0; k < 6; k++) begin
      p = flight_packet(k, base);
      while (packet_loaded[p] < 0) tick();
      expect_change(p);
      wait_started(p);
      on = word_edge(p, 2) + flight_offsets[k] - 1;
      run_to(on - 1);
      enter_bist();
      for (int w = 0; w < 4; w++)
        for (int bank = 0; bank < 4; bank++) bist_read(4 + bank, (w + bank) % 2 == 1, w);
      run_for(3);
      leave_bist();
      for (int w = 0; w < 4; w++) begin
        plan(session_end() + 2 + w, w);
        must_judge[session_end() + 2 + w] = 1'b1;
      end
      run_for(12);
    end
  endtask

  // BIST words used across a reset: the first eight are written from edge b + 4 and read back, the last
  // six are written while the reset clears the bus and must keep their earlier contents
  int target_select [14] = '{0, 5, 2, 7, 4, 1, 6, 3,  1, 4, 6, 3, 7, 0};
  int target_port [14] = '{0, 0, 0, 1, 1, 0, 0, 0,  0, 0, 1, 0, 0, 0};
  int target_address [14] = '{21, 296, 33, 297, 298, 34, 299, 35,  50, 306, 307, 51, 308, 52};

  function automatic logic [63:0] target_word(int k, int round);
    return pattern(110 + round, 512 * target_select[k] + target_address[k]);
  endfunction

  task automatic target_write(int k, int round);
    bist_write(target_select[k], target_port[k], target_address[k], target_word(k, round));
  endtask

  task automatic target_read(int k);
    bist_read(target_select[k], target_port[k], target_address[k]);
  endtask

  task automatic run_bist_reset();
    int p;
    int low;
    int high;
    cycle_limit = 4500;
    run_for(10);

    // a session, a data packet offered from its start, and the words read back later
    enter_bist();
    keep_offer = 1'b1;
    p = send_packet(114, random_base());
    dout_strict = 1'b1;
    for (int k = 0; k < 14; k++) target_write(k, 0);
    run_for(6);

    // a reset of the minimum length with bist_en high, bist_men low at edges a and a + 1, then a write at
    // every edge from a + 2 to b + 3
    low = now + 1;
    high = low + 4;
    rst_n = 1'b0;
    run_for(2);
    for (int k = 8; k < 14; k++) begin
      if (now + 1 == high) rst_n = 1'b1;
      target_write(k, 1);
    end

    // a request at every edge from b + 4, the first a write that reads at once
    bist_do(target_select[0], target_port[0], target_address[0], target_word(0, 2), '1, 1'b1, 1'b1);
    for (int k = 1; k < 8; k++) target_write(k, 2);
    for (int k = 0; k < 14; k++) target_read(k);
    run_for(12);
    leave_bist();
    keep_offer = 1'b0;

    // the packet offered all along runs once the session ends
    wait_started(p);
    void'(trail(p, 5, 1'b1));
    wait_settled();
  endtask

  task automatic run_bist_reset_change();
    int p [2];
    int low;
    int high;
    cycle_limit = 4500;
    run_for(8);

    enter_bist();
    dout_strict = 1'b1;
    for (int k = 0; k < 4; k++) target_write(k, 0);
    leave_bist();
    run_for(8);

    // bist_en low through a reset and first sampled high at edge b + 3, a configuration and a packet
    // offered from edge a + 3
    low = now + 4;
    high = low + 4;
    run_to(low - 1);
    rst_n = 1'b0;
    run_to(low + 1);
    keep_offer = 1'b1;
    send_config(4, 3, 1);
    p[0] = send_packet(4, random_base());
    run_to(high - 1);
    rst_n = 1'b1;
    run_to(high + 2);
    bist_en = 1'b1;
    for (int k = 0; k < 3; k++) target_write(k, 1);
    bist_do(target_select[3], target_port[3], target_address[3], target_word(3, 2), '1, 1'b1, 1'b1);
    for (int k = 0; k < 4; k++) target_read(k);
    run_for(3);
    leave_bist();
    keep_offer = 1'b0;
    wait_started(p[0]);
    void'(trail(p[0], 5, 1'b1));
    wait_settled();

    // bist_en high before a reset and first sampled low at edge b + 1, so the functional logic starts at
    // edge b + 3 and the offered packet's first beat is taken at b + 5, or at b + 6 after a reserved cycle
    enter_bist();
    keep_offer = 1'b1;
    p[1] = send_packet(114, random_base());
    run_for(8);
    high = now + 5;
    reset_for(4);
    run_to(high);
    bist_en = 1'b0;
    run_to(high + 6);
    keep_offer = 1'b0;
    if (packet_first[p[1]] != high + 5 && packet_first[p[1]] != high + 6)
      miss($sformatf("the first beat of packet %0d was taken at edge %0d, expected %0d or %0d", p[1],
                     packet_first[p[1]], high + 5, high + 6));
    wait_started(p[1]);
    void'(trail(p[1], 5, 1'b1));
    wait_settled();
  endtask

  task automatic run_idle();
    int p;
    int from;
    cycle_limit = 4000;
    send_config(4, 2, 0);
    p = send_packet(4, random_base());
    wait_started(p);
    from = trail(p, 5, 1'b1) + 5;
    busy_low_from = packet_start[p] + 3 * II + LATENCY + 2 + II + 2;
    busy_low_to = FAR;
    if (from < busy_low_from) from = busy_low_from;
    run_to(from);
    for (int k = 0; k < 3000; k += 500) must_judge[from + k] = 1'b1;
    run_for(3000);
    $display("FIGURE idle_from_ns %0d", edge_ns(from));
    $display("FIGURE idle_to_ns %0d", edge_ns(now));
    $display("FIGURE idle_cycles %0d", now - from);
  endtask

  task automatic run_every_cycle();
    int base;
    int p [4];
    int from;
    int to;
    int repeats;
    logic [7:0] previous;
    cycle_limit = 11000;
    base = random_base();
    send_config(114, 0, 0);
    for (int k = 0; k < 4; k++) begin
      p[k] = send_packet(114, base + 114 * k);
      sweep_list.push_back(p[k]);
    end
    sweeping = 1'b1;
    wait_started(p[1]);
    from = word_edge(p[1], 0);
    to = from + 2 * 114 * II;
    busy_high_from = from;
    busy_high_to = to;
    for (int k = from; k <= to; k += 97) must_judge[k] = 1'b1;
    run_to(from);
    repeats = 0;
    previous = eq_addr;
    while (now < to) begin
      tick();
      if (eq_addr == previous) repeats++;
      previous = eq_addr;
    end
    if (packet_start[p[3]] < 0 || word_edge(p[3], 0) != to)
      miss("bench: the packets of the steady stretch did not follow back to back");
    if (repeats > 0) miss($sformatf("bench: the address repeated %0d times in the steady stretch", repeats));
    wait_settled();
    run_for(30);
    $display("FIGURE every_from_ns %0d", edge_ns(from));
    $display("FIGURE every_to_ns %0d", edge_ns(to));
    $display("FIGURE every_cycles %0d", to - from);
  endtask

  // Two back-to-back 114-tone packets, measured as the locked bench measures its workload: the longest
  // interval between consecutive status_tone_done pulses and between consecutive status_packet_done pulses.
  task automatic run_throughput();
    int p [2];
    bit trailed [2];
    int tone_edge;
    int packet_edge;
    int longest_tone;
    int longest_packet;
    int tones;
    int packets;
    cycle_limit = 6000;
    send_config(114, 0, 0);
    for (int k = 0; k < 2; k++) begin
      p[k] = send_packet(114, random_base() + 114 * k);
      trailed[k] = 1'b0;
    end

    tone_edge = -1;
    packet_edge = -1;
    longest_tone = 0;
    longest_packet = 0;
    tones = 0;
    packets = 0;
    while (!settled()) begin
      tick();
      for (int k = 0; k < 2; k++) begin
        if (!trailed[k] && packet_start[p[k]] >= 0) begin
          void'(trail(p[k], 5, 1'b1));
          trailed[k] = 1'b1;
        end
      end
      if (status_tone_done === 1'b1) begin
        if (tone_edge >= 0 && now - tone_edge > longest_tone) longest_tone = now - tone_edge;
        tone_edge = now;
        tones++;
      end
      if (status_packet_done === 1'b1) begin
        if (packet_edge >= 0 && now - packet_edge > longest_packet) longest_packet = now - packet_edge;
        packet_edge = now;
        packets++;
      end
    end

    $display("FIGURE tone_cycles %0d", longest_tone);
    $display("FIGURE packet_cycles %0d", longest_packet);
    $display("FIGURE multipliers %0d", minv_schedule_pkg::MULTIPLIERS);
    if (tones != 228 || packets != 2)
      miss($sformatf("%0d status_tone_done and %0d status_packet_done pulses for two 114-tone packets", tones,
                     packets));
    if (longest_tone != II) miss($sformatf("tone interval %0d cycles, expected %0d", longest_tone, II));
    if (longest_packet != 114 * II)
      miss($sformatf("packet interval %0d cycles, expected %0d", longest_packet, 114 * II));
  endtask

  initial begin
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    eq_addr = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_port = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    {bist_men, bist_wen, bist_ren} = 3'b000;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    for (int a = 0; a < 512; a++) begin
      word_now[a] = '0;
      word_now_known[a] = '0;
      word_before[a] = '0;
      word_before_known[a] = '0;
      word_written[a] = -FAR;
    end
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < 256; a++) begin
        input_word[s][a] = '0;
        input_known[s][a] = '0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      return_edge[k] = -1;
      return_value[k] = '0;
      return_known[k] = '0;
    end
    for (int k = 0; k < 64; k++) sampled_address[k] = '0;
    for (int p = 0; p < PACKETS; p++) begin
      packet_start[p] = -1;
      packet_lost[p] = 1'b0;
      packet_first[p] = -1;
    end

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    draw_state = draw_state ^ (32'(seed) * 32'h2545_f491);
    $display("test %0s seed %0d: period %0.3f ns, II %0d, LATENCY %0d", test, seed, period_ns, II, LATENCY);
    read_tones("tests/cases/tones_random.hex");
    random_total = tone_total;
    read_tones("tests/cases/tones_edge.hex");
    if (errors > 0) finish_run();

    run_for(6);
    rst_n = 1'b1;
    run_for(6);

    case (test)
      "hold_write": run_hold_write();
      "half_change": run_half_change();
      "reset_hold": run_reset_hold();
      "bist_hold": run_bist_hold();
      "bist_switch": run_bist_switch();
      "bist_first": run_bist_first();
      "bist_portb": run_bist_portb();
      "join_edge": run_join_edge();
      "reset_edge": run_reset_edge();
      "bist_edge": run_bist_edge();
      "reset_flight": run_reset_flight();
      "bist_flight": run_bist_flight();
      "bist_reset": run_bist_reset();
      "bist_reset_change": run_bist_reset_change();
      "idle": run_idle();
      "every_cycle": run_every_cycle();
      "throughput": run_throughput();
      default: miss($sformatf("unknown test %0s", test));
    endcase
    run_for(6);
    finish_run();
  end

endmodule
