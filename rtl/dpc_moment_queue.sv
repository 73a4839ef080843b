module dpc_moment_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic [2:0]  record_flags,
  output logic        drop,
  output logic        mom_valid,
  output logic [63:0] mom_data,
  output logic [2:0]  mom_flags,
  input  logic        mom_ready
);

  logic        tail_valid;
  logic [63:0] tail_data;
  logic [2:0]  tail_flags;
  logic        leave;
  logic        head_load;
  logic        tail_load;

  // mom_ready acts on the head load and the tail move in the same cycle
  assign leave     = mom_valid & mom_ready;
  assign head_load = ~mom_valid | leave;
  assign tail_load = record_valid & mom_valid & ~leave & ~tail_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mom_valid  <= 1'b0;
      tail_valid <= 1'b0;
      drop       <= 1'b0;
    end else begin
      if (head_load) begin
        mom_valid <= tail_valid | record_valid;
      end
      if (head_load) begin
        tail_valid <= tail_valid & record_valid;
      end else if (record_valid) begin
        tail_valid <= 1'b1;
      end
      drop <= record_valid & tail_valid & ~leave;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      mom_data  <= tail_valid ? tail_data : record_data;
      mom_flags <= tail_valid ? tail_flags : record_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load ? (tail_valid & record_valid) : tail_load) begin
      tail_data  <= record_data;
      tail_flags <= record_flags;
    end
  end

endmodule
