`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [7:0] NODE_ADDRESS = 8'h3C;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'h56445043;
  localparam logic [7:0] STATUS_OK = 8'h01;

  // minimum reset length, in ring_clk cycles
  localparam int RESET_RING_CYCLES = 8;

  // a domain resets at edge 3 after its pin falls and takes input from edge 3 after it rises
  localparam int WINDOW_EDGES = 3;

  localparam int IDLE_RING_CYCLES = 300;
  localparam int ANSWER_RING_CYCLES = 40;
  localparam int REPORT_LIMIT = 10;

  // pins, with every data input unknown
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;
  logic pix_valid = 1'b0;
  logic [191:0] pix_data = 'x;
  logic pix_row_end = 1'bx;
  logic pix_pattern_end = 1'bx;
  logic mom_valid;
  logic [63:0] mom_data;
  logic [2:0] mom_flags;
  logic mom_ready = 1'b1;
  logic phase_valid;
  logic [31:0] phase_data;
  logic phase_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  varde_dpc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_row_end     (pix_row_end),
    .pix_pattern_end (pix_pattern_end),
    .mom_valid       (mom_valid),
    .mom_data        (mom_data),
    .mom_flags       (mom_flags),
    .mom_ready       (mom_ready),
    .phase_valid     (phase_valid),
    .phase_data      (phase_data),
    .phase_ready     (phase_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  always #0.5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int errors = 0;
  logic gate_check = 1'b0;
  logic frame_sent = 1'b0;
  logic [7:0] answer [8];
  int answer_count = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL %s at %0.1f ns", message, $realtime);
    end
  endtask

  // core_clk outputs, sampled mid-cycle from the edge that first resets the domain
  always @(negedge core_clk) begin
    if (core_edges >= WINDOW_EDGES) begin
      core_checked++;
      if ($isunknown(mom_valid)) begin
        fail("mom_valid unknown");
      end else if (mom_valid) begin
        fail("mom_valid high with no pixel input");
        if ($isunknown({mom_data, mom_flags})) begin
          fail("moment record unknown while mom_valid is high");
        end
      end
      if ($isunknown(phase_valid)) begin
        fail("phase_valid unknown");
      end else if (phase_valid) begin
        fail("phase_valid high with no pixel input");
        if ($isunknown(phase_data)) begin
          fail("phase record unknown while phase_valid is high");
        end
      end
      if ($isunknown(scan_out)) begin
        fail("scan_out unknown");
      end
    end
  end

  // ring_clk outputs
  always @(negedge ring_clk) begin
    if (ring_edges >= WINDOW_EDGES) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) begin
          fail("ring_out_data unknown while ring_out_valid is high");
        end
        if (!frame_sent) begin
          fail("ring_out_valid high with no frame sent");
        end else if (answer_count < 8) begin
          answer[answer_count] = ring_out_data;
          answer_count++;
        end else begin
          fail("ring answer longer than 8 bytes");
        end
      end
    end
  end

  task automatic send_byte(input logic [7:0] value);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(negedge ring_clk);
  endtask

  initial begin
    int release_core;
    int release_ring;
    logic [7:0] expected [8];

    // both pins low from time zero for the minimum length, every flop unknown
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_core = core_edges;
    release_ring = ring_edges;
    $display("resets released at %0.1f ns after %0d ring_clk edges", $realtime, release_ring);

    wait (core_edges >= release_core + WINDOW_EDGES && ring_edges >= release_ring + WINDOW_EDGES);
    gate_check = 1'b1;
    $display("both reset windows over at %0.1f ns", $realtime);

    // idle with the valid inputs low
    repeat (IDLE_RING_CYCLES) @(negedge ring_clk);

    // read the ID register
    frame_sent = 1'b1;
    send_byte(NODE_ADDRESS);
    send_byte(8'h00);
    send_byte(REG_ID);
    repeat (5) send_byte(8'h00);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (ANSWER_RING_CYCLES) @(negedge ring_clk);

    expected = '{NODE_ADDRESS, 8'h00, REG_ID, ID_VALUE[7:0], ID_VALUE[15:8], ID_VALUE[23:16],
                 ID_VALUE[31:24], STATUS_OK};
    $write("ring answer:");
    for (int i = 0; i < answer_count; i++) begin
      $write(" %h", answer[i]);
    end
    $write("\n");
    if (answer_count != 8) begin
      fail($sformatf("ring answer has %0d bytes, expected 8", answer_count));
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (answer[i] !== expected[i]) begin
          fail($sformatf("ring answer byte %0d is %h, expected %h", i, answer[i], expected[i]));
        end
      end
    end

    $display("checked %0d core_clk and %0d ring_clk cycles", core_checked, ring_checked);
    if (errors == 0) begin
      $display("PASS reset_x: control outputs known from reset on, ID read %h",
               {answer[6], answer[5], answer[4], answer[3]});
      $finish;
    end
    $display("FAIL reset_x: %0d errors", errors);
    $fatal(1);
  end

  // time-out
  initial begin
    #20000;
    $display("FAIL reset_x: time-out");
    $fatal(1);
  end

endmodule
