package ring_stub_control;
  logic busy         = 1'b0;
  logic pattern_open = 1'b0;
  logic processing   = 1'b0;
  logic start_taken  = 1'b0;
  logic drop         = 1'b0;
  logic overrun      = 1'b0;
endpackage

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

  assign start_taken  = ring_stub_control::start_taken;
  assign pattern_open = ring_stub_control::pattern_open;
  assign busy         = ring_stub_control::busy;
  assign drop         = ring_stub_control::drop;
  assign mom_valid    = 1'b0;
  assign mom_data     = 64'd0;
  assign mom_flags    = 3'd0;
  assign rec_valid    = 1'b0;
  assign rec_cx       = 16'd0;
  assign rec_cy       = 16'd0;
  assign rec_start    = 1'b0;

endmodule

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

  assign processing  = ring_stub_control::processing;
  assign overrun     = ring_stub_control::overrun;
  assign phase_valid = 1'b0;
  assign phase_data  = 32'd0;

endmodule
