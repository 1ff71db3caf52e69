// Core side of the APB slave: event counters, snapshot, read-back sequencing and configuration valid
module rx_apb_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_patch,
  input  logic         ev_record,
  input  logic         ev_cluster,
  input  logic         ev_overflow,
  input  logic         ev_framing,
  input  logic         ev_stall,
  input  logic [3:0]   st_busy,
  input  logic [3:0]   st_alloc_wait,
  input  logic [3:0]   st_frame_err,
  input  logic         cfg_start,
  output logic         cfg_valid,
  input  logic         snap_start,
  output logic         snap_done,
  output logic [203:0] snap_word,
  input  logic         rb_start,
  input  logic [11:0]  rb_request,
  output logic         rb_done,
  output logic [63:0]  rb_word,
  output logic [3:0]   rb_req,
  output logic [3:0]   rb_bank,
  output logic [35:0]  rb_addr,
  input  logic [3:0]   rb_valid,
  input  logic [255:0] rb_data
);

  logic [31:0] count_patches;
  logic [31:0] count_records;
  logic [31:0] count_cluster;
  logic [31:0] count_overflow;
  logic [31:0] count_framing;
  logic [31:0] count_stall;
  logic [3:0]  frame_err_seen;

  logic        rb_busy;
  logic        rb_queued;
  logic [1:0]  rb_tile;
  logic        rb_bank_q;
  logic [8:0]  rb_addr_q;
  logic        rb_launch;
  logic        rb_return;

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_patches  <= 32'd0;
      count_records  <= 32'd0;
      count_cluster  <= 32'd0;
      count_overflow <= 32'd0;
      count_framing  <= 32'd0;
      count_stall    <= 32'd0;
      frame_err_seen <= 4'd0;
    end else begin
      count_patches  <= count_patches + {31'd0, ev_patch};
      count_records  <= count_records + {31'd0, ev_record};
      count_cluster  <= count_cluster + {31'd0, ev_cluster};
      count_overflow <= count_overflow + {31'd0, ev_overflow};
      count_framing  <= count_framing + {31'd0, ev_framing};
      count_stall    <= count_stall + {31'd0, ev_stall};
      frame_err_seen <= frame_err_seen | st_frame_err;
    end
  end

  // Snapshot, answered at once from the live counters
  assign snap_done = snap_start;
  assign snap_word = {frame_err_seen, st_alloc_wait, st_busy,
                      count_stall, count_framing, count_overflow,
                      count_cluster, count_records, count_patches};

  // Configuration fetched since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_start) begin
      cfg_valid <= 1'b1;
    end
  end

  // Read-back sequencing
  // A request can arrive while an older one still waits for its tile, when an APB reset abandoned the
  // older one. The older word is then dropped and the new request is sent once the tile has answered,
  // because a tile takes its next request only after rb_valid.
  assign rb_launch = (rb_start | rb_queued) & ~rb_busy;
  assign rb_return = rb_busy & rb_valid[rb_tile];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_busy   <= 1'b0;
      rb_queued <= 1'b0;
      rb_tile   <= 2'd0;
      rb_bank_q <= 1'b0;
      rb_addr_q <= 9'd0;
      rb_req    <= 4'd0;
    end else begin
      rb_req <= 4'd0;
      if (rb_start & rb_busy) begin
        rb_queued <= 1'b1;
      end else if (rb_launch) begin
        rb_queued <= 1'b0;
      end
      if (rb_launch) begin
        rb_busy                   <= 1'b1;
        rb_tile                   <= rb_request[11:10];
        rb_bank_q                 <= rb_request[9];
        rb_addr_q                 <= rb_request[8:0];
        rb_req[rb_request[11:10]] <= 1'b1;
      end else if (rb_return) begin
        rb_busy <= 1'b0;
      end
    end
  end

  // The word goes straight into the response register of the handshake
  assign rb_done = rb_return & ~rb_queued & ~rb_start;
  assign rb_word = rb_data[64 * rb_tile +: 64];

  assign rb_bank = {4{rb_bank_q}};
  assign rb_addr = {4{rb_addr_q}};

endmodule
