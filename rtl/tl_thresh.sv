// Thresholding and block partial features of the tile labeler.
// Each pixel word is thresholded as it arrives from the label bank and stored with its
// magnitudes in a two-group buffer, a group being the two words (upper and lower pixel row)
// that cover four blocks. In the first cycle of a step the block selected by the labeler is
// copied from the head group into the block register, and in the second it is reduced to its
// foreground bits and partial features.
module tl_thresh (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        thr_load,
  input  logic [7:0]  thr_hi,
  input  logic [7:0]  thr_lo,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        pop,
  output logic        head_valid,
  input  logic [4:0]  sel_row,
  input  logic [4:0]  sel_col,
  output logic [3:0]  blk_fg,
  output logic [2:0]  blk_area,
  output logic [7:0]  blk_sum_x,
  output logic [7:0]  blk_sum_y,
  output logic [9:0]  blk_sum_mag,
  output logic [7:0]  blk_peak
);

  // tile thresholds
  logic [7:0] thr_hi_q;
  logic [7:0] thr_lo_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_hi_q <= 8'd0;
      thr_lo_q <= 8'd0;
    end else if (thr_load) begin
      thr_hi_q <= thr_hi;
      thr_lo_q <= thr_lo;
    end
  end

  // foreground and magnitude of the arriving word
  logic [7:0]  word_fg;
  logic [63:0] word_mag;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [7:0] pixel;
      logic [7:0]        magnitude;
      pixel = word_data[8*i +: 8];
      magnitude = pixel[7] ? (~pixel + 8'd1) : pixel;
      word_fg[i] = (pixel > $signed(thr_hi_q)) || (pixel < $signed(thr_lo_q));
      word_mag[8*i +: 8] = word_fg[i] ? magnitude : 8'd0;
    end
  end

  // group buffer
  logic [7:0]  top_fg  [2];
  logic [63:0] top_mag [2];
  logic [7:0]  bot_fg  [2];
  logic [63:0] bot_mag [2];
  logic        wr_ptr;
  logic        wr_bottom;
  logic        rd_ptr;
  logic [1:0]  count;
  logic        group_done;

  assign group_done = word_valid && wr_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 1'b0;
      wr_bottom <= 1'b0;
      rd_ptr <= 1'b0;
      count <= 2'd0;
    end else if (clear) begin
      wr_ptr <= 1'b0;
      wr_bottom <= 1'b0;
      rd_ptr <= 1'b0;
      count <= 2'd0;
    end else begin
      if (word_valid) begin
        wr_bottom <= !wr_bottom;
      end
      if (group_done) begin
        wr_ptr <= !wr_ptr;
      end
      if (pop) begin
        rd_ptr <= !rd_ptr;
      end
      count <= count + {1'b0, group_done} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 2; g++) begin
        top_fg[g] <= 8'd0;
        top_mag[g] <= 64'd0;
        bot_fg[g] <= 8'd0;
        bot_mag[g] <= 64'd0;
      end
    end else if (word_valid) begin
      if (wr_bottom) begin
        bot_fg[wr_ptr] <= word_fg;
        bot_mag[wr_ptr] <= word_mag;
      end else begin
        top_fg[wr_ptr] <= word_fg;
        top_mag[wr_ptr] <= word_mag;
      end
    end
  end

  // block register
  logic [1:0] slot;
  logic       pa;
  logic       pb;
  logic       pc;
  logic       pd;
  logic [7:0] ma;
  logic [7:0] mb;
  logic [7:0] mc;
  logic [7:0] md;

  assign slot = sel_col[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      pa <= 1'b0;
      pb <= 1'b0;
      pc <= 1'b0;
      pd <= 1'b0;
      ma <= 8'd0;
      mb <= 8'd0;
      mc <= 8'd0;
      md <= 8'd0;
    end else if (!phase) begin
      head_valid <= (count != 2'd0);
      pa <= top_fg[rd_ptr][2*slot];
      pb <= top_fg[rd_ptr][2*slot+1];
      pc <= bot_fg[rd_ptr][2*slot];
      pd <= bot_fg[rd_ptr][2*slot+1];
      ma <= top_mag[rd_ptr][16*slot +: 8];
      mb <= top_mag[rd_ptr][16*slot+8 +: 8];
      mc <= bot_mag[rd_ptr][16*slot +: 8];
      md <= bot_mag[rd_ptr][16*slot+8 +: 8];
    end
  end

  assign blk_fg = {pd, pc, pb, pa};
  assign blk_area = {2'd0, pa} + {2'd0, pb} + {2'd0, pc} + {2'd0, pd};

  // coordinate sums per pixel row, no multiplier needed
  logic [7:0] x_top;
  logic [7:0] x_bottom;
  logic [7:0] y_top;
  logic [7:0] y_bottom;

  always_comb begin
    case ({pb, pa})
      2'b01:   x_top = {2'd0, sel_col, 1'b0};
      2'b10:   x_top = {2'd0, sel_col, 1'b1};
      2'b11:   x_top = {1'b0, sel_col, 2'b01};
      default: x_top = 8'd0;
    endcase
    case ({pd, pc})
      2'b01:   x_bottom = {2'd0, sel_col, 1'b0};
      2'b10:   x_bottom = {2'd0, sel_col, 1'b1};
      2'b11:   x_bottom = {1'b0, sel_col, 2'b01};
      default: x_bottom = 8'd0;
    endcase
    case ({pb, pa})
      2'b01,
      2'b10:   y_top = {2'd0, sel_row, 1'b0};
      2'b11:   y_top = {1'b0, sel_row, 2'b00};
      default: y_top = 8'd0;
    endcase
    case ({pd, pc})
      2'b01,
      2'b10:   y_bottom = {2'd0, sel_row, 1'b1};
      2'b11:   y_bottom = {1'b0, sel_row, 2'b10};
      default: y_bottom = 8'd0;
    endcase
  end

  assign blk_sum_x = x_top + x_bottom;
  assign blk_sum_y = y_top + y_bottom;

  // magnitude sum and peak
  logic [8:0] mag_top;
  logic [8:0] mag_bottom;
  logic [7:0] peak_top;
  logic [7:0] peak_bottom;

  assign mag_top = {1'b0, ma} + {1'b0, mb};
  assign mag_bottom = {1'b0, mc} + {1'b0, md};
  assign blk_sum_mag = {1'b0, mag_top} + {1'b0, mag_bottom};
  assign peak_top = (ma > mb) ? ma : mb;
  assign peak_bottom = (mc > md) ? mc : md;
  assign blk_peak = (peak_top > peak_bottom) ? peak_top : peak_bottom;

endmodule
