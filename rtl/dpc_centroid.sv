module dpc_centroid (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic signed [47:0] centred_x,
  input  logic signed [47:0] centred_y,
  input  logic [33:0]        sum,
  input  logic               start,
  input  logic               length_error,
  input  logic               short_pattern,
  output logic               busy,
  output logic               record_valid,
  output logic [15:0]        record_x,
  output logic [15:0]        record_y,
  output logic [31:0]        record_sum,
  output logic [2:0]         record_flags,
  output logic               record_start
);

  localparam int DEPTH = 10;
  localparam int WIDTH = 38;

  logic              divide;
  logic              zero_sum;
  logic [31:0]       saturated_sum;
  logic [34:0]       divisor;
  logic [36:0]       divisor_triple;
  logic [50:0]       numerator_x;
  logic [50:0]       numerator_y;
  logic              load_x;
  logic              load_y;
  logic              load_steps;
  logic [3:0]        steps;
  logic              divisor_clk;
  logic [15:0]       quotient_x;
  logic [15:0]       quotient_y;
  logic [DEPTH-1:0]  side_valid;
  logic [DEPTH-1:0]  side_load;
  logic [WIDTH-1:0]  side_head;
  logic              head_divided;
  logic              head_zero;
  logic              head_length_error;
  logic              head_start;
  logic              head_negative_x;
  logic              head_negative_y;
  logic [31:0]       head_sum;
  logic              clamp_x;
  logic              clamp_y;
  logic [15:0]       result_x;
  logic [15:0]       result_y;
  logic              record_clk;
  logic [1:0]        unused_bits;

  // divider set-up
  assign zero_sum      = (sum == 34'd0);
  assign divide        = valid & ~short_pattern & ~zero_sum;
  assign saturated_sum = (sum[33:32] != 2'd0) ? 32'hffff_ffff : sum[31:0];

  dpc_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (divide),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  assign unused_bits = {centred_x[46], centred_y[46]};

  // numerators 32 |Sx| + S, with the negation folded into the carry in
  always_ff @(posedge divisor_clk) begin
    divisor            <= {sum, 1'b0};
    divisor_triple     <= {1'b0, sum, 2'd0} + {2'd0, sum, 1'b0};
    numerator_x[50:5]  <= (centred_x[45:0] ^ {46{centred_x[47]}}) + {45'd0, centred_x[47]} + {17'd0, sum[33:5]};
    numerator_y[50:5]  <= (centred_y[45:0] ^ {46{centred_y[47]}}) + {45'd0, centred_y[47]} + {17'd0, sum[33:5]};
    numerator_x[4:0]   <= sum[4:0];
    numerator_y[4:0]   <= sum[4:0];
  end

  // one load flop per divider and one for the step count, kept apart
  // through synthesis
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_x     <= 1'b0;
      load_y     <= 1'b0;
      load_steps <= 1'b0;
    end else begin
      load_x     <= divide;
      load_y     <= divide;
      load_steps <= divide;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= 4'd0;
    end else if (load_steps) begin
      steps <= 4'd8;
    end else if (steps != 4'd0) begin
      steps <= steps - 4'd1;
    end
  end

  dpc_divider u_divider_x (
    .clk            (clk),
    .scan_en        (scan_en),
    .load           (load_x),
    .step           (steps != 4'd0),
    .numerator      (numerator_x),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .quotient       (quotient_x)
  );

  dpc_divider u_divider_y (
    .clk            (clk),
    .scan_en        (scan_en),
    .load           (load_y),
    .step           (steps != 4'd0),
    .numerator      (numerator_y),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .quotient       (quotient_y)
  );

  // record fields beside the divider, also the bypass for short and zero-sum patterns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= side_load;
    end
  end

  assign side_load = {side_valid[DEPTH-2:0], valid};

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_side
    logic             side_clk;
    logic [WIDTH-1:0] data;

    dpc_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (side_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge side_clk) begin
        data <= {divide, zero_sum, length_error, start, centred_x[47], centred_y[47], saturated_sum};
      end
    end else begin : g_next
      always_ff @(posedge side_clk) begin
        data <= g_side[stage-1].data;
      end
    end
  end

  assign side_head = g_side[DEPTH-1].data;
  assign {head_divided, head_zero, head_length_error, head_start, head_negative_x, head_negative_y, head_sum} = side_head;

  // round, sign and saturate
  assign clamp_x = head_divided & quotient_x[15] & (~head_negative_x | (quotient_x[14:0] != 15'd0));
  assign clamp_y = head_divided & quotient_y[15] & (~head_negative_y | (quotient_y[14:0] != 15'd0));

  always_comb begin
    if (!head_divided) begin
      result_x = 16'd0;
    end else if (clamp_x) begin
      result_x = head_negative_x ? 16'h8000 : 16'h7fff;
    end else begin
      result_x = head_negative_x ? -quotient_x : quotient_x;
    end

    if (!head_divided) begin
      result_y = 16'd0;
    end else if (clamp_y) begin
      result_y = head_negative_y ? 16'h8000 : 16'h7fff;
    end else begin
      result_y = head_negative_y ? -quotient_y : quotient_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= side_valid[DEPTH-1];
    end
  end

  dpc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (side_valid[DEPTH-1]),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_x     <= result_x;
    record_y     <= result_y;
    record_sum   <= head_sum;
    record_flags <= {head_length_error, clamp_x | clamp_y, head_zero};
    record_start <= head_start;
  end

  assign busy = (|side_valid) | record_valid;

endmodule
