module dpc_filter_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // table port
  input  logic        filter_write,
  input  logic [7:0]  filter_address,
  input  logic [31:0] filter_word,
  // pass of the draining job: 1 filter, 2 inverse gain, otherwise copy
  input  logic [1:0]  mode,
  input  logic [3:0]  gain,
  input  logic [3:0]  gain_inverse,
  // coefficient request, four cycles ahead of its point
  input  logic        tag_valid,
  input  logic [4:0]  tag_column,
  input  logic [4:0]  tag_row,
  // points
  input  logic        point_valid,
  input  logic [31:0] point,
  input  logic [5:0]  point_index,
  output logic        result_valid,
  output logic [31:0] result,
  output logic [5:0]  result_index
);

  localparam logic [1:0] ModeFilter = 2'd1;
  localparam logic [1:0] ModeGain = 2'd2;

  function automatic logic [4:0] magnitude(input logic [4:0] index);
    return (index > 5'd16) ? 5'(6'd32 - 6'(index)) : index;
  endfunction

  function automatic logic [7:0] triangle(input logic [4:0] value);
    case (value)
      5'd0:    return 8'd0;
      5'd1:    return 8'd1;
      5'd2:    return 8'd3;
      5'd3:    return 8'd6;
      5'd4:    return 8'd10;
      5'd5:    return 8'd15;
      5'd6:    return 8'd21;
      5'd7:    return 8'd28;
      5'd8:    return 8'd36;
      5'd9:    return 8'd45;
      5'd10:   return 8'd55;
      5'd11:   return 8'd66;
      5'd12:   return 8'd78;
      5'd13:   return 8'd91;
      5'd14:   return 8'd105;
      5'd15:   return 8'd120;
      default: return 8'd136;
    endcase
  endfunction

  // bin magnitudes and signs, sign 0 at bins 0 and 16
  logic       lookup_valid;
  logic [4:0] lookup_small;
  logic [4:0] lookup_large;
  logic [4:0] column_magnitude;
  logic [4:0] row_magnitude;
  logic [3:0] side_low_is_x;
  logic [3:0] side_x_zero;
  logic [3:0] side_x_negative;
  logic [3:0] side_y_zero;
  logic [3:0] side_y_negative;

  assign column_magnitude = magnitude(tag_column);
  assign row_magnitude = magnitude(tag_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= tag_valid & (mode == ModeFilter);
    end
  end

  always_ff @(posedge clk) begin
    lookup_small <= (column_magnitude <= row_magnitude) ? column_magnitude : row_magnitude;
    lookup_large <= (column_magnitude <= row_magnitude) ? row_magnitude : column_magnitude;
    side_low_is_x[0] <= column_magnitude <= row_magnitude;
    side_x_zero[0] <= tag_column[3:0] == 4'd0;
    side_x_negative[0] <= tag_column > 5'd16;
    side_y_zero[0] <= tag_row[3:0] == 4'd0;
    side_y_negative[0] <= tag_row > 5'd16;
    for (int i = 1; i < 4; i++) begin
      side_low_is_x[i] <= side_low_is_x[i-1];
      side_x_zero[i] <= side_x_zero[i-1];
      side_x_negative[i] <= side_x_negative[i-1];
      side_y_zero[i] <= side_y_zero[i-1];
      side_y_negative[i] <= side_y_negative[i-1];
    end
  end

  // filter bank, written only while no tile is processed
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_data;
  logic [31:0] table_read;
  logic        read_pending;
  logic [31:0] coefficient_word;
  logic        word_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      table_enable <= filter_write | lookup_valid;
      table_write <= filter_write;
      read_pending <= table_enable & ~table_write;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= filter_write ? filter_address : triangle(lookup_large) + 8'(lookup_small);
    if (filter_write) begin
      table_data <= filter_word;
    end
  end

  dpc_sram_256x32 u_table (
    .clk          (clk),
    .chip_enable  (table_enable & ~scan_en),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_read)
  );

  dpc_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    coefficient_word <= table_read;
  end

  // coefficient c = -(sy hy + i sx hx), or a power of two outside the filter pass
  logic signed [15:0] half_x;
  logic signed [15:0] half_y;
  logic signed [16:0] term_real;
  logic signed [16:0] term_imag;
  logic signed [16:0] filter_real;
  logic signed [16:0] filter_imag;
  logic signed [17:0] coefficient_real;
  logic signed [17:0] coefficient_difference;
  logic signed [17:0] coefficient_sum;
  logic signed [17:0] gain_coefficient;
  logic [3:0]         shift_next;
  logic [3:0]         round_shift_real;
  logic [3:0]         round_shift_imag;

  assign half_x = side_low_is_x[3] ? coefficient_word[15:0] : coefficient_word[31:16];
  assign half_y = side_low_is_x[3] ? coefficient_word[31:16] : coefficient_word[15:0];

  always_comb begin
    term_real = side_y_negative[3] ? 17'(half_y) : -17'(half_y);
    term_imag = side_x_negative[3] ? 17'(half_x) : -17'(half_x);
    if (side_y_zero[3]) begin
      term_real = 17'sd0;
    end
    if (side_x_zero[3]) begin
      term_imag = 17'sd0;
    end
  end

  always_ff @(posedge clk) begin
    filter_real <= term_real;
    filter_imag <= term_imag;
  end

  // an inverse gain above 12 moves into the coefficient so the shift stays at or above 0
  assign gain_coefficient = (gain_inverse > 4'd12) ? 18'sd4096 <<< (gain_inverse - 4'd12) : 18'sd4096;

  always_ff @(posedge clk) begin
    case (mode)
      ModeFilter: begin
        coefficient_real <= 18'(filter_real);
        coefficient_difference <= 18'(filter_imag) - 18'(filter_real);
        coefficient_sum <= 18'(filter_real) + 18'(filter_imag);
      end
      ModeGain: begin
        coefficient_real <= gain_coefficient;
        coefficient_difference <= -gain_coefficient;
        coefficient_sum <= gain_coefficient;
      end
      default: begin
        coefficient_real <= 18'sd4096;
        coefficient_difference <= -18'sd4096;
        coefficient_sum <= 18'sd4096;
      end
    endcase
  end

  always_comb begin
    case (mode)
      ModeFilter: shift_next = 4'd12 - gain;
      ModeGain:   shift_next = (gain_inverse > 4'd12) ? 4'd0 : 4'd12 - gain_inverse;
      default:    shift_next = 4'd12;
    endcase
  end

  // one copy of the shift for each component, kept apart in synthesis
  (* keep *) always_ff @(posedge clk) begin
    round_shift_real <= shift_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    round_shift_imag <= shift_next;
  end

  // point registers, aligned with the coefficient
  logic               held_valid;
  logic [31:0]        held_point;
  logic               operand_valid;
  logic signed [16:0] operand_real;
  logic signed [16:0] operand_imag;
  logic signed [17:0] operand_sum;
  logic [5:0]         index_delay [7];
  logic               held_gclk;
  logic               operand_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      held_valid <= point_valid;
      operand_valid <= held_valid;
    end
  end

  dpc_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (point_valid),
    .test_enable (scan_en),
    .gated_clk   (held_gclk)
  );

  dpc_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_point <= point;
  end

  always_ff @(posedge operand_gclk) begin
    operand_real <= 17'($signed(held_point[15:0]));
    operand_imag <= 17'($signed(held_point[31:16]));
    operand_sum <= 18'($signed(held_point[15:0])) + 18'($signed(held_point[31:16]));
  end

  always_ff @(posedge clk) begin
    index_delay[0] <= point_index;
    for (int i = 1; i < 7; i++) begin
      index_delay[i] <= index_delay[i-1];
    end
  end

  logic               product_valid;
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;

  dpc_complex_multiply u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (operand_valid),
    .x_real       (operand_real),
    .x_imag       (operand_imag),
    .x_sum        (operand_sum),
    .w_real       (coefficient_real),
    .w_difference (coefficient_difference),
    .w_sum        (coefficient_sum),
    .out_valid    (product_valid),
    .out_real     (product_real),
    .out_imag     (product_imag)
  );

  // half to even: shift first, then add the round bit, which is set above half and at
  // half when the kept value is odd
  function automatic logic round_up(input logic [12:0] value, input logic [3:0] shift);
    logic [12:0] weight;
    logic        half;
    logic        sticky;
    logic        odd;
    weight = 13'd1 << shift;
    half = |(value & (weight >> 1));
    sticky = |(value & ((weight >> 1) - 13'd1));
    odd = |(value & weight);
    return half & (sticky | odd);
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [33:0] value, input logic up);
    logic signed [34:0] rounded;
    rounded = 35'(value) + $signed({34'd0, up});
    if (rounded > 35'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -35'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic               shifted_valid;
  logic signed [33:0] shifted_real;
  logic signed [33:0] shifted_imag;
  logic               up_real;
  logic               up_imag;
  logic               shifted_gclk;
  logic               result_gclk;

  dpc_clock_gate u_gate_shifted (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (shifted_gclk)
  );

  dpc_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (shifted_valid),
    .test_enable (scan_en),
    .gated_clk   (result_gclk)
  );

  always_ff @(posedge shifted_gclk) begin
    shifted_real <= product_real >>> round_shift_real;
    shifted_imag <= product_imag >>> round_shift_imag;
    up_real <= round_up(product_real[12:0], round_shift_real);
    up_imag <= round_up(product_imag[12:0], round_shift_imag);
  end

  always_ff @(posedge result_gclk) begin
    result <= {round_saturate(shifted_imag, up_imag), round_saturate(shifted_real, up_real)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      shifted_valid <= product_valid;
      result_valid <= shifted_valid;
    end
  end

  assign result_index = index_delay[6];

endmodule
