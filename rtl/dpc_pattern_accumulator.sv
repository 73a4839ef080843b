module dpc_pattern_accumulator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic [6:0]  row,
  input  logic [26:0] row_sum,
  input  logic [29:0] row_moment,
  input  logic [28:0] row_column_sum,
  input  logic        add_valid,
  input  logic        add_first [3],
  output logic [33:0] sum,
  output logic [40:0] moment_x,
  output logic [40:0] moment_y
);

  logic        row_clk;
  logic        pattern_clk;
  logic [26:0] held_sum;
  logic [32:0] held_moment_x;
  logic [30:0] row_product_low;
  logic [29:0] row_product_high;

  dpc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  dpc_clock_gate u_pattern_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  // row x moment and row number times row sum, split in two
  always_ff @(posedge row_clk) begin
    held_sum         <= row_sum;
    held_moment_x    <= {row_column_sum, 4'd0} + {3'd0, row_moment};
    row_product_low  <= row_sum * row[3:0];
    row_product_high <= row_sum * row[6:4];
  end

  // pattern sums, one first-row copy each
  always_ff @(posedge pattern_clk) begin
    sum      <= (add_first[0] ? 34'd0 : sum) + {7'd0, held_sum};
    moment_x <= (add_first[1] ? 41'd0 : moment_x) + {8'd0, held_moment_x};
    moment_y <= (add_first[2] ? 41'd0 : moment_y) + {10'd0, row_product_low} + {7'd0, row_product_high, 4'd0};
  end

endmodule
