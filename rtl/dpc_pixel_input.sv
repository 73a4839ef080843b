module dpc_pixel_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  input  logic [191:0] pix_data,
  input  logic         pix_row_end,
  input  logic         pix_pattern_end,
  input  logic         cfg_enable,
  input  logic [11:0]  cfg_centre_x,
  input  logic [11:0]  cfg_centre_y,
  input  logic         cfg_start,
  input  logic         abort,
  output logic         start_taken,
  output logic         pattern_open,
  output logic         active,
  output logic         word_valid,
  output logic [9:0]   word_index,
  output logic         word_close,
  output logic [191:0] word_pixels,
  output logic [11:0]  close_centre_x,
  output logic [11:0]  close_centre_y,
  output logic         close_start,
  output logic         close_length_error,
  output logic         close_short
);

  logic         input_valid;
  logic [191:0] input_data;
  logic         input_row_end;
  logic         input_pattern_end;
  logic         open;
  logic [9:0]   count;
  logic         row_error;
  logic         shadow_enable;
  logic         shadow_start;
  logic [11:0]  shadow_centre_x;
  logic [11:0]  shadow_centre_y;
  logic         current_enable;
  logic         take;
  logic         last_word;
  logic         row_mismatch;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data        <= pix_data;
    input_row_end     <= pix_row_end;
    input_pattern_end <= pix_pattern_end;
  end

  // pattern tracking
  assign take         = input_valid & ~abort;
  assign last_word    = input_pattern_end | (count == 10'd1023);
  assign row_mismatch = input_row_end ^ (count[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      open      <= 1'b0;
      count     <= 10'd0;
      row_error <= 1'b0;
    end else if (input_valid) begin
      open      <= ~last_word;
      count     <= last_word ? 10'd0 : count + 10'd1;
      row_error <= ~last_word & (row_error | row_mismatch);
    end
  end

  // shadow follows the settings while no pattern is open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_enable <= 1'b0;
      shadow_start  <= 1'b0;
    end else if (!open) begin
      shadow_enable <= cfg_enable;
      shadow_start  <= cfg_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      shadow_centre_x <= cfg_centre_x;
      shadow_centre_y <= cfg_centre_y;
    end
  end

  assign current_enable = open ? shadow_enable : cfg_enable;
  assign start_taken    = take & ~open & cfg_enable & cfg_start;
  assign pattern_open   = open;
  assign active         = (input_valid & current_enable) | (open & shadow_enable);

  // word and close context
  assign word_valid  = take & current_enable;
  assign word_index  = count;
  assign word_close  = last_word;
  assign word_pixels = input_data;

  assign close_centre_x     = open ? shadow_centre_x : cfg_centre_x;
  assign close_centre_y     = open ? shadow_centre_y : cfg_centre_y;
  assign close_start        = open ? shadow_start : cfg_start;
  assign close_length_error = row_error | row_mismatch | (count != 10'd1023) | ~input_pattern_end;
  assign close_short        = (count < 10'd15);

endmodule
