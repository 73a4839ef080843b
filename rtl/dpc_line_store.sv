module dpc_line_store #(
  parameter int UNITS = 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [31:0]            swap,
  input  logic [31:0]            swap_n,
  // butterfly reads
  input  logic [UNITS-1:0][63:0] read_upper,
  input  logic [UNITS-1:0][63:0] read_lower,
  output logic [UNITS-1:0][31:0] upper_data,
  output logic [UNITS-1:0][31:0] lower_data,
  // butterfly write-back, one port for even-parity positions and one for odd
  input  logic [UNITS-1:0]       write_valid,
  input  logic [UNITS-1:0]       write_line,
  input  logic [UNITS-1:0][4:0]  even_position,
  input  logic [UNITS-1:0][31:0] even_result,
  input  logic [UNITS-1:0][4:0]  odd_position,
  input  logic [UNITS-1:0][31:0] odd_result,
  // transfer buffer, shifted two words at a time
  input  logic                   shift,
  input  logic [1:0][63:0]       shift_in,
  output logic [1:0][63:0]       bottom
);

  // compute points by line and position, transfer words as {line 1, line 0}
  logic [31:0] compute [2][32];
  logic [63:0] transfer [32];

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // with two units each unit owns one line, which halves its multiplexers
  function automatic logic unit_line(input int unit, input logic line);
    return (UNITS == 2) ? (unit == 1) : line;
  endfunction

  // butterfly reads, one-hot selects over line and position
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic [63:0] upper_select;
      logic [63:0] lower_select;
      logic [31:0] upper_point;
      logic [31:0] lower_point;
      upper_select = read_upper[u];
      lower_select = read_lower[u];
      upper_point = '0;
      lower_point = '0;
      for (int l = 0; l < 2; l++) begin
        if (UNITS != 2 || l == u) begin
          for (int p = 0; p < 32; p++) begin
            upper_point = upper_point | (compute[l][p] & {32{upper_select[32*l+p]}});
            lower_point = lower_point | (compute[l][p] & {32{lower_select[32*l+p]}});
          end
        end
      end
      upper_data[u] = upper_point;
      lower_data[u] = lower_point;
    end
  end

  // compute buffer, one clock gate per point
  for (genvar l = 0; l < 2; l++) begin : g_line
    for (genvar p = 0; p < 32; p++) begin : g_point
      localparam logic ODD = ^5'(p);
      logic        enable;
      logic [31:0] next;
      logic [31:0] stored;
      logic        gclk;

      always_comb begin
        enable = swap[p];
        next = transfer[p][32*l +: 32];
        for (int u = 0; u < UNITS; u++) begin
          if (write_valid[u] && unit_line(u, write_line[u]) == 1'(l)) begin
            if (ODD && odd_position[u] == 5'(p)) begin
              enable = 1'b1;
              next = odd_result[u];
            end
            if (!ODD && even_position[u] == 5'(p)) begin
              enable = 1'b1;
              next = even_result[u];
            end
          end
        end
      end

      dpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gclk)
      );

      always_ff @(posedge gclk) begin
        stored <= next;
      end

      assign compute[l][p] = stored;
    end
  end

  // transfer buffer takes the transform output in frequency order
  logic        transfer_enable;
  logic        transfer_gclk;
  logic [63:0] shifted [32];

  assign transfer_enable = swap[0] | shift;

  dpc_clock_gate u_gate_transfer (
    .clk         (clk),
    .enable      (transfer_enable),
    .test_enable (scan_en),
    .gated_clk   (transfer_gclk)
  );

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      shifted[i] = transfer[i+2];
    end
    shifted[30] = shift_in[0];
    shifted[31] = shift_in[1];
  end

  // each word takes its own copies of swap, which are always complementary
  always_ff @(posedge transfer_gclk) begin
    for (int i = 0; i < 32; i++) begin
      transfer[i] <= ({64{swap[i]}} & {compute[1][bitrev5(5'(i))], compute[0][bitrev5(5'(i))]})
                   | ({64{swap_n[i]}} & shifted[i]);
    end
  end

  assign bottom[0] = transfer[0];
  assign bottom[1] = transfer[1];

endmodule
