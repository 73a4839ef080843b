module step_busy_miter #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rec_valid,
  input  logic [15:0]      rec_cx,
  input  logic [15:0]      rec_cy,
  input  logic             rec_start,
  input  logic [3:0]       cfg_gain,
  input  logic [3:0]       cfg_gain_inverse,
  input  logic [1:0][63:0] bottom,
  input  logic [1:0][63:0] bank_read,
  input  logic             result_valid,
  input  logic [31:0]      result,
  input  logic [5:0]       result_index,
  input  logic             queue_full,
  input  logic             queue_empty,
  input  logic             queue_last_leaving,
  input  logic             free_start
);

  // tile writer
  logic [5:0]             fill_pair [2];
  logic                   write_request [2];
  logic                   write_parity [2];
  logic [7:0]             write_address [2];
  logic [63:0]            write_data [2];
  logic                   processing [2];
  logic                   tile_start [2];
  logic [5:0]             tile_sequence [2];
  logic [3:0]             tile_gain [2];
  logic [3:0]             tile_gain_inverse [2];
  logic                   overrun [2];

  // sequencer
  logic                   sequencer_start [2];
  logic                   tile_finished [2];
  logic [UNITS-1:0]       issue_valid [2];
  logic [UNITS-1:0]       issue_line [2];
  logic [UNITS-1:0][4:0]  issue_upper [2];
  logic [UNITS-1:0][4:0]  issue_lower [2];
  logic [UNITS-1:0][3:0]  issue_twiddle [2];
  logic [31:0]            store_swap [2];
  logic [31:0]            store_swap_n [2];
  logic                   shift [2];
  logic [1:0][63:0]       shift_in [2];
  logic                   bank_enable [2];
  logic                   bank_write [2];
  logic [7:0]             bank_address [2];
  logic [1:0][63:0]       bank_data [2];
  logic [1:0]             drain_mode [2];
  logic                   tag_valid [2];
  logic [4:0]             tag_column [2];
  logic [4:0]             tag_row [2];
  logic                   point_valid [2];
  logic [31:0]            point [2];
  logic [5:0]             point_index [2];
  logic                   phase_push [2];
  logic [31:0]            phase_record [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    dpc_tile_writer u_writer (
      .clk               (clk),
      .rst_n             (rst_n),
      .rec_valid         (rec_valid),
      .rec_cx            (rec_cx),
      .rec_cy            (rec_cy),
      .rec_start         (rec_start),
      .cfg_gain          (cfg_gain),
      .cfg_gain_inverse  (cfg_gain_inverse),
      .tile_finished     (tile_finished[copy]),
      .fill_pair         (fill_pair[copy]),
      .write_request     (write_request[copy]),
      .write_parity      (write_parity[copy]),
      .write_address     (write_address[copy]),
      .write_data        (write_data[copy]),
      .processing        (processing[copy]),
      .tile_start        (tile_start[copy]),
      .tile_sequence     (tile_sequence[copy]),
      .tile_gain         (tile_gain[copy]),
      .tile_gain_inverse (tile_gain_inverse[copy]),
      .overrun           (overrun[copy])
    );
  end

  // FREE_START lets a tile start at any time, which the tile writer never does, and
  // the equivalence must then fail
`ifdef FREE_START
  assign sequencer_start[0] = free_start;
  assign sequencer_start[1] = free_start;
`else
  assign sequencer_start[0] = tile_start[0];
  assign sequencer_start[1] = tile_start[1];
`endif

  dpc_pass_sequencer #(
    .UNITS (UNITS)
  ) original (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_start         (sequencer_start[0]),
    .tile_sequence      (tile_sequence[0]),
    .tile_finished      (tile_finished[0]),
    .issue_valid        (issue_valid[0]),
    .issue_line         (issue_line[0]),
    .issue_upper        (issue_upper[0]),
    .issue_lower        (issue_lower[0]),
    .issue_twiddle      (issue_twiddle[0]),
    .store_swap         (store_swap[0]),
    .store_swap_n       (store_swap_n[0]),
    .shift              (shift[0]),
    .shift_in           (shift_in[0]),
    .bottom             (bottom),
    .bank_enable        (bank_enable[0]),
    .bank_write         (bank_write[0]),
    .bank_address       (bank_address[0]),
    .bank_data          (bank_data[0]),
    .bank_read          (bank_read),
    .drain_mode         (drain_mode[0]),
    .tag_valid          (tag_valid[0]),
    .tag_column         (tag_column[0]),
    .tag_row            (tag_row[0]),
    .point_valid        (point_valid[0]),
    .point              (point[0]),
    .point_index        (point_index[0]),
    .result_valid       (result_valid),
    .result             (result),
    .result_index       (result_index),
    .phase_push         (phase_push[0]),
    .phase_record       (phase_record[0]),
    .queue_full         (queue_full),
    .queue_empty        (queue_empty),
    .queue_last_leaving (queue_last_leaving)
  );

  dpc_pass_sequencer_mutant #(
    .UNITS (UNITS)
  ) mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_start         (sequencer_start[1]),
    .tile_sequence      (tile_sequence[1]),
    .tile_finished      (tile_finished[1]),
    .issue_valid        (issue_valid[1]),
    .issue_line         (issue_line[1]),
    .issue_upper        (issue_upper[1]),
    .issue_lower        (issue_lower[1]),
    .issue_twiddle      (issue_twiddle[1]),
    .store_swap         (store_swap[1]),
    .store_swap_n       (store_swap_n[1]),
    .shift              (shift[1]),
    .shift_in           (shift_in[1]),
    .bottom             (bottom),
    .bank_enable        (bank_enable[1]),
    .bank_write         (bank_write[1]),
    .bank_address       (bank_address[1]),
    .bank_data          (bank_data[1]),
    .bank_read          (bank_read),
    .drain_mode         (drain_mode[1]),
    .tag_valid          (tag_valid[1]),
    .tag_column         (tag_column[1]),
    .tag_row            (tag_row[1]),
    .point_valid        (point_valid[1]),
    .point              (point[1]),
    .point_index        (point_index[1]),
    .result_valid       (result_valid),
    .result             (result),
    .result_index       (result_index),
    .phase_push         (phase_push[1]),
    .phase_record       (phase_record[1]),
    .queue_full         (queue_full),
    .queue_empty        (queue_empty),
    .queue_last_leaving (queue_last_leaving)
  );

  // outputs
  logic outputs_equal;

  assign outputs_equal = (fill_pair[0] == fill_pair[1])
                       & (write_request[0] == write_request[1])
                       & (write_parity[0] == write_parity[1])
                       & (write_address[0] == write_address[1])
                       & (write_data[0] == write_data[1])
                       & (processing[0] == processing[1])
                       & (tile_start[0] == tile_start[1])
                       & (tile_sequence[0] == tile_sequence[1])
                       & (tile_gain[0] == tile_gain[1])
                       & (tile_gain_inverse[0] == tile_gain_inverse[1])
                       & (overrun[0] == overrun[1])
                       & (tile_finished[0] == tile_finished[1])
                       & (issue_valid[0] == issue_valid[1])
                       & (issue_line[0] == issue_line[1])
                       & (issue_upper[0] == issue_upper[1])
                       & (issue_lower[0] == issue_lower[1])
                       & (issue_twiddle[0] == issue_twiddle[1])
                       & (store_swap[0] == store_swap[1])
                       & (store_swap_n[0] == store_swap_n[1])
                       & (shift[0] == shift[1])
                       & (shift_in[0] == shift_in[1])
                       & (bank_enable[0] == bank_enable[1])
                       & (bank_write[0] == bank_write[1])
                       & (bank_address[0] == bank_address[1])
                       & (bank_data[0] == bank_data[1])
                       & (drain_mode[0] == drain_mode[1])
                       & (tag_valid[0] == tag_valid[1])
                       & (tag_column[0] == tag_column[1])
                       & (tag_row[0] == tag_row[1])
                       & (point_valid[0] == point_valid[1])
                       & (point[0] == point[1])
                       & (point_index[0] == point_index[1])
                       & (phase_push[0] == phase_push[1])
                       & (phase_record[0] == phase_record[1]);

  // every register of the two copies
  // The mutant keeps the step_busy flop under another name, and it follows the original.
  logic writer_equal;
  logic sequencer_equal;

  assign writer_equal = (g_copy[0].u_writer.point_count == g_copy[1].u_writer.point_count)
                      & (g_copy[0].u_writer.sequence_count == g_copy[1].u_writer.sequence_count)
                      & (g_copy[0].u_writer.even_point == g_copy[1].u_writer.even_point)
                      & (g_copy[0].u_writer.fill_pair == g_copy[1].u_writer.fill_pair)
                      & (g_copy[0].u_writer.processing == g_copy[1].u_writer.processing)
                      & (g_copy[0].u_writer.tile_start == g_copy[1].u_writer.tile_start)
                      & (g_copy[0].u_writer.overrun == g_copy[1].u_writer.overrun)
                      & (g_copy[0].u_writer.tile_sequence == g_copy[1].u_writer.tile_sequence)
                      & (g_copy[0].u_writer.tile_gain == g_copy[1].u_writer.tile_gain)
                      & (g_copy[0].u_writer.tile_gain_inverse == g_copy[1].u_writer.tile_gain_inverse);

  assign sequencer_equal = (original.swap == mutant.swap)
                         & (original.store_swap == mutant.store_swap)
                         & (original.store_swap_n == mutant.store_swap_n)
                         & (original.running == mutant.running)
                         & (original.step_busy == mutant.step_busy_register)
                         & (original.engine_done == mutant.engine_done)
                         & (original.compute_valid == mutant.compute_valid)
                         & (original.load_valid == mutant.load_valid)
                         & (original.next_load == mutant.next_load)
                         & (original.sequence_number == mutant.sequence_number)
                         & (original.compute_job == mutant.compute_job)
                         & (original.drain_job == mutant.drain_job)
                         & (original.load_job == mutant.load_job)
                         & (original.compute_count == mutant.compute_count)
                         & (original.stage == mutant.stage)
                         & (original.slot == mutant.slot)
                         & (original.load_inverse == mutant.load_inverse)
                         & (original.transfer_state == mutant.transfer_state)
                         & (original.transfer_count == mutant.transfer_count)
                         & (original.read_delay == mutant.read_delay)
                         & (original.gathered[0] == mutant.gathered[0])
                         & (original.gathered[1] == mutant.gathered[1])
                         & (original.gathered[2] == mutant.gathered[2]);

  // power-up
  // Both copies start from one arbitrary state and are held in reset for the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (writer_equal & sequencer_equal);
      assume (!rst_n);
    end
  end

  // invariants of the original
  // A tile starts only while the engine is idle, and the engine goes idle with its
  // transfer done. They are proved like the rest and make the equivalence inductive.
  logic transfer_idle;

  assign transfer_idle = (original.transfer_state == 2'd0);

`ifndef FREE_START
  always_comb begin
    if (started) begin
      assert (original.running | transfer_idle);
      assert (!original.step_busy | original.running);
      assert (!(original.running & !original.step_busy) | (!original.compute_valid & transfer_idle));
      assert (!original.engine_done | !original.running);
      assert (g_copy[0].u_writer.processing | !(original.running | original.engine_done | tile_start[0]));
      assert (!sequencer_start[0] | !original.running);
    end
  end
`endif

  // equivalence
  always_comb begin
    if (started) begin
      state_check: assert (writer_equal & sequencer_equal);
      output_check: assert (outputs_equal);
    end
  end

endmodule
