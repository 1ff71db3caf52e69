// Tile labeler partition: labels one 64x64 tile of a patch
module tile_labeler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // pixels
  input  logic         px_valid,
  input  logic [63:0]  px_data,
  input  logic         px_last,
  output logic         px_ready,
  input  logic [7:0]   cfg_thr_hi,
  input  logic [7:0]   cfg_thr_lo,

  // union-find requests
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic         eq_end,
  output logic         eq_cluster,
  output logic         eq_bank,
  output logic [7:0]   eq_a,
  output logic [7:0]   eq_b,

  // edge entries
  output logic         edge_valid,
  input  logic         edge_ready,
  output logic         edge_bank,
  output logic         edge_last,
  output logic [1:0]   edge_side,
  output logic [4:0]   edge_index,
  output logic [7:0]   edge_label,
  output logic [1:0]   edge_pix,

  // status
  output logic         st_busy,
  output logic         st_alloc_wait,
  output logic         st_frame_err,

  // flush
  input  logic         fl_req,
  input  logic         fl_bank,
  input  logic         fl_release,
  output logic         fl_valid,
  input  logic         fl_ready,
  output logic         fl_last,
  output logic [7:0]   fl_label,
  output logic [127:0] fl_data,

  // read-back
  input  logic         rb_req,
  input  logic         rb_bank,
  input  logic [8:0]   rb_addr,
  output logic         rb_ready,
  output logic         rb_valid,
  output logic [63:0]  rb_data
);

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  // pixel buffer
  logic        tile_avail;
  logic [7:0]  tile_thr_hi;
  logic [7:0]  tile_thr_lo;
  logic        frame_err;
  logic        label_start;
  logic        label_done;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic        rd_valid;
  logic [63:0] rd_data;

  tl_pixbuf u_pixbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .px_valid    (px_valid),
    .px_data     (px_data),
    .px_last     (px_last),
    .px_ready    (px_ready),
    .cfg_thr_hi  (cfg_thr_hi),
    .cfg_thr_lo  (cfg_thr_lo),
    .rb_req      (rb_req),
    .rb_bank     (rb_bank),
    .rb_addr     (rb_addr),
    .rb_ready    (rb_ready),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .tile_avail  (tile_avail),
    .tile_thr_hi (tile_thr_hi),
    .tile_thr_lo (tile_thr_lo),
    .frame_err   (frame_err),
    .label_start (label_start),
    .label_done  (label_done),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // thresholds and block features
  logic       phase;
  logic       thr_load;
  logic       head_valid;
  logic       pop;
  logic [4:0] sel_row;
  logic [4:0] sel_col;
  logic [3:0] blk_fg;
  logic [2:0] blk_area;
  logic [7:0] blk_sum_x;
  logic [7:0] blk_sum_y;
  logic [9:0] blk_sum_mag;
  logic [7:0] blk_peak;

  tl_thresh u_thresh (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .thr_load    (thr_load),
    .thr_hi      (tile_thr_hi),
    .thr_lo      (tile_thr_lo),
    .clear       (label_start),
    .word_valid  (rd_valid),
    .word_data   (rd_data),
    .pop         (pop),
    .head_valid  (head_valid),
    .sel_row     (sel_row),
    .sel_col     (sel_col),
    .blk_fg      (blk_fg),
    .blk_area    (blk_area),
    .blk_sum_x   (blk_sum_x),
    .blk_sum_y   (blk_sum_y),
    .blk_sum_mag (blk_sum_mag),
    .blk_peak    (blk_peak)
  );

  // labeler
  logic        start_bank;
  logic        reads_done;
  logic        tile_end;
  logic [7:0]  tile_first;
  logic [7:0]  tile_count;
  logic        tile_bank;
  logic        alloc_wait;
  logic        eq_room_next;
  logic        edge_room_next;
  logic        flush_wait;
  logic        release_valid;
  logic [7:0]  release_count;
  logic [1:0]  eqp_valid;
  logic        eqp_end;
  logic        eqp_cluster;
  logic [7:0]  eqp_a0;
  logic [7:0]  eqp_b0;
  logic [7:0]  eqp_a1;
  logic [7:0]  eqp_b1;
  logic [1:0]  edp_valid;
  logic [1:0]  edp_side0;
  logic [4:0]  edp_index0;
  logic [1:0]  edp_pix0;
  logic [1:0]  edp_side1;
  logic [4:0]  edp_index1;
  logic [1:0]  edp_pix1;
  logic        edp_last;
  logic [7:0]  edp_label;
  logic        rq_valid;
  logic        rq_new;
  logic [7:0]  rq_label;
  logic [3:0]  rq_fg;
  logic [4:0]  rq_row;
  logic [4:0]  rq_col;
  logic [2:0]  rq_area;
  logic [7:0]  rq_sum_x;
  logic [7:0]  rq_sum_y;
  logic [9:0]  rq_sum_mag;
  logic [7:0]  rq_peak;

  tl_label u_label (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (label_start),
    .start_bank    (start_bank),
    .reads_done    (reads_done),
    .tile_end      (tile_end),
    .tile_first    (tile_first),
    .tile_count    (tile_count),
    .tile_bank     (tile_bank),
    .alloc_wait    (alloc_wait),
    .phase         (phase),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .thr_load      (thr_load),
    .head_valid    (head_valid),
    .pop           (pop),
    .sel_row       (sel_row),
    .sel_col       (sel_col),
    .blk_fg        (blk_fg),
    .blk_area      (blk_area),
    .blk_sum_x     (blk_sum_x),
    .blk_sum_y     (blk_sum_y),
    .blk_sum_mag   (blk_sum_mag),
    .blk_peak      (blk_peak),
    .eq_room_next  (eq_room_next),
    .edge_room_next (edge_room_next),
    .flush_wait    (flush_wait),
    .release_valid (release_valid),
    .release_count (release_count),
    .eqp_valid     (eqp_valid),
    .eqp_end       (eqp_end),
    .eqp_cluster   (eqp_cluster),
    .eqp_a0        (eqp_a0),
    .eqp_b0        (eqp_b0),
    .eqp_a1        (eqp_a1),
    .eqp_b1        (eqp_b1),
    .edp_valid     (edp_valid),
    .edp_side0     (edp_side0),
    .edp_index0    (edp_index0),
    .edp_pix0      (edp_pix0),
    .edp_side1     (edp_side1),
    .edp_index1    (edp_index1),
    .edp_pix1      (edp_pix1),
    .edp_last      (edp_last),
    .edp_label     (edp_label),
    .rq_valid      (rq_valid),
    .rq_new        (rq_new),
    .rq_label      (rq_label),
    .rq_fg         (rq_fg),
    .rq_row        (rq_row),
    .rq_col        (rq_col),
    .rq_area       (rq_area),
    .rq_sum_x      (rq_sum_x),
    .rq_sum_y      (rq_sum_y),
    .rq_sum_mag    (rq_sum_mag),
    .rq_peak       (rq_peak)
  );

  // feature table
  logic         fr_req;
  logic [7:0]   fr_label;
  logic         fr_grant;
  logic         fr_valid;
  logic [100:0] fr_data;

  tl_feat u_feat (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .rq_valid    (rq_valid),
    .rq_new      (rq_new),
    .rq_label    (rq_label),
    .rq_fg       (rq_fg),
    .rq_row      (rq_row),
    .rq_col      (rq_col),
    .rq_area     (rq_area),
    .rq_sum_x    (rq_sum_x),
    .rq_sum_y    (rq_sum_y),
    .rq_sum_mag  (rq_sum_mag),
    .rq_peak     (rq_peak),
    .fr_req      (fr_req),
    .fr_label    (fr_label),
    .fr_grant    (fr_grant),
    .fr_valid    (fr_valid),
    .fr_data     (fr_data),
    .flush_wait  (flush_wait)
  );

  // union-find requests
  tl_eqq u_eqq (
    .clk          (clk),
    .rst_n        (rst_n),
    .push_valid   (eqp_valid),
    .push_end     (eqp_end),
    .push_cluster (eqp_cluster),
    .push_bank    (tile_bank),
    .push_a0      (eqp_a0),
    .push_b0      (eqp_b0),
    .push_a1      (eqp_a1),
    .push_b1      (eqp_b1),
    .room_next    (eq_room_next),
    .eq_ready     (eq_ready),
    .eq_valid     (eq_valid),
    .eq_end       (eq_end),
    .eq_cluster   (eq_cluster),
    .eq_bank      (eq_bank),
    .eq_a         (eq_a),
    .eq_b         (eq_b)
  );

  // edge entries
  tl_edge u_edge (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_valid  (edp_valid),
    .push_bank   (tile_bank),
    .push_side0  (edp_side0),
    .push_index0 (edp_index0),
    .push_pix0   (edp_pix0),
    .push_side1  (edp_side1),
    .push_index1 (edp_index1),
    .push_pix1   (edp_pix1),
    .push_last   (edp_last),
    .push_label  (edp_label),
    .room_next   (edge_room_next),
    .edge_ready  (edge_ready),
    .edge_valid  (edge_valid),
    .edge_bank   (edge_bank),
    .edge_last   (edge_last),
    .edge_side   (edge_side),
    .edge_index  (edge_index),
    .edge_label  (edge_label),
    .edge_pix    (edge_pix)
  );

  // flush
  logic [1:0] slot_busy;

  tl_flush u_flush (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_end      (tile_end),
    .tile_bank     (tile_bank),
    .tile_first    (tile_first),
    .tile_count    (tile_count),
    .slot_busy     (slot_busy),
    .fl_req        (fl_req),
    .fl_bank       (fl_bank),
    .fl_release    (fl_release),
    .release_valid (release_valid),
    .release_count (release_count),
    .fr_req        (fr_req),
    .fr_label      (fr_label),
    .fr_grant      (fr_grant),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fl_ready      (fl_ready),
    .fl_valid      (fl_valid),
    .fl_last       (fl_last),
    .fl_label      (fl_label),
    .fl_data       (fl_data)
  );

  // sequencing and status
  tl_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_avail    (tile_avail),
    .frame_err     (frame_err),
    .slot_busy     (slot_busy),
    .reads_done    (reads_done),
    .tile_end      (tile_end),
    .alloc_wait    (alloc_wait),
    .label_start   (label_start),
    .label_done    (label_done),
    .start_bank    (start_bank),
    .st_busy       (st_busy),
    .st_alloc_wait (st_alloc_wait),
    .st_frame_err  (st_frame_err)
  );

endmodule
