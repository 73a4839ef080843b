module dpc_centre_correction (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               long_next,
  input  logic [33:0]        sum,
  input  logic [40:0]        moment_x,
  input  logic [40:0]        moment_y,
  input  logic [11:0]        centre_x,
  input  logic [11:0]        centre_y,
  input  logic [2:0]         tag,
  output logic               busy,
  output logic               centred_valid,
  output logic signed [47:0] centred_x,
  output logic signed [47:0] centred_y,
  output logic [33:0]        centred_sum,
  output logic [2:0]         centred_tag
);

  logic        first_valid;
  logic        second_valid;
  logic        first_clk;
  logic        second_clk;
  logic        centred_clk;
  logic        step_clk;
  logic [33:0] first_sum;
  logic [33:0] second_sum;
  logic [2:0]  first_tag;
  logic [2:0]  second_tag;
  logic [7:0]  first_high_x;
  logic [7:0]  first_high_y;
  logic [3:0]  second_high_x;
  logic [3:0]  second_high_y;
  logic        step_first;
  logic        step_second;
  logic        step_third;
  logic [41:0] multiplicand;
  logic [3:0]  digit_x;
  logic [3:0]  digit_y;
  logic [47:0] base_x;
  logic [47:0] base_y;
  logic [45:0] product_x;
  logic [45:0] product_y;

  // sum and flags of every record, three stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      second_valid  <= 1'b0;
      centred_valid <= 1'b0;
    end else begin
      first_valid   <= valid;
      second_valid  <= first_valid;
      centred_valid <= second_valid;
    end
  end

  assign busy = first_valid | second_valid | centred_valid;

  dpc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  dpc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  dpc_clock_gate u_centred_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (centred_clk)
  );

  always_ff @(posedge first_clk) begin
    first_sum    <= sum;
    first_tag    <= tag;
    first_high_x <= centre_x[11:4];
    first_high_y <= centre_y[11:4];
  end

  always_ff @(posedge second_clk) begin
    second_sum    <= first_sum;
    second_tag    <= first_tag;
    second_high_x <= first_high_x[7:4];
    second_high_y <= first_high_y[7:4];
  end

  always_ff @(posedge centred_clk) begin
    centred_sum <= second_sum;
    centred_tag <= second_tag;
  end

  // one centre nibble a cycle, low nibble first
  // patterns of 16 words or more close at least 16 cycles apart, so one
  // multiplier per axis serves all three steps; short patterns skip it
  // step selects come straight from flops, ahead of the wide multiplexers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_first  <= 1'b0;
      step_second <= 1'b0;
      step_third  <= 1'b0;
    end else begin
      step_first  <= long_next;
      step_second <= step_first;
      step_third  <= step_second;
    end
  end

  always_comb begin
    if (step_first) begin
      multiplicand = {8'd0, sum};
      digit_x      = centre_x[3:0];
      digit_y      = centre_y[3:0];
    end else if (step_second) begin
      multiplicand = {4'd0, first_sum, 4'd0};
      digit_x      = first_high_x[3:0];
      digit_y      = first_high_y[3:0];
    end else begin
      multiplicand = {second_sum, 8'd0};
      digit_x      = second_high_x;
      digit_y      = second_high_y;
    end
  end

  assign product_x = multiplicand * digit_x;
  assign product_y = multiplicand * digit_y;
  assign base_x    = step_first ? {3'd0, moment_x, 4'd0} : centred_x;
  assign base_y    = step_first ? {3'd0, moment_y, 4'd0} : centred_y;

  dpc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_first | step_second | step_third),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    centred_x <= base_x - {2'd0, product_x};
    centred_y <= base_y - {2'd0, product_y};
  end

endmodule
