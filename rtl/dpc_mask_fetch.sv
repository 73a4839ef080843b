module dpc_mask_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [9:0]   read_index,
  input  logic [191:0] read_pixels,
  input  logic         mask_write,
  input  logic [9:0]   mask_index,
  input  logic [127:0] mask_word,
  output logic [191:0] pixels,
  output logic [127:0] weights
);

  logic [7:0]   address;
  logic [3:0]   chip_enable;
  logic [3:0]   write_enable;
  logic [127:0] write_data;
  logic [3:0]   read_done;
  logic         fetch_valid;
  logic         fetched_valid;
  logic [1:0]   fetch_bank;
  logic [1:0]   fetched_bank;
  logic [191:0] fetch_pixels;
  logic [191:0] fetched_pixels;
  logic [127:0] read_data [4];
  logic         write_clk;
  logic         fetch_clk;
  logic         fetched_clk;
  logic         pixel_clk;

  // bank inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable  <= 4'd0;
      write_enable <= 4'd0;
      read_done    <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        chip_enable[bank]  <= (read_valid & (read_index[9:8] == bank[1:0])) | (mask_write & (mask_index[9:8] == bank[1:0]));
        write_enable[bank] <= mask_write & (mask_index[9:8] == bank[1:0]);
      end
      read_done <= chip_enable & ~write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address <= mask_write ? mask_index[7:0] : read_index[7:0];
  end

  dpc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (mask_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= mask_word;
  end

  // banks and their output registers
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         bank_clk;
    logic [127:0] data;

    dpc_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[bank] & ~scan_en),
      .write_enable (write_enable[bank]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[bank])
    );

    dpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data <= read_data[bank];
    end
  end

  // pixels wait for their weights
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      fetch_valid   <= read_valid;
      fetched_valid <= fetch_valid;
    end
  end

  dpc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  dpc_clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_pixels <= read_pixels;
    fetch_bank   <= read_index[9:8];
  end

  always_ff @(posedge fetched_clk) begin
    fetched_pixels <= fetch_pixels;
    fetched_bank   <= fetch_bank;
  end

  dpc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (fetched_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixels <= fetched_pixels;
  end

  // each lane gets its own copy of the bank select, because one select
  // register would drive all 128 weight multiplexers; keep stops
  // synthesis from merging the copies back into one
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [1:0] weight_bank;

    (* keep *) always_ff @(posedge pixel_clk) begin
      weight_bank <= fetched_bank;
    end

    always_comb begin
      case (weight_bank)
        2'd0:    weights[8*lane +: 8] = g_bank[0].data[8*lane +: 8];
        2'd1:    weights[8*lane +: 8] = g_bank[1].data[8*lane +: 8];
        2'd2:    weights[8*lane +: 8] = g_bank[2].data[8*lane +: 8];
        default: weights[8*lane +: 8] = g_bank[3].data[8*lane +: 8];
      endcase
    end
  end

endmodule
