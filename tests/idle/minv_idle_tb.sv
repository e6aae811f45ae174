`timescale 1ns / 1ps

module minv_idle_tb;

  localparam int II = minv_schedule_pkg::INTERVAL;
  localparam int LATENCY = minv_schedule_pkg::LATENCY;
  localparam int STAGES = (LATENCY + 1) / II + 1;
  localparam int FAR = 1 << 28;
  localparam int LINES = 1024;
  localparam int PACKETS = 256;
  localparam int BEATS = 2048;
  localparam int EVENTS = 16;
  localparam int REPORTED = 25;
  localparam int CHAIN = 6;

  // the equalizer reads each word this many cycles after its write, late enough for a packet whose grid
  // is learned from its first status strobe
  int read_lag = 5;

  // The phase of an edge counts from the edge that begins a read cycle. s_axis_tready is low at the edge
  // before it, in the cycle that the tone read reserves, so no beat goes in there.
  localparam int RESERVED = II - 1;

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
  string test = "wake";
  int seed = 1;
  real period_ns = 8.333;
  int now = 0;
  int cycle_limit = 4000;
  int errors = 0;
  string first_error = "";
  int unsigned draw_state = 32'h6c07_8965;
  int unsigned noise_state = 32'h2f6b_9d13;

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

  // tone vectors: the model's random tones, then the tones whose shift and e1 change at every tone
  logic [511:0] tone_line [LINES];
  logic [511:0] file_buffer [LINES];
  int tone_total = 0;
  int random_total = 0;
  int changing_base = 0;
  int changing_total = 0;
  int changing_next = 0;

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

  function automatic bit saturates(int index, int bias);
    int exponent;
    exponent = int'($signed(tone_line[index][15:6])) + bias;
    return !tone_line[index][0] && (exponent > 127 || exponent < -128);
  endfunction

  // the shift that scales a tone's largest value to 16 bits, as the input normalizer finds it
  function automatic int input_shift(int index);
    logic [15:0] value;
    logic [14:0] spread;
    int length;
    spread = '0;
    for (int i = 0; i < 16; i++) begin
      value = tone_line[index][256 + 16*i +: 16];
      spread = spread | (value[14:0] ^ {15{value[15]}});
    end
    length = 0;
    for (int i = 0; i < 15; i++) if (spread[i]) length = i + 1;
    return 15 - length;
  endfunction

  // packets; a packet's tones are consecutive lines from its base
  int packet_total = 0;
  int packet_tones [PACKETS];
  int packet_base [PACKETS];
  int packet_bias [PACKETS];
  int packet_half [PACKETS];
  int packet_beats [PACKETS];
  int packet_loaded [PACKETS];
  int packet_start [PACKETS];
  bit packet_lost [PACKETS];

  function automatic int word_edge(int p, int word);
    return packet_start[p] + (word / 2) * II + LATENCY - 1 + word % 2;
  endfunction

  function automatic int last_read(int p);
    return packet_start[p] + (packet_tones[p] - 1) * II;
  endfunction

  // stream beats, offered in order, each from its own edge on
  logic [127:0] beat_data [BEATS];
  bit beat_last [BEATS];
  bit beat_user [BEATS];
  int beat_packet [BEATS];
  int beat_from [BEATS];
  int beat_head = 0;
  int beat_tail = 0;
  bit ready_before = 1'b0;

  function automatic void queue_beat(logic [127:0] data, bit last, bit user, int p, int from);
    if (beat_tail - beat_head >= BEATS) begin
      miss("bench: beat queue full");
      return;
    end
    beat_data[beat_tail % BEATS] = data;
    beat_last[beat_tail % BEATS] = last;
    beat_user[beat_tail % BEATS] = user;
    beat_packet[beat_tail % BEATS] = p;
    beat_from[beat_tail % BEATS] = from;
    beat_tail++;
  endfunction

  function automatic void send_config(int tones, int bias, int half);
    logic [127:0] data;
    data = '0;
    data[7:0] = 8'(tones);
    data[15:8] = 8'(bias);
    data[16] = half[0];
    queue_beat(data, 1'b1, 1'b1, -1, 0);
  endfunction

  // a data packet; its last beat is offered from edge last_from on, the others at once
  function automatic int send_packet_at(int tones, int base, int last_from);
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
    for (int t = 0; t < tones; t++) begin
      line = tone_line[base + t];
      queue_beat(line[383:256], 1'b0, 1'b0, p, 0);
      queue_beat(line[511:384], t == tones - 1, 1'b0, p, t == tones - 1 ? last_from : 0);
    end
    return p;
  endfunction

  function automatic int send_packet(int tones, int base);
    return send_packet_at(tones, base, 0);
  endfunction

  function automatic int random_base(int tones);
    return pick(0, random_total - tones);
  endfunction

  // the next tones of the changing set, each of which differs from the tone sent before it
  function automatic int send_changing_at(int tones, int last_from);
    int base;
    if (changing_next + tones > changing_total) begin
      miss("bench: the changing tones are used up");
      return send_packet_at(tones, 0, last_from);
    end
    base = changing_base + changing_next;
    changing_next += tones;
    return send_packet_at(tones, base, last_from);
  endfunction

  // stream input model
  int config_tones = 114;
  int config_bias = 0;
  int config_half = 0;
  int loading = -1;

  // tone grid, learned again after each reset and BIST session from the first status strobe
  bit grid_known = 1'b0;
  int grid_edge = 0;
  int last_started = -1;
  int waiting [$];

  // expected status_tone_done pulses and eq_rdata words, in time order
  int pulse_edge [$];
  int pulse_packet [$];
  int pulse_tone [$];
  int address_plan [int];
  int check_packet [int];
  int check_tone [int];
  int check_word [int];
  int words_judged = 0;
  int tones_seen = 0;

  int previous_line = -1;
  bit check_changing = 1'b0;
  bit revisit_zero = 1'b0;

  function automatic void plan(int e, int address);
    if (e <= now + 1) miss($sformatf("bench: address for edge %0d planned at edge %0d", e, now));
    if (address_plan.exists(e)) miss($sformatf("bench: two addresses planned for edge %0d", e));
    address_plan[e] = address;
  endfunction

  function automatic void expect_word(int e, int p, int t, int word);
    check_packet[e] = p;
    check_tone[e] = t;
    check_word[e] = word;
  endfunction

  // Every word read_lag cycles after its write, then address 0, which moves the read port to the next
  // packet. With revisit_zero, address 0 is read again after every tone but the last, which leaves the
  // packet listed, since its last word has not been addressed.
  function automatic void plan_reads(int p);
    int e;
    for (int k = 0; k < 2 * packet_tones[p]; k++) begin
      e = word_edge(p, k) + read_lag;
      plan(e, k);
      expect_word(e + 4, p, k / 2, k % 2);
      if (revisit_zero && k % 2 == 1 && k < 2 * packet_tones[p] - 1) begin
        plan(e + 1, 0);
        expect_word(e + 5, p, 0, 0);
      end
    end
    plan(word_edge(p, 2 * packet_tones[p] - 1) + read_lag + 1, 0);
  endfunction

  function automatic int first_read(int p);
    int start;
    start = packet_loaded[p] + 3;
    start = start + wrap(grid_edge - start, II);
    if (last_started >= 0 && packet_start[last_started] + packet_tones[last_started] * II > start)
      start = packet_start[last_started] + packet_tones[last_started] * II;
    return start;
  endfunction

  function automatic void set_start(int p, int start);
    packet_start[p] = start;
    last_started = p;
    for (int t = 0; t < packet_tones[p]; t++) begin
      pulse_edge.push_back(start + t * II + LATENCY + 2);
      pulse_packet.push_back(p);
      pulse_tone.push_back(t);
      if (check_changing) begin
        if (previous_line >= 0 && input_shift(packet_base[p] + t) == input_shift(previous_line))
          miss($sformatf("bench: packet %0d tone %0d has the input shift of the tone before it", p, t));
        if (saturates(packet_base[p] + t, packet_bias[p]))
          miss($sformatf("bench: packet %0d tone %0d saturates its exponent, which hides a wrong shift", p, t));
        previous_line = packet_base[p] + t;
      end
    end
    plan_reads(p);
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
      packet_bias[p] = config_bias;
      packet_half[p] = config_half;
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

  // resets and BIST sessions as sampled
  int reset_low [EVENTS];
  int reset_high [EVENTS];
  int reset_count = 0;
  bit reset_sampled = 1'b0;
  int bist_on [EVENTS];
  int bist_off [EVENTS];
  int bist_count = 0;
  bit bist_sampled = 1'b0;
  int first_accept = -1;
  int first_ready = -1;

  function automatic bit reset_zero(int c);
    for (int k = 0; k < reset_count; k++) if (c >= reset_low[k] + 3 && c <= reset_high[k] + 3) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ready_low(int c);
    for (int k = 0; k < reset_count; k++) if (c >= reset_low[k] + 2 && c <= reset_high[k] + 3) return 1'b1;
    for (int k = 0; k < bist_count; k++) if (c >= bist_on[k] + 3 && c <= bist_off[k]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit accept_forbidden(int e);
    for (int k = 0; k < reset_count; k++) if (e >= reset_low[k] + 3 && e <= reset_high[k] + 4) return 1'b1;
    for (int k = 0; k < bist_count; k++) if (e >= bist_on[k] + 4 && e <= bist_off[k]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_has_acted(int c);
    return reset_count > 0 && c >= reset_low[0] + 3;
  endfunction

  // Tones in flight and the packet loading are lost from edge from on. The bench applies a reset or BIST
  // only with every beat taken, and judges no word of a lost packet.
  function automatic void cut(int from);
    int k;
    int dropped [$];
    k = 0;
    while (k < pulse_edge.size()) begin
      if (pulse_edge[k] >= from) begin
        packet_lost[pulse_packet[k]] = 1'b1;
        pulse_edge.delete(k);
        pulse_packet.delete(k);
        pulse_tone.delete(k);
      end else begin
        k++;
      end
    end
    foreach (address_plan[e]) if (e >= from) dropped.push_back(e);
    while (dropped.size() > 0) address_plan.delete(dropped.pop_front());
    foreach (check_packet[e]) if (e >= from) dropped.push_back(e);
    while (dropped.size() > 0) begin
      check_packet.delete(dropped[0]);
      check_tone.delete(dropped[0]);
      check_word.delete(dropped.pop_front());
    end
    for (int p = 0; p < packet_total; p++) if (packet_start[p] < 0) packet_lost[p] = 1'b1;
    waiting.delete();
    if (beat_head != beat_tail) miss("bench: beats still queued at a reset or BIST entry");
    beat_head = beat_tail;
    loading = -1;
    config_tones = 114;
    config_bias = 0;
    config_half = 0;
    grid_known = 1'b0;
    last_started = -1;
  endfunction

  // status
  function automatic void consume_pulse();
    int p;
    int t;
    bit singular;
    p = pulse_packet[0];
    t = pulse_tone[0];
    void'(pulse_edge.pop_front());
    void'(pulse_packet.pop_front());
    void'(pulse_tone.pop_front());
    singular = tone_line[packet_base[p] + t][0];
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
    grid_edge = start;
    set_start(p, start);
    while (waiting.size() > 0) begin
      p = waiting.pop_front();
      set_start(p, first_read(p));
    end
  endfunction

  function automatic void check_status(int c);
    if (!reset_has_acted(c) || reset_zero(c)) return;
    if (status_error !== 1'b0) miss($sformatf("status_error is %b", status_error));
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
      miss($sformatf("no status_tone_done for packet %0d tone %0d", pulse_packet[0], pulse_tone[0]));
      packet_lost[pulse_packet[0]] = 1'b1;
      void'(pulse_edge.pop_front());
      void'(pulse_packet.pop_front());
      void'(pulse_tone.pop_front());
    end
    if (waiting.size() > 0 && c > packet_loaded[waiting[0]] + 2 + II + LATENCY + 2) begin
      miss($sformatf("no status_tone_done for the first tone of packet %0d", waiting[0]));
      while (waiting.size() > 0) packet_lost[waiting.pop_front()] = 1'b1;
    end
  endfunction

  function automatic void check_read_data(int c);
    logic [127:0] value;
    int p;
    int line;
    if (!check_packet.exists(c)) return;
    p = check_packet[c];
    line = packet_base[p] + check_tone[c];
    value = result_word(line, packet_bias[p], check_word[c]);
    if (eq_rdata !== value)
      miss($sformatf("eq_rdata for packet %0d tone %0d word %0d (tone line %0d, bias %0d) is %h, expected %h", p,
                     check_tone[c], check_word[c], line, packet_bias[p], eq_rdata, value));
    else words_judged++;
    check_packet.delete(c);
    check_tone.delete(c);
    check_word.delete(c);
  endfunction

  // BIST reads of the output banks, each judged at the edge that gives its data
  int bist_check_edge [$];
  logic [31:0] bist_check_value [$];
  string bist_check_name [$];
  int bist_words_judged = 0;

  function automatic void check_bist_data(int c);
    if (bist_check_edge.size() == 0 || bist_check_edge[0] != c) return;
    if (bist_dout !== {32'd0, bist_check_value[0]})
      miss($sformatf("bist_dout for %s is %h, expected %h", bist_check_name[0], bist_dout, bist_check_value[0]));
    else bist_words_judged++;
    void'(bist_check_edge.pop_front());
    void'(bist_check_value.pop_front());
    void'(bist_check_name.pop_front());
  endfunction

  function automatic void check_quiet(int c);
    if (ready_low(c) && s_axis_tready !== 1'b0)
      miss($sformatf("s_axis_tready is %b in reset or BIST", s_axis_tready));
    if (reset_zero(c) && eq_rdata !== '0) miss($sformatf("eq_rdata is %h in reset", eq_rdata));
  endfunction

  // one edge: outputs after it, then the inputs it sampled
  function automatic void observe();
    int c;
    c = now;
    check_status(c);
    check_read_data(c);
    check_bist_data(c);
    check_quiet(c);

    if (rst_n === 1'b0 && !reset_sampled) begin
      reset_sampled = 1'b1;
      reset_low[reset_count] = c;
      reset_high[reset_count] = FAR;
      reset_count++;
      if (reset_count > 1) cut(c + 3);
    end else if (rst_n === 1'b1 && reset_sampled) begin
      reset_sampled = 1'b0;
      reset_high[reset_count - 1] = c;
      first_accept = -1;
      first_ready = -1;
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
      first_accept = -1;
      first_ready = -1;
    end

    if (s_axis_tvalid === 1'b1 && ready_before) begin
      if (accept_forbidden(c)) miss("beat accepted while the block is in reset or BIST");
      else if (beat_head == beat_tail) miss("bench: a beat accepted that was not offered");
      else take_beat(beat_head % BEATS);
      if (beat_head != beat_tail) beat_head++;
      if (first_accept < 0) first_accept = c;
    end
    if (ready_before && first_ready < 0 && !accept_forbidden(c)) first_ready = c;
    ready_before = s_axis_tready === 1'b1;
  endfunction

  function automatic void feed_stream();
    int slot;
    slot = beat_head % BEATS;
    if (beat_head != beat_tail && now + 1 >= beat_from[slot]) begin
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

  function automatic void steer_equalizer();
    if (address_plan.exists(now + 1)) begin
      eq_addr = 8'(address_plan[now + 1]);
      address_plan.delete(now + 1);
    end
  endfunction

  // deposits into the datapath's gated registers, made by tests/idle/minv_idle_deposit.sv where the
  // build takes it in
  event deposit_request;
  int unsigned deposit_seed = 0;
  int deposited_registers = 0;
  int select_groups = 0;
  int select_ones = 0;

  // end of a run
  function automatic void finish_run();
    if (pulse_edge.size() > 0) miss($sformatf("%0d tones never gave status_tone_done", pulse_edge.size()));
    if (waiting.size() > 0) miss($sformatf("%0d packets never started", waiting.size()));
    if (check_packet.size() > 0) miss($sformatf("%0d words were never read back", check_packet.size()));
    if (bist_check_edge.size() > 0) miss($sformatf("%0d BIST reads were never judged", bist_check_edge.size()));
    $display("checked: %0d packets, %0d tones, %0d words, %0d BIST words, %0d edges", packet_total, tones_seen,
             words_judged, bist_words_judged, now);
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
           address_plan.size() == 0 && check_packet.size() == 0;
  endfunction

  task automatic wait_settled();
    while (!settled()) tick();
  endtask

  // rst_n low at the next cycles edges
  task automatic reset_for(int cycles);
    rst_n = 1'b0;
    run_for(cycles);
    rst_n = 1'b1;
  endtask

  task automatic enter_bist();
    bist_en = 1'b1;
    run_for(3);
  endtask

  task automatic leave_bist();
    bist_en = 1'b0;
  endtask

  task automatic deposit();
    deposited_registers = 0;
    select_groups = 0;
    select_ones = 0;
    deposit_seed = draw();
    -> deposit_request;
    tick();
    if (deposited_registers == 0) miss("nothing was deposited: the bench was built without its deposits");
    $display("edge %0d: random values in %0d registers, a single one in %0d of %0d select groups", now,
             deposited_registers, select_ones, select_groups);
  endtask

  // The bench offers a packet from the edge that samples the release of a reset or of bist_en, and
  // waits for the first beat to go in.
  task automatic wait_first_accept(string what);
    int from;
    while (reset_sampled || rst_n !== 1'b1 || bist_sampled || bist_en !== 1'b0) tick();
    from = now;
    while (first_accept < 0 && now < from + 40) tick();
    if (first_accept < 0) miss($sformatf("no beat went in within 40 cycles of %s", what));
    else if (first_accept != first_ready)
      miss($sformatf("the first beat after %s went in at edge %0d, but s_axis_tready was high at %0d", what,
                     first_accept, first_ready));
  endtask

  // After a reset released at edge b, s_axis_tready can be high from edge b + 4, so the first beat goes in
  // at edge b + 5, or one edge later where b + 5 is the reserved phase. The grid is known once the
  // packet has started.
  task automatic check_first_after_reset(string what, int p);
    int b;
    int expected;
    wait_first_accept(what);
    b = reset_high[reset_count - 1];
    wait_started(p);
    expected = b + 5 + (wrap(b + 5 - grid_edge, II) == RESERVED ? 1 : 0);
    if (first_accept != expected)
      miss($sformatf("the first beat after %s went in at edge b + %0d, expected b + %0d", what, first_accept - b,
                     expected - b));
    else $display("first beat after %s at edge b + %0d", what, first_accept - b);
  endtask

  // After bist_en is sampled low at edge f, the switch holds every memory enable low in cycles f + 1 and
  // f + 2, and the enables resume in cycle f + 3, so the first beat goes in at edge f + 3, or one edge
  // later at the reserved phase.
  task automatic check_first_after_bist(string what, int p);
    int f;
    int expected;
    wait_first_accept(what);
    f = bist_off[bist_count - 1];
    wait_started(p);
    expected = f + 3 + (wrap(f + 3 - grid_edge, II) == RESERVED ? 1 : 0);
    if (first_accept != expected)
      miss($sformatf("the first beat after %s went in at edge f + %0d, expected f + %0d", what, first_accept - f,
                     expected - f));
    else $display("first beat after %s at edge f + %0d", what, first_accept - f);
  endtask

  // runs

  // A packet after a long idle, with random values in every gated data register of the datapath and at
  // most a single one in each group of selects.
  task automatic run_wake();
    int p [3];
    cycle_limit = 5000;
    send_config(4, pick(-6, 6), 0);
    p[0] = send_packet(4, random_base(4));
    wait_settled();
    run_for(pick(40, 200));
    deposit();
    run_for(1500);
    send_config(6, pick(-20, 20), 1);
    p[1] = send_packet(6, random_base(6));
    wait_settled();
    run_for(pick(20, 60));
    deposit();
    run_for(300);
    send_config(1, pick(-20, 20), 0);
    p[2] = send_packet(1, random_base(1));
    wait_settled();
  endtask

  // Packets of one tone whose last beat is offered at each phase of the grid, after three idle lengths.
  // A last beat offered at the reserved phase goes in one edge later, so the wait for the grid takes
  // every value from 3 to II + 2 but II + 1.
  int idle_lengths [3] = '{14, 45, 170};

  task automatic run_phases();
    int p;
    int target;
    int phase;
    int wait_cycles;
    int order [II];
    int swap;
    int slot;
    int phase_count [II];
    int wait_count [II + 3];
    bit [II-1:0] phases_reached;
    bit [II+2:0] waits_reached;
    cycle_limit = 20000;
    for (int q = 0; q < II; q++) phase_count[q] = 0;
    for (int w = 0; w < II + 3; w++) wait_count[w] = 0;
    send_config(1, 0, 0);
    p = send_packet(1, random_base(1));
    wait_settled();
    for (int round = 0; round < 3; round++) begin
      phases_reached = '0;
      waits_reached = '0;
      send_config(1, pick(-4, 4), round % 2);
      for (int q = 0; q < II; q++) order[q] = q;
      for (int q = II - 1; q > 0; q--) begin
        slot = pick(0, q);
        swap = order[q];
        order[q] = order[slot];
        order[slot] = swap;
      end
      for (int q = 0; q < II; q++) begin
        target = now + idle_lengths[round];
        target = target + wrap(grid_edge + order[q] - target, II);
        p = send_packet_at(1, random_base(1), target);
        wait_settled();
        phase = wrap(packet_loaded[p] - grid_edge, II);
        wait_cycles = packet_start[p] - packet_loaded[p];
        if (packet_loaded[p] != target + (order[q] == RESERVED ? 1 : 0))
          miss($sformatf("packet %0d: its last beat, offered at phase %0d, went in %0d edges after the offer", p,
                         order[q], packet_loaded[p] - target));
        if (wait_cycles < 3 || wait_cycles > II + 2) begin
          miss($sformatf("packet %0d waited %0d cycles for the grid", p, wait_cycles));
          continue;
        end
        phases_reached[phase] = 1'b1;
        waits_reached[wait_cycles] = 1'b1;
        phase_count[phase]++;
        wait_count[wait_cycles]++;
      end
      for (int q = 0; q < II; q++) begin
        if (q != RESERVED && !phases_reached[q])
          miss($sformatf("after idle length %0d, no last beat went in at phase %0d", idle_lengths[round], q));
        if (q == RESERVED && phases_reached[q])
          miss($sformatf("after idle length %0d, a last beat went in at the reserved phase", idle_lengths[round]));
      end
      for (int w = 3; w < II + 3; w++) begin
        if (w != II + 1 && !waits_reached[w])
          miss($sformatf("after idle length %0d, no packet waited %0d cycles", idle_lengths[round], w));
        if (w == II + 1 && waits_reached[w])
          miss($sformatf("after idle length %0d, a packet waited %0d cycles", idle_lengths[round], w));
      end
    end
    for (int q = 0; q < II; q++) $display("phase %2d: %0d packets", q, phase_count[q]);
    for (int w = 3; w < II + 3; w++) $display("wait %2d: %0d packets", w, wait_count[w]);
  endtask

  // Last tones with no tone behind them: one-tone packets followed by idle, and packets whose next packet
  // comes one, two and three grid slots late. Every tone's input shift and e1 differ from the tone before.
  task automatic run_last_tone();
    int p [12];
    int next_read;
    cycle_limit = 6000;
    check_changing = 1'b1;
    send_config(2, 0, 0);
    p[0] = send_changing_at(2, 0);
    wait_settled();
    run_for(40);

    send_config(1, 3, 1);
    p[1] = send_changing_at(1, 0);
    wait_settled();
    run_for(60);
    p[2] = send_changing_at(1, 0);
    wait_settled();
    run_for(25);

    send_config(3, -2, 0);
    p[3] = send_changing_at(3, 0);
    wait_started(p[3]);
    for (int k = 0; k < 3; k++) begin
      next_read = last_read(p[3 + k]) + (k + 2) * II;
      if (k == 2) send_config(1, 1, 1);
      p[4 + k] = k == 2 ? send_changing_at(1, next_read - 10) : send_changing_at(3, next_read - 10);
      wait_started(p[4 + k]);
      if (packet_start[p[4 + k]] != next_read)
        miss($sformatf("bench: packet %0d read at cycle %0d, planned for %0d", p[4 + k], packet_start[p[4 + k]],
                       next_read));
    end
    next_read = last_read(p[6]) + 2 * II;
    p[7] = send_changing_at(1, next_read - 4);
    wait_settled();
    run_for(120);
  endtask

  // A reset during a tone with the lanes open, then a packet in the first cycle allowed.
  task automatic run_reset_mid();
    int p [4];
    cycle_limit = 6000;
    send_config(6, 1, 0);
    p[0] = send_packet(6, random_base(6));
    wait_started(p[0]);
    run_to(packet_start[p[0]] + 2 * II + pick(1, 3 * II));
    reset_for(4);
    p[1] = send_packet(114, random_base(114));
    check_first_after_reset("a reset during a tone", p[1]);
    wait_settled();

    send_config(3, -3, 1);
    p[2] = send_packet(3, random_base(3));
    wait_started(p[2]);
    run_to(last_read(p[2]) + pick(II, 4 * II - 2));
    reset_for(4);
    send_config(2, 2, 1);
    p[3] = send_packet(2, random_base(2));
    check_first_after_reset("a reset during the last tone", p[3]);
    wait_settled();
    run_for(20);
  endtask

  // Packets in the first cycle allowed after a reset and after BIST exit.
  task automatic run_first_after();
    int p [5];
    cycle_limit = 8000;
    send_config(2, 0, 1);
    p[0] = send_packet(2, random_base(2));
    wait_settled();
    run_for(30);

    reset_for(4);
    p[1] = send_packet(114, random_base(114));
    check_first_after_reset("a reset", p[1]);
    wait_settled();
    run_for(30);

    enter_bist();
    run_for(20);
    leave_bist();
    send_config(2, 4, 1);
    p[2] = send_packet(2, random_base(2));
    check_first_after_bist("BIST exit", p[2]);
    wait_settled();
    run_for(30);

    reset_for(4);
    send_config(3, -5, 1);
    p[3] = send_packet(3, random_base(3));
    check_first_after_reset("a reset", p[3]);
    wait_settled();
    run_for(30);

    enter_bist();
    run_for(5);
    leave_bist();
    p[4] = send_packet(114, random_base(114));
    check_first_after_bist("BIST exit", p[4]);
    wait_settled();
    run_for(20);
  endtask

  // tones that are not singular, so that every word shows the bias
  function automatic bit regular_tones(int base, int tones);
    for (int t = 0; t < tones; t++) if (tone_line[base + t][0]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int regular_base(int tones);
    int base;
    for (int attempt = 0; attempt < 100; attempt++) begin
      base = random_base(tones);
      if (regular_tones(base, tones)) return base;
    end
    miss($sformatf("bench: no %0d regular tones found", tones));
    return 0;
  endfunction

  // CHAIN data packets, each behind a configuration packet of its own. Every packet after the first must
  // be read in the slot after its predecessor's last tone, so that the first tone of a new configuration
  // follows the last tone of the old one through the pipeline.
  task automatic send_chain(int tones [CHAIN], int biases [CHAIN], int halves [CHAIN], output int p [CHAIN]);
    for (int k = 0; k < CHAIN; k++) begin
      send_config(tones[k], biases[k], halves[k]);
      p[k] = send_packet(tones[k], regular_base(tones[k]));
    end
    wait_settled();
    for (int k = 1; k < CHAIN; k++) begin
      if (packet_start[p[k]] != last_read(p[k - 1]) + II)
        miss($sformatf("bench: packet %0d read from cycle %0d, not gap-free after packet %0d, last read in cycle %0d",
                       p[k], packet_start[p[k]], p[k - 1], last_read(p[k - 1])));
      if (packet_half[p[k]] != halves[k])
        miss($sformatf("bench: packet %0d modelled in half %0d, configured for %0d", p[k], packet_half[p[k]],
                       halves[k]));
    end
  endtask

  // Every word of the last packet written into each output half, read through port B of each output bank.
  task automatic read_back_halves(int p [CHAIN]);
    int last [2];
    int line;
    logic [127:0] value;
    last = '{-1, -1};
    for (int k = 0; k < CHAIN; k++) last[packet_half[p[k]]] = p[k];
    enter_bist();
    for (int half = 0; half < 2; half++) begin
      if (last[half] < 0) continue;
      for (int address = 0; address < 2 * packet_tones[last[half]]; address++) begin
        line = packet_base[last[half]] + address / 2;
        value = result_word(line, packet_bias[last[half]], address % 2);
        for (int bank = 0; bank < 4; bank++) begin
          bist_sel = 3'(4 + bank);
          bist_port = 1'b1;
          bist_addr = {1'(half), 7'(address / 2), 1'(address % 2)};
          {bist_men, bist_wen, bist_ren} = 3'b101;
          bist_check_edge.push_back(now + 5);
          bist_check_value.push_back(value[32*bank +: 32]);
          bist_check_name.push_back($sformatf("half %0d packet %0d tone %0d word %0d bank %0d", half, last[half],
                                              address / 2, address % 2, bank));
          tick();
        end
      end
    end
    {bist_men, bist_wen, bist_ren} = 3'b000;
    run_for(6);
    leave_bist();
    run_for(6);
  endtask

  // The bias changes at every packet boundary, the tone count and the output halves' alternation stay.
  task automatic run_config_bias();
    int p [CHAIN];
    cycle_limit = 2000;
    send_chain('{3, 3, 3, 3, 3, 3}, '{0, 5, -3, 17, -20, 0}, '{0, 1, 0, 1, 0, 1}, p);
  endtask

  // The bank select repeats a half and changes it, at the same tone count and bias. Each half is read
  // back through BIST at the end, since a packet written into the wrong half reads back through eq_addr
  // as if it were right when its list entry names the same wrong half.
  task automatic run_config_bank();
    int p [CHAIN];
    cycle_limit = 2000;
    send_chain('{3, 3, 3, 3, 3, 3}, '{2, 2, 2, 2, 2, 2}, '{0, 1, 0, 0, 1, 1}, p);
    read_back_halves(p);
  endtask

  // The tone count rises and falls at every boundary, at the same bias and the halves' alternation. The
  // equalizer reads each word 30 cycles after its write, so the next packet has joined the list before
  // the last tone of a packet is read, and reads address 0 again after every tone but the last. A packet
  // listed with the old packet's smaller count then leaves the list early, and one listed with a larger
  // count stays, either way sending reads to the other half. The lag must stay under 42 cycles, because
  // the writer returns to a half 43 cycles after the last word of a packet that a one-tone packet follows.
  task automatic run_config_tones();
    int p [CHAIN];
    cycle_limit = 2000;
    read_lag = 30;
    revisit_zero = 1'b1;
    send_chain('{1, 3, 2, 4, 1, 2}, '{-2, -2, -2, -2, -2, -2}, '{0, 1, 0, 1, 0, 1}, p);
  endtask

  initial begin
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

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    draw_state = draw_state ^ (32'(seed) * 32'h2545_f491);
    $display("test %0s seed %0d: period %0.3f ns, II %0d, LATENCY %0d", test, seed, period_ns, II, LATENCY);
    read_tones("tests/cases/tones_random.hex");
    random_total = tone_total;
    changing_base = tone_total;
    read_tones("tests/cases/tones_changing.hex");
    changing_total = tone_total - changing_base;
    if (errors > 0) finish_run();

    run_for(6);
    rst_n = 1'b1;
    run_for(6);

    case (test)
      "wake": run_wake();
      "phases": run_phases();
      "last_tone": run_last_tone();
      "reset_mid": run_reset_mid();
      "first_after": run_first_after();
      "config_bias": run_config_bias();
      "config_bank": run_config_bank();
      "config_tones": run_config_tones();
      default: miss($sformatf("unknown test %0s", test));
    endcase
    run_for(6);
    finish_run();
  end

endmodule
