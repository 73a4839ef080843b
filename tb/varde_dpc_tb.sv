`timescale 1ns/1ps

module varde_dpc_tb;

  localparam logic [7:0] NODE_ADDRESS = 8'h3C;
  localparam logic [7:0] OTHER_NODE = 8'h11;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_CENTRE = 8'h02;
  localparam logic [7:0] REG_GAIN = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_MASK_ADDR = 8'h05;
  localparam logic [7:0] REG_MASK_DATA = 8'h06;
  localparam logic [7:0] REG_FILTER_ADDR = 8'h07;
  localparam logic [7:0] REG_FILTER_DATA = 8'h08;
  localparam logic [7:0] REG_DROP_COUNT = 8'h09;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h56445043;
  localparam logic [31:0] RESET_CENTRE = 32'h0;
  localparam logic [31:0] RESET_GAIN = 32'h0;
  localparam logic [31:0] STATUS_IDLE = 32'h3;

  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_ERROR = 8'h03;

  // a byte taken at edge e is driven out from edge e + 16, so it is on the output pins
  // 17 cycles after the cycle in which it was on the input pins
  localparam int RING_DELAY = 17;
  localparam int MAX_LATENCY = 32;
  localparam int PLAN_LATENCY = 30;
  localparam int MARGIN = 64;

  typedef struct packed {
    longint close_cycle;
    logic [15:0] cx;
    logic [15:0] cy;
    logic [31:0] sum;
    logic [2:0] flags;
    logic start;
  } moment_t;

  typedef struct packed {
    logic valid;
    logic [7:0] data;
    logic answer;
    logic is_read;
    logic [7:0] index;
    int tag;
  } ring_entry_t;

  // pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic pix_valid = 1'b0;
  logic [191:0] pix_data = '0;
  logic pix_row_end = 1'b0;
  logic pix_pattern_end = 1'b0;
  logic mom_valid;
  logic [63:0] mom_data;
  logic [2:0] mom_flags;
  logic mom_ready = 1'b1;
  logic phase_valid;
  logic [31:0] phase_data;
  logic phase_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  varde_dpc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_row_end     (pix_row_end),
    .pix_pattern_end (pix_pattern_end),
    .mom_valid       (mom_valid),
    .mom_data        (mom_data),
    .mom_flags       (mom_flags),
    .mom_ready       (mom_ready),
    .phase_valid     (phase_valid),
    .phase_data      (phase_data),
    .phase_ready     (phase_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real ring_period = 10.0;
  real watchdog_ns = 0.0;
  int errors = 0;
  logic [31:0] random_state = 32'h1;

  // core side of the checker
  longint core_cycle = 0;
  bit core_sync1 = 1'b1;
  bit core_sync2 = 1'b1;
  bit core_known = 1'b0;
  bit core_reset_edge_last = 1'b0;
  int core_reset_edges = 0;
  bit seen_mom_valid = 1'b0;
  logic [63:0] seen_mom_data = '0;
  logic [2:0] seen_mom_flags = '0;
  bit seen_phase_valid = 1'b0;
  logic [31:0] seen_phase_data = '0;
  logic seen_mom_valid_raw = 1'b0;
  logic seen_phase_valid_raw = 1'b0;

  // register model
  bit model_enable = 1'b0;
  logic [11:0] model_cx = '0;
  logic [11:0] model_cy = '0;
  logic [3:0] model_gain = '0;
  logic [3:0] model_gain2 = '0;
  logic [9:0] model_mask_address = '0;
  int model_mask_part = 0;
  logic [127:0] model_mask_word = '0;
  logic [7:0] model_filter_address = '0;
  bit start_pending = 1'b0;
  realtime settings_quiet_after = 0.0;
  realtime abort_quiet_after = 0.0;

  // tables as the design must hold them
  logic [127:0] mask_table [1024];
  bit mask_known [1024];
  logic [31:0] filter_table [256];
  bit filter_known [256];

  // open pattern
  bit pattern_open = 1'b0;
  int pattern_words = 0;
  longint pattern_sum = 0;
  longint pattern_x = 0;
  longint pattern_y = 0;
  bit pattern_error = 1'b0;
  bit pattern_enable = 1'b0;
  int pattern_cx = 0;
  int pattern_cy = 0;
  bit pattern_start = 1'b0;
  int patterns_opened = 0;
  int patterns_closed = 0;

  // moment scoreboard
  moment_t pending [$];
  moment_t moment_queue [$];
  int moment_latency = 0;
  longint records_expected = 0;
  longint records_delivered = 0;
  longint drops_expected = 0;
  longint last_close_cycle = 0;

  // tile and phase scoreboard
  int tile_point_i [1024];
  int tile_point_q [1024];
  int tile_points = 0;
  int tile_sequence = 0;
  longint overruns_expected = 0;
  logic [31:0] phase_queue [$];
  int tiles_processed = 0;
  int tiles_finished = 0;
  longint phase_done_cycle = -1000000;
  longint tile_last_record_cycle = 0;
  longint first_tile_cycles = -1;
  longint phase_records_taken = 0;

  // with exact_tiles a tile is being processed up to and including the cycle in which its
  // last phase record leaves; otherwise the bench keeps clear of that edge
  bit exact_tiles = 1'b0;

  // expected vectors from the model
  moment_t file_moments [$];
  logic [31:0] file_phases [$];
  int file_moment_cursor = 0;
  int file_phase_cursor = 0;
  bit file_check = 1'b0;

  // ring side of the checker
  longint ring_cycle = 0;
  bit ring_sync1 = 1'b1;
  bit ring_sync2 = 1'b1;
  bit ring_known = 1'b0;
  int ring_reset_edges = 0;
  bit seen_ring_valid = 1'b0;
  logic seen_ring_valid_raw = 1'b0;
  logic [7:0] seen_ring_data = '0;
  ring_entry_t ring_history [32];
  bit ring_previous_low = 1'b0;
  bit ring_in_frame = 1'b0;
  int ring_index = 0;
  bit ring_own = 1'b0;
  bit ring_read = 1'b0;
  int ring_in_tag = 0;
  int ring_tag_next = 1;
  logic [31:0] answer_word [int];
  logic [3:0] answer_bytes_seen [int];
  logic [7:0] result_status [int];
  logic [31:0] result_data [int];
  bit expect_status_check [int];
  logic [7:0] expect_status [int];
  bit expect_data_check [int];
  logic [31:0] expect_data [int];
  bit expect_read [int];
  int ring_frames_answered = 0;

  // stream position, for threads that act inside a pattern
  int stream_pattern = 0;
  int stream_word = 0;

  int mom_ready_percent = 100;
  int phase_ready_percent = 100;

  // twiddles, round(32768 cos) and round(-32768 sin)
  int twiddle_re [16] = '{32767, 32138, 30274, 27246, 23170, 18205, 12540, 6393,
                          0, -6393, -12540, -18205, -23170, -27246, -30274, -32138};
  int twiddle_im [16] = '{0, -6393, -12540, -18205, -23170, -27246, -30274, -32138,
                          -32768, -32138, -30274, -27246, -23170, -18205, -12540, -6393};

  longint work_i [32][32];
  longint work_q [32][32];
  longint line_i [32];
  longint line_q [32];

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note: %0.3f ns: %s", $realtime, message);
  endfunction

  // random numbers
  function automatic logic [31:0] mix32(logic [31:0] a);
    a ^= a >> 16;
    a *= 32'h7feb352d;
    a ^= a >> 15;
    a *= 32'h846ca68b;
    a ^= a >> 16;
    return a;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return mix32(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // case pixel function
  function automatic logic [191:0] case_word(int j, int ux, int uy, int radius, int level,
                                             int noise, logic [31:0] pattern_seed);
    logic [191:0] word;
    for (int k = 0; k < 16; k++) begin
      longint x;
      longint y;
      longint dx;
      longint dy;
      longint r;
      longint value;
      logic [31:0] n;
      x = 16 * (j % 8) + k;
      y = (j / 8) % 128;
      dx = 16 * x - ux;
      dy = 16 * y - uy;
      r = 16 * longint'(radius);
      n = mix32(pattern_seed ^ (32'(16 * j + k))) & 32'(noise);
      value = ((dx * dx + dy * dy <= r * r) ? longint'(level) : 0) + longint'(n);
      if (value > 4095) value = 4095;
      word[12 * k +: 12] = value[11:0];
    end
    return word;
  endfunction

  // fixed-point helpers
  function automatic longint rhe(longint v, int n);
    longint q;
    longint r;
    longint half;
    if (n == 0) return v;
    q = v >>> n;
    r = v - (q <<< n);
    half = longint'(1) <<< (n - 1);
    if (r > half) return q + 1;
    if (r == half) return q + (q & 1);
    return q;
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return v;
  endfunction

  function automatic int bitrev5(int k);
    return {k[0], k[1], k[2], k[3], k[4]};
  endfunction

  function automatic void fft_line();
    longint out_i [32];
    longint out_q [32];
    for (int s = 0; s < 5; s++) begin
      int h;
      h = 16 >> s;
      for (int b = 0; b < 32; b += 2 * h) begin
        for (int j = 0; j < h; j++) begin
          longint ai;
          longint aq;
          longint ci;
          longint cq;
          longint di;
          longint dq;
          int n;
          ai = line_i[b + j];
          aq = line_q[b + j];
          ci = line_i[b + j + h];
          cq = line_q[b + j + h];
          di = ai - ci;
          dq = aq - cq;
          n = j << s;
          line_i[b + j] = rhe(ai + ci, 1);
          line_q[b + j] = rhe(aq + cq, 1);
          if (n == 0) begin
            line_i[b + j + h] = sat16(rhe(di, 1));
            line_q[b + j + h] = sat16(rhe(dq, 1));
          end else begin
            line_i[b + j + h] = sat16(rhe(di * twiddle_re[n] - dq * twiddle_im[n], 16));
            line_q[b + j + h] = sat16(rhe(di * twiddle_im[n] + dq * twiddle_re[n], 16));
          end
        end
      end
    end
    for (int k = 0; k < 32; k++) begin
      out_i[k] = line_i[bitrev5(k)];
      out_q[k] = line_q[bitrev5(k)];
    end
    line_i = out_i;
    line_q = out_q;
  endfunction

  function automatic void transform_row(int y, bit inverse);
    for (int x = 0; x < 32; x++) begin
      line_i[x] = inverse ? work_q[y][x] : work_i[y][x];
      line_q[x] = inverse ? work_i[y][x] : work_q[y][x];
    end
    fft_line();
    for (int x = 0; x < 32; x++) begin
      work_i[y][x] = inverse ? line_q[x] : line_i[x];
      work_q[y][x] = inverse ? line_i[x] : line_q[x];
    end
  endfunction

  function automatic void transform_column(int x, bit inverse);
    for (int y = 0; y < 32; y++) begin
      line_i[y] = inverse ? work_q[y][x] : work_i[y][x];
      line_q[y] = inverse ? work_i[y][x] : work_q[y][x];
    end
    fft_line();
    for (int y = 0; y < 32; y++) begin
      work_i[y][x] = inverse ? line_q[y] : line_i[y];
      work_q[y][x] = inverse ? line_i[y] : line_q[y];
    end
  endfunction

  function automatic int bin_magnitude(int u);
    return (u < 32 - u) ? u : 32 - u;
  endfunction

  function automatic int bin_sign(int u);
    if (u == 0 || u == 16) return 0;
    return (u < 16) ? 1 : -1;
  endfunction

  function automatic void apply_filter(int y, int x, int gain);
    int ax;
    int ay;
    int a;
    int b;
    logic [31:0] word;
    longint hx;
    longint hy;
    longint ci;
    longint cq;
    longint pi;
    longint pq;
    ax = bin_magnitude(x);
    ay = bin_magnitude(y);
    a = (ax < ay) ? ax : ay;
    b = (ax < ay) ? ay : ax;
    word = filter_table[b * (b + 1) / 2 + a];
    if (!filter_known[b * (b + 1) / 2 + a]) fail("bench: filter word used before it was loaded");
    if (ax <= ay) begin
      hx = longint'($signed(word[15:0]));
      hy = longint'($signed(word[31:16]));
    end else begin
      hx = longint'($signed(word[31:16]));
      hy = longint'($signed(word[15:0]));
    end
    ci = -bin_sign(y) * hy;
    cq = -bin_sign(x) * hx;
    pi = work_i[y][x];
    pq = work_q[y][x];
    work_i[y][x] = sat16(rhe(pi * ci - pq * cq, 12 - gain));
    work_q[y][x] = sat16(rhe(pi * cq + pq * ci, 12 - gain));
  endfunction

  // reference integration of the filled tile, phase records queued in raster order
  function automatic void process_tile(int number);
    int gain;
    int gain2;
    gain = (model_gain > 12) ? 12 : int'(model_gain);
    gain2 = int'(model_gain2);
    for (int p = 0; p < 1024; p++) begin
      work_i[p / 32][p % 32] = tile_point_i[p];
      work_q[p / 32][p % 32] = tile_point_q[p];
    end

    for (int y = 0; y < 32; y++) transform_row(y, 1'b0);

    for (int x = 0; x < 32; x++) begin
      transform_column(x, 1'b0);
      for (int y = 0; y < 32; y++) apply_filter(y, x, gain);
    end

    for (int x = 0; x < 32; x++) begin
      transform_column(x, 1'b1);
      for (int y = 0; y < 32; y++) begin
        work_i[y][x] = sat16(work_i[y][x] * (longint'(1) <<< gain2));
        work_q[y][x] = sat16(work_q[y][x] * (longint'(1) <<< gain2));
      end
    end

    for (int y = 0; y < 32; y++) transform_row(y, 1'b1);

    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        logic [31:0] record;
        logic [15:0] phase;
        phase = work_i[y][x][15:0];
        record = {phase, 6'(number), 5'(y), 5'(x)};
        phase_queue.push_back(record);
        if (file_check) begin
          if (file_phase_cursor < file_phases.size()) begin
            if (file_phases[file_phase_cursor] !== record) begin
              fail($sformatf("reference phase %08h differs from the model's vector %08h (record %0d)",
                             record, file_phases[file_phase_cursor], file_phase_cursor));
            end
            file_phase_cursor++;
          end
        end
      end
    end
  endfunction

  // moment record of a closed pattern
  function automatic logic [15:0] centroid(longint moment, longint sum, inout bit saturated);
    longint magnitude;
    longint q;
    longint value;
    magnitude = (moment < 0) ? -moment : moment;
    q = (32 * magnitude + sum) / (2 * sum);
    value = (moment >= 0) ? q : -q;
    if (value > 32767) begin
      value = 32767;
      saturated = 1'b1;
    end
    if (value < -32768) begin
      value = -32768;
      saturated = 1'b1;
    end
    return value[15:0];
  endfunction

  function automatic moment_t close_record();
    moment_t record;
    longint sx;
    longint sy;
    bit saturated;
    saturated = 1'b0;
    sx = 16 * pattern_x - longint'(pattern_cx) * pattern_sum;
    sy = 16 * pattern_y - longint'(pattern_cy) * pattern_sum;
    record.close_cycle = core_cycle;
    record.start = pattern_start;
    record.cx = '0;
    record.cy = '0;
    if (pattern_sum != 0 && pattern_words >= 16) begin
      record.cx = centroid(sx, pattern_sum, saturated);
      record.cy = centroid(sy, pattern_sum, saturated);
    end
    record.sum = (pattern_sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : pattern_sum[31:0];
    record.flags = {pattern_error, saturated, pattern_sum == 0};
    return record;
  endfunction

  function automatic string record_text(logic [63:0] data, logic [2:0] flags);
    return $sformatf("Cx %04h Cy %04h S %08h flags %0h", data[63:48], data[47:32], data[31:0], flags);
  endfunction

  // tile filling
  function automatic void tile_add(moment_t record, longint cycle);
    if (record.start) begin
      tile_points = 0;
      tile_sequence = 0;
    end
    tile_point_i[tile_points] = int'($signed(record.cx));
    tile_point_q[tile_points] = int'($signed(record.cy));
    tile_points++;
    if (tile_points == 1024) begin
      tile_points = 0;
      if (phase_queue.size() > 0 || (exact_tiles && phase_done_cycle == cycle - 1)) begin
        if (!exact_tiles && phase_queue.size() < MARGIN) fail("bench: tile filled as the previous tile finished, outcome not defined");
        overruns_expected++;
      end else begin
        if (!exact_tiles && tiles_processed > 0 && cycle - phase_done_cycle < MARGIN) begin
          fail("bench: tile filled as the previous tile finished, outcome not defined");
        end
        process_tile(tile_sequence);
        tiles_processed++;
        tile_last_record_cycle = cycle;
      end
      tile_sequence = (tile_sequence + 1) % 64;
    end
  endfunction

  // model state after a core reset
  function automatic void apply_core_reset();
    model_enable = 1'b0;
    model_cx = RESET_CENTRE[11:0];
    model_cy = RESET_CENTRE[27:16];
    model_gain = RESET_GAIN[3:0];
    model_gain2 = RESET_GAIN[7:4];
    model_mask_address = '0;
    model_mask_part = 0;
    model_filter_address = '0;
    start_pending = 1'b0;
    pattern_open = 1'b0;
    pending.delete();
    moment_queue.delete();
    phase_queue.delete();
    drops_expected = 0;
    overruns_expected = 0;
    tile_points = 0;
    tile_sequence = 0;
  endfunction

  // core clock: sample outputs mid-cycle, check and model at the rising edge
  always @(negedge core_clk) begin
    seen_mom_valid_raw = mom_valid;
    seen_mom_valid = (mom_valid === 1'b1);
    seen_mom_data = mom_data;
    seen_mom_flags = mom_flags;
    seen_phase_valid_raw = phase_valid;
    seen_phase_valid = (phase_valid === 1'b1);
    seen_phase_data = phase_data;
  end

  function automatic void check_core_outputs();
    bit expected_valid;

    if (seen_mom_valid_raw !== 1'b0 && seen_mom_valid_raw !== 1'b1) fail("mom_valid unknown");
    if (seen_phase_valid_raw !== 1'b0 && seen_phase_valid_raw !== 1'b1) fail("phase_valid unknown");
    if (core_reset_edge_last && (seen_mom_valid || seen_phase_valid)) begin
      fail("mom_valid or phase_valid high inside the core reset window");
    end

    // first record gives the latency
    if (moment_latency == 0 && pending.size() > 0) begin
      if (seen_mom_valid && moment_queue.size() == 0) begin
        moment_t record;
        moment_latency = int'(core_cycle - pending[0].close_cycle);
        if (moment_latency < 1 || moment_latency > MAX_LATENCY) begin
          fail($sformatf("moment latency %0d outside 1 to %0d", moment_latency, MAX_LATENCY));
        end
        note($sformatf("moment latency %0d cycles", moment_latency));
        record = pending.pop_front();
        moment_queue.push_back(record);
        tile_add(record, core_cycle);
      end else if (core_cycle - pending[0].close_cycle > MAX_LATENCY) begin
        fail($sformatf("no moment record within %0d cycles of the pattern closed in cycle %0d",
                       MAX_LATENCY, pending[0].close_cycle));
        moment_latency = MAX_LATENCY + 1;
      end
    end

    // moment output against the queue model
    expected_valid = (moment_queue.size() > 0);
    if (seen_mom_valid != expected_valid) begin
      if (expected_valid) begin
        fail($sformatf("mom_valid low, expected record of the pattern closed in cycle %0d: %s",
                       moment_queue[0].close_cycle,
                       record_text({moment_queue[0].cx, moment_queue[0].cy, moment_queue[0].sum},
                                   moment_queue[0].flags)));
      end else begin
        fail($sformatf("mom_valid high with no record due: %s", record_text(seen_mom_data, seen_mom_flags)));
      end
    end else if (expected_valid) begin
      logic [63:0] data;
      data = {moment_queue[0].cx, moment_queue[0].cy, moment_queue[0].sum};
      if (seen_mom_data !== data || seen_mom_flags !== moment_queue[0].flags) begin
        fail($sformatf("moment record of the pattern closed in cycle %0d: expected %s, seen %s",
                       moment_queue[0].close_cycle, record_text(data, moment_queue[0].flags),
                       record_text(seen_mom_data, seen_mom_flags)));
      end
    end
    if (expected_valid && mom_ready === 1'b1) begin
      void'(moment_queue.pop_front());
      records_delivered++;
    end

    // phase output in order
    if (seen_phase_valid && phase_ready === 1'b1) begin
      if (phase_queue.size() == 0) begin
        fail($sformatf("phase record %08h with none expected", seen_phase_data));
      end else begin
        logic [31:0] expected;
        expected = phase_queue.pop_front();
        if (seen_phase_data !== expected) begin
          fail($sformatf("phase record: expected %08h, seen %08h", expected, seen_phase_data));
        end
        phase_records_taken++;
        if (phase_queue.size() == 0) begin
          phase_done_cycle = core_cycle;
          tiles_finished++;
          if (first_tile_cycles < 0) first_tile_cycles = core_cycle - tile_last_record_cycle;
        end
      end
    end
  endfunction

  function automatic void take_arrivals();
    while (moment_latency > 0 && moment_latency <= MAX_LATENCY && pending.size() > 0 &&
           pending[0].close_cycle + moment_latency <= core_cycle + 1) begin
      moment_t record;
      record = pending.pop_front();
      if (moment_queue.size() >= 2) begin
        drops_expected++;
      end else begin
        moment_queue.push_back(record);
      end
      tile_add(record, core_cycle + 1);
    end
  endfunction

  function automatic void monitor_pixels();
    int i;
    if (pix_valid !== 1'b1) return;
    if ($realtime < abort_quiet_after) fail("bench: pixel word while an abort was in flight");

    // open
    if (!pattern_open) begin
      if ($realtime < settings_quiet_after) fail("bench: pattern opened while a settings write was in flight");
      pattern_open = 1'b1;
      pattern_words = 0;
      pattern_sum = 0;
      pattern_x = 0;
      pattern_y = 0;
      pattern_error = 1'b0;
      pattern_enable = model_enable;
      pattern_cx = int'(model_cx);
      pattern_cy = int'(model_cy);
      pattern_start = 1'b0;
      if (model_enable && start_pending) begin
        pattern_start = 1'b1;
        start_pending = 1'b0;
      end
      patterns_opened++;
    end

    // accumulate
    i = pattern_words;
    if (pix_row_end !== ((i % 8) == 7)) pattern_error = 1'b1;
    if (pattern_enable) begin
      if (!mask_known[i]) fail($sformatf("bench: mask word %0d read before it was loaded", i));
      for (int k = 0; k < 16; k++) begin
        longint m;
        m = longint'(pix_data[12 * k +: 12]) * longint'(mask_table[i][8 * k +: 8]);
        pattern_sum += m;
        pattern_x += longint'(16 * (i % 8) + k) * m;
        pattern_y += longint'(i / 8) * m;
      end
    end
    pattern_words++;

    // close
    if (pix_pattern_end === 1'b1 || pattern_words == 1024) begin
      if (pattern_words != 1024 || pix_pattern_end !== 1'b1) pattern_error = 1'b1;
      pattern_open = 1'b0;
      patterns_closed++;
      last_close_cycle = core_cycle;
      if (pattern_enable) begin
        moment_t record;
        record = close_record();
        pending.push_back(record);
        records_expected++;
        if (file_check) begin
          if (file_moment_cursor >= file_moments.size()) begin
            fail("reference gives more moment records than the model's vectors");
          end else begin
            moment_t line;
            line = file_moments[file_moment_cursor];
            if ({line.cx, line.cy, line.sum, line.flags} !== {record.cx, record.cy, record.sum, record.flags}) begin
              fail($sformatf("reference record %s differs from the model's vector %s (record %0d)",
                             record_text({record.cx, record.cy, record.sum}, record.flags),
                             record_text({line.cx, line.cy, line.sum}, line.flags), file_moment_cursor));
            end
            file_moment_cursor++;
          end
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit reset_edge;
    reset_edge = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = (core_rst_n === 1'b1);
    if (core_known) check_core_outputs();
    if (reset_edge) begin
      apply_core_reset();
      core_known = 1'b1;
      core_reset_edges++;
    end else if (core_known) begin
      take_arrivals();
      monitor_pixels();
    end
    core_reset_edge_last = reset_edge;
    core_cycle++;
  end

  // ring clock: every byte comes out unchanged except where this node answers
  always @(negedge ring_clk) begin
    seen_ring_valid_raw = ring_out_valid;
    seen_ring_valid = (ring_out_valid === 1'b1);
    seen_ring_data = ring_out_data;
  end

  function automatic void ring_complete(int tag, logic [7:0] status);
    logic [31:0] data;
    data = answer_word.exists(tag) ? answer_word[tag] : 32'h0;
    result_status[tag] = status;
    result_data[tag] = data;
    ring_frames_answered++;
    if (expect_status_check.exists(tag) && expect_status_check[tag] && status !== expect_status[tag]) begin
      fail($sformatf("ring frame %0d: status byte %02h, expected %02h", tag, status, expect_status[tag]));
    end
    if (expect_data_check.exists(tag) && expect_data_check[tag] && data !== expect_data[tag]) begin
      fail($sformatf("ring frame %0d: read data %08h, expected %08h", tag, data, expect_data[tag]));
    end
    if (status[0] !== 1'b1 || status[7:2] !== 6'd0) begin
      fail($sformatf("ring frame %0d: status byte %02h lacks the acknowledge or has unused bits set", tag, status));
    end
    if (expect_read.exists(tag) && expect_read[tag] && status[1] && data !== 32'h0) begin
      fail($sformatf("ring frame %0d: read answered with the error bit returned %08h, not zero", tag, data));
    end
  endfunction

  function automatic void check_ring_output();
    ring_entry_t entry;
    entry = ring_history[(ring_cycle + 32 - RING_DELAY) % 32];
    if (seen_ring_valid_raw !== 1'b0 && seen_ring_valid_raw !== 1'b1) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (seen_ring_valid != entry.valid) begin
      fail($sformatf("ring_out_valid %0b, expected %0b (ring cycle %0d)", seen_ring_valid, entry.valid, ring_cycle));
      return;
    end
    if (!entry.valid) return;
    if (entry.answer) begin
      if (entry.index >= 3 && entry.index <= 6) begin
        logic [31:0] word;
        word = answer_word.exists(entry.tag) ? answer_word[entry.tag] : 32'h0;
        word[8 * (entry.index - 3) +: 8] = seen_ring_data;
        answer_word[entry.tag] = word;
        if (!answer_bytes_seen.exists(entry.tag)) answer_bytes_seen[entry.tag] = 4'b0;
        answer_bytes_seen[entry.tag][entry.index - 3] = 1'b1;
        if (!entry.is_read && seen_ring_data !== entry.data) begin
          fail($sformatf("ring write frame %0d byte %0d changed from %02h to %02h",
                         entry.tag, entry.index, entry.data, seen_ring_data));
        end
      end else begin
        ring_complete(entry.tag, seen_ring_data);
      end
    end else if (seen_ring_data !== entry.data) begin
      fail($sformatf("ring byte %0d of frame %0d changed from %02h to %02h",
                     entry.index, entry.tag, entry.data, seen_ring_data));
    end
  endfunction

  function automatic void ring_take_input(int slot);
    ring_entry_t entry;
    entry = '0;
    entry.tag = ring_in_tag;
    if (ring_in_valid !== 1'b1) begin
      ring_previous_low = 1'b1;
      ring_in_frame = 1'b0;
    end else begin
      if (ring_previous_low) begin
        ring_in_frame = 1'b1;
        ring_index = 0;
        ring_own = (ring_in_data == NODE_ADDRESS);
        ring_read = 1'b1;
      end else if (ring_in_frame) begin
        ring_index++;
      end
      ring_previous_low = 1'b0;
      if (ring_in_frame && ring_own && ring_index == 1) ring_read = !ring_in_data[0];
      entry.valid = 1'b1;
      entry.data = ring_in_data;
      entry.index = (ring_in_frame && ring_index < 255) ? 8'(ring_index) : 8'd255;
      entry.answer = ring_in_frame && ring_own && ring_index >= 3 && ring_index <= 7;
      entry.is_read = ring_read;
    end
    ring_history[slot] = entry;
  endfunction

  always @(posedge ring_clk) begin
    bit reset_edge;
    int slot;
    reset_edge = !ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = (ring_rst_n === 1'b1);
    if (ring_known) check_ring_output();
    slot = int'(ring_cycle % 32);
    if (reset_edge) begin
      for (int i = 0; i < 32; i++) ring_history[i] = '0;
      ring_previous_low = 1'b0;
      ring_in_frame = 1'b0;
      ring_known = 1'b1;
      ring_reset_edges++;
    end else if (ring_known) begin
      ring_take_input(slot);
    end
    ring_cycle++;
  end

  // register model, applied when byte 6 of a write frame is driven
  function automatic void model_write(logic [7:0] address, logic [31:0] data, bit accept);
    case (address)
      REG_CONTROL: begin
        if (data[1] && !model_enable) begin
          pattern_open = 1'b0;
          abort_quiet_after = $realtime + 20.0 * ring_period;
        end
        if (!model_enable && data[0]) start_pending = 1'b1;
        model_enable = data[0];
        settings_quiet_after = $realtime + 20.0 * ring_period;
      end
      REG_CENTRE: begin
        model_cx = data[11:0];
        model_cy = data[27:16];
        settings_quiet_after = $realtime + 20.0 * ring_period;
      end
      REG_GAIN: begin
        model_gain = data[3:0];
        model_gain2 = data[7:4];
      end
      REG_MASK_ADDR: begin
        model_mask_address = data[9:0];
        model_mask_part = 0;
      end
      REG_MASK_DATA: begin
        if (accept) begin
          model_mask_word[32 * model_mask_part +: 32] = data;
          if (model_mask_part == 3) begin
            mask_table[model_mask_address] = model_mask_word;
            mask_known[model_mask_address] = 1'b1;
            model_mask_address++;
            model_mask_part = 0;
          end else begin
            model_mask_part++;
          end
        end
      end
      REG_FILTER_ADDR: model_filter_address = data[7:0];
      REG_FILTER_DATA: begin
        if (accept) begin
          filter_table[model_filter_address] = data;
          filter_known[model_filter_address] = 1'b1;
          model_filter_address++;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return {31'd0, model_enable};
      REG_CENTRE: return {4'd0, model_cy, 4'd0, model_cx};
      REG_GAIN: return {24'd0, model_gain2, model_gain};
      REG_MASK_ADDR: return {22'd0, model_mask_address};
      REG_FILTER_ADDR: return {24'd0, model_filter_address};
      REG_DROP_COUNT: return (drops_expected > 65535) ? 32'd65535 : 32'(drops_expected);
      REG_OVERRUN_COUNT: return (overruns_expected > 65535) ? 32'd65535 : 32'(overruns_expected);
      default: return 32'h0;
    endcase
  endfunction

  // ring driver
  function automatic int new_tag(bit check_status, logic [7:0] status, bit check_data, logic [31:0] data,
                                 bit read = 1'b0);
    int tag;
    tag = ring_tag_next;
    ring_tag_next++;
    expect_read[tag] = read;
    expect_status_check[tag] = check_status;
    expect_status[tag] = status;
    expect_data_check[tag] = check_data;
    expect_data[tag] = data;
    return tag;
  endfunction

  // bytes 0 to 7 of a frame, stopped after 'length' bytes; longer frames repeat 'tail' bytes
  task automatic ring_frame(input logic [7:0] node, input bit write, input logic [7:0] address,
                            input logic [31:0] data, input int tag, input int length = 8,
                            input bit update_model = 1'b1, input bit accept = 1'b1,
                            input logic [63:0] tail = 64'h0);
    logic [7:0] frame [8];
    frame[0] = node;
    frame[1] = {7'd0, write};
    frame[2] = address;
    frame[3] = data[7:0];
    frame[4] = data[15:8];
    frame[5] = data[23:16];
    frame[6] = data[31:24];
    frame[7] = 8'h00;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = (i < 8) ? frame[i] : tail[8 * ((i - 8) % 8) +: 8];
      ring_in_tag = tag;
      if (i == 6 && write && node == NODE_ADDRESS && update_model) model_write(address, data, accept);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_in_tag = 0;
  endtask

  task automatic wait_answer(input int tag, output bit answered);
    answered = 1'b0;
    for (int i = 0; i < 4 * RING_DELAY; i++) begin
      if (result_status.exists(tag)) begin
        answered = 1'b1;
        return;
      end
      @(posedge ring_clk);
    end
    answered = result_status.exists(tag);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input bit accept = 1'b1);
    int tag;
    bit answered;
    tag = new_tag(1'b1, STATUS_OK, 1'b0, 32'h0);
    ring_frame(NODE_ADDRESS, 1'b1, address, data, tag, 8, 1'b1, accept);
    wait_answer(tag, answered);
    if (!answered) begin
      fail($sformatf("no answer to the write of register %02h", address));
    end else begin
      // the answer follows the write, so the settings are in place
      if (settings_quiet_after > $realtime) settings_quiet_after = $realtime;
      if (abort_quiet_after > $realtime) abort_quiet_after = $realtime;
    end
  endtask

  task automatic reg_write_posted(input logic [7:0] address, input logic [31:0] data, output int tag,
                                  input bit accept = 1'b1);
    tag = new_tag(1'b1, STATUS_OK, 1'b0, 32'h0);
    ring_frame(NODE_ADDRESS, 1'b1, address, data, tag, 8, 1'b1, accept);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int tag;
    bit answered;
    tag = new_tag(1'b1, STATUS_OK, 1'b0, 32'h0, 1'b1);
    ring_frame(NODE_ADDRESS, 1'b0, address, 32'h0, tag);
    wait_answer(tag, answered);
    data = answered ? result_data[tag] : 32'hxxxx_xxxx;
    if (!answered) fail($sformatf("no answer to the read of register %02h", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h %s", address, data, value, mask, what));
    end
  endtask

  task automatic reg_expect_model(input logic [7:0] address, input string what = "");
    reg_expect(address, model_read(address), 32'hFFFF_FFFF, what);
  endtask

  task automatic wait_posted(input int tag);
    bit answered;
    wait_answer(tag, answered);
    if (!answered) fail($sformatf("no answer to ring frame %0d", tag));
  endtask

  // tables
  function automatic logic [127:0] own_mask_word(int index, int variant);
    logic [127:0] word;
    for (int k = 0; k < 16; k++) begin
      logic [31:0] r;
      r = mix32(32'(variant * 7919 + index * 16 + k) ^ 32'h5A5A_0000);
      word[8 * k +: 8] = (r[31:28] == 4'hF) ? 8'hFF : r[7:0];
    end
    return word;
  endfunction

  // inverse gradient, kx over |k| squared, scaled by 'scale' in Q4.12
  function automatic logic [31:0] own_filter_word(int address, int scale);
    int a;
    int b;
    longint small_value;
    longint large_value;
    longint norm;
    if (address > 152) return mix32(32'(address * 31 + scale));
    b = 0;
    while ((b + 1) * (b + 2) / 2 <= address) b++;
    a = address - b * (b + 1) / 2;
    norm = longint'(a * a + b * b);
    if (norm == 0) return 32'h0;
    small_value = (2 * longint'(scale) * 4096 * a + norm) / (2 * norm);
    large_value = (2 * longint'(scale) * 4096 * b + norm) / (2 * norm);
    return {16'(large_value), 16'(small_value)};
  endfunction

  task automatic load_mask_words(input logic [127:0] words [1024], input int count, input bit accept = 1'b1);
    int tag;
    reg_write(REG_MASK_ADDR, 32'h0);
    for (int i = 0; i < count; i++) begin
      for (int part = 0; part < 4; part++) begin
        reg_write_posted(REG_MASK_DATA, words[i][32 * part +: 32], tag, accept);
      end
    end
    wait_posted(tag);
  endtask

  task automatic load_own_mask(input int variant, input int count);
    logic [127:0] words [1024];
    for (int i = 0; i < 1024; i++) words[i] = own_mask_word(i, variant);
    load_mask_words(words, count);
  endtask

  task automatic load_filter_words(input logic [31:0] words [256], input bit accept = 1'b1);
    int tag;
    reg_write(REG_FILTER_ADDR, 32'h0);
    for (int i = 0; i < 256; i++) reg_write_posted(REG_FILTER_DATA, words[i], tag, accept);
    wait_posted(tag);
  endtask

  task automatic load_own_filter(input int scale);
    logic [31:0] words [256];
    for (int i = 0; i < 256; i++) words[i] = own_filter_word(i, scale);
    load_filter_words(words);
  endtask

  // pixel driver, inputs change on the falling edge
  task automatic drive_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      pix_valid = 1'b0;
      pix_row_end = 1'b0;
      pix_pattern_end = 1'b0;
    end
  endtask

  task automatic drive_word(input logic [191:0] data, input bit row_end, input bit pattern_end);
    @(negedge core_clk);
    pix_valid = 1'b1;
    pix_data = data;
    pix_row_end = row_end;
    pix_pattern_end = pattern_end;
  endtask

  task automatic burst(input int gap, input int words, input int end_at, input bit row_ok,
                       input int ux, input int uy, input int radius, input int level,
                       input int noise, input logic [31:0] pattern_seed, input int first = 0);
    drive_idle(gap);
    for (int j = first; j < words; j++) begin
      stream_word = j;
      drive_word(case_word(j, ux, uy, radius, level, noise, pattern_seed), row_ok && (j % 8 == 7), j == end_at);
    end
  endtask

  // random disc near the centre column
  logic [31:0] disc_seed = '0;
  int disc_ux = 0;
  int disc_uy = 0;
  int disc_radius = 0;
  int disc_level = 0;
  int disc_noise = 0;

  function automatic void new_disc(int words);
    int rows;
    rows = (words + 7) / 8;
    disc_ux = random_range(40 * 16, 88 * 16);
    disc_uy = random_range(0, rows * 16);
    disc_radius = random_range(2, 40);
    disc_level = (random_range(0, 9) == 0) ? 4095 : random_range(50, 3000);
    disc_noise = (1 << random_range(0, 9)) - 1;
    disc_seed = random32();
  endfunction

  task automatic random_pattern(input int gap, input int words);
    new_disc(words);
    burst(gap, words, words - 1, 1'b1, disc_ux, disc_uy, disc_radius, disc_level, disc_noise, disc_seed);
    stream_pattern++;
  endtask

  task automatic stream_stop();
    drive_idle(1);
  endtask

  // resets
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    repeat (4) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    repeat (4) @(negedge core_clk);
  endtask

  task automatic set_ring_period(input real period);
    ring_period = period;
    @(posedge ring_clk);
  endtask

  // a faster ring loads tables quickly; its phase drifts against core_clk
  task automatic set_ring_fast();
    set_ring_period(core_period * 1.09);
  endtask

  task automatic set_ring_nominal();
    set_ring_period(core_period * 10.0);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_moments_out(input int limit = 2000);
    for (int i = 0; i < limit; i++) begin
      if (pending.size() == 0 && moment_queue.size() == 0 && !pattern_open) return;
      @(negedge core_clk);
    end
    fail($sformatf("moment records still outstanding: %0d pending, %0d queued", pending.size(), moment_queue.size()));
  endtask

  task automatic wait_phases_out(input int limit = 60000);
    for (int i = 0; i < limit; i++) begin
      if (phase_queue.size() == 0) return;
      @(negedge core_clk);
    end
    fail($sformatf("%0d phase records still outstanding", phase_queue.size()));
  endtask

  task automatic check_counters();
    reg_expect_model(REG_DROP_COUNT, "(DROP_COUNT)");
    reg_expect_model(REG_OVERRUN_COUNT, "(OVERRUN_COUNT)");
  endtask

  task automatic check_reset_registers(input string what);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_CENTRE, RESET_CENTRE, 32'hFFFF_FFFF, what);
    reg_expect(REG_GAIN, RESET_GAIN, 32'hFFFF_FFFF, what);
    reg_expect(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, what);
    reg_expect(REG_MASK_ADDR, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_MASK_DATA, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_FILTER_ADDR, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_FILTER_DATA, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // case files
  task automatic open_case(input string name, input string extension, output int fd);
    string path;
    path = {"tests/cases/", name, ".", extension};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
  endtask

  task automatic read_case_vectors(input string name);
    int fd;
    int count;
    string line;
    open_case(name, "mom", fd);
    while (!$feof(fd)) begin
      logic [15:0] cx;
      logic [15:0] cy;
      logic [31:0] sum;
      logic [3:0] flags;
      moment_t record;
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2) continue;
      count = $sscanf(line, "%h %h %h %h", cx, cy, sum, flags);
      if (count != 4) begin
        fail({"unreadable line in ", name, ".mom: ", line});
        continue;
      end
      record = '0;
      record.cx = cx;
      record.cy = cy;
      record.sum = sum;
      record.flags = flags[2:0];
      file_moments.push_back(record);
    end
    $fclose(fd);
    open_case(name, "phase", fd);
    while (!$feof(fd)) begin
      logic [31:0] value;
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2) continue;
      count = $sscanf(line, "%h", value);
      if (count != 1) begin
        fail({"unreadable line in ", name, ".phase: ", line});
        continue;
      end
      file_phases.push_back(value);
    end
    $fclose(fd);
    file_check = 1'b1;
    note($sformatf("case %s: %0d moment and %0d phase vectors", name, file_moments.size(), file_phases.size()));
  endtask

  task automatic load_mask_file(input string name);
    int fd;
    int count;
    string line;
    logic [127:0] words [1024];
    int lines;
    open_case(name, "mask", fd);
    lines = 0;
    while (!$feof(fd) && lines < 1024) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2) continue;
      count = $sscanf(line, "%h", words[lines]);
      if (count != 1) fail({"unreadable line in ", name, ".mask: ", line});
      lines++;
    end
    $fclose(fd);
    if (lines != 1024) fail($sformatf("%s.mask has %0d lines, not 1024", name, lines));

    // tables survive a reset, so a table that the design already holds is kept
    for (int i = 0; i < 1024; i++) begin
      if (!mask_known[i] || mask_table[i] !== words[i]) begin
        load_mask_words(words, 1024);
        return;
      end
    end
    note({"mask ", name, " kept from the previous case"});
  endtask

  task automatic load_filter_file(input string name);
    int fd;
    int count;
    string line;
    logic [31:0] words [256];
    int lines;
    open_case(name, "filter", fd);
    lines = 0;
    while (!$feof(fd) && lines < 256) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2) continue;
      count = $sscanf(line, "%h", words[lines]);
      if (count != 1) fail({"unreadable line in ", name, ".filter: ", line});
      lines++;
    end
    $fclose(fd);
    if (lines != 256) fail($sformatf("%s.filter has %0d lines, not 256", name, lines));
    for (int i = 0; i < 256; i++) begin
      if (!filter_known[i] || filter_table[i] !== words[i]) begin
        load_filter_words(words);
        return;
      end
    end
    note({"filter ", name, " kept from the previous case"});
  endtask

  task automatic apply_case_setup(input string name);
    int fd;
    string line;
    string keyword;
    string argument;
    logic [7:0] address;
    logic [31:0] data;
    int count;
    open_case(name, "cfg", fd);
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      keyword = "";
      count = $sscanf(line, "%s", keyword);
      if (count != 1) continue;
      if (keyword == "write") begin
        count = $sscanf(line, "%s %h %h", keyword, address, data);
        if (count != 3) fail({"unreadable line in ", name, ".cfg: ", line});
        else reg_write(address, data);
      end else if (keyword == "mask") begin
        count = $sscanf(line, "%s %s", keyword, argument);
        if (count != 2) fail({"unreadable line in ", name, ".cfg: ", line});
        else load_mask_file(argument);
      end else if (keyword == "filter") begin
        count = $sscanf(line, "%s %s", keyword, argument);
        if (count != 2) fail({"unreadable line in ", name, ".cfg: ", line});
        else load_filter_file(argument);
      end else begin
        fail({"unknown line in ", name, ".cfg: ", line});
      end
    end
    $fclose(fd);
  endtask

  task automatic stream_case(input string name);
    int fd;
    string line;
    int count;
    int gap;
    int words;
    int end_at;
    int row_ok;
    int ux;
    int uy;
    int radius;
    int level;
    int noise;
    longint pattern_seed;
    int bursts;
    open_case(name, "pat", fd);
    bursts = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d",
                      gap, words, end_at, row_ok, ux, uy, radius, level, noise, pattern_seed);
      if (count != 10) begin
        fail({"unreadable line in ", name, ".pat: ", line});
        continue;
      end
      burst(gap, words, end_at, row_ok != 0, ux, uy, radius, level, noise, pattern_seed[31:0]);
      stream_pattern++;
      bursts++;
    end
    $fclose(fd);
    stream_stop();
    note($sformatf("case %s: %0d bursts streamed", name, bursts));
  endtask

  // end of a run
  task automatic finish_run();
    if (file_check) begin
      if (file_moment_cursor != file_moments.size()) begin
        fail($sformatf("%0d of the model's %0d moment vectors were produced",
                       file_moment_cursor, file_moments.size()));
      end
      if (file_phase_cursor != file_phases.size()) begin
        fail($sformatf("%0d of the model's %0d phase vectors were produced",
                       file_phase_cursor, file_phases.size()));
      end
    end
    $display("summary: test %s, %0d core cycles, %0d patterns closed, %0d records expected, %0d delivered, %0d dropped, %0d tiles processed, %0d overrun, %0d phase records, %0d ring frames answered",
             test_name, core_cycle, patterns_closed, records_expected, records_delivered, drops_expected,
             tiles_processed, overruns_expected, phase_records_taken, ring_frames_answered);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
    wait (1'b0);
  endtask

  always @(posedge core_clk) begin
    if (errors > 60) begin
      $display("BENCH FAIL: too many errors, run stopped");
      $finish;
    end
  end

  initial begin
    wait (watchdog_ns > 0.0);
    repeat (int'(watchdog_ns / 1000.0) + 1) #1000;
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // runs
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  bit filter_reloaded = 1'b0;

  task automatic configure_scan(input logic [31:0] gain, input int centre_x, input int centre_y);
    reg_write(REG_GAIN, gain);
    reg_write(REG_CENTRE, {4'd0, 12'(centre_y), 4'd0, 12'(centre_x)});
    reg_write(REG_CONTROL, 32'h1);
  endtask

  function automatic int mixed_length();
    return (random_range(0, 3) == 0) ? random_range(1, 3) : random_range(16, 40);
  endfunction

  task automatic fill_patterns(input int count, input int shortest, input int longest, input int max_gap);
    for (int p = 0; p < count; p++) random_pattern(random_range(0, max_gap), random_range(shortest, longest));
  endtask

  // random patterns of 1 to 40 words until traffic_stop, stopped word by word
  task automatic random_traffic();
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      int words;
      words = (random_range(0, 2) == 0) ? random_range(1, 3) : random_range(16, 40);
      new_disc(words);
      drive_idle(random_range(0, 3));
      for (int j = 0; j < words && !traffic_stop; j++) begin
        drive_word(case_word(j, disc_ux, disc_uy, disc_radius, disc_level, disc_noise, disc_seed),
                   j % 8 == 7, j == words - 1);
      end
    end
    stream_stop();
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (!traffic_running);
    traffic_stop = 1'b0;
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    for (int i = 0; i < 50; i++) begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == (value & mask)) return;
    end
    fail($sformatf("STATUS stayed %08h, waiting for %08h under mask %08h %s", data, value, mask, what));
  endtask

  // a partly filled tile is completed with 16-word patterns so that every earlier position is checked
  task automatic fill_tile();
    bit filter_ready;
    if (tile_points == 0) return;
    filter_ready = 1'b1;
    for (int i = 0; i < 153; i++) filter_ready &= filter_known[i];
    if (!filter_ready) begin
      wait_phases_out();
      wait_status(32'h2, 32'h2, "(filter writable)");
      load_own_filter(2);
    end
    note($sformatf("tile filled up with %0d patterns to check the positions", 1024 - tile_points));
    fill_patterns(1024 - tile_points, 16, 16, 1);
    stream_stop();
    wait_moments_out();
    wait_phases_out();
  endtask

  // R11 R15, case workload: back-to-back full patterns through one tile, also the power workload
  task automatic test_workload();
    watchdog_ns = 2.5e6 * core_period;
    read_case_vectors("workload");
    set_ring_fast();
    start_up();
    apply_case_setup("workload");
    set_ring_nominal();
    wait_core(20);
    $display("FIGURE stream_start_ns %0d", longint'($realtime));
    stream_case("workload");
    wait_moments_out();
    wait_phases_out();
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
    check_counters();
    if (moment_latency < 1 || moment_latency > MAX_LATENCY) begin
      fail("moment latency not measured");
    end else begin
      if (moment_latency != PLAN_LATENCY) note($sformatf("moment latency %0d differs from the pipeline plan's %0d", moment_latency, PLAN_LATENCY));
      $display("FIGURE moment_latency %0d", moment_latency);
    end
    // counted from the cycle in which the tile's 1024th record is first on mom_valid
    // to the cycle in which its last phase record is taken, phase_ready high throughout
    if (first_tile_cycles < 0) fail("no tile finished");
    else $display("FIGURE tile_cycles %0d", first_tile_cycles);
  endtask

  // cases from the model, bit-exact: R4 markers, R6 short, R7 R12 R14 fft_full fft_nyquist fft_random
  task automatic run_case(input string name, input bit check_positions);
    file_moments.delete();
    file_phases.delete();
    file_moment_cursor = 0;
    file_phase_cursor = 0;
    read_case_vectors(name);
    set_ring_fast();
    start_up();
    apply_case_setup(name);
    stream_case(name);
    wait_moments_out();
    wait_phases_out();
    if (check_positions) fill_tile();
    check_counters();
    if (file_moment_cursor != file_moments.size() || file_phase_cursor != file_phases.size()) begin
      fail($sformatf("case %s: %0d of %0d moment and %0d of %0d phase vectors produced", name,
                     file_moment_cursor, file_moments.size(), file_phase_cursor, file_phases.size()));
    end
    file_check = 1'b0;
    if (moment_latency > 0) note($sformatf("case %s: moment latency %0d on every record", name, moment_latency));
  endtask

  // R1 context: zero-gap patterns with a centre change and a disable in the last 100 words,
  // an enable in mid-pattern, enable cleared and set inside a pattern, abort of an unfinished pattern
  task automatic test_context();
    longint records_before;
    watchdog_ns = 1.5e6 * core_period;
    set_ring_fast();
    start_up();
    load_own_mask(1, 1024);
    load_own_filter(2);
    configure_scan(32'h55, 1024, 1024);

    // full patterns back to back
    records_before = records_expected;
    stream_pattern = 0;
    fork
      begin
        for (int p = 0; p < 7; p++) random_pattern(0, 1024);
        stream_stop();
      end
      begin
        wait (stream_pattern == 1 && stream_word >= 1024 - 80);
        reg_write(REG_CENTRE, {4'd0, 12'd1040, 4'd0, 12'd1040});
        wait (stream_pattern == 2 && stream_word >= 1024 - 80);
        reg_write(REG_CONTROL, 32'h0);
        wait (stream_pattern == 4 && stream_word >= 500);
        reg_write(REG_CONTROL, 32'h1);
      end
    join
    wait_moments_out();
    if (records_expected - records_before != 5) begin
      fail($sformatf("bench: %0d records from the seven full patterns, the scenario needs 5",
                     records_expected - records_before));
    end

    // enable cleared and set inside one enabled pattern: the next pattern restarts tile 0
    new_disc(100);
    burst(3, 50, 99, 1'b1, disc_ux, disc_uy, disc_radius, disc_level, disc_noise, disc_seed);
    stream_stop();
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    burst(0, 100, 99, 1'b1, disc_ux, disc_uy, disc_radius, disc_level, disc_noise, disc_seed, 50);
    fill_patterns(1024, 16, 24, 2);
    stream_stop();
    wait_moments_out();
    wait_phases_out();
    if (tiles_processed != 1) fail($sformatf("bench: %0d tiles processed after the restart, expected 1", tiles_processed));

    // stream stopped inside an enabled pattern, enable cleared, abort, mask reload, clean restart
    new_disc(1024);
    burst(2, 300, -1, 1'b1, disc_ux, disc_uy, disc_radius, disc_level, disc_noise, disc_seed);
    stream_stop();
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_STATUS, 32'h00C, 32'h10D, "(enabled pattern left open)");
    reg_write(REG_MASK_ADDR, 32'h0);
    for (int part = 0; part < 4; part++) reg_write(REG_MASK_DATA, 32'hFFFF_FFFF, 1'b0);
    reg_expect(REG_STATUS, 32'h100, 32'h101, "(mask writes refused while the pattern is open)");
    reg_write(REG_CONTROL, 32'h2);
    wait_core(40);
    wait_status(32'h101, 32'h10D, "(after the abort)");
    reg_write(REG_STATUS, 32'h100);
    reg_expect(REG_STATUS, 32'h001, 32'h101, "(sticky bit cleared)");
    load_own_mask(2, 64);
    reg_expect(REG_STATUS, 32'h001, 32'h101, "(mask reload accepted)");
    reg_expect_model(REG_MASK_ADDR);
    reg_write(REG_CONTROL, 32'h1);
    fill_patterns(1024, 16, 40, 2);
    stream_stop();
    wait_moments_out();
    wait_phases_out();
    if (tiles_processed != 2) fail($sformatf("bench: %0d tiles processed after the abort, expected 2", tiles_processed));
    check_counters();
  endtask

  // R2 backpressure: mom_ready and phase_ready random every cycle, loss and duplication scoreboard
  task automatic test_backpressure();
    watchdog_ns = 1.5e6 * core_period;
    set_ring_fast();
    start_up();
    load_own_mask(3, 64);
    load_own_filter(1);
    configure_scan(32'h46, 1024, 96);
    mom_ready_percent = 50;
    phase_ready_percent = 50;

    // first tile, mixed lengths
    for (int p = 0; p < 1024; p++) random_pattern(random_range(0, 2), mixed_length());

    // second tile from one-word patterns, filled while the first is processed, so it is dropped
    mom_ready_percent = 30;
    fill_patterns(1024, 1, 1, 1);
    stream_stop();
    mom_ready_percent = 70;
    phase_ready_percent = 35;
    wait_moments_out();
    wait_phases_out(200000);

    // third tile takes the next sequence number
    mom_ready_percent = 50;
    phase_ready_percent = 60;
    for (int p = 0; p < 1024; p++) random_pattern(random_range(0, 2), mixed_length());
    stream_stop();
    wait_moments_out();
    wait_phases_out(200000);
    mom_ready_percent = 100;
    phase_ready_percent = 100;
    check_counters();
    if (tiles_processed != 2 || overruns_expected != 1) begin
      fail($sformatf("bench: %0d tiles processed and %0d overruns, expected 2 and 1", tiles_processed, overruns_expected));
    end
    if (drops_expected == 0) fail("bench: backpressure dropped no record");
    note($sformatf("%0d records dropped and counted", drops_expected));
  endtask

  // R3 tables: mask reload after a disable in mid-pattern, retried load, filter reload after a tile completes
  task automatic test_tables();
    logic [127:0] word;
    watchdog_ns = 1.5e6 * core_period;
    set_ring_fast();
    start_up();
    load_own_mask(4, 64);
    load_own_filter(1);
    reg_expect(REG_STATUS, 32'h003, 32'h103, "(tables loaded)");
    configure_scan(32'h55, 1024, 200);
    fill_patterns(20, 16, 40, 3);

    // refused until the moment path is idle
    new_disc(40);
    burst(1, 20, 39, 1'b1, disc_ux, disc_uy, disc_radius, disc_level, disc_noise, disc_seed);
    stream_stop();
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_MASK_ADDR, 32'h0);
    word = own_mask_word(0, 5);
    for (int part = 0; part < 4; part++) reg_write(REG_MASK_DATA, word[32 * part +: 32], 1'b0);
    reg_expect(REG_STATUS, 32'h100, 32'h101, "(mask writes refused while the pattern is open)");
    burst(0, 40, 39, 1'b1, disc_ux, disc_uy, disc_radius, disc_level, disc_noise, disc_seed, 20);
    stream_pattern++;
    stream_stop();
    wait_moments_out();
    wait_status(32'h101, 32'h10D, "(moment path idle)");

    // partial word, then MASK_ADDR and a full reload
    reg_write(REG_STATUS, 32'h100);
    reg_expect(REG_STATUS, 32'h001, 32'h101, "(sticky bit cleared)");
    reg_write(REG_MASK_DATA, 32'hDEAD_BEEF, 1'b0);
    reg_write(REG_MASK_DATA, 32'h0123_4567, 1'b0);
    load_own_mask(5, 64);
    reg_expect(REG_STATUS, 32'h001, 32'h101, "(mask reload accepted)");
    reg_expect_model(REG_MASK_ADDR);
    reg_write(REG_CONTROL, 32'h1);

    // filter writes refused just after a tile completes, accepted once it is out
    filter_reloaded = 1'b0;
    fork
      begin
        fill_patterns(1024, 16, 24, 1);
        fill_patterns(900, 16, 24, 1);
        wait (filter_reloaded);
        fill_patterns(124, 16, 24, 1);
        stream_stop();
      end
      begin
        wait (tiles_processed == 1);
        reg_write(REG_FILTER_ADDR, 32'h0);
        for (int i = 0; i < 4; i++) reg_write(REG_FILTER_DATA, own_filter_word(i, 3), 1'b0);
        reg_expect(REG_STATUS, 32'h110, 32'h112, "(filter writes refused while the tile is processed)");
        wait (phase_queue.size() == 0);
        wait_status(32'h002, 32'h012, "(tile processed)");
        reg_write(REG_STATUS, 32'h100);
        reg_write(REG_GAIN, 32'h2D);
        load_own_filter(3);
        reg_expect(REG_STATUS, 32'h002, 32'h102, "(filter reload accepted)");
        filter_reloaded = 1'b1;
      end
    join
    wait_moments_out();
    wait_phases_out();
    if (tiles_processed != 2) fail($sformatf("bench: %0d tiles processed, expected 2", tiles_processed));
    check_counters();
  endtask

  // with 'stop' the traffic is stopped inside the window, so that the first words after it are the bench's own
  task automatic core_reset_pulse(input real length, input bit stop = 1'b0);
    realtime fall;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fall = $realtime;
    while ($realtime - fall < length) @(negedge core_clk);
    if (stop) stop_traffic();
    core_rst_n = 1'b1;
  endtask

  // closes a pattern left open by stopped traffic
  task automatic close_open_pattern();
    if (!pattern_open) return;
    drive_word(case_word(pattern_words, 1000, 900, 20, 1500, 15, 32'd7), pattern_words % 8 == 7, 1'b1);
    stream_stop();
  endtask

  // pixel words sampled at edges 2 to 1025 after core_rst_n rose: the first is ignored,
  // so the pattern opened at edge 3 is still open, and one more word closes it
  task automatic access_after_core_reset();
    for (int j = 0; j < 1024; j++) drive_word(case_word(j, 1000, 900, 20, 1500, 15, 32'(j)), j % 8 == 7, 1'b0);
    stream_stop();
    if (!pattern_open || pattern_words != 1023) begin
      fail($sformatf("bench: %0d words open after the reset, expected 1023", pattern_words));
    end
    reg_expect(REG_STATUS, 32'h4, 32'hC, "(word at edge 2 ignored, edge 3 taken)");
    drive_word(case_word(1023, 1000, 900, 20, 1500, 15, 32'd1023), 1'b1, 1'b0);
    stream_stop();
    reg_expect(REG_STATUS, 32'h0, 32'hC, "(pattern closed at its 1024th word)");
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic own_frame(input bit write, input logic [7:0] address, input logic [31:0] data,
                           input int length, input logic [63:0] tail, output int tag);
    tag = new_tag(1'b0, 8'h00, 1'b0, 32'h0, !write);
    ring_frame(NODE_ADDRESS, write, address, data, tag, length, 1'b0, 1'b1, tail);
  endtask

  task automatic other_frame(input int length);
    logic [63:0] tail;
    tail = {random32(), random32()};
    ring_frame(OTHER_NODE, random32() >= 32'h8000_0000, 8'(random32()), random32(), 0, length, 1'b0, 1'b1, tail);
  endtask

  task automatic sync_centre_model();
    logic [31:0] data;
    reg_read(REG_CENTRE, data);
    model_cx = data[11:0];
    model_cy = data[27:16];
  endtask

  // R5: each reset alone and both together at the minimum length, in traffic and across ring transfers
  task automatic test_resets();
    int tag;
    bit answered;
    logic [31:0] data;
    logic [31:0] value;
    realtime byte0_time;
    string outcomes;
    string carried;
    outcomes = "";
    carried = "";
    watchdog_ns = 1.5e6 * core_period;
    set_ring_nominal();
    start_up();
    check_reset_registers("(after power-up)");
    set_ring_fast();
    load_own_mask(6, 64);
    load_own_filter(1);
    set_ring_nominal();

    // core reset alone in mid-traffic while a tile is processed
    configure_scan(32'h55, 1024, 100);
    mom_ready_percent = 60;
    phase_ready_percent = 60;
    fill_patterns(1024, 1, 3, 0);
    fork
      random_traffic();
      begin
        wait (phase_records_taken >= 100);
        core_reset_pulse(8.0 * ring_period, 1'b1);
      end
    join
    if (phase_queue.size() != 0) fail("bench: phase model not cleared by the core reset");
    mom_ready_percent = 100;
    phase_ready_percent = 100;
    access_after_core_reset();
    check_reset_registers("(after a core reset)");

    // core reset held over whole frames: the ring forwards and answers with the error bit
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(60);
    tag = new_tag(1'b1, STATUS_ERROR, 1'b1, 32'h0, 1'b1);
    ring_frame(NODE_ADDRESS, 1'b0, REG_ID, 32'h0, tag, 8, 1'b0);
    other_frame(8);
    tag = new_tag(1'b1, STATUS_ERROR, 1'b0, 32'h0);
    ring_frame(NODE_ADDRESS, 1'b1, REG_CENTRE, 32'h0123_0456, tag, 8, 1'b0);
    other_frame(12);
    wait_answer(tag, answered);
    if (!answered) fail("no answer during the core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(10);
    check_reset_registers("(write during a core reset)");

    // ring reset alone in mid-traffic: the core keeps its registers and goes on
    configure_scan(32'h37, 1000, 120);
    mom_ready_percent = 70;
    fork
      random_traffic();
      begin
        other_frame(8);
        tag = new_tag(1'b0, 8'h00, 1'b0, 32'h0, 1'b1);
        fork
          ring_frame(NODE_ADDRESS, 1'b0, REG_CENTRE, 32'h0, tag, 8, 1'b0);
          begin
            repeat (3) @(negedge ring_clk);
            ring_reset_pulse(8);
          end
        join
        repeat (2) @(negedge ring_clk);
        reg_expect_model(REG_CENTRE, "(ring reset)");
        reg_expect_model(REG_GAIN, "(ring reset)");
        reg_expect_model(REG_CONTROL, "(ring reset)");
        wait_core(300);
        stop_traffic();
        close_open_pattern();
      end
    join

    // a frame whose byte 0 is the first input taken after the window is forwarded but not parsed,
    // because the node has seen no low ring_in_valid since the reset
    ring_reset_pulse(8);
    @(negedge ring_clk);
    ring_frame(NODE_ADDRESS, 1'b1, REG_CENTRE, 32'h0AAA_0BBB, 0, 8, 1'b0);
    reg_expect_model(REG_CENTRE, "(frame without a low before it)");

    // a frame after one low cycle at edge 3 is answered
    ring_reset_pulse(8);
    repeat (2) @(negedge ring_clk);
    tag = new_tag(1'b1, STATUS_OK, 1'b1, ID_VALUE, 1'b1);
    ring_frame(NODE_ADDRESS, 1'b0, REG_ID, 32'h0, tag, 8, 1'b0);
    wait_answer(tag, answered);
    if (!answered) fail("no answer to the frame right after the ring reset");
    wait_moments_out();
    mom_ready_percent = 100;

    // both resets together in mid-traffic
    configure_scan(32'h55, 1024, 100);
    fork
      random_traffic();
      begin
        wait_core(500);
        fork
          begin
            core_reset_pulse(8.0 * ring_period, 1'b1);
            access_after_core_reset();
          end
          ring_reset_pulse(8);
        join
      end
    join
    check_reset_registers("(after both resets)");

    // core reset swept across a ring write, one ring cycle a step; GAIN is the target because
    // the traffic's records do not depend on it and no tile completes within one step
    for (int offset = -12; offset < 30; offset++) begin
      logic [31:0] written;
      configure_scan(32'h55, 1024, 100);
      written = {24'd0, 8'(offset + 100)};
      tag = new_tag(1'b0, 8'h00, 1'b0, 32'h0);
      fork
        random_traffic();
        begin
          fork
            begin
              repeat ((offset < 0) ? -offset : 0) @(negedge ring_clk);
              ring_frame(NODE_ADDRESS, 1'b1, REG_GAIN, written, tag, 8, 1'b0);
            end
            begin
              @(negedge ring_clk);
              byte0_time = $realtime;
              while ($realtime < byte0_time + (((offset > 0) ? offset : 0) + 0.5) * ring_period) @(negedge core_clk);
              core_reset_pulse(8.0 * ring_period);
            end
          join
          wait_answer(tag, answered);
          stop_traffic();
          close_open_pattern();
        end
      join
      wait_core(30);
      if (!answered) fail($sformatf("write frame without answer, core reset at offset %0d", offset));
      reg_read(REG_GAIN, value);
      if (answered && result_status[tag][1]) begin
        if (value !== RESET_GAIN) fail($sformatf("write answered with the error bit was carried out (offset %0d)", offset));
      end else if (value !== RESET_GAIN && value !== written) begin
        fail($sformatf("GAIN %08h after a core reset at offset %0d, expected %08h or %08h", value, offset, RESET_GAIN, written));
      end
      outcomes = {outcomes, $sformatf(" %0d", offset), (answered && result_status[tag][1]) ? "e" : "",
                  (value === written) ? "w" : ""};
      // well clear of the frame, the outcome is fixed
      if (offset <= -9 && !(answered && !result_status[tag][1] && value === written)) begin
        fail($sformatf("write after the core reset window not answered or not carried out (offset %0d)", offset));
      end
      if (offset >= 25 && !(answered && !result_status[tag][1] && value === RESET_GAIN)) begin
        fail($sformatf("write before the core reset answered with an error or kept (offset %0d)", offset));
      end
      model_gain = value[3:0];
      model_gain2 = value[7:4];
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "(channel after the core reset)");
    end

    note({"core reset sweep, offsets in ring cycles (e error bit, w written):", outcomes});

    // ring reset swept across a write frame that runs on through the window; the traffic is
    // disabled because the frames change CENTRE at a time that the reset leaves open
    configure_scan(32'h55, 1024, 100);
    reg_write(REG_CONTROL, 32'h0);
    for (int offset = 0; offset < 26; offset++) begin
      logic [31:0] written;
      logic [31:0] old_value;
      logic [31:0] forged;
      old_value = model_read(REG_CENTRE);
      written = {4'd0, 12'(offset + 300), 4'd0, 12'(offset + 7)};
      forged = 32'h0EEE_0DDD;
      fork
        random_traffic();
        begin
          fork
            ring_frame(NODE_ADDRESS, 1'b1, REG_CENTRE, written, 0, 24, 1'b0, 1'b1,
                       {8'h00, forged[31:24], forged[23:16], forged[15:8], forged[7:0], REG_CENTRE, 8'h01, NODE_ADDRESS});
            begin
              repeat (offset + 1) @(negedge ring_clk);
              ring_rst_n = 1'b0;
              repeat (8) @(negedge ring_clk);
              ring_rst_n = 1'b1;
            end
          join
          repeat (4) @(negedge ring_clk);
          reg_read(REG_CENTRE, value);
          stop_traffic();
          close_open_pattern();
        end
      join
      // byte 6 is taken only when the window starts after it
      if (value === forged) fail($sformatf("header inside a frame's data taken after a ring reset (offset %0d)", offset));
      else if (offset + 2 <= 6 && value !== old_value) fail($sformatf("write carried out without its byte 6 (ring reset offset %0d)", offset));
      else if (value !== old_value && value !== written) fail($sformatf("CENTRE %08h after ring reset at offset %0d", value, offset));
      if (value === written) carried = {carried, $sformatf(" %0d", offset)};
      model_cx = value[11:0];
      model_cy = value[27:16];
      reg_expect_model(REG_GAIN, "(ring reset sweep)");
      reg_expect_model(REG_CONTROL, "(ring reset sweep)");
    end
    note({"ring reset sweep, write carried out at offsets", carried});
    wait_moments_out();
    check_counters();
  endtask

  // ring at 100 MHz with core_clk at 1 GHz, no review case of its own
  task automatic test_ring();
    int tag;
    bit answered;
    logic [31:0] value;
    logic [7:0] unmapped [7] = '{8'h0B, 8'h0C, 8'h10, 8'h3C, 8'h7F, 8'h80, 8'hFF};
    watchdog_ns = 1.0e6 * core_period;
    set_ring_nominal();
    start_up();
    check_reset_registers("(after power-up)");

    // reads and writes, unused bits read 0
    reg_write(REG_CENTRE, 32'hFFFF_FFFF);
    reg_expect(REG_CENTRE, 32'h0FFF_0FFF);
    reg_write(REG_CENTRE, 32'h0123_0ABC);
    reg_expect(REG_CENTRE, 32'h0123_0ABC);
    reg_write(REG_GAIN, 32'hFFFF_FFFF);
    reg_expect(REG_GAIN, 32'h0000_00FF);
    reg_write(REG_GAIN, 32'h0000_0057);
    reg_expect(REG_GAIN, 32'h0000_0057);
    reg_write(REG_MASK_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_MASK_ADDR, 32'h0000_03FF);
    reg_write(REG_FILTER_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_FILTER_ADDR, 32'h0000_00FF);
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    reg_expect(REG_CONTROL, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_DROP_COUNT, 32'hFFFF);
    reg_write(REG_OVERRUN_COUNT, 32'hFFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_DROP_COUNT, 32'h0);
    reg_expect(REG_OVERRUN_COUNT, 32'h0);
    reg_expect(REG_MASK_DATA, 32'h0);
    reg_expect(REG_FILTER_DATA, 32'h0);

    // a write and a read of one register back to back
    reg_write_posted(REG_CENTRE, 32'h0456_0789, tag);
    tag = new_tag(1'b1, STATUS_OK, 1'b1, 32'h0456_0789, 1'b1);
    ring_frame(NODE_ADDRESS, 1'b0, REG_CENTRE, 32'h0, tag);
    wait_posted(tag);

    // address auto-increment, part count
    reg_write(REG_MASK_ADDR, 32'd1022);
    for (int i = 0; i < 8; i++) reg_write(REG_MASK_DATA, random32());
    reg_expect(REG_MASK_ADDR, 32'd0, 32'hFFFF_FFFF, "(mask address wraps)");
    for (int i = 0; i < 3; i++) reg_write(REG_MASK_DATA, random32());
    reg_expect(REG_MASK_ADDR, 32'd0, 32'hFFFF_FFFF, "(three parts write no word)");
    reg_write(REG_MASK_ADDR, 32'd5);
    reg_write(REG_MASK_DATA, random32());
    reg_write(REG_MASK_ADDR, 32'd7);
    for (int i = 0; i < 3; i++) reg_write(REG_MASK_DATA, random32());
    reg_expect(REG_MASK_ADDR, 32'd7, 32'hFFFF_FFFF, "(MASK_ADDR write clears the part count)");
    reg_write(REG_MASK_DATA, random32());
    reg_expect(REG_MASK_ADDR, 32'd8);
    reg_write(REG_FILTER_ADDR, 32'd254);
    for (int i = 0; i < 3; i++) reg_write(REG_FILTER_DATA, random32());
    reg_expect(REG_FILTER_ADDR, 32'd1, 32'hFFFF_FFFF, "(filter address wraps)");
    reg_expect(REG_STATUS, STATUS_IDLE);

    // refused writes set the sticky bit, write 1 clears it
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_MASK_DATA, 32'h1234_5678, 1'b0);
    reg_expect(REG_STATUS, 32'h102, 32'h1FF, "(mask write refused while enabled)");
    reg_write(REG_STATUS, 32'h0FF);
    reg_expect(REG_STATUS, 32'h102, 32'h1FF, "(only bit 8 is cleared, by a 1)");
    reg_write(REG_STATUS, 32'h100);
    reg_expect(REG_STATUS, 32'h002, 32'h1FF);
    reg_write(REG_CONTROL, 32'h3);
    reg_expect(REG_STATUS, 32'h100, 32'h100, "(abort refused while enabled)");
    reg_expect(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_STATUS, 32'h100);
    reg_expect(REG_STATUS, STATUS_IDLE);

    // unmapped addresses answer with the error bit and zero data
    for (int i = 0; i < 7; i++) begin
      tag = new_tag(1'b1, STATUS_ERROR, 1'b1, 32'h0, 1'b1);
      ring_frame(NODE_ADDRESS, 1'b0, unmapped[i], 32'h0, tag);
      wait_posted(tag);
      tag = new_tag(1'b1, STATUS_ERROR, 1'b0, 32'h0);
      ring_frame(NODE_ADDRESS, 1'b1, unmapped[i], 32'hFFFF_FFFF, tag, 8, 1'b0);
      wait_posted(tag);
    end
    for (int a = 0; a < 11; a++) begin
      if (a != REG_STATUS) reg_expect_model(8'(a), "(after unmapped writes)");
    end
    reg_expect(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, "(after unmapped writes)");

    // other nodes' frames pass unchanged, back to back and with gaps
    for (int i = 0; i < 40; i++) begin
      other_frame(random_range(1, 20));
      repeat (random_range(0, 3)) @(negedge ring_clk);
    end

    // bytes after byte 7 are not read
    tag = new_tag(1'b1, STATUS_OK, 1'b1, model_read(REG_CENTRE), 1'b1);
    ring_frame(NODE_ADDRESS, 1'b0, REG_CENTRE, 32'h0, tag, 16, 1'b0, 1'b1,
               {8'h00, 8'h0F, 8'h0E, 8'h0D, 8'h0C, REG_CENTRE, 8'h01, NODE_ADDRESS});
    wait_posted(tag);
    reg_expect_model(REG_CENTRE, "(header after byte 7)");

    // frames aborted by valid low
    ring_frame(NODE_ADDRESS, 1'b1, REG_CENTRE, 32'h0333_0444, 0, 6);
    reg_expect_model(REG_CENTRE, "(write aborted before byte 6)");
    ring_frame(NODE_ADDRESS, 1'b1, REG_CENTRE, 32'h0555_0666, 0, 7);
    repeat (RING_DELAY + 4) @(negedge ring_clk);
    reg_expect_model(REG_CENTRE, "(write aborted after byte 6)");
    ring_frame(NODE_ADDRESS, 1'b0, REG_CENTRE, 32'h0, 0, 5);
    reg_expect_model(REG_CENTRE, "(after an aborted read)");

    // reads cut short after 4 to 6 bytes: the data bytes that pass are replaced by 0 and
    // no status byte is sent. Each follows a read answered with four nonzero bytes, so
    // that neither the frame's own bytes nor the last answer can stand in for the zeros.
    reg_write(REG_CENTRE, 32'h0A5C_0C3A);
    for (int length = 4; length <= 6; length++) begin
      reg_expect(REG_CENTRE, 32'h0A5C_0C3A, 32'hFFFF_FFFF, "(before a cut read)");
      tag = new_tag(1'b0, 8'h00, 1'b0, 32'h0, 1'b1);
      ring_frame(NODE_ADDRESS, 1'b0, REG_CENTRE, 32'hA5A5_A5A5, tag, length, 1'b0);
      repeat (RING_DELAY + 4) @(negedge ring_clk);
      if (result_status.exists(tag)) begin
        fail($sformatf("read cut after %0d bytes: status byte %02h sent", length, result_status[tag]));
      end
      if (!answer_bytes_seen.exists(tag) || answer_bytes_seen[tag] != 4'((1 << (length - 3)) - 1)) begin
        fail($sformatf("read cut after %0d bytes: data bytes seen %04b, expected %0d",
                       length, answer_bytes_seen.exists(tag) ? answer_bytes_seen[tag] : 4'b0, length - 3));
      end else if (answer_word[tag] !== 32'h0) begin
        fail($sformatf("read cut after %0d bytes: data bytes %08h, not zero", length, answer_word[tag]));
      end
    end

    // ring reset released while another node's frame passes: no header taken from its data
    fork
      ring_frame(OTHER_NODE, 1'b1, NODE_ADDRESS, {8'h02, 8'h01, NODE_ADDRESS, 8'h01}, 0, 40, 1'b0, 1'b1,
                 {8'h00, 8'h0E, 8'h0E, 8'h0D, 8'h0D, REG_CENTRE, 8'h01, NODE_ADDRESS});
      begin
        repeat (3) @(negedge ring_clk);
        ring_reset_pulse(8);
      end
    join
    reg_expect_model(REG_CENTRE, "(frame passing through a ring reset)");
    reg_expect_model(REG_GAIN, "(ring reset)");
    check_counters();
  endtask

  // an S of 2^33 to 2^33 + 2^32 - 1 has bit 33 set and bit 32 clear, and still saturates
  task automatic saturate_sum();
    burst(2, 1024, 1023, 1'b1, 1024, 1024, 200, 2560, 0, 32'd0);
    stream_pattern++;
    stream_stop();
    if (pattern_sum < (longint'(1) <<< 33) || pattern_sum >= (longint'(3) <<< 32)) begin
      fail($sformatf("bench: S %0d does not have bit 33 set and bit 32 clear", pattern_sum));
    end
    wait_moments_out();
  endtask

  // the tile's last phase record is held on phase_valid, and the next tile's last pattern is a
  // single word timed so that the tile completes 'after' cycles after the record leaves.
  task automatic complete_at_last_record(input int after);
    for (int i = 0; i < 60000 && phase_queue.size() != 1; i++) @(negedge core_clk);
    if (phase_queue.size() != 1) begin
      fail($sformatf("%0d phase records outstanding, the tile edge cannot be set up", phase_queue.size()));
      return;
    end
    phase_ready = 1'b0;
    wait_core(16);
    if (!seen_phase_valid || phase_queue.size() != 1) fail("bench: last phase record not held on the output");
    drive_word(case_word(0, 1024, 1024, 20, 1000, 0, 32'd0), 1'b0, 1'b1);
    stream_pattern++;
    @(negedge core_clk);
    pix_valid = 1'b0;
    pix_pattern_end = 1'b0;
    repeat (moment_latency - 2 - after) @(negedge core_clk);
    phase_ready = 1'b1;
  endtask

  // tile B completes in the cycle after A's last phase record leaves and is processed,
  // tile C completes in the cycle in which B's last record leaves and is dropped
  task automatic tile_edge();
    int processed_before;
    longint overruns_before;
    processed_before = tiles_processed;
    overruns_before = overruns_expected;
    exact_tiles = 1'b1;
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    fill_patterns(2047, 1, 1, 0);
    stream_stop();
    complete_at_last_record(1);
    fill_patterns(1023, 1, 1, 0);
    stream_stop();
    complete_at_last_record(0);
    stream_stop();
    wait_moments_out();
    wait_phases_out();
    exact_tiles = 1'b0;
    if (tiles_processed - processed_before != 2 || overruns_expected - overruns_before != 1) begin
      fail($sformatf("bench: %0d tiles processed and %0d dropped at the edge, expected 2 and 1",
                     tiles_processed - processed_before, overruns_expected - overruns_before));
    end
    check_counters();
  endtask

  // a core reset that cuts a butterfly pass short leaves the units' last positions behind.
  // This offset, counted from the tile's last moment record so that it follows the engine
  // and not the moment latency, places the reset while the pair holding position 19 is
  // written back, and the next tile must come out as if the engine had started clean.
  localparam int PASS_RESET_AFTER_RECORD = 79;

  task automatic reset_in_pass();
    fill_patterns(1024, 16, 16, 0);
    stream_stop();
    wait_core(moment_latency + PASS_RESET_AFTER_RECORD);
    if (phase_queue.size() == 0) fail("bench: no tile being processed when the core reset falls");
    core_reset_pulse(8.0 * ring_period);
    wait_core(10);
    configure_scan(32'h55, 1024, 1024);
    fill_patterns(1024, 16, 16, 0);
    stream_stop();
    wait_moments_out();
    wait_phases_out();
    check_counters();
  endtask

  // limits that the other runs do not reach: S just past 2^33, the tile edge, a reset inside a pass
  task automatic test_edges();
    watchdog_ns = 0.5e6 * core_period;
    set_ring_fast();
    start_up();
    load_mask_file("uniform");
    load_filter_file("gradient");
    configure_scan(32'h55, 1024, 1024);
    saturate_sum();
    tile_edge();
    reset_in_pass();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "markers": begin
        watchdog_ns = 0.5e6 * core_period;
        run_case("markers", 1'b1);
      end
      "short": begin
        watchdog_ns = 0.2e6 * core_period;
        run_case("short", 1'b0);
      end
      "fft": begin
        watchdog_ns = 0.5e6 * core_period;
        run_case("fft_full", 1'b0);
        run_case("fft_nyquist", 1'b0);
        run_case("fft_random", 1'b0);
      end
      "context": test_context();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "resets": test_resets();
      "ring": test_ring();
      "edges": test_edges();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    random_state = mix32(32'(seed) ^ 32'h9E37_79B9);
    ring_period = core_period * 1.09;
    for (int i = 0; i < 1024; i++) mask_known[i] = 1'b0;
    for (int i = 0; i < 256; i++) filter_known[i] = 1'b0;
    for (int i = 0; i < 32; i++) ring_history[i] = '0;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    // Every delay is a constant, so that Verilator schedules without zero-delay support, which
    // costs about 40% of the run time. Periods other than the 1 ns core clock take 1 ps steps.
    fork
      forever begin
        if (core_period == 1.0) #0.5;
        else repeat (int'(core_period * 500.0)) #0.001;
        core_clk = ~core_clk;
      end
      begin
        #0.37;
        forever begin
          if (core_period == 1.0 && ring_period == 1.09) #0.545;
          else if (core_period == 1.0 && ring_period == 10.0) #5.0;
          else repeat (int'(ring_period * 500.0)) #0.001;
          ring_clk = ~ring_clk;
        end
      end
      forever begin
        if (mom_ready_percent >= 100 && phase_ready_percent >= 100) begin
          @(negedge core_clk);
          mom_ready = 1'b1;
          phase_ready = 1'b1;
          wait (mom_ready_percent < 100 || phase_ready_percent < 100);
        end
        @(negedge core_clk);
        mom_ready = (mom_ready_percent >= 100) ? 1'b1 : (random_range(0, 99) < mom_ready_percent);
        phase_ready = (phase_ready_percent >= 100) ? 1'b1 : (random_range(0, 99) < phase_ready_percent);
      end
    join_none

    run_test();
    finish_run();
  end

endmodule
