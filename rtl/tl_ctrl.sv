// Tile sequencing and status of the tile labeler
module tl_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tile_avail,
  input  logic       frame_err,
  input  logic [1:0] slot_busy,
  input  logic       reads_done,
  input  logic       tile_end,
  input  logic       alloc_wait,
  output logic       label_start,
  output logic       label_done,
  output logic       start_bank,
  output logic       st_busy,
  output logic       st_alloc_wait,
  output logic       st_frame_err
);

  logic busy;
  logic parity;
  logic go;

  // A tile waits while the previous tile of its parity has not been flushed, because its
  // label range would be overwritten.
  assign go = !busy && tile_avail && !slot_busy[parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      parity <= 1'b0;
      label_start <= 1'b0;
      start_bank <= 1'b0;
      label_done <= 1'b0;
    end else begin
      label_start <= go;
      label_done <= reads_done;
      if (go) begin
        busy <= 1'b1;
        start_bank <= parity;
        parity <= !parity;
      end else if (tile_end) begin
        busy <= 1'b0;
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
      st_alloc_wait <= 1'b0;
      st_frame_err <= 1'b0;
    end else begin
      st_busy <= busy;
      st_alloc_wait <= alloc_wait;
      st_frame_err <= frame_err;
    end
  end

endmodule
