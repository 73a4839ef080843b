module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  // An unknown enable gives no pulse, so a register that could only be reset through
  // such a gate stays unknown instead of taking its reset value.
  assign GCLK = CLK & (enable_latch === 1'b1);

  // once both resets are over every gate enable must be known
  always @(posedge CLK) begin
    if (reset_x_tb.gate_check && $isunknown(enable_latch)) begin
      reset_x_tb.fail($sformatf("clock gate %m enable unknown"));
    end
  end

endmodule
