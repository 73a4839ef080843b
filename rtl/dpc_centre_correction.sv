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

  localparam int DEPTH = 5;

  logic [DEPTH-1:0] record_valid;
  logic [DEPTH-1:0] record_load;
  logic [33:0]      multiplicand;
  logic             multiplicand_clk;
  logic [40:0]      moment [2];
  logic [11:0]      centre [2];

  // sum and flags of every record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= record_load;
    end
  end

  assign record_load = {record_valid[DEPTH-2:0], valid};

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_record
    logic        record_clk;
    logic [36:0] data;

    dpc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge record_clk) begin
        data <= {tag, sum};
      end
    end else begin : g_next
      always_ff @(posedge record_clk) begin
        data <= g_record[stage-1].data;
      end
    end
  end

  assign {centred_tag, centred_sum} = g_record[DEPTH-1].data;
  assign centred_valid              = record_valid[DEPTH-1];
  assign busy                       = |record_valid;

  // one centre nibble a cycle, low nibble first
  // patterns of 16 words or more close at least 16 cycles apart, so one
  // multiplier per axis serves all three nibbles; short patterns skip it
  dpc_clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      (g_axis[0].step[0]),
    .test_enable (scan_en),
    .gated_clk   (multiplicand_clk)
  );

  always_ff @(posedge multiplicand_clk) begin
    multiplicand <= sum;
  end

  assign moment[0] = moment_x;
  assign moment[1] = moment_y;
  assign centre[0] = centre_x;
  assign centre[1] = centre_y;

  // each axis keeps its own step flops, because the selects fan out to
  // the whole accumulator; keep stops synthesis from merging them
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [4:0]  step;
    logic [11:0] digits;
    logic [37:0] partial;
    logic [37:0] product;
    logic [47:0] term;
    logic [47:0] centred;
    logic        digit_clk;
    logic        product_clk;
    logic        centred_clk;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        step <= '0;
      end else begin
        step <= {step[3:0], long_next};
      end
    end

    dpc_clock_gate u_digit_gate (
      .clk         (clk),
      .enable      (step[0] | step[1] | step[2]),
      .test_enable (scan_en),
      .gated_clk   (digit_clk)
    );

    always_ff @(posedge digit_clk) begin
      digits <= step[0] ? centre[axis] : {4'd0, digits[11:4]};
    end

    // nibble product as four shifted adds, which maps shallower than the
    // booth multiplier that synthesis would build for a 34 x 4 product
    always_comb begin
      partial = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        partial = partial + ({38{digits[bit_index]}} & (38'(multiplicand) << bit_index));
      end
    end

    dpc_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (step[1] | step[2] | step[3]),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product <= partial;
    end

    // 16 X less the shifted products
    always_comb begin
      case (1'b1)
        step[2]: term = {10'd0, product};
        step[3]: term = {6'd0, product, 4'd0};
        default: term = {2'd0, product, 8'd0};
      endcase
    end

    dpc_clock_gate u_centred_gate (
      .clk         (clk),
      .enable      (step[0] | step[2] | step[3] | step[4]),
      .test_enable (scan_en),
      .gated_clk   (centred_clk)
    );

    always_ff @(posedge centred_clk) begin
      centred <= step[0] ? {3'd0, moment[axis], 4'd0} : centred - term;
    end
  end

  assign centred_x = g_axis[0].centred;
  assign centred_y = g_axis[1].centred;

endmodule
