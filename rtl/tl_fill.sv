// Pixel bank fill: write stage, per-bank thresholds and tile framing check
module tl_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        px_valid,
  input  logic [63:0] px_data,
  input  logic        px_last,
  input  logic [7:0]  cfg_thr_hi,
  input  logic [7:0]  cfg_thr_lo,
  output logic        fill_bank,
  output logic        next_tile_bank,
  output logic        write_en,
  output logic        write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic        tile_done,
  output logic [15:0] bank_thr_hi,
  output logic [15:0] bank_thr_lo,
  output logic        frame_err
);

  logic [8:0] word_count;
  logic       early_last;
  logic       first_word;
  logic       last_word;

  assign first_word = px_valid & (word_count == 9'd0);
  assign last_word  = px_valid & (word_count == 9'd511);

  // Bank of the next tile whose first word has not yet arrived
  assign next_tile_bank = (px_valid | (word_count != 9'd0)) ? ~fill_bank : fill_bank;

  // Word counter and bank toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 9'd0;
      fill_bank  <= 1'b0;
      early_last <= 1'b0;
    end else if (px_valid) begin
      word_count <= word_count + 9'd1;
      if (last_word) begin
        fill_bank  <= ~fill_bank;
        early_last <= 1'b0;
      end else if (px_last) begin
        early_last <= 1'b1;
      end
    end
  end

  // Write register at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_bank <= 1'b0;
      write_addr <= 9'd0;
      write_data <= 64'd0;
    end else begin
      write_en <= px_valid;
      if (px_valid) begin
        write_bank <= fill_bank;
        write_addr <= word_count;
        write_data <= px_data;
      end
    end
  end

  // Tile end, aligned with the write of word 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      tile_done <= last_word;
      frame_err <= last_word & (early_last | ~px_last);
    end
  end

  // Threshold pair of each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_thr_hi <= 16'd0;
      bank_thr_lo <= 16'd0;
    end else if (first_word) begin
      if (fill_bank) begin
        bank_thr_hi[15:8] <= cfg_thr_hi;
        bank_thr_lo[15:8] <= cfg_thr_lo;
      end else begin
        bank_thr_hi[7:0] <= cfg_thr_hi;
        bank_thr_lo[7:0] <= cfg_thr_lo;
      end
    end
  end

endmodule
