module dpc_moment_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pix_valid,
  input  logic [191:0] pix_data,
  input  logic         pix_row_end,
  input  logic         pix_pattern_end,
  input  logic         cfg_enable,
  input  logic [11:0]  cfg_centre_x,
  input  logic [11:0]  cfg_centre_y,
  input  logic         cfg_start,
  output logic         start_taken,
  input  logic         abort,
  input  logic         mask_write,
  input  logic [9:0]   mask_index,
  input  logic [127:0] mask_word,
  output logic         pattern_open,
  output logic         busy,
  output logic         drop,
  output logic         mom_valid,
  output logic [63:0]  mom_data,
  output logic [2:0]   mom_flags,
  input  logic         mom_ready,
  output logic         rec_valid,
  output logic [15:0]  rec_cx,
  output logic [15:0]  rec_cy,
  output logic         rec_start
);

  localparam int CONTEXT_WIDTH = 27;

  logic                     active;
  logic                     word_valid;
  logic [9:0]               word_index;
  logic                     word_close;
  logic [191:0]             word_pixels;
  logic [11:0]              close_centre_x;
  logic [11:0]              close_centre_y;
  logic                     close_start;
  logic                     close_length_error;
  logic                     close_short;
  logic [191:0]             lane_pixels;
  logic [127:0]             lane_weights;
  logic [319:0]             products;
  logic [23:0]              word_sum;
  logic [26:0]              word_moment;
  logic [26:0]              row_sum;
  logic [29:0]              row_moment;
  logic [28:0]              row_column_sum;
  logic                     row_done;
  logic [33:0]              sum;
  logic [40:0]              moment_x;
  logic [40:0]              moment_y;
  logic                     correction_busy;
  logic                     centred_valid;
  logic signed [47:0]       centred_x;
  logic signed [47:0]       centred_y;
  logic [33:0]              centred_sum;
  logic [2:0]               centred_tag;
  logic                     centroid_busy;
  logic [15:0]              record_x;
  logic [15:0]              record_y;
  logic [31:0]              record_sum;
  logic [2:0]               record_flags;

  // word control, stages 2 to 11
  logic [11:2]              stage_valid;
  logic [9:0]               stage_index [11:2];
  logic [11:2]              stage_close;
  logic                     add_valid;
  logic                     add_first [3];
  logic [2:0]               row_column [3];
  logic                     add_close;
  logic                     pattern_done;
  logic [12:1]              closing;
  logic [CONTEXT_WIDTH-1:0] pattern_context;

  dpc_pixel_input u_pixel_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_row_end        (pix_row_end),
    .pix_pattern_end    (pix_pattern_end),
    .cfg_enable         (cfg_enable),
    .cfg_centre_x       (cfg_centre_x),
    .cfg_centre_y       (cfg_centre_y),
    .cfg_start          (cfg_start),
    .abort              (abort),
    .start_taken        (start_taken),
    .pattern_open       (pattern_open),
    .active             (active),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_close         (word_close),
    .word_pixels        (word_pixels),
    .close_centre_x     (close_centre_x),
    .close_centre_y     (close_centre_y),
    .close_start        (close_start),
    .close_length_error (close_length_error),
    .close_short        (close_short)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      add_valid    <= 1'b0;
      pattern_done <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[10:2], word_valid};
      add_valid    <= row_done;
      pattern_done <= add_valid & add_close;
    end
  end

  always_ff @(posedge clk) begin
    stage_index[2] <= word_index;
    stage_close[2] <= word_close;
    for (int stage = 3; stage <= 11; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
      stage_close[stage] <= stage_close[stage-1];
    end
    add_close <= stage_close[11];
  end

  // copies for the wide accumulators, kept apart through synthesis
  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      row_column[copy] <= stage_index[9][2:0];
      add_first[copy]  <= (stage_index[11][9:3] == 7'd0);
    end
  end

  assign row_done = stage_valid[11] & ((stage_index[11][2:0] == 3'd7) | stage_close[11]);

  // pattern context travels beside the sums
  assign closing[1] = word_valid & word_close;
  for (genvar stage = 2; stage <= 11; stage++) begin : g_closing
    assign closing[stage] = stage_valid[stage] & stage_close[stage];
  end
  assign closing[12] = add_valid & add_close;

  for (genvar stage = 2; stage <= 13; stage++) begin : g_context
    logic context_clk;

    dpc_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (closing[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    logic [CONTEXT_WIDTH-1:0] data;

    if (stage == 2) begin : g_first
      always_ff @(posedge context_clk) begin
        data <= {close_short, close_length_error, close_start, close_centre_y, close_centre_x};
      end
    end else begin : g_next
      always_ff @(posedge context_clk) begin
        data <= g_context[stage-1].data;
      end
    end
  end

  assign pattern_context = g_context[13].data;

  dpc_mask_fetch u_mask_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (word_valid),
    .read_index  (word_index),
    .read_pixels (word_pixels),
    .mask_write  (mask_write),
    .mask_index  (mask_index),
    .mask_word   (mask_word),
    .pixels      (lane_pixels),
    .weights     (lane_weights)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    dpc_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .valid         (stage_valid[4]),
      .pixel         (lane_pixels[12*lane +: 12]),
      .weight        (lane_weights[8*lane +: 8]),
      .operand_valid (stage_valid[5]),
      .partial_valid (stage_valid[6]),
      .product       (products[20*lane +: 20])
    );
  end

  dpc_adder_tree u_adder_tree (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid       (stage_valid[7]),
    .products    (products),
    .group_valid (stage_valid[8]),
    .pair_valid  (stage_valid[9]),
    .word_sum    (word_sum),
    .word_moment (word_moment)
  );

  dpc_row_accumulator u_row_accumulator (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid          (stage_valid[10]),
    .column         (row_column),
    .word_sum       (word_sum),
    .word_moment    (word_moment),
    .row_sum        (row_sum),
    .row_moment     (row_moment),
    .row_column_sum (row_column_sum)
  );

  dpc_pattern_accumulator u_pattern_accumulator (
    .clk            (clk),
    .scan_en        (scan_en),
    .row_valid      (row_done),
    .row            (stage_index[11][9:3]),
    .row_sum        (row_sum),
    .row_moment     (row_moment),
    .row_column_sum (row_column_sum),
    .add_valid      (add_valid),
    .add_first      (add_first),
    .sum            (sum),
    .moment_x       (moment_x),
    .moment_y       (moment_y)
  );

  dpc_centre_correction u_centre_correction (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid         (pattern_done),
    .long_next     (closing[12] & ~g_context[12].data[26]),
    .sum           (sum),
    .moment_x      (moment_x),
    .moment_y      (moment_y),
    .centre_x      (pattern_context[11:0]),
    .centre_y      (pattern_context[23:12]),
    .tag           (pattern_context[26:24]),
    .busy          (correction_busy),
    .centred_valid (centred_valid),
    .centred_x     (centred_x),
    .centred_y     (centred_y),
    .centred_sum   (centred_sum),
    .centred_tag   (centred_tag)
  );

  dpc_centroid u_centroid (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid         (centred_valid),
    .centred_x     (centred_x),
    .centred_y     (centred_y),
    .sum           (centred_sum),
    .start         (centred_tag[0]),
    .length_error  (centred_tag[1]),
    .short_pattern (centred_tag[2]),
    .busy          (centroid_busy),
    .record_valid  (rec_valid),
    .record_x      (record_x),
    .record_y      (record_y),
    .record_sum    (record_sum),
    .record_flags  (record_flags),
    .record_start  (rec_start)
  );

  assign rec_cx = record_x;
  assign rec_cy = record_y;

  dpc_moment_queue u_moment_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .record_valid (rec_valid),
    .record_data  ({record_x, record_y, record_sum}),
    .record_flags (record_flags),
    .drop         (drop),
    .mom_valid    (mom_valid),
    .mom_data     (mom_data),
    .mom_flags    (mom_flags),
    .mom_ready    (mom_ready)
  );

  assign busy = active | (|stage_valid) | add_valid | pattern_done | correction_busy | centroid_busy;

endmodule
