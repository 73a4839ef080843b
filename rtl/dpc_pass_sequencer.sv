module dpc_pass_sequencer #(
  parameter int UNITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tile_start,
  input  logic [5:0]            tile_sequence,
  output logic                  tile_finished,
  // butterfly issue
  output logic [UNITS-1:0]      issue_valid,
  output logic [UNITS-1:0]      issue_line,
  output logic [UNITS-1:0][4:0] issue_upper,
  output logic [UNITS-1:0][4:0] issue_lower,
  output logic [UNITS-1:0][3:0] issue_twiddle,
  // line store
  output logic [31:0]           store_swap,
  output logic [31:0]           store_swap_n,
  output logic                  shift,
  output logic [1:0][63:0]      shift_in,
  input  logic [1:0][63:0]      bottom,
  // processing pair, both banks at one address
  output logic                  bank_enable,
  output logic                  bank_write,
  output logic [7:0]            bank_address,
  output logic [1:0][63:0]      bank_data,
  input  logic [1:0][63:0]      bank_read,
  // drain through the filter unit
  output logic [1:0]            drain_mode,
  output logic                  tag_valid,
  output logic [4:0]            tag_column,
  output logic [4:0]            tag_row,
  output logic                  point_valid,
  output logic [31:0]           point,
  output logic [5:0]            point_index,
  input  logic                  result_valid,
  input  logic [31:0]           result,
  input  logic [5:0]            result_index,
  // phase queue
  output logic                  phase_push,
  output logic [31:0]           phase_record,
  input  logic                  queue_full,
  input  logic                  queue_empty,
  input  logic                  queue_last_leaving
);

  // A butterfly needs results that the previous stage issued up to 16 butterflies further
  // on, and a result is readable 6 cycles after its operands were read, so a stage must
  // last at least 6 + ceil(16 / UNITS) cycles.
  localparam int SLOTS = (UNITS == 1) ? 32 : (UNITS == 2) ? 16 : 12;
  localparam int ISSUE_CYCLES = 5 * SLOTS;
  localparam int COMPUTE_CYCLES = ISSUE_CYCLES + 6;

  // coefficient tags lead points by 4 cycles and results trail them by 7
  localparam int TAG_LEAD = 4;
  localparam int DRAIN_LAST = 64 + TAG_LEAD + 6;

  // the last of 16 load reads arrives 3 cycles after it issues
  localparam int LOAD_LAST = 18;

  typedef enum logic [1:0] {
    TransferDone,
    TransferDrain,
    TransferPhase,
    TransferLoad
  } transfer_state_t;

  // each step computes one job while the previous one drains and the next one loads
  logic            running;
  logic            step_busy;
  logic            engine_done;
  logic            compute_valid;
  logic            load_valid;
  logic [5:0]      compute_job;
  logic [5:0]      drain_job;
  logic [5:0]      load_job;
  logic [6:0]      next_load;
  logic            compute_done;
  logic            transfer_done;
  logic            can_load;
  logic            step_empty;
  transfer_state_t transfer_state;
  logic [5:0]      sequence_number;
  logic            step_ready;
  logic            swap;

  // swap is registered because it selects every line store flop
  assign step_ready = running & (~step_busy | (compute_done & transfer_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap <= 1'b0;
    end else begin
      swap <= step_ready & ~swap;
    end
  end

  // The line store takes a true and an inverted copy of swap per transfer word, which
  // holds each copy near 66 loads and lets every word select with one AND-OR gate a bit.
  // The copies are kept so that synthesis does not merge them back into one.
  for (genvar w = 0; w < 32; w++) begin : g_store_swap
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_swap[w] <= 1'b0;
        store_swap_n[w] <= 1'b1;
      end else begin
        store_swap[w] <= step_ready & ~swap;
        store_swap_n[w] <= ~(step_ready & ~swap);
      end
    end
  end

  // the first job of a pass that reads a whole transposed tile waits for the previous pass
  assign can_load = ~next_load[6]
                  & ((next_load[3:0] != 4'd0) | ~next_load[4] | (compute_valid & (compute_job == next_load[5:0] - 6'd1)));
  assign step_empty = ~load_valid & ~compute_valid & ~can_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step_busy <= 1'b0;
      engine_done <= 1'b0;
      compute_valid <= 1'b0;
      load_valid <= 1'b0;
      next_load <= 7'd0;
    end else if (tile_start) begin
      running <= 1'b1;
      step_busy <= 1'b0;
      engine_done <= 1'b0;
      compute_valid <= 1'b0;
      load_valid <= 1'b0;
      next_load <= 7'd0;
    end else if (swap) begin
      compute_valid <= load_valid;
      load_valid <= can_load;
      next_load <= next_load + 7'(can_load);
      step_busy <= ~step_empty;
      running <= ~step_empty;
      engine_done <= step_empty;
    end else if (tile_finished) begin
      engine_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      sequence_number <= tile_sequence;
    end
    if (swap) begin
      compute_job <= load_job;
      drain_job <= compute_job;
      load_job <= next_load[5:0];
    end
  end

  assign tile_finished = engine_done & (queue_empty | queue_last_leaving);

  // issue stage by stage over both lines, units taking consecutive slots
  logic [7:0] compute_count;
  logic [2:0] stage;
  logic [4:0] slot;
  logic       issuing;

  assign issuing = step_busy & compute_valid & (compute_count < 8'(ISSUE_CYCLES));
  assign compute_done = ~compute_valid | (compute_count >= 8'(COMPUTE_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_count <= 8'd0;
      stage <= 3'd0;
      slot <= 5'd0;
    end else if (swap) begin
      compute_count <= 8'd0;
      stage <= 3'd0;
      slot <= 5'd0;
    end else if (step_busy && !compute_done) begin
      compute_count <= compute_count + 8'd1;
      if (slot == 5'(SLOTS - 1)) begin
        slot <= 5'd0;
        stage <= stage + 3'd1;
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  logic [5:0] slot_index [UNITS];
  logic [3:0] butterfly [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      slot_index[u] = 6'(slot) * 6'(UNITS) + 6'(u);
      butterfly[u] = slot_index[u][4:1];
      issue_valid[u] = issuing & ~slot_index[u][5];
      issue_line[u] = slot_index[u][0];
      case (stage)
        3'd0: begin
          issue_upper[u] = {1'b0, butterfly[u]};
          issue_twiddle[u] = butterfly[u];
        end
        3'd1: begin
          issue_upper[u] = {butterfly[u][3], 1'b0, butterfly[u][2:0]};
          issue_twiddle[u] = {butterfly[u][2:0], 1'b0};
        end
        3'd2: begin
          issue_upper[u] = {butterfly[u][3:2], 1'b0, butterfly[u][1:0]};
          issue_twiddle[u] = {butterfly[u][1:0], 2'b0};
        end
        3'd3: begin
          issue_upper[u] = {butterfly[u][3:1], 1'b0, butterfly[u][0]};
          issue_twiddle[u] = {butterfly[u][0], 3'b0};
        end
        default: begin
          issue_upper[u] = {butterfly[u], 1'b0};
          issue_twiddle[u] = 4'd0;
        end
      endcase
      issue_lower[u] = issue_upper[u] | (5'd16 >> stage);
    end
  end

  // transfer buffer drains, then or meanwhile takes the next job
  logic [6:0] transfer_count;
  logic       drain_row;
  logic       drain_inverse;
  logic       load_row;
  logic [3:0] load_inverse;
  logic [3:0] drain_line;
  logic [3:0] load_line;
  logic       serial_valid;
  logic [5:0] serial;
  logic       load_read;
  logic [3:0] load_pair;
  logic [2:0] read_delay;
  logic       load_arrive;
  logic       phase_round;

  assign drain_row = (drain_job[5:4] == 2'd0) | (drain_job[5:4] == 2'd3);
  assign drain_inverse = drain_job[5];
  assign load_row = (load_job[5:4] == 2'd0) | (load_job[5:4] == 2'd3);

  // one copy of the inverse bit per 32-bit quarter of shift_in, kept apart in synthesis
  for (genvar q = 0; q < 4; q++) begin : g_load_inverse
    (* keep *) always_ff @(posedge clk) begin
      if (swap) begin
        load_inverse[q] <= next_load[5];
      end
    end
  end
  assign drain_line = drain_job[3:0];
  assign load_line = load_job[3:0];
  assign drain_mode = drain_job[5:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_state <= TransferDone;
      transfer_count <= 7'd0;
    end else if (swap) begin
      transfer_count <= 7'd0;
      if (compute_valid && compute_job[5:4] == 2'd3) begin
        transfer_state <= TransferPhase;
      end else if (compute_valid) begin
        transfer_state <= TransferDrain;
      end else if (can_load) begin
        transfer_state <= TransferLoad;
      end else begin
        transfer_state <= TransferDone;
      end
    end else begin
      case (transfer_state)
        TransferDrain: begin
          transfer_count <= transfer_count + 7'd1;
          if (transfer_count == 7'(DRAIN_LAST)) begin
            transfer_state <= TransferDone;
          end
        end
        TransferPhase: begin
          if (phase_push) begin
            transfer_count <= transfer_count + 7'd1;
            if (transfer_count == 7'd63) begin
              transfer_count <= 7'd0;
              if (load_valid) begin
                transfer_state <= TransferLoad;
              end else begin
                transfer_state <= TransferDone;
              end
            end
          end
        end
        TransferLoad: begin
          transfer_count <= transfer_count + 7'd1;
          if (transfer_count == 7'(LOAD_LAST)) begin
            transfer_state <= TransferDone;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign transfer_done = (transfer_state == TransferDone);

  // coefficient tags lead the points by the filter table latency
  assign tag_valid = (transfer_state == TransferDrain) & (transfer_count < 7'd64);
  assign tag_column = {drain_line, transfer_count[0]};
  assign tag_row = {transfer_count[5:2], transfer_count[1]};

  assign serial = 6'(transfer_count - 7'(TAG_LEAD));
  assign serial_valid = (transfer_state == TransferDrain)
                      & (transfer_count >= 7'(TAG_LEAD)) & (transfer_count < 7'(64 + TAG_LEAD));

  always_comb begin
    logic [63:0] word;
    logic [31:0] selected;
    word = bottom[serial[1]];
    selected = serial[0] ? word[63:32] : word[31:0];
    point = drain_inverse ? {selected[15:0], selected[31:16]} : selected;
  end

  assign point_valid = serial_valid;
  assign point_index = serial;

  // A load pair is read in the last cycle of the drain tick before its own, which leaves
  // the first cycle of each tick to drain writes. Without a drain, a pair is read every cycle.
  assign load_read = ((transfer_state == TransferDrain) & load_valid & (transfer_count[1:0] == 2'd3)
                      & (transfer_count < 7'd64))
                   | ((transfer_state == TransferLoad) & (transfer_count < 7'd16));
  assign load_pair = (transfer_state == TransferDrain) ? transfer_count[5:2] : transfer_count[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[1:0], load_read & (transfer_state == TransferLoad)};
    end
  end

  assign load_arrive = read_delay[2];

  // phase records: row 2m from the low halves with the pair rotated back, then row 2m+1
  assign phase_round = transfer_count[5];
  assign phase_push = (transfer_state == TransferPhase) & ~queue_full;

  // the inverse runs on swapped points, so the phase is the stored Q
  always_comb begin
    logic [15:0] phase;
    if (phase_round) begin
      phase = transfer_count[0] ? bottom[1][63:48] : bottom[0][63:48];
    end else begin
      phase = transfer_count[0] ? bottom[1][31:16] : bottom[0][31:16];
    end
    phase_record = {phase, sequence_number, drain_line, phase_round, transfer_count[4:0]};
  end

  always_comb begin
    shift = 1'b0;
    case (transfer_state)
      TransferDrain: shift = serial_valid & (serial[1:0] == 2'd3);
      TransferPhase: shift = phase_push & transfer_count[0];
      TransferLoad:  shift = load_arrive;
      default:       shift = 1'b0;
    endcase
  end

  function automatic logic [31:0] swap_halves(input logic [31:0] value);
    return {value[15:0], value[31:16]};
  endfunction

  always_comb begin
    logic [1:0][63:0] pair;
    if (load_row) begin
      pair[0] = {bank_read[1][31:0], bank_read[0][31:0]};
      pair[1] = {bank_read[1][63:32], bank_read[0][63:32]};
    end else begin
      pair = bank_read;
    end
    if (load_inverse[0]) begin
      pair[0][31:0] = swap_halves(pair[0][31:0]);
    end
    if (load_inverse[1]) begin
      pair[0][63:32] = swap_halves(pair[0][63:32]);
    end
    if (load_inverse[2]) begin
      pair[1][31:0] = swap_halves(pair[1][31:0]);
    end
    if (load_inverse[3]) begin
      pair[1][63:32] = swap_halves(pair[1][63:32]);
    end
    shift_in = ((transfer_state == TransferPhase) && !phase_round) ? bottom : pair;
  end

  // a drain tick's four results make one word per bank
  logic [31:0] gathered [3];
  logic        write_tick;
  logic [3:0]  write_pair;

  always_ff @(posedge clk) begin
    if (result_valid && result_index[1:0] != 2'd3) begin
      gathered[result_index[1:0]] <= result;
    end
  end

  assign write_tick = result_valid & (result_index[1:0] == 2'd3);
  assign write_pair = result_index[5:2];

  always_comb begin
    if (drain_row) begin
      bank_data[0] = {gathered[2], gathered[0]};
      bank_data[1] = {result, gathered[1]};
    end else begin
      bank_data[0] = {gathered[1], gathered[0]};
      bank_data[1] = {result, gathered[2]};
    end
  end

  assign bank_enable = load_read | write_tick;
  assign bank_write = write_tick;

  always_comb begin
    if (write_tick) begin
      bank_address = drain_row ? {drain_line, write_pair} : {write_pair, drain_line};
    end else begin
      bank_address = load_row ? {load_line, load_pair} : {load_pair, load_line};
    end
  end

endmodule
