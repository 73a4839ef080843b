module moment_path_tb;

  localparam int LATENCY = 30;

  typedef struct {
    longint      cycle;
    logic [15:0] cx;
    logic [15:0] cy;
    logic [31:0] sum;
    logic [2:0]  flags;
    logic        start;
  } record_t;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic         pix_valid;
  logic [191:0] pix_data;
  logic         pix_row_end;
  logic         pix_pattern_end;
  logic         cfg_enable;
  logic [11:0]  cfg_centre_x;
  logic [11:0]  cfg_centre_y;
  logic         cfg_start;
  logic         start_taken;
  logic         abort;
  logic         mask_write;
  logic [9:0]   mask_index;
  logic [127:0] mask_word;
  logic         pattern_open;
  logic         busy;
  logic         drop;
  logic         mom_valid;
  logic [63:0]  mom_data;
  logic [2:0]   mom_flags;
  logic         mom_ready;
  logic         rec_valid;
  logic [15:0]  rec_cx;
  logic [15:0]  rec_cy;
  logic         rec_start;

  dpc_moment_path dut (.*);

  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // stimulus for the next cycle
  logic         next_valid = 1'b0;
  logic [191:0] next_data = '0;
  logic         next_row_end = 1'b0;
  logic         next_pattern_end = 1'b0;
  logic         next_enable = 1'b0;
  logic [11:0]  next_centre_x = 12'd0;
  logic [11:0]  next_centre_y = 12'd0;
  logic         next_abort = 1'b0;
  int           ready_percent = 100;

  // reference state
  logic [127:0] mask_table [1024];
  logic         held_valid = 1'b0;
  logic [191:0] held_data;
  logic         held_row_end;
  logic         held_pattern_end;
  longint       held_cycle;
  logic         ref_open = 1'b0;
  int           ref_count = 0;
  logic         ref_row_error = 1'b0;
  logic         ref_enable;
  logic [11:0]  ref_centre_x;
  logic [11:0]  ref_centre_y;
  logic         ref_start;
  longint       ref_sum;
  longint       ref_moment_x;
  longint       ref_moment_y;
  logic         start_pending = 1'b0;
  logic         start_taken_seen = 1'b0;

  record_t      expected_records [$];
  record_t      queue_model [$];
  logic         drop_expected = 1'b0;

  int           errors = 0;
  int           records_checked = 0;
  int           records_delivered = 0;
  int           drops_seen = 0;
  int           starts_seen = 0;
  int           flag_counts [3] = '{0, 0, 0};
  int           latency_min = 1000;
  int           latency_max = 0;
  longint       waiting_close = -1;
  logic [63:0]  waiting_data;

  function automatic record_t reference_record(longint close_cycle, int words, logic length_error);
    record_t     result;
    longint      centred [2];
    longint      magnitude;
    longint      quotient;
    longint      centroid;
    logic [15:0] value [2];
    logic        clamp;
    clamp         = 1'b0;
    centred[0]    = 16 * ref_moment_x - longint'(ref_centre_x) * ref_sum;
    centred[1]    = 16 * ref_moment_y - longint'(ref_centre_y) * ref_sum;
    for (int axis = 0; axis < 2; axis++) begin
      value[axis] = 16'd0;
      if (ref_sum != 0 && words >= 16) begin
        magnitude = (centred[axis] < 0) ? -centred[axis] : centred[axis];
        quotient  = (32 * magnitude + ref_sum) / (2 * ref_sum);
        centroid  = (centred[axis] < 0) ? -quotient : quotient;
        if (centroid > 32767) begin
          centroid = 32767;
          clamp    = 1'b1;
        end
        if (centroid < -32768) begin
          centroid = -32768;
          clamp    = 1'b1;
        end
        value[axis] = centroid[15:0];
      end
    end
    result.cycle = close_cycle + LATENCY - 1;
    result.cx    = value[0];
    result.cy    = value[1];
    result.sum   = (ref_sum > 64'hffff_ffff) ? 32'hffff_ffff : ref_sum[31:0];
    result.flags = {length_error, clamp, ref_sum == 0};
    result.start = ref_start;
    return result;
  endfunction

  // the word of the previous cycle sits in the input register now
  task automatic reference_step(output logic start_expected);
    int     index;
    longint weight;
    longint pixel;
    longint product;
    logic   row_mismatch;
    logic   last;
    start_expected = 1'b0;
    if (abort) begin
      ref_open      = 1'b0;
      ref_count     = 0;
      ref_row_error = 1'b0;
    end else if (held_valid) begin
      if (!ref_open) begin
        ref_enable   = cfg_enable;
        ref_centre_x = cfg_centre_x;
        ref_centre_y = cfg_centre_y;
        ref_start    = cfg_start;
        ref_sum      = 0;
        ref_moment_x = 0;
        ref_moment_y = 0;
        start_expected = cfg_enable & cfg_start;
      end
      index = ref_count;
      for (int k = 0; k < 16; k++) begin
        pixel        = longint'(held_data[12*k +: 12]);
        weight       = longint'(mask_table[index][8*k +: 8]);
        product      = pixel * weight;
        ref_sum      += product;
        ref_moment_x += longint'(16 * (index % 8) + k) * product;
        ref_moment_y += longint'(index / 8) * product;
      end
      row_mismatch = held_row_end != ((index % 8) == 7);
      last         = held_pattern_end || index == 1023;
      if (last) begin
        if (ref_enable) begin
          expected_records.push_back(reference_record(held_cycle, index + 1,
            ref_row_error | row_mismatch | (index != 1023) | !held_pattern_end));
        end
        ref_open      = 1'b0;
        ref_count     = 0;
        ref_row_error = 1'b0;
      end else begin
        ref_open      = 1'b1;
        ref_count     = index + 1;
        ref_row_error = ref_row_error | row_mismatch;
      end
    end
  endtask

  function automatic int rec_flags_seen(int bit_index);
    return int'(dut.u_centroid.record_flags[bit_index]);
  endfunction

  task automatic check_outputs(input logic start_expected);
    record_t expected;
    record_t arriving;
    logic    leave;
    if (start_taken !== start_expected) begin
      $display("ERROR cycle %0d: start_taken %b, expected %b", cycle, start_taken, start_expected);
      errors++;
    end

    // records before the queue, exact cycle
    if (expected_records.size() > 0 && expected_records[0].cycle < cycle) begin
      $display("ERROR cycle %0d: record due in cycle %0d missing", cycle, expected_records[0].cycle);
      errors++;
      void'(expected_records.pop_front());
    end
    if (rec_valid === 1'b1) begin
      if (expected_records.size() == 0) begin
        $display("ERROR cycle %0d: unexpected record", cycle);
        errors++;
      end else begin
        expected = expected_records.pop_front();
        if (expected.cycle != cycle || expected.cx !== rec_cx || expected.cy !== rec_cy || expected.start !== rec_start
            || expected.sum !== dut.u_centroid.record_sum || expected.flags !== dut.u_centroid.record_flags) begin
          $display("ERROR cycle %0d: record cx %h cy %h sum %h flags %b start %b, expected cycle %0d cx %h cy %h sum %h flags %b start %b",
                   cycle, rec_cx, rec_cy, dut.u_centroid.record_sum, dut.u_centroid.record_flags, rec_start,
                   expected.cycle, expected.cx, expected.cy, expected.sum, expected.flags, expected.start);
          errors++;
        end
        records_checked++;
        starts_seen += rec_start;
        flag_counts[0] += rec_flags_seen(0);
        flag_counts[1] += rec_flags_seen(1);
        flag_counts[2] += rec_flags_seen(2);
      end
    end else if (rec_valid !== 1'b0) begin
      $display("ERROR cycle %0d: rec_valid unknown", cycle);
      errors++;
    end

    // output queue, loss and duplication
    if (mom_valid !== (queue_model.size() > 0)) begin
      $display("ERROR cycle %0d: mom_valid %b with %0d records queued", cycle, mom_valid, queue_model.size());
      errors++;
    end else if (mom_valid) begin
      if (mom_data !== {queue_model[0].cx, queue_model[0].cy, queue_model[0].sum} || mom_flags !== queue_model[0].flags) begin
        $display("ERROR cycle %0d: mom_data %h flags %b, expected %h %b", cycle, mom_data, mom_flags,
                 {queue_model[0].cx, queue_model[0].cy, queue_model[0].sum}, queue_model[0].flags);
        errors++;
      end
      if (waiting_close >= 0 && mom_data === waiting_data) begin
        latency_min = (int'(cycle - waiting_close) < latency_min) ? int'(cycle - waiting_close) : latency_min;
        latency_max = (int'(cycle - waiting_close) > latency_max) ? int'(cycle - waiting_close) : latency_max;
      end
    end
    waiting_close = -1;
    if (drop !== drop_expected) begin
      $display("ERROR cycle %0d: drop %b, expected %b", cycle, drop, drop_expected);
      errors++;
    end
    drops_seen += drop;
    leave = mom_valid & mom_ready;
    drop_expected = 1'b0;
    if (rec_valid === 1'b1) begin
      arriving.cycle = cycle;
      arriving.cx    = rec_cx;
      arriving.cy    = rec_cy;
      arriving.sum   = dut.u_centroid.record_sum;
      arriving.flags = dut.u_centroid.record_flags;
      arriving.start = rec_start;
      if (queue_model.size() - int'(leave) < 2) begin
        if (queue_model.size() - int'(leave) == 0) begin
          waiting_close = cycle - (LATENCY - 1);
          waiting_data  = {arriving.cx, arriving.cy, arriving.sum};
        end
        queue_model.push_back(arriving);
      end else begin
        drop_expected = 1'b1;
      end
    end
    if (leave) begin
      void'(queue_model.pop_front());
      records_delivered++;
    end
  endtask

  task automatic tick();
    logic start_expected;
    @(negedge clk);
    if (start_taken_seen) begin
      start_pending = 1'b0;
    end
    if (next_enable && !cfg_enable) begin
      start_pending = 1'b1;
    end
    cfg_enable   = next_enable;
    cfg_centre_x = next_centre_x;
    cfg_centre_y = next_centre_y;
    cfg_start    = start_pending;
    abort        = next_abort;
    mom_ready    = ($urandom_range(99) < ready_percent);
    mask_write   = 1'b0;
    #1;
    if (rst_n) begin
      if (pattern_open !== ref_open) begin
        $display("ERROR cycle %0d: pattern_open %b, expected %b", cycle, pattern_open, ref_open);
        errors++;
      end
      if (ref_open && ref_enable && busy !== 1'b1) begin
        $display("ERROR cycle %0d: busy low with an enabled pattern open", cycle);
        errors++;
      end
      reference_step(start_expected);
      check_outputs(start_expected);
    end
    start_taken_seen = (start_taken === 1'b1);
    pix_valid        = next_valid;
    pix_data         = next_data;
    pix_row_end      = next_row_end;
    pix_pattern_end  = next_pattern_end;
    held_valid       = pix_valid;
    held_data        = pix_data;
    held_row_end     = pix_row_end;
    held_pattern_end = pix_pattern_end;
    held_cycle       = cycle;
    next_valid       = 1'b0;
    next_abort       = 1'b0;
  endtask

  // mode 0 random, 1 full scale, 2 zero, 3 column 0 only
  function automatic logic [191:0] pixel_word(int mode, int index = 0);
    logic [191:0] word;
    for (int k = 0; k < 16; k++) begin
      case (mode)
        0:       word[12*k +: 12] = 12'($urandom);
        1:       word[12*k +: 12] = 12'hfff;
        3:       word[12*k +: 12] = (k == 0 && index % 8 == 0) ? 12'($urandom_range(4095, 1)) : 12'd0;
        default: word[12*k +: 12] = 12'd0;
      endcase
    end
    return word;
  endfunction

  // words, marker position (-1 for none), pixel mode, gap percent, word with a wrong row marker (-1 for none)
  task automatic send(int words, int marker, int mode, int gap_percent = 0, int bad_row = -1);
    for (int i = 0; i < words; i++) begin
      while ($urandom_range(99) < gap_percent) begin
        tick();
      end
      next_valid       = 1'b1;
      next_data        = pixel_word(mode, i);
      next_row_end     = ((i % 8) == 7) ^ (i == bad_row);
      next_pattern_end = (i == marker);
      tick();
    end
  endtask

  task automatic send_pattern(int words, int mode = 0, int gap_percent = 0);
    send(words, words - 1, mode, gap_percent);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic wait_idle();
    int guard = 0;
    while ((busy || expected_records.size() > 0 || queue_model.size() > 0) && guard < 200) begin
      tick();
      guard++;
    end
    if (guard == 200) begin
      $display("ERROR cycle %0d: moment path not idle", cycle);
      errors++;
    end
  endtask

  task automatic load_masks(int mode);
    if (cfg_enable || busy) begin
      $display("ERROR cycle %0d: mask load while enabled or busy", cycle);
      errors++;
    end
    for (int index = 0; index < 1024; index++) begin
      logic [127:0] word;
      for (int part = 0; part < 4; part++) begin
        word[32*part +: 32] = (mode == 1) ? 32'hffff_ffff : $urandom;
      end
      tick();
      mask_write = 1'b1;
      mask_index = 10'(index);
      mask_word  = word;
      mask_table[index] = word;
    end
    tick();
  endtask

  initial begin
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    pix_valid       = 1'b0;
    pix_data        = '0;
    pix_row_end     = 1'b0;
    pix_pattern_end = 1'b0;
    cfg_enable      = 1'b0;
    cfg_centre_x    = '0;
    cfg_centre_y    = '0;
    cfg_start       = 1'b0;
    abort           = 1'b0;
    mask_write      = 1'b0;
    mask_index      = '0;
    mask_word       = '0;
    mom_ready       = 1'b1;
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // random weights, full patterns
    load_masks(0);
    next_centre_x = 12'd1024;
    next_centre_y = 12'd1100;
    next_enable   = 1'b1;
    idle(3);
    send_pattern(1024);
    send_pattern(1024);
    send_pattern(1024, 0, 20);
    idle(5);
    $display("cycle %0d: full patterns done", cycle);

    // short patterns behind a full one
    send_pattern(1024);
    for (int words = 1; words <= 20; words++) begin
      send_pattern(words);
    end
    send_pattern(1024);
    for (int words = 20; words >= 1; words--) begin
      send_pattern(words, 0, 30);
    end
    wait_idle();
    $display("cycle %0d: short patterns done", cycle);

    // centre changes near pattern boundaries
    for (int pattern = 0; pattern < 6; pattern++) begin
      int words;
      int change;
      words  = (pattern % 2 == 0) ? 1024 : 16 + pattern;
      change = words - 1 - pattern;
      for (int i = 0; i < words; i++) begin
        if (i == change || i == words - 1) begin
          next_centre_x = 12'($urandom);
          next_centre_y = 12'($urandom);
        end
        next_valid       = 1'b1;
        next_data        = pixel_word(0);
        next_row_end     = (i % 8) == 7;
        next_pattern_end = (i == words - 1);
        tick();
      end
    end
    wait_idle();
    $display("cycle %0d: centre changes done", cycle);

    // zero sums and clamped centroids
    send_pattern(1024, 2);
    send_pattern(3, 2);
    send_pattern(20, 2);
    next_centre_x = 12'd4095;
    next_centre_y = 12'd4095;
    send_pattern(1024);
    next_centre_x = 12'd0;
    next_centre_y = 12'd0;
    send_pattern(1024);
    send_pattern(17);

    // centroid of exactly -32768 is not clamped, one LSB further is
    next_centre_x = 12'd2048;
    send_pattern(1024, 3);
    next_centre_x = 12'd2049;
    send_pattern(1024, 3);
    wait_idle();
    $display("cycle %0d: zero sums and clamping done", cycle);

    // random ready with a burst of short patterns
    ready_percent = 30;
    send_pattern(1024);
    for (int pattern = 0; pattern < 40; pattern++) begin
      send_pattern(1 + $urandom_range(3));
    end
    send_pattern(1024);
    for (int pattern = 0; pattern < 30; pattern++) begin
      send_pattern(1 + $urandom_range(30), 0, 10);
    end
    ready_percent = 60;
    idle(60);
    ready_percent = 100;
    wait_idle();
    $display("cycle %0d: random ready done, %0d drops", cycle, drops_seen);

    // disable within a pattern, disabled patterns, abort, restart
    send(500, -1, 0);
    next_enable = 1'b0;
    send(524, 523, 0);
    send_pattern(1024);
    send_pattern(5);
    send(300, -1, 0);
    next_abort = 1'b1;
    tick();
    idle(3);
    next_enable = 1'b1;
    send_pattern(40);
    send(200, -1, 0);
    next_enable = 1'b0;
    send(100, -1, 0);
    next_abort = 1'b1;
    send(30, 29, 0);
    next_enable = 1'b1;
    send_pattern(1024);
    wait_idle();
    $display("cycle %0d: enable and abort done, %0d start records", cycle, starts_seen);

    // full scale with early, late and missing markers
    next_enable = 1'b0;
    idle(2);
    wait_idle();
    load_masks(1);
    next_enable = 1'b1;
    idle(2);
    send_pattern(1024, 1);
    send(1000, 999, 1);
    send(1031, 1030, 1);
    send(2048, -1, 1);
    send(1024, 1023, 1, 0, 77);
    send(1024, 1023, 1, 0, 1023);
    wait_idle();
    $display("cycle %0d: markers done", cycle);

    if (expected_records.size() != 0 || queue_model.size() != 0) begin
      $display("ERROR: %0d records never arrived, %0d never left", expected_records.size(), queue_model.size());
      errors++;
    end
    $display("records checked %0d, delivered %0d, dropped %0d, start records %0d, latency %0d to %0d",
             records_checked, records_delivered, drops_seen, starts_seen, latency_min, latency_max);
    $display("records with zero sum %0d, clamped %0d, length error %0d", flag_counts[0], flag_counts[1], flag_counts[2]);
    if (errors != 0 || latency_min != LATENCY || latency_max != LATENCY || records_checked < 100 || starts_seen != 4 || drops_seen == 0
        || flag_counts[0] == 0 || flag_counts[1] == 0 || flag_counts[2] == 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
