module dpc_tile_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [15:0] rec_cx,
  input  logic [15:0] rec_cy,
  input  logic        rec_start,
  input  logic [3:0]  cfg_gain,
  input  logic [3:0]  cfg_gain_inverse,
  input  logic        tile_finished,
  output logic [5:0]  fill_pair,
  output logic        write_request,
  output logic        write_parity,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        processing,
  output logic        tile_start,
  output logic [5:0]  tile_sequence,
  output logic [3:0]  tile_gain,
  output logic [3:0]  tile_gain_inverse,
  output logic        overrun
);

  logic [9:0]  point_count;
  logic [5:0]  sequence_count;
  logic [31:0] even_point;
  logic [9:0]  point_index;
  logic        tile_complete;

  assign point_index = rec_start ? 10'd0 : point_count;
  assign tile_complete = rec_valid & (point_index == 10'd1023);

  // point p sits in row p[9:5], and rows alternate between the banks of a pair
  assign write_request = rec_valid & point_index[0];
  assign write_parity = point_index[5];
  assign write_address = {point_index[9:6], point_index[4:1]};
  assign write_data = {rec_cy, rec_cx, even_point};

  always_ff @(posedge clk) begin
    if (rec_valid && !point_index[0]) begin
      even_point <= {rec_cy, rec_cx};
    end
  end

  // copies of the filling pair, one per tile bank and one per engine read half
  for (genvar c = 0; c < 6; c++) begin : g_fill_pair
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_pair[c] <= 1'b0;
      end else if (tile_complete && !processing) begin
        fill_pair[c] <= ~fill_pair[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_count <= 10'd0;
      sequence_count <= 6'd0;
      processing <= 1'b0;
      tile_start <= 1'b0;
      overrun <= 1'b0;
      tile_sequence <= 6'd0;
      tile_gain <= 4'd0;
      tile_gain_inverse <= 4'd0;
    end else begin
      tile_start <= tile_complete & ~processing;
      overrun <= tile_complete & processing;
      if (rec_valid) begin
        point_count <= point_index + 10'd1;
        sequence_count <= (rec_start ? 6'd0 : sequence_count) + 6'(tile_complete);
      end
      if (tile_complete && !processing) begin
        processing <= 1'b1;
        tile_sequence <= sequence_count;
        tile_gain <= (cfg_gain > 4'd12) ? 4'd12 : cfg_gain;
        tile_gain_inverse <= cfg_gain_inverse;
      end else if (tile_finished) begin
        processing <= 1'b0;
      end
    end
  end

endmodule
