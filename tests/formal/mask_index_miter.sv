module mask_index_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        start_taken,
  input  logic        pattern_open,
  input  logic        busy,
  input  logic        drop,
  input  logic        processing,
  input  logic        overrun
);

  logic         response_toggle [2];
  logic [31:0]  response_data [2];
  logic         response_error [2];
  logic         cfg_enable [2];
  logic [11:0]  cfg_centre_x [2];
  logic [11:0]  cfg_centre_y [2];
  logic         cfg_start [2];
  logic         abort_pulse [2];
  logic         mask_write [2];
  logic [9:0]   mask_index [2];
  logic [127:0] mask_word [2];
  logic [3:0]   cfg_gain [2];
  logic [3:0]   cfg_gain_inverse [2];
  logic         filter_write [2];
  logic [7:0]   filter_address [2];
  logic [31:0]  filter_word [2];

  dpc_registers original (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_toggle  (response_toggle[0]),
    .response_data    (response_data[0]),
    .response_error   (response_error[0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_centre_x     (cfg_centre_x[0]),
    .cfg_centre_y     (cfg_centre_y[0]),
    .cfg_start        (cfg_start[0]),
    .start_taken      (start_taken),
    .abort_pulse      (abort_pulse[0]),
    .mask_write       (mask_write[0]),
    .mask_index       (mask_index[0]),
    .mask_word        (mask_word[0]),
    .pattern_open     (pattern_open),
    .busy             (busy),
    .drop             (drop),
    .cfg_gain         (cfg_gain[0]),
    .cfg_gain_inverse (cfg_gain_inverse[0]),
    .filter_write     (filter_write[0]),
    .filter_address   (filter_address[0]),
    .filter_word      (filter_word[0]),
    .processing       (processing),
    .overrun          (overrun)
  );

  dpc_registers_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_toggle  (response_toggle[1]),
    .response_data    (response_data[1]),
    .response_error   (response_error[1]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_centre_x     (cfg_centre_x[1]),
    .cfg_centre_y     (cfg_centre_y[1]),
    .cfg_start        (cfg_start[1]),
    .start_taken      (start_taken),
    .abort_pulse      (abort_pulse[1]),
    .mask_write       (mask_write[1]),
    .mask_index       (mask_index[1]),
    .mask_word        (mask_word[1]),
    .pattern_open     (pattern_open),
    .busy             (busy),
    .drop             (drop),
    .cfg_gain         (cfg_gain[1]),
    .cfg_gain_inverse (cfg_gain_inverse[1]),
    .filter_write     (filter_write[1]),
    .filter_address   (filter_address[1]),
    .filter_word      (filter_word[1]),
    .processing       (processing),
    .overrun          (overrun)
  );

  // outputs
  logic outputs_equal;

  assign outputs_equal = (response_toggle[0] == response_toggle[1])
                       & (response_data[0] == response_data[1])
                       & (response_error[0] == response_error[1])
                       & (cfg_enable[0] == cfg_enable[1])
                       & (cfg_centre_x[0] == cfg_centre_x[1])
                       & (cfg_centre_y[0] == cfg_centre_y[1])
                       & (cfg_start[0] == cfg_start[1])
                       & (abort_pulse[0] == abort_pulse[1])
                       & (mask_write[0] == mask_write[1])
                       & (mask_index[0] == mask_index[1])
                       & (mask_word[0] == mask_word[1])
                       & (cfg_gain[0] == cfg_gain[1])
                       & (cfg_gain_inverse[0] == cfg_gain_inverse[1])
                       & (filter_write[0] == filter_write[1])
                       & (filter_address[0] == filter_address[1])
                       & (filter_word[0] == filter_word[1]);

  // every register of the two copies
  logic state_equal;

  assign state_equal = (original.u_request_sync.stage1 == mutant.u_request_sync.stage1)
                     & (original.u_request_sync.stage2 == mutant.u_request_sync.stage2)
                     & (original.request_seen == mutant.request_seen)
                     & (original.request_taken == mutant.request_taken)
                     & (original.held_write == mutant.held_write)
                     & (original.held_address == mutant.held_address)
                     & (original.held_data == mutant.held_data)
                     & (original.held_toggle == mutant.held_toggle)
                     & (original.response_toggle == mutant.response_toggle)
                     & (original.response_data == mutant.response_data)
                     & (original.response_error == mutant.response_error)
                     & (original.cfg_enable == mutant.cfg_enable)
                     & (original.cfg_start == mutant.cfg_start)
                     & (original.abort_pulse == mutant.abort_pulse)
                     & (original.cfg_centre_x == mutant.cfg_centre_x)
                     & (original.cfg_centre_y == mutant.cfg_centre_y)
                     & (original.cfg_gain == mutant.cfg_gain)
                     & (original.cfg_gain_inverse == mutant.cfg_gain_inverse)
                     & (original.write_refused == mutant.write_refused)
                     & (original.mask_index == mutant.mask_index)
                     & (original.mask_part == mutant.mask_part)
                     & (original.mask_write == mutant.mask_write)
                     & (original.g_mask_part[0].part_word == mutant.g_mask_part[0].part_word)
                     & (original.g_mask_part[1].part_word == mutant.g_mask_part[1].part_word)
                     & (original.g_mask_part[2].part_word == mutant.g_mask_part[2].part_word)
                     & (original.g_mask_part[3].part_word == mutant.g_mask_part[3].part_word)
                     & (original.filter_address == mutant.filter_address)
                     & (original.filter_write == mutant.filter_write)
                     & (original.filter_word == mutant.filter_word)
                     & (original.drop_count == mutant.drop_count)
                     & (original.overrun_count == mutant.overrun_count);

  // power-up
  // Both copies start from one arbitrary state and are held in core reset for the
  // first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (state_equal);
      assume (!rst_n);
    end
  end

  // request spacing
  // A request needs seven bytes of a frame and a gap before the next frame, and the node
  // issues it only once the previous answer is back (Varde-DPC interface, Frames cut
  // short and Answer timing), so requests are at least 8 ring_clk cycles apart. With
  // ring_clk no faster than core_clk and one cycle of synchronizer uncertainty, the
  // toggle never changes at two consecutive core_clk edges, which is all that is assumed.
  logic toggle_previous;
  logic toggle_changed = 1'b0;

  always_ff @(posedge clk) begin
    toggle_previous <= request_toggle;
    toggle_changed  <= started & (request_toggle != toggle_previous);
  end

  // NO_SPACING drops the rule, and the equivalence must then fail
`ifndef NO_SPACING
  always_comb begin
    if (toggle_changed) begin
      assume (request_toggle == toggle_previous);
    end
  end
`endif

  // closest approach that the spacing allows: a word written, then a data write taken
  // one cycle later
  logic word_written = 1'b0;

  always_ff @(posedge clk) begin
    word_written <= started & original.mask_write;
  end

  always_comb begin
    word_then_write: cover (rst_n & word_written & original.request_taken & original.held_write
                            & (original.held_address == 8'h06) & original.mask_writable);
  end

  // equivalence
  always_comb begin
    state_check: assert (state_equal);
    output_check: assert (outputs_equal);
  end

endmodule
