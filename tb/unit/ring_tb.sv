module ring_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [7:0] NODE = 8'h3C;
  localparam logic [31:0] ID_VALUE = 32'h5644_5043;

  localparam int KIND_OK      = 0;
  localparam int KIND_ERROR   = 1;
  localparam int KIND_EITHER  = 2;
  localparam int KIND_NONE    = 3;
  localparam int KIND_CUT     = 4;

  int ring_period = 10000;
  int ring_phase  = 0;
  int seed        = 1;
  int errors      = 0;
  int checks      = 0;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;
  logic         mom_valid;
  logic [63:0]  mom_data;
  logic [2:0]   mom_flags;
  logic         phase_valid;
  logic [31:0]  phase_data;

  varde_dpc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .pix_valid       (1'b0),
    .pix_data        (192'd0),
    .pix_row_end     (1'b0),
    .pix_pattern_end (1'b0),
    .mom_valid       (mom_valid),
    .mom_data        (mom_data),
    .mom_flags       (mom_flags),
    .mom_ready       (1'b1),
    .phase_valid     (phase_valid),
    .phase_data      (phase_data),
    .phase_ready     (1'b1),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t ps (ring edge %0d): %s", $time, ring_edge, message);
    end
  endfunction

  // clocks
  initial begin
    forever begin
      #500;
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("ring_period=%d", ring_period));
    void'($value$plusargs("ring_phase=%d", ring_phase));
    #(ring_phase);
    forever begin
      #(ring_period / 2);
      ring_clk = 1'b1;
      #(ring_period - ring_period / 2);
      ring_clk = 1'b0;
    end
  end

  // input log and frame model
  int         ring_edge = 0;
  logic [8:0] input_log [int];
  logic       reset_pin_log [int];
  int         replaced_start [int];
  int         replaced_index [int];
  bit         parse_armed = 1'b0;
  bit         parse_active = 1'b0;
  bit         parse_own = 1'b0;
  bit         parse_write = 1'b0;
  int         parse_position = 0;
  int         parse_start = 0;

  // logic is in reset from edge 3 after the pin falls to edge 2 after it rises
  function automatic bit in_reset(int edge_number);
    if (edge_number <= 2) begin
      return 1'b1;
    end
    return !reset_pin_log[edge_number - 2];
  endfunction

  function automatic void parse(int edge_number);
    logic       valid;
    logic [7:0] data;
    valid = input_log[edge_number][8];
    data  = input_log[edge_number][7:0];
    if (in_reset(edge_number)) begin
      parse_armed  = 1'b0;
      parse_active = 1'b0;
      return;
    end
    if (!valid) begin
      parse_armed  = 1'b1;
      parse_active = 1'b0;
      return;
    end
    if (parse_armed) begin
      parse_armed    = 1'b0;
      parse_active   = 1'b1;
      parse_position = 0;
      parse_start    = edge_number;
      parse_own      = data == NODE;
    end else if (parse_active) begin
      parse_position++;
    end else begin
      return;
    end
    if (parse_own) begin
      if (parse_position == 1) begin
        parse_write = data[0];
      end
      if ((parse_position >= 3 && parse_position <= 6 && !parse_write) || parse_position == 7) begin
        replaced_start[edge_number] = parse_start;
        replaced_index[edge_number] = parse_position;
      end
    end
    if (parse_position == 7) begin
      parse_active = 1'b0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    input_log[ring_edge]     = {ring_in_valid, ring_in_data};
    reset_pin_log[ring_edge] = ring_rst_n;
    parse(ring_edge);
  end

  // output check: every byte leaves exactly 16 edges after it was taken
  logic [7:0] answer_byte [longint];
  int         bytes_forwarded = 0;

  always @(negedge ring_clk) begin
    int   source;
    logic expected_valid;
    if (ring_edge > 16) begin
      source = ring_edge - 16;
      expected_valid = input_log[source][8];
      for (int edge_number = source; edge_number <= ring_edge; edge_number++) begin
        if (in_reset(edge_number)) begin
          expected_valid = 1'b0;
        end
      end
      checks++;
      if (ring_out_valid !== expected_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b for the byte taken at edge %0d", ring_out_valid, expected_valid, source));
      end else if (expected_valid) begin
        bytes_forwarded++;
        if (replaced_start.exists(source)) begin
          answer_byte[longint'(replaced_start[source]) * 8 + longint'(replaced_index[source])] = ring_out_data;
          if ($isunknown(ring_out_data)) begin
            fail("unknown answer byte");
          end
        end else if (ring_out_data !== input_log[source][7:0]) begin
          fail($sformatf("ring_out_data %02h, expected %02h for the byte taken at edge %0d", ring_out_data, input_log[source][7:0], source));
        end
      end
    end
  end

  // driver
  logic [8:0] drive_queue [$];
  int         drive_tag_queue [$];
  int         tag_start [int];
  int         next_tag = 0;

  always @(negedge ring_clk) begin
    int tag;
    if (drive_queue.size() > 0) begin
      {ring_in_valid, ring_in_data} = drive_queue.pop_front();
      tag = drive_tag_queue.pop_front();
      if (tag >= 0) begin
        tag_start[tag] = ring_edge + 1;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 8'($urandom);
    end
  end

  function automatic void queue_byte(logic valid, logic [7:0] data, int tag);
    drive_queue.push_back({valid, data});
    drive_tag_queue.push_back(tag);
  endfunction

  function automatic void queue_idle(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      queue_byte(1'b0, 8'($urandom), -1);
    end
  endfunction

  function automatic int queue_frame(logic [7:0] node, logic write, logic [7:0] address, logic [31:0] data, int length, int gap);
    logic [7:0] frame [8];
    int         tag;
    tag      = next_tag++;
    frame[0] = node;
    frame[1] = {7'd0, write};
    frame[2] = address;
    frame[3] = data[7:0];
    frame[4] = data[15:8];
    frame[5] = data[23:16];
    frame[6] = data[31:24];
    frame[7] = 8'd0;
    for (int position = 0; position < length; position++) begin
      queue_byte(1'b1, position < 8 ? frame[position] : 8'($urandom), position == 0 ? tag : -1);
    end
    queue_idle(gap);
    return tag;
  endfunction

  // expected answers
  int          error_answers = 0;
  int          expect_tag [$];
  int          expect_kind [$];
  bit          expect_read [$];
  logic [31:0] expect_data [$];

  function automatic void expect_answer(int tag, int kind, bit read, logic [31:0] data);
    expect_tag.push_back(tag);
    expect_kind.push_back(kind);
    expect_read.push_back(read);
    expect_data.push_back(data);
  endfunction

  function automatic void check_answers();
    while (expect_tag.size() > 0) begin
      int          tag;
      int          kind;
      bit          read;
      logic [31:0] data;
      longint      base;
      logic [7:0]  status;
      logic [31:0] read_data;
      tag  = expect_tag.pop_front();
      kind = expect_kind.pop_front();
      read = expect_read.pop_front();
      data = expect_data.pop_front();
      checks++;
      if (!tag_start.exists(tag)) begin
        fail($sformatf("frame %0d was never sent", tag));
        continue;
      end
      base = longint'(tag_start[tag]) * 8;
      if (kind == KIND_NONE || kind == KIND_CUT) begin
        if (answer_byte.exists(base + 7)) begin
          fail($sformatf("frame %0d got an answer it should not get", tag));
        end
        // a read cut short sends zero in place of the data bytes it had
        for (int position = 3; kind == KIND_CUT && position < int'(data); position++) begin
          if (!answer_byte.exists(base + longint'(position)) || answer_byte[base + longint'(position)] != 8'd0) begin
            fail($sformatf("frame %0d cut after %0d bytes: byte %0d not zero", tag, data, position));
          end
        end
        continue;
      end
      if (!answer_byte.exists(base + 7)) begin
        fail($sformatf("frame %0d has no status byte (start %0d)", tag, tag_start[tag]));
        continue;
      end
      status = answer_byte[base + 7];
      if (status == 8'h03) begin
        error_answers++;
      end
      read_data = 32'd0;
      if (read) begin
        read_data = {answer_byte[base + 6], answer_byte[base + 5], answer_byte[base + 4], answer_byte[base + 3]};
      end
      case (kind)
        KIND_OK: begin
          if (status != 8'h01) begin
            fail($sformatf("frame %0d status %02h, expected 01", tag, status));
          end else if (read && read_data != data) begin
            fail($sformatf("frame %0d read %08h, expected %08h", tag, read_data, data));
          end
        end
        KIND_ERROR: begin
          if (status != 8'h03) begin
            fail($sformatf("frame %0d status %02h, expected 03", tag, status));
          end else if (read && read_data != 32'd0) begin
            fail($sformatf("frame %0d read %08h with the error bit", tag, read_data));
          end
        end
        default: begin
          if (status == 8'h01) begin
            if (read && read_data != data) begin
              fail($sformatf("frame %0d read %08h, expected %08h", tag, read_data, data));
            end
          end else if (status == 8'h03) begin
            if (read && read_data != 32'd0) begin
              fail($sformatf("frame %0d read %08h with the error bit", tag, read_data));
            end
          end else begin
            fail($sformatf("frame %0d status %02h", tag, status));
          end
        end
      endcase
    end
  endfunction

  // register model
  logic        model_enable;
  logic [11:0] model_centre_x;
  logic [11:0] model_centre_y;
  logic [7:0]  model_gain;
  logic        model_refused;
  logic [9:0]  model_mask_address;
  int          model_mask_part;
  logic [127:0] model_mask_word;
  logic [7:0]  model_filter_address;
  int          model_aborts;
  logic [137:0] expected_mask_writes [$];
  logic [137:0] expected_filter_writes [$];

  function automatic void model_reset();
    model_enable         = 1'b0;
    model_centre_x       = 12'd0;
    model_centre_y       = 12'd0;
    model_gain           = 8'd0;
    model_refused        = 1'b0;
    model_mask_address   = 10'd0;
    model_mask_part      = 0;
    model_filter_address = 8'd0;
  endfunction

  function automatic bit model_read(logic [7:0] address, output logic [31:0] data);
    data = 32'd0;
    case (address)
      8'h00: data = ID_VALUE;
      8'h01: data = {31'd0, model_enable};
      8'h02: data = {4'd0, model_centre_y, 4'd0, model_centre_x};
      8'h03: data = {24'd0, model_gain};
      8'h04: data = {23'd0, model_refused, 3'd0, ring_stub_control::processing, ring_stub_control::busy,
                     ring_stub_control::pattern_open, !ring_stub_control::processing,
                     !model_enable && !ring_stub_control::busy};
      8'h05: data = {22'd0, model_mask_address};
      8'h06: data = 32'd0;
      8'h07: data = {24'd0, model_filter_address};
      8'h08: data = 32'd0;
      8'h09: data = {16'd0, 16'(dut.u_registers.drop_count)};
      8'h0A: data = {16'd0, 16'(dut.u_registers.overrun_count)};
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic bit model_write(logic [7:0] address, logic [31:0] data);
    case (address)
      8'h00, 8'h09, 8'h0A: ;
      8'h01: begin
        if (data[1]) begin
          if (model_enable) begin
            model_refused = 1'b1;
          end else begin
            model_aborts++;
          end
        end
        model_enable = data[0];
      end
      8'h02: begin
        model_centre_x = data[11:0];
        model_centre_y = data[27:16];
      end
      8'h03: model_gain = data[7:0];
      8'h04: begin
        if (data[8]) begin
          model_refused = 1'b0;
        end
      end
      8'h05: begin
        model_mask_address = data[9:0];
        model_mask_part    = 0;
      end
      8'h06: begin
        if (model_enable || ring_stub_control::busy) begin
          model_refused = 1'b1;
        end else begin
          model_mask_word[32 * model_mask_part +: 32] = data;
          model_mask_part++;
          if (model_mask_part == 4) begin
            expected_mask_writes.push_back({model_mask_address, model_mask_word});
            model_mask_address++;
            model_mask_part = 0;
          end
        end
      end
      8'h07: model_filter_address = data[7:0];
      8'h08: begin
        if (ring_stub_control::processing) begin
          model_refused = 1'b1;
        end else begin
          expected_filter_writes.push_back(138'({model_filter_address, data}));
          model_filter_address++;
        end
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void register_write(logic [7:0] address, logic [31:0] data, int gap);
    int tag;
    tag = queue_frame(NODE, 1'b1, address, data, 8, gap);
    expect_answer(tag, model_write(address, data) ? KIND_OK : KIND_ERROR, 1'b0, 32'd0);
  endfunction

  function automatic void register_read(logic [7:0] address, int gap);
    int          tag;
    bit          mapped;
    logic [31:0] data;
    tag = queue_frame(NODE, 1'b0, address, $urandom, 8, gap);
    mapped = model_read(address, data);
    expect_answer(tag, mapped ? KIND_OK : KIND_ERROR, 1'b1, data);
  endfunction

  // core side monitors
  logic [137:0] mask_writes [$];
  logic [137:0] filter_writes [$];
  int           aborts = 0;

  always @(negedge core_clk) begin
    if (dut.mask_write === 1'b1) begin
      mask_writes.push_back({dut.mask_index, dut.mask_word});
    end
    if (dut.filter_write === 1'b1) begin
      filter_writes.push_back(138'({dut.filter_address, dut.filter_word}));
    end
    if (dut.abort_pulse === 1'b1) begin
      aborts++;
    end
  end

  function automatic bit same_writes(logic [137:0] actual [$], logic [137:0] expected [$]);
    if (actual.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (actual[index]) begin
      if (actual[index] !== expected[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_tables();
    checks++;
    if (!same_writes(mask_writes, expected_mask_writes)) begin
      fail($sformatf("%0d mask writes, expected %0d, or different words", mask_writes.size(), expected_mask_writes.size()));
    end
    if (!same_writes(filter_writes, expected_filter_writes)) begin
      fail($sformatf("%0d filter writes, expected %0d, or different words", filter_writes.size(), expected_filter_writes.size()));
    end
    if (aborts != model_aborts) begin
      fail($sformatf("%0d abort pulses, expected %0d", aborts, model_aborts));
    end
    mask_writes.delete();
    expected_mask_writes.delete();
    filter_writes.delete();
    expected_filter_writes.delete();
  endfunction

  // answer margin: the answer must be in its slot before the edge at which byte 3 leaves
  int issue_start = 0;
  int margin_low = 1000;
  int margin_high = -1000;
  int answers = 0;
  bit arrival_seen = 1'b0;

  always @(negedge ring_clk) begin
    int margin;
    if (arrival_seen && |dut.u_ring_node.slot_present) begin
      margin = issue_start + 18 - ring_edge;
      answers++;
      if (margin < margin_low) begin
        margin_low = margin;
      end
      if (margin > margin_high) begin
        margin_high = margin;
      end
    end
    arrival_seen = |dut.u_ring_node.slot_arrival;
    if (dut.u_ring_node.issue === 1'b1) begin
      issue_start = ring_edge + 1 - 7;
    end
  end

  // sequencing
  task automatic ring_edges(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic run_frames();
    while (drive_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    ring_edges(40);
    check_answers();
  endtask

  task automatic core_pulse(string name, int cycles);
    @(negedge core_clk);
    case (name)
      "start_taken": ring_stub_control::start_taken = 1'b1;
      "drop":        ring_stub_control::drop = 1'b1;
      default:       ring_stub_control::overrun = 1'b1;
    endcase
    repeat (cycles) @(negedge core_clk);
    ring_stub_control::start_taken = 1'b0;
    ring_stub_control::drop        = 1'b0;
    ring_stub_control::overrun     = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic check_flag(string name, logic actual, logic expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, actual, expected));
    end
  endtask

  task automatic read_all();
    for (int address = 0; address <= 8'h0A; address++) begin
      register_read(8'(address), 1);
    end
    run_frames();
  endtask

  task automatic test_reset_values();
    read_all();
  endtask

  task automatic test_register_access();
    register_write(8'h02, 32'hFFFF_FFFF, 1);
    register_read(8'h02, 1);
    register_write(8'h02, 32'h0123_0456, 1);
    register_read(8'h02, 1);
    register_write(8'h03, 32'hFFFF_FF5A, 1);
    register_read(8'h03, 1);
    register_write(8'h05, 32'hFFFF_FC05, 1);
    register_read(8'h05, 1);
    register_write(8'h07, 32'h0000_1234, 1);
    register_read(8'h07, 1);
    register_write(8'h00, 32'h1234_5678, 1);
    register_write(8'h09, 32'h0000_1111, 1);
    register_write(8'h0A, 32'h0000_2222, 1);
    register_write(8'h04, 32'hFFFF_FEFF, 1);
    run_frames();
    read_all();
    for (int step = 0; step < 40; step++) begin
      logic [7:0] address;
      address = 8'($urandom_range(2, 7));
      if (address == 8'h04 || address == 8'h06) begin
        address = 8'h03;
      end
      register_write(address, $urandom, $urandom_range(1, 3));
      register_read(8'($urandom_range(0, 10)), $urandom_range(1, 3));
    end
    run_frames();
  endtask

  task automatic test_start_flag();
    register_write(8'h01, 32'h1, 1);
    run_frames();
    check_flag("cfg_enable", dut.cfg_enable, 1'b1);
    check_flag("cfg_start after enable", dut.cfg_start, 1'b1);
    core_pulse("start_taken", 1);
    check_flag("cfg_start after start_taken", dut.cfg_start, 1'b0);
    register_write(8'h01, 32'h1, 1);
    run_frames();
    check_flag("cfg_start after a second enable", dut.cfg_start, 1'b0);
    register_write(8'h01, 32'h0, 1);
    register_write(8'h01, 32'h1, 1);
    run_frames();
    check_flag("cfg_start after re-enable", dut.cfg_start, 1'b1);
    core_pulse("start_taken", 1);
    register_write(8'h01, 32'h0, 1);
    run_frames();
    check_flag("cfg_start after disable", dut.cfg_start, 1'b0);
    check_flag("cfg_enable after disable", dut.cfg_enable, 1'b0);
  endtask

  task automatic test_abort();
    register_write(8'h01, 32'h2, 1);
    register_read(8'h04, 1);
    register_read(8'h01, 1);
    register_write(8'h01, 32'h1, 1);
    register_write(8'h01, 32'h3, 1);
    register_read(8'h04, 1);
    register_read(8'h01, 1);
    register_write(8'h04, 32'h0000_0100, 1);
    register_read(8'h04, 1);
    register_write(8'h01, 32'h0, 1);
    register_write(8'h04, 32'h0000_0100, 1);
    run_frames();
    core_pulse("start_taken", 1);
    check_tables();
  endtask

  task automatic test_mask_table();
    register_write(8'h05, 32'h3FE, 1);
    for (int part = 0; part < 8; part++) begin
      register_write(8'h06, $urandom, 1);
    end
    register_read(8'h05, 1);
    register_write(8'h06, $urandom, 1);
    register_write(8'h06, $urandom, 1);
    register_write(8'h05, 32'h5, 1);
    for (int part = 0; part < 4; part++) begin
      register_write(8'h06, $urandom, 1);
    end
    register_read(8'h05, 1);
    register_write(8'h05, 32'h10, 1);
    register_write(8'h06, $urandom, 1);
    register_write(8'h06, $urandom, 1);
    run_frames();
    ring_stub_control::busy = 1'b1;
    register_read(8'h04, 1);
    register_write(8'h06, $urandom, 1);
    register_read(8'h04, 1);
    register_read(8'h05, 1);
    run_frames();
    ring_stub_control::busy = 1'b0;
    register_write(8'h01, 32'h1, 1);
    register_write(8'h06, $urandom, 1);
    register_write(8'h01, 32'h0, 1);
    register_write(8'h06, $urandom, 1);
    register_write(8'h06, $urandom, 1);
    register_read(8'h05, 1);
    register_read(8'h04, 1);
    register_write(8'h04, 32'h100, 1);
    run_frames();
    core_pulse("start_taken", 1);
    check_tables();
  endtask

  task automatic test_filter_table();
    register_write(8'h07, 32'hFF, 1);
    register_write(8'h08, $urandom, 1);
    register_write(8'h08, $urandom, 1);
    register_read(8'h07, 1);
    run_frames();
    ring_stub_control::processing = 1'b1;
    register_read(8'h04, 1);
    register_write(8'h08, $urandom, 1);
    register_read(8'h04, 1);
    register_read(8'h07, 1);
    run_frames();
    ring_stub_control::processing = 1'b0;
    register_write(8'h08, $urandom, 1);
    register_read(8'h07, 1);
    register_write(8'h04, 32'h100, 1);
    run_frames();
    check_tables();
  endtask

  task automatic test_status();
    for (int state = 0; state < 16; state++) begin
      ring_stub_control::busy         = state[0];
      ring_stub_control::pattern_open = state[1];
      ring_stub_control::processing   = state[2];
      register_write(8'h01, {31'd0, state[3]}, 1);
      register_read(8'h04, 1);
      run_frames();
    end
    ring_stub_control::busy         = 1'b0;
    ring_stub_control::pattern_open = 1'b0;
    ring_stub_control::processing   = 1'b0;
    register_write(8'h01, 32'h0, 1);
    run_frames();
    core_pulse("start_taken", 1);
  endtask

  task automatic test_counters();
    repeat (5) core_pulse("drop", 1);
    repeat (3) core_pulse("overrun", 1);
    register_read(8'h09, 1);
    register_read(8'h0A, 1);
    run_frames();
    checks++;
    if (dut.u_registers.drop_count != 16'd5 || dut.u_registers.overrun_count != 16'd3) begin
      fail("drop or overrun count");
    end
    core_pulse("drop", 70000);
    register_read(8'h09, 1);
    register_read(8'h0A, 1);
    run_frames();
    checks++;
    if (dut.u_registers.drop_count != 16'hFFFF) begin
      fail("DROP_COUNT does not saturate");
    end
  endtask

  task automatic test_unmapped();
    register_read(8'h0B, 1);
    register_read(8'h10, 1);
    register_read(8'h80, 1);
    register_read(8'hFF, 1);
    register_write(8'h0B, 32'hFFFF_FFFF, 1);
    register_write(8'hFF, 32'hFFFF_FFFF, 1);
    run_frames();
    read_all();
  endtask

  task automatic test_aborted_frames();
    int tag;
    for (int length = 1; length <= 6; length++) begin
      tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0BAD_0BAD, length, 1);
      expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
      tag = queue_frame(NODE, 1'b0, 8'h02, 32'h0, length, 2);
      expect_answer(tag, KIND_CUT, 1'b0, length);
    end
    register_read(8'h02, 1);
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0567_0123, 7, 1);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    void'(model_write(8'h02, 32'h0567_0123));
    register_read(8'h02, 1);
    run_frames();
  endtask

  task automatic test_other_nodes();
    int tag;
    logic [7:0] nodes [6] = '{8'h3D, 8'h00, 8'hFF, 8'hBC, 8'h1C, 8'h3E};
    foreach (nodes[index]) begin
      tag = queue_frame(nodes[index], 1'b0, 8'h00, $urandom, 8, 1);
      expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
      tag = queue_frame(nodes[index], 1'b1, 8'h02, $urandom, 8, 1);
      expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    end
    tag = queue_frame(8'h11, 1'b1, NODE, {NODE, NODE, NODE, NODE}, 8, 1);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    register_read(8'h02, 1);
    run_frames();
  endtask

  task automatic test_long_frames();
    int tag;
    tag = queue_frame(NODE, 1'b0, 8'h00, 32'h0, 12, 1);
    expect_answer(tag, KIND_OK, 1'b1, ID_VALUE);
    tag = queue_frame(8'h20, 1'b1, 8'h02, $urandom, 8, 0);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0FFF_0FFF, 8, 1);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0FFF_0FFF, 10, 0);
    expect_answer(tag, KIND_OK, 1'b0, 32'd0);
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0BAD_0BAD, 8, 1);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    void'(model_write(8'h02, 32'h0FFF_0FFF));
    register_read(8'h02, 1);
    run_frames();
  endtask

  task automatic test_random_traffic(int frames);
    logic [7:0] addresses [13] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h40};
    for (int frame = 0; frame < frames; frame++) begin
      int          choice;
      int          gap;
      int          tag;
      logic [7:0]  address;
      logic [7:0]  node;
      logic [31:0] data;
      choice  = $urandom_range(0, 9);
      gap     = $urandom_range(0, 3) == 0 ? $urandom_range(2, 5) : 1;
      address = addresses[$urandom_range(0, 12)];
      data    = $urandom;
      if (address == 8'h01) begin
        data[1] = $urandom_range(0, 7) == 0;
      end
      if (choice < 4) begin
        register_read(address, gap);
      end else if (choice < 7) begin
        register_write(address, data, gap);
      end else begin
        node = 8'($urandom);
        if (node == NODE) begin
          node = 8'h3D;
        end
        tag = queue_frame(node, 1'($urandom), 8'($urandom), data, $urandom_range(1, 10), gap);
        expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
      end
    end
    register_write(8'h01, 32'h0, 1);
    register_write(8'h04, 32'h100, 1);
    run_frames();
    core_pulse("start_taken", 1);
    check_tables();
  endtask

  // classify a frame by the edges at which the node sees a core reset:
  // the request goes out at start + 7 and the answer is taken at start + 19
  function automatic int core_reset_kind(int start, int fall_edge, int rise_edge);
    if (start + 7 >= rise_edge + 2) begin
      return KIND_OK;
    end
    if (start + 7 >= fall_edge + 2) begin
      return KIND_ERROR;
    end
    if (start + 19 <= fall_edge + 1) begin
      return KIND_OK;
    end
    return KIND_EITHER;
  endfunction

  // core reset alone, with traffic through the node
  // both toggle levels are tried, because a channel side left uncleared
  // only shows when the toggles differ after the reset
  task automatic test_core_reset(bit toggle, int length);
    int tag;
    int kind;
    int fall_edge;
    int rise_edge;
    int tags [$];
    register_write(8'h02, 32'h0AAA_0555, 1);
    register_write(8'h03, 32'h77, 1);
    register_write(8'h05, 32'h123, 1);
    run_frames();
    if (dut.u_ring_node.request_toggle !== toggle) begin
      register_read(8'h03, 1);
      run_frames();
    end
    for (int frame = 0; frame < 12; frame++) begin
      tags.push_back(queue_frame(NODE, 1'b0, 8'h00, 32'h0, 8, 1));
      tag = queue_frame(8'h55, 1'b1, 8'h02, $urandom, 8, 1);
      expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    end
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0FFF_0FFF, 8, 1);
    ring_edges(20);
    core_rst_n = 1'b0;
    fall_edge = ring_edge + 1;
    ring_edges(length);
    core_rst_n = 1'b1;
    rise_edge = ring_edge + 1;
    run_frames();
    foreach (tags[index]) begin
      expect_answer(tags[index], core_reset_kind(tag_start[tags[index]], fall_edge, rise_edge), 1'b1, ID_VALUE);
    end
    kind = core_reset_kind(tag_start[tag], fall_edge, rise_edge);
    expect_answer(tag, kind, 1'b0, 32'd0);
    check_answers();
    model_reset();
    if (kind == KIND_OK) begin
      void'(model_write(8'h02, 32'h0FFF_0FFF));
    end
    read_all();

    // first byte of a frame taken at the first edge after the rise
    core_rst_n = 1'b0;
    ring_edges(length);
    @(posedge ring_clk);
    tag = queue_frame(NODE, 1'b0, 8'h00, 32'h0, 8, 1);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    expect_answer(tag, KIND_OK, 1'b1, ID_VALUE);
    model_reset();
    run_frames();
    read_all();
    register_write(8'h02, 32'h0321_0654, 1);
    register_read(8'h02, 1);
    run_frames();
  endtask

  // ring reset alone, in the middle of a write to this node
  task automatic test_ring_reset();
    int tag;
    register_write(8'h02, 32'h0111_0222, 1);
    register_write(8'h03, 32'h34, 1);
    run_frames();

    // the pin falls as byte 4 is taken, and valid stays high through the reset
    @(posedge ring_clk);
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0BAD_0BAD, 8, 0);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    for (int position = 0; position < 16; position++) begin
      queue_byte(1'b1, 8'($urandom), -1);
    end
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0DEF_0DEF, 8, 4);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    run_frames();
    register_read(8'h02, 1);
    register_read(8'h03, 1);
    run_frames();
    check_flag("cfg_enable after ring reset", dut.cfg_enable, model_enable);

    // a frame at the first accepted edge is not parsed
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    queue_idle(1);
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0BAD_0BAD, 8, 1);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    run_frames();

    // a gap at the first accepted edge lets the next byte start a frame
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    queue_idle(2);
    register_read(8'h02, 1);
    run_frames();

    // reset as byte 6 of a write is taken: the write may or may not be done
    @(posedge ring_clk);
    tag = queue_frame(NODE, 1'b1, 8'h02, 32'h0E0E_0D0D, 8, 1);
    expect_answer(tag, KIND_NONE, 1'b0, 32'd0);
    repeat (7) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    run_frames();
    checks++;
    if (dut.cfg_centre_x != 12'hD0D && dut.cfg_centre_x != model_centre_x) begin
      fail("CENTRE changed to an unknown value after a ring reset");
    end
    void'(model_write(8'h02, {4'd0, dut.cfg_centre_y, 4'd0, dut.cfg_centre_x}));
    register_read(8'h02, 1);
    run_frames();
  endtask

  task automatic test_both_resets();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_edges(8);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    model_reset();
    @(posedge ring_clk);
    queue_idle(2);
    read_all();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();
    model_aborts = 0;
    ring_edges(12);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_edges(6);

    test_reset_values();
    test_register_access();
    test_start_flag();
    test_abort();
    test_mask_table();
    test_filter_table();
    test_status();
    test_counters();
    test_unmapped();
    test_aborted_frames();
    test_other_nodes();
    test_long_frames();
    test_random_traffic(300);
    test_core_reset(1'b0, 8);
    test_core_reset(1'b1, 8);
    test_core_reset(1'b0, 300);
    test_core_reset(1'b1, 300);
    test_ring_reset();
    test_both_resets();
    test_random_traffic(100);
    check_tables();

    $display("ring period %0d ps, phase %0d ps: %0d checks, %0d bytes forwarded, %0d answers, %0d with the error bit",
             ring_period, ring_phase, checks, bytes_forwarded, answers, error_answers);
    $display("answer margin: %0d to %0d ring cycles before the deadline", margin_low, margin_high);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
