module dpc_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         response_toggle,
  output logic [31:0]  response_data,
  output logic         response_error,

  output logic         cfg_enable,
  output logic [11:0]  cfg_centre_x,
  output logic [11:0]  cfg_centre_y,
  output logic         cfg_start,
  input  logic         start_taken,
  output logic         abort_pulse,
  output logic         mask_write,
  output logic [9:0]   mask_index,
  output logic [127:0] mask_word,
  input  logic         pattern_open,
  input  logic         busy,
  input  logic         drop,

  output logic [3:0]   cfg_gain,
  output logic [3:0]   cfg_gain_inverse,
  output logic         filter_write,
  output logic [7:0]   filter_address,
  output logic [31:0]  filter_word,
  input  logic         processing,
  input  logic         overrun
);

  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0] ADDRESS_CENTRE        = 8'h02;
  localparam logic [7:0] ADDRESS_GAIN          = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h04;
  localparam logic [7:0] ADDRESS_MASK_ADDR     = 8'h05;
  localparam logic [7:0] ADDRESS_MASK_DATA     = 8'h06;
  localparam logic [7:0] ADDRESS_FILTER_ADDR   = 8'h07;
  localparam logic [7:0] ADDRESS_FILTER_DATA   = 8'h08;
  localparam logic [7:0] ADDRESS_DROP_COUNT    = 8'h09;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h5644_5043;

  logic        request_synced;
  logic        request_seen;
  logic        request_new;
  logic        request_taken;
  logic        hold_clk;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        held_toggle;
  logic        write_taken;
  logic        response_clk;
  logic [31:0] read_value;
  logic        read_unmapped;

  logic        mask_writable;
  logic        filter_writable;
  logic        mask_data_write;
  logic        filter_data_write;
  logic        abort_request;
  logic        refused;
  logic        write_refused;
  logic [1:0]  mask_part;
  logic [3:0]  mask_part_load;
  logic [3:0]  mask_part_clk;
  logic        filter_clk;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;
  logic [31:0] status_value;

  // request channel
  dpc_sync u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  // the edge flop follows the synchronizer in reset too, so a toggle
  // cleared by the other domain's reset is never taken as a request
  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  assign request_new = (request_synced != request_seen) & rst_n & ring_rst_n;

  // the request is copied into core_clk registers before any decoding, so
  // the crossing ends on flops and its bounded delay holds no logic
  dpc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write   <= request_write;
    held_address <= request_address;
    held_data    <= request_data;
    held_toggle  <= request_synced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_rst_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_new;
    end
  end

  assign write_taken = request_taken & held_write;

  // response channel
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_rst_n) begin
      response_toggle <= 1'b0;
    end else if (request_taken) begin
      response_toggle <= held_toggle;
    end
  end

  dpc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_taken),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= read_value;
    response_error <= read_unmapped;
  end

  // read multiplexer
  assign mask_writable   = ~cfg_enable & ~busy;
  assign filter_writable = ~processing;
  assign status_value    = {23'd0, write_refused, 3'd0, processing, busy, pattern_open, filter_writable, mask_writable};

  always_comb begin
    read_value    = 32'd0;
    read_unmapped = 1'b0;
    case (held_address)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_CONTROL:       read_value = {31'd0, cfg_enable};
      ADDRESS_CENTRE:        read_value = {4'd0, cfg_centre_y, 4'd0, cfg_centre_x};
      ADDRESS_GAIN:          read_value = {24'd0, cfg_gain_inverse, cfg_gain};
      ADDRESS_STATUS:        read_value = status_value;
      ADDRESS_MASK_ADDR:     read_value = {22'd0, mask_index};
      ADDRESS_MASK_DATA:     read_value = 32'd0;
      ADDRESS_FILTER_ADDR:   read_value = {24'd0, filter_address};
      ADDRESS_FILTER_DATA:   read_value = 32'd0;
      ADDRESS_DROP_COUNT:    read_value = {16'd0, drop_count};
      ADDRESS_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
      default:               read_unmapped = 1'b1;
    endcase
  end

  // write decode
  assign mask_data_write   = write_taken & (held_address == ADDRESS_MASK_DATA);
  assign filter_data_write = write_taken & (held_address == ADDRESS_FILTER_DATA);
  assign abort_request     = write_taken & (held_address == ADDRESS_CONTROL) & held_data[1];
  assign refused           = (mask_data_write & ~mask_writable) | (filter_data_write & ~filter_writable) | (abort_request & cfg_enable);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_start  <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= abort_request & ~cfg_enable;
      if (write_taken && held_address == ADDRESS_CONTROL) begin
        cfg_enable <= held_data[0];
      end
      if (write_taken && held_address == ADDRESS_CONTROL && held_data[0] && !cfg_enable) begin
        cfg_start <= 1'b1;
      end else if (start_taken) begin
        cfg_start <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_centre_x     <= 12'd0;
      cfg_centre_y     <= 12'd0;
      cfg_gain         <= 4'd0;
      cfg_gain_inverse <= 4'd0;
    end else if (write_taken) begin
      if (held_address == ADDRESS_CENTRE) begin
        cfg_centre_x <= held_data[11:0];
        cfg_centre_y <= held_data[27:16];
      end
      if (held_address == ADDRESS_GAIN) begin
        cfg_gain         <= held_data[3:0];
        cfg_gain_inverse <= held_data[7:4];
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_refused <= 1'b0;
    end else if (refused) begin
      write_refused <= 1'b1;
    end else if (write_taken && held_address == ADDRESS_STATUS && held_data[8]) begin
      write_refused <= 1'b0;
    end
  end

  // mask table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_index <= 10'd0;
      mask_part  <= 2'd0;
      mask_write <= 1'b0;
    end else begin
      mask_write <= mask_data_write & mask_writable & (mask_part == 2'd3);
      if (write_taken && held_address == ADDRESS_MASK_ADDR) begin
        mask_index <= held_data[9:0];
        mask_part  <= 2'd0;
      end else if (mask_data_write && mask_writable) begin
        mask_part <= mask_part + 2'd1;
      end else if (mask_write) begin
        mask_index <= mask_index + 10'd1;
      end
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_mask_part
    assign mask_part_load[part] = mask_data_write & mask_writable & (mask_part == 2'(part));

    dpc_clock_gate u_mask_part_gate (
      .clk         (clk),
      .enable      (mask_part_load[part]),
      .test_enable (scan_en),
      .gated_clk   (mask_part_clk[part])
    );

    logic [31:0] part_word;

    always_ff @(posedge mask_part_clk[part]) begin
      part_word <= held_data;
    end

    assign mask_word[32*part +: 32] = part_word;
  end

  // filter table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_address <= 8'd0;
      filter_write   <= 1'b0;
    end else begin
      filter_write <= filter_data_write & filter_writable;
      if (write_taken && held_address == ADDRESS_FILTER_ADDR) begin
        filter_address <= held_data[7:0];
      end else if (filter_write) begin
        filter_address <= filter_address + 8'd1;
      end
    end
  end

  dpc_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_data_write & filter_writable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_word <= held_data;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count    <= 16'd0;
      overrun_count <= 16'd0;
    end else begin
      if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

endmodule
