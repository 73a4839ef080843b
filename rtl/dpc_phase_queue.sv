module dpc_phase_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,
  output logic        last_leaving,
  output logic        empty,
  output logic        phase_valid,
  output logic [31:0] phase_data,
  input  logic        phase_ready
);

  logic        tail_valid;
  logic [31:0] tail_data;
  logic        pop;

  // phase_ready drives the head load directly, so a record is never shown twice
  assign pop = phase_valid & phase_ready;
  assign full = tail_valid;
  assign empty = ~phase_valid;
  assign last_leaving = pop & ~tail_valid & ~push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      phase_valid <= tail_valid | push | (phase_valid & ~pop);
      tail_valid <= (tail_valid & ~pop) | (push & phase_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_valid || pop) begin
      phase_data <= tail_valid ? tail_data : push_data;
    end
    if (push && phase_valid && !pop) begin
      tail_data <= push_data;
    end
  end

endmodule
