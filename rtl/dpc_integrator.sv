module dpc_integrator #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [15:0] rec_cx,
  input  logic [15:0] rec_cy,
  input  logic        rec_start,
  input  logic [3:0]  cfg_gain,
  input  logic [3:0]  cfg_gain_inverse,
  input  logic        filter_write,
  input  logic [7:0]  filter_address,
  input  logic [31:0] filter_word,
  output logic        processing,
  output logic        overrun,
  output logic        phase_valid,
  output logic [31:0] phase_data,
  input  logic        phase_ready
);

  localparam int UNITS = BUTTERFLY_UNITS;

  // tile writer
  logic [5:0]  fill_pair;
  logic        writer_request;
  logic        writer_parity;
  logic [7:0]  writer_address;
  logic [63:0] writer_data;
  logic        tile_start;
  logic [5:0]  tile_sequence;
  logic [3:0]  tile_gain;
  logic [3:0]  tile_gain_inverse;
  logic        tile_finished;

  dpc_tile_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .rec_valid         (rec_valid),
    .rec_cx            (rec_cx),
    .rec_cy            (rec_cy),
    .rec_start         (rec_start),
    .cfg_gain          (cfg_gain),
    .cfg_gain_inverse  (cfg_gain_inverse),
    .tile_finished     (tile_finished),
    .fill_pair         (fill_pair),
    .write_request     (writer_request),
    .write_parity      (writer_parity),
    .write_address     (writer_address),
    .write_data        (writer_data),
    .processing        (processing),
    .tile_start        (tile_start),
    .tile_sequence     (tile_sequence),
    .tile_gain         (tile_gain),
    .tile_gain_inverse (tile_gain_inverse),
    .overrun           (overrun)
  );

  // engine side of the tile banks
  logic             engine_enable;
  logic             engine_write;
  logic [7:0]       engine_address;
  logic [1:0][63:0] engine_data;
  logic [1:0][63:0] engine_read;

  // tile banks by {pair, parity}, every input from its own register
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [7:0]        bank_address [4];
  logic [63:0]       bank_capture [4];
  logic [3:0]        bank_pending;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic PAIR = 1'(b / 2);
    localparam logic PARITY = 1'(b % 2);
    logic        enable_next;
    logic        write_next;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] captured;
    logic        data_gclk;
    logic        capture_gclk;

    always_comb begin
      if (fill_pair[b] == PAIR) begin
        enable_next = writer_request & (writer_parity == PARITY);
        write_next = 1'b1;
      end else begin
        enable_next = engine_enable;
        write_next = engine_write;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_pending[b] <= 1'b0;
      end else begin
        bank_enable[b] <= enable_next;
        bank_write[b] <= write_next;
        bank_pending[b] <= bank_enable[b] & ~bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_address[b] <= (fill_pair[b] == PAIR) ? writer_address : engine_address;
    end

    dpc_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (enable_next & write_next),
      .test_enable (scan_en),
      .gated_clk   (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      write_data <= (fill_pair[b] == PAIR) ? writer_data : engine_data[PARITY];
    end

    dpc_sram_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[b] & ~scan_en),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    dpc_clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (bank_pending[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_gclk)
    );

    always_ff @(posedge capture_gclk) begin
      captured <= read_data;
    end

    assign bank_capture[b] = captured;
  end

  // the engine reads the pair that is not filling
  assign engine_read[0] = fill_pair[4] ? bank_capture[0] : bank_capture[2];
  assign engine_read[1] = fill_pair[5] ? bank_capture[1] : bank_capture[3];

  // sequencer
  logic [UNITS-1:0]       issue_valid;
  logic [UNITS-1:0]       issue_line;
  logic [UNITS-1:0][4:0]  issue_upper;
  logic [UNITS-1:0][4:0]  issue_lower;
  logic [UNITS-1:0][3:0]  issue_twiddle;
  logic [31:0]           store_swap;
  logic [31:0]           store_swap_n;
  logic                   shift;
  logic [1:0][63:0]       shift_in;
  logic [1:0][63:0]       bottom;
  logic [1:0]             drain_mode;
  logic                   tag_valid;
  logic [4:0]             tag_column;
  logic [4:0]             tag_row;
  logic                   point_valid;
  logic [31:0]            point;
  logic [5:0]             point_index;
  logic                   result_valid;
  logic [31:0]            result;
  logic [5:0]             result_index;
  logic                   phase_push;
  logic [31:0]            phase_record;
  logic                   queue_full;
  logic                   queue_empty;
  logic                   queue_last_leaving;

  dpc_pass_sequencer #(
    .UNITS (UNITS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_start         (tile_start),
    .tile_sequence      (tile_sequence),
    .tile_finished      (tile_finished),
    .issue_valid        (issue_valid),
    .issue_line         (issue_line),
    .issue_upper        (issue_upper),
    .issue_lower        (issue_lower),
    .issue_twiddle      (issue_twiddle),
    .store_swap         (store_swap),
    .store_swap_n       (store_swap_n),
    .shift              (shift),
    .shift_in           (shift_in),
    .bottom             (bottom),
    .bank_enable        (engine_enable),
    .bank_write         (engine_write),
    .bank_address       (engine_address),
    .bank_data          (engine_data),
    .bank_read          (engine_read),
    .drain_mode         (drain_mode),
    .tag_valid          (tag_valid),
    .tag_column         (tag_column),
    .tag_row            (tag_row),
    .point_valid        (point_valid),
    .point              (point),
    .point_index        (point_index),
    .result_valid       (result_valid),
    .result             (result),
    .result_index       (result_index),
    .phase_push         (phase_push),
    .phase_record       (phase_record),
    .queue_full         (queue_full),
    .queue_empty        (queue_empty),
    .queue_last_leaving (queue_last_leaving)
  );

  // butterfly units
  logic [UNITS-1:0][63:0] read_upper;
  logic [UNITS-1:0][63:0] read_lower;
  logic [UNITS-1:0][31:0] upper_data;
  logic [UNITS-1:0][31:0] lower_data;
  logic [UNITS-1:0]       write_valid;
  logic [UNITS-1:0]       write_line;
  logic [UNITS-1:0][4:0]  even_position;
  logic [UNITS-1:0][31:0] even_result;
  logic [UNITS-1:0][4:0]  odd_position;
  logic [UNITS-1:0][31:0] odd_result;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    dpc_butterfly u_butterfly (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .issue_valid    (issue_valid[u]),
      .issue_line     (issue_line[u]),
      .issue_upper    (issue_upper[u]),
      .issue_lower    (issue_lower[u]),
      .issue_twiddle  (issue_twiddle[u]),
      .read_upper     (read_upper[u]),
      .read_lower     (read_lower[u]),
      .upper_data     (upper_data[u]),
      .lower_data     (lower_data[u]),
      .write_valid    (write_valid[u]),
      .write_line     (write_line[u]),
      .even_position  (even_position[u]),
      .even_result    (even_result[u]),
      .odd_position   (odd_position[u]),
      .odd_result     (odd_result[u])
    );
  end

  dpc_line_store #(
    .UNITS (UNITS)
  ) u_line_store (
    .clk            (clk),
    .scan_en        (scan_en),
    .swap           (store_swap),
    .swap_n         (store_swap_n),
    .read_upper     (read_upper),
    .read_lower     (read_lower),
    .upper_data     (upper_data),
    .lower_data     (lower_data),
    .write_valid    (write_valid),
    .write_line     (write_line),
    .even_position  (even_position),
    .even_result    (even_result),
    .odd_position   (odd_position),
    .odd_result     (odd_result),
    .shift          (shift),
    .shift_in       (shift_in),
    .bottom         (bottom)
  );

  dpc_filter_unit u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .filter_write   (filter_write),
    .filter_address (filter_address),
    .filter_word    (filter_word),
    .mode           (drain_mode),
    .gain           (tile_gain),
    .gain_inverse   (tile_gain_inverse),
    .tag_valid      (tag_valid),
    .tag_column     (tag_column),
    .tag_row        (tag_row),
    .point_valid    (point_valid),
    .point          (point),
    .point_index    (point_index),
    .result_valid   (result_valid),
    .result         (result),
    .result_index   (result_index)
  );

  dpc_phase_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (phase_push),
    .push_data    (phase_record),
    .full         (queue_full),
    .last_leaving (queue_last_leaving),
    .empty        (queue_empty),
    .phase_valid  (phase_valid),
    .phase_data   (phase_data),
    .phase_ready  (phase_ready)
  );

endmodule
