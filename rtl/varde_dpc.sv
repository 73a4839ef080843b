module varde_dpc #(
  parameter int BUTTERFLY_UNITS = 1
) (
  // clocks, resets, test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // pixel input
  input  logic         pix_valid,
  input  logic [191:0] pix_data,
  input  logic         pix_row_end,
  input  logic         pix_pattern_end,

  // moment output
  output logic         mom_valid,
  output logic [63:0]  mom_data,
  output logic [2:0]   mom_flags,
  input  logic         mom_ready,

  // phase output
  output logic         phase_valid,
  output logic [31:0]  phase_data,
  input  logic         phase_ready,

  // control ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  logic         core_reset_n;
  logic         ring_reset_n;
  logic         core_reset_ring_n;
  logic         ring_reset_core_n;

  logic         cfg_enable;
  logic [11:0]  cfg_centre_x;
  logic [11:0]  cfg_centre_y;
  logic         cfg_start;
  logic         start_taken;
  logic         abort_pulse;
  logic         mask_write;
  logic [9:0]   mask_index;
  logic [127:0] mask_word;
  logic         pattern_open;
  logic         busy;
  logic         drop;

  logic         rec_valid;
  logic [15:0]  rec_cx;
  logic [15:0]  rec_cy;
  logic         rec_start;

  logic [3:0]   cfg_gain;
  logic [3:0]   cfg_gain_inverse;
  logic         filter_write;
  logic [7:0]   filter_address;
  logic [31:0]  filter_word;
  logic         processing;
  logic         overrun;

  logic         request_toggle;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic         response_toggle;
  logic [31:0]  response_data;
  logic         response_error;

  // resets
  // each reset pin is also synchronized into the other clock, where it
  // clears only that side of the ring channels
  dpc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  dpc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  dpc_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_reset_ring_n)
  );

  dpc_reset_sync u_ring_reset_core (
    .clk       (core_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (ring_reset_core_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  dpc_moment_path u_moment_path (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_row_end     (pix_row_end),
    .pix_pattern_end (pix_pattern_end),
    .cfg_enable      (cfg_enable),
    .cfg_centre_x    (cfg_centre_x),
    .cfg_centre_y    (cfg_centre_y),
    .cfg_start       (cfg_start),
    .start_taken     (start_taken),
    .abort           (abort_pulse),
    .mask_write      (mask_write),
    .mask_index      (mask_index),
    .mask_word       (mask_word),
    .pattern_open    (pattern_open),
    .busy            (busy),
    .drop            (drop),
    .mom_valid       (mom_valid),
    .mom_data        (mom_data),
    .mom_flags       (mom_flags),
    .mom_ready       (mom_ready),
    .rec_valid       (rec_valid),
    .rec_cx          (rec_cx),
    .rec_cy          (rec_cy),
    .rec_start       (rec_start)
  );

  dpc_integrator #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_integrator (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_cx           (rec_cx),
    .rec_cy           (rec_cy),
    .rec_start        (rec_start),
    .cfg_gain         (cfg_gain),
    .cfg_gain_inverse (cfg_gain_inverse),
    .filter_write     (filter_write),
    .filter_address   (filter_address),
    .filter_word      (filter_word),
    .processing       (processing),
    .overrun          (overrun),
    .phase_valid      (phase_valid),
    .phase_data       (phase_data),
    .phase_ready      (phase_ready)
  );

  dpc_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ring_rst_n       (ring_reset_core_n),
    .scan_en          (scan_en),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_toggle  (response_toggle),
    .response_data    (response_data),
    .response_error   (response_error),
    .cfg_enable       (cfg_enable),
    .cfg_centre_x     (cfg_centre_x),
    .cfg_centre_y     (cfg_centre_y),
    .cfg_start        (cfg_start),
    .start_taken      (start_taken),
    .abort_pulse      (abort_pulse),
    .mask_write       (mask_write),
    .mask_index       (mask_index),
    .mask_word        (mask_word),
    .pattern_open     (pattern_open),
    .busy             (busy),
    .drop             (drop),
    .cfg_gain         (cfg_gain),
    .cfg_gain_inverse (cfg_gain_inverse),
    .filter_write     (filter_write),
    .filter_address   (filter_address),
    .filter_word      (filter_word),
    .processing       (processing),
    .overrun          (overrun)
  );

  dpc_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .core_rst_n      (core_reset_ring_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

endmodule
