module dpc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  // synchronous assertion and release: no ASAP7 scan flop has an asynchronous reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
