module integrator_tb;

  parameter int BUTTERFLY_UNITS = 2;

  localparam int MAX_EVENTS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int TIMEOUT = 2000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rec_valid = 1'b0;
  logic [15:0] rec_cx = '0;
  logic [15:0] rec_cy = '0;
  logic        rec_start = 1'b0;
  logic [3:0]  cfg_gain = '0;
  logic [3:0]  cfg_gain_inverse = '0;
  logic        filter_write = 1'b0;
  logic [7:0]  filter_address = '0;
  logic [31:0] filter_word = '0;
  logic        processing;
  logic        overrun;
  logic        phase_valid;
  logic [31:0] phase_data;
  logic        phase_ready = 1'b0;

  always #0.5 clk = ~clk;

  dpc_integrator #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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

  logic [63:0] events [MAX_EVENTS];
  logic [31:0] expected [MAX_RECORDS];
  int          received = 0;
  int          errors = 0;
  int          overruns = 0;
  longint      cycle = 0;
  bit          ready_random = 1'b0;
  bit          measure_armed = 1'b0;
  bit          measuring = 1'b0;
  longint      measure_start = 0;
  bit          previous_processing = 1'b0;

  // scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && phase_valid && phase_ready) begin
      if (phase_data !== expected[received]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH record %0d: got %08h expected %08h", received, phase_data, expected[received]);
        end
      end
      received++;
    end
    if (rst_n && overrun) begin
      overruns++;
    end
    previous_processing <= processing;
    if (measure_armed && processing && !previous_processing) begin
      measure_armed <= 1'b0;
      measuring <= 1'b1;
      measure_start <= cycle;
    end
    if (measuring && !processing && previous_processing) begin
      measuring <= 1'b0;
      $display("TILE_CYCLES %0d (units %0d)", cycle - measure_start, BUTTERFLY_UNITS);
    end
  end

  always @(negedge clk) begin
    phase_ready <= ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  task automatic step();
    @(negedge clk);
  endtask

  initial begin
    string events_file;
    string expected_file;
    int    index;
    if (!$value$plusargs("events=%s", events_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "usage: +events=FILE +expected=FILE");
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = '0;
    end
    $readmemh(events_file, events);
    $readmemh(expected_file, expected);

    repeat (8) step();
    rst_n = 1'b1;
    repeat (4) step();

    index = 0;
    forever begin
      logic [3:0]  kind;
      logic [59:0] payload;
      kind = events[index][63:60];
      payload = events[index][59:0];
      index++;
      rec_valid = 1'b0;
      rec_start = 1'b0;
      filter_write = 1'b0;
      case (kind)
        4'd1: begin
          // gaps between records while the output side is also throttled
          if (ready_random && $urandom_range(0, 3) == 0) begin
            step();
          end
          rec_valid = 1'b1;
          rec_start = payload[32];
          rec_cy = payload[31:16];
          rec_cx = payload[15:0];
          step();
        end
        4'd2: begin
          filter_write = 1'b1;
          filter_address = payload[39:32];
          filter_word = payload[31:0];
          step();
        end
        4'd3: begin
          cfg_gain = payload[3:0];
          cfg_gain_inverse = payload[7:4];
        end
        4'd4: begin
          step();
          while (processing) begin
            step();
          end
        end
        4'd5: begin
          ready_random = payload[0];
        end
        4'd6: begin
          measure_armed = 1'b1;
        end
        4'd7: begin
          if (overruns != int'(payload[15:0])) begin
            errors++;
            $display("MISMATCH overrun pulses: got %0d expected %0d", overruns, payload[15:0]);
          end
        end
        4'd8: begin
          repeat (10) step();
          if (received != int'(payload[31:0])) begin
            errors++;
            $display("MISMATCH record count: got %0d expected %0d", received, payload[31:0]);
          end
          if (errors == 0) begin
            $display("PASS %0d phase records, %0d cycles, units %0d", received, cycle, BUTTERFLY_UNITS);
          end else begin
            $display("FAIL %0d errors", errors);
          end
          $finish;
        end
        default: begin
          $fatal(1, "bad event %0d at %0d", kind, index - 1);
        end
      endcase
    end
  end

  initial begin
    #(TIMEOUT * 1.0);
    $display("FAIL timeout after %0d records", received);
    $fatal(1, "timeout");
  end

endmodule
