module dpc_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic        issue_line,
  input  logic [4:0]  issue_upper,
  input  logic [4:0]  issue_lower,
  input  logic [3:0]  issue_twiddle,
  output logic [63:0] read_upper,
  output logic [63:0] read_lower,
  input  logic [31:0] upper_data,
  input  logic [31:0] lower_data,
  output logic        write_valid,
  output logic        write_line,
  output logic [4:0]  even_position,
  output logic [31:0] even_result,
  output logic [4:0]  odd_position,
  output logic [31:0] odd_result
);

  logic       read_valid;
  logic       read_line;
  logic [4:0] read_upper_position;
  logic [4:0] read_lower_position;
  logic [3:0] read_twiddle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // read selects are registered one-hot over line and position, which keeps the
  // line store read multiplexers to a single AND-OR level
  always_ff @(posedge clk) begin
    read_line <= issue_line;
    read_upper_position <= issue_upper;
    read_lower_position <= issue_lower;
    read_twiddle <= issue_twiddle;
    read_upper <= 64'd1 << {issue_line, issue_upper};
    read_lower <= 64'd1 << {issue_line, issue_lower};
  end

  // operand registers
  logic        operand_valid;
  logic        operand_line;
  logic [4:0]  operand_upper;
  logic [4:0]  operand_lower;
  logic [3:0]  operand_twiddle;
  logic [31:0] point_upper;
  logic [31:0] point_lower;
  logic        operand_gclk;

  dpc_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    operand_line <= read_line;
    operand_upper <= read_upper_position;
    operand_lower <= read_lower_position;
    operand_twiddle <= read_twiddle;
    point_upper <= upper_data;
    point_lower <= lower_data;
  end

  // sum and difference
  logic               sum_valid;
  logic               sum_line;
  logic [4:0]         sum_upper;
  logic [4:0]         sum_lower;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [17:0] difference_sum;
  logic signed [16:0] twiddle_real;
  logic signed [16:0] twiddle_difference;
  logic signed [16:0] twiddle_sum;
  logic signed [16:0] rom_real;
  logic signed [16:0] rom_difference;
  logic signed [16:0] rom_sum;
  logic               sum_gclk;

  dpc_twiddle_rom u_twiddle (
    .index              (operand_twiddle),
    .twiddle_real       (rom_real),
    .twiddle_difference (rom_difference),
    .twiddle_sum        (rom_sum)
  );

  dpc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sum_line <= operand_line;
    sum_upper <= operand_upper;
    sum_lower <= operand_lower;
    sum_real <= 17'($signed(point_upper[15:0])) + 17'($signed(point_lower[15:0]));
    sum_imag <= 17'($signed(point_upper[31:16])) + 17'($signed(point_lower[31:16]));
    difference_real <= 17'($signed(point_upper[15:0])) - 17'($signed(point_lower[15:0]));
    difference_imag <= 17'($signed(point_upper[31:16])) - 17'($signed(point_lower[31:16]));
    difference_sum <= 18'($signed(point_upper[15:0])) + 18'($signed(point_upper[31:16]))
                    - 18'($signed(point_lower[15:0])) - 18'($signed(point_lower[31:16]));
    twiddle_real <= rom_real;
    twiddle_difference <= rom_difference;
    twiddle_sum <= rom_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      sum_valid <= operand_valid;
    end
  end

  // upper output is half the sum, ties to even, and cannot saturate
  function automatic logic [15:0] halve(input logic signed [16:0] value);
    return 16'((value >>> 1) + $signed({16'd0, value[0] & value[1]}));
  endfunction

  // the upper result and both positions wait for the twiddle product
  localparam int DELAY = 3;

  logic [DELAY-2:0]       delay_valid;
  logic [DELAY-1:0]       delay_load;
  logic [DELAY-1:0][31:0] upper_delay;
  logic [DELAY-1:0]       line_delay;
  logic [DELAY-1:0][4:0]  position_upper_delay;
  logic [DELAY-1:0][4:0]  position_lower_delay;
  logic [31:0]            upper_late;
  logic                   line_late;
  logic [4:0]             position_upper_late;
  logic [4:0]             position_lower_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= delay_load[DELAY-2:0];
    end
  end

  assign delay_load = {delay_valid, sum_valid};

  for (genvar k = 0; k < DELAY; k++) begin : g_delay
    logic gclk;

    dpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_load[k]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge gclk) begin
        upper_delay[k] <= {halve(sum_imag), halve(sum_real)};
        line_delay[k] <= sum_line;
        position_upper_delay[k] <= sum_upper;
        position_lower_delay[k] <= sum_lower;
      end
    end else begin : g_next
      always_ff @(posedge gclk) begin
        upper_delay[k] <= upper_delay[k-1];
        line_delay[k] <= line_delay[k-1];
        position_upper_delay[k] <= position_upper_delay[k-1];
        position_lower_delay[k] <= position_lower_delay[k-1];
      end
    end
  end

  assign upper_late = upper_delay[DELAY-1];
  assign line_late = line_delay[DELAY-1];
  assign position_upper_late = position_upper_delay[DELAY-1];
  assign position_lower_late = position_lower_delay[DELAY-1];

  // lower output through the twiddle product
  logic               product_valid;
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;

  dpc_complex_multiply u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (sum_valid),
    .x_real       (difference_real),
    .x_imag       (difference_imag),
    .x_sum        (difference_sum),
    .w_real       (18'(twiddle_real)),
    .w_difference (18'(twiddle_difference)),
    .w_sum        (18'(twiddle_sum)),
    .out_valid    (product_valid),
    .out_real     (product_real),
    .out_imag     (product_imag)
  );

  function automatic logic [15:0] round_saturate(input logic signed [33:0] value);
    logic signed [18:0] rounded;
    logic               carry;
    carry = value[15] & ((value[14:0] != 15'd0) | value[16]);
    rounded = 19'($signed(value[33:16])) + $signed({18'd0, carry});
    if (rounded > 19'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // both results leave together; the two positions differ in one bit, so exactly one has even parity
  logic [31:0] lower_result;
  logic        upper_even;

  assign lower_result = {round_saturate(product_imag), round_saturate(product_real)};
  assign upper_even = ~^position_upper_late;

  assign write_valid = product_valid;
  assign write_line = line_late;
  assign even_position = upper_even ? position_upper_late : position_lower_late;
  assign even_result = upper_even ? upper_late : lower_result;
  assign odd_position = upper_even ? position_lower_late : position_upper_late;
  assign odd_result = upper_even ? lower_result : upper_late;

endmodule
