module dpc_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [7:0] NODE_ADDRESS = 8'h3C;
  localparam int DELAY = 16;

  logic [DELAY-1:0]      line_valid;
  logic [DELAY-1:0][7:0] line_data;
  logic [DELAY-1:1]      line_marker;
  logic                  sampled;
  logic                  gap_seen;
  logic                  own_frame;

  logic                  channel_rst_n;
  logic                  response_synced;
  logic                  channel_idle;
  logic                  issue;
  logic                  request_clk;
  logic                  input_slot;
  logic                  pending_slot;

  logic [1:0]            slot_waiting;
  logic [1:0]            slot_present;
  logic [1:0]            slot_error;
  logic [1:0][31:0]      slot_data;
  logic [1:0]            slot_issue;
  logic [1:0]            slot_arrival;
  logic [1:0]            slot_close;
  logic [1:0]            slot_clk;

  logic                  output_active;
  logic [2:0]            output_position;
  logic                  output_slot;
  logic                  output_write;
  logic                  output_close;
  logic                  answer_ok;
  logic                  frame_ok;
  logic [31:0]           answer_word;
  logic [7:0]            answer_byte;
  logic [7:0]            out_byte;

  // delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid  <= '0;
      line_marker <= '0;
    end else begin
      line_valid  <= {line_valid[DELAY-2:0], ring_in_valid};
      line_marker <= {line_marker[DELAY-2:1], own_frame};
    end
  end

  always_ff @(posedge clk) begin
    line_data <= {line_data[DELAY-2:0], ring_in_data};
  end

  // frame start
  // the first stage holds its reset value until the first sample after
  // reset, so a gap only counts once that sample has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled  <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      sampled  <= 1'b1;
      gap_seen <= sampled & ~line_valid[0];
    end
  end

  assign own_frame = line_valid[0] & gap_seen & (line_data[0] == NODE_ADDRESS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_slot <= 1'b0;
    end else if (own_frame) begin
      input_slot <= ~input_slot;
    end
  end

  // request channel
  assign channel_rst_n = rst_n & core_rst_n;

  dpc_sync u_response_sync (
    .clk      (clk),
    .async_in (response_toggle),
    .sync_out (response_synced)
  );

  assign channel_idle = response_synced == request_toggle;

  // byte 0 sits in stage 6 when byte 6 has just been taken
  assign issue = line_marker[6] & (&line_valid[6:0]) & core_rst_n & channel_idle;

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_slot <= 1'b0;
    end else if (issue) begin
      pending_slot <= input_slot;
    end
  end

  dpc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= line_data[5][0];
    request_address <= line_data[4];
    request_data    <= {line_data[0], line_data[1], line_data[2], line_data[3]};
  end

  // answer slots
  // frames for this node can follow each other closer than the delay line,
  // so alternate frames keep their answers in alternate slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_issue[slot]   = issue & (input_slot == 1'(slot));
    assign slot_arrival[slot] = slot_waiting[slot] & (pending_slot == 1'(slot)) & channel_idle & ~slot_close[slot];
    assign slot_close[slot]   = output_close & (output_slot == 1'(slot));

    always_ff @(posedge clk) begin
      if (!channel_rst_n) begin
        slot_waiting[slot] <= 1'b0;
        slot_present[slot] <= 1'b0;
      end else if (slot_issue[slot]) begin
        slot_waiting[slot] <= 1'b1;
        slot_present[slot] <= 1'b0;
      end else if (slot_close[slot]) begin
        slot_waiting[slot] <= 1'b0;
        slot_present[slot] <= 1'b0;
      end else if (slot_arrival[slot]) begin
        slot_waiting[slot] <= 1'b0;
        slot_present[slot] <= 1'b1;
      end
    end

    dpc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_arrival[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [31:0] data;
    logic        error;

    always_ff @(posedge slot_clk[slot]) begin
      data  <= response_data;
      error <= response_error;
    end

    assign slot_data[slot]  = data;
    assign slot_error[slot] = error;
  end

  // answer in place
  assign output_close = output_active & line_valid[DELAY-1] & (output_position == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      output_slot   <= 1'b0;
    end else if (line_marker[DELAY-1]) begin
      output_active <= 1'b1;
      output_slot   <= ~output_slot;
    end else if (!line_valid[DELAY-1] || output_position == 3'd7) begin
      output_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_marker[DELAY-1]) begin
      output_position <= 3'd1;
    end else if (output_active) begin
      output_position <= output_position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_active && output_position == 3'd1) begin
      output_write <= line_data[DELAY-1][0];
    end
  end

  always_ff @(posedge clk) begin
    if (output_close) begin
      frame_ok <= slot_present[output_slot] & ~slot_error[output_slot];
    end
  end

  // the answer is taken when byte 3 leaves, later arrivals count as late
  assign answer_ok = (output_position == 3'd3) ? slot_present[output_slot] & ~slot_error[output_slot] : frame_ok;

  assign answer_word = slot_data[output_slot];

  always_comb begin
    case (output_position)
      3'd3:    answer_byte = answer_word[7:0];
      3'd4:    answer_byte = answer_word[15:8];
      3'd5:    answer_byte = answer_word[23:16];
      default: answer_byte = answer_word[31:24];
    endcase
  end

  always_comb begin
    out_byte = line_data[DELAY-1];
    if (output_active && line_valid[DELAY-1]) begin
      if (output_position == 3'd7) begin
        out_byte = {6'd0, ~frame_ok, 1'b1};
      end else if (output_position >= 3'd3 && !output_write) begin
        out_byte = answer_ok ? answer_byte : 8'd0;
      end
    end
  end

  // ring output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= line_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_byte;
  end

endmodule
