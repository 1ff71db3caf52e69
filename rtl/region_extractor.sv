// Region extractor top: pixel input, four tile labelers, seams, union-find, reducer, record output and APB
module region_extractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic        pix_last,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic cross_core_rst_n;
  logic cross_apb_rst_n;
  logic core_active;

  // Configuration and counter events
  logic [7:0] cfg_thr_hi;
  logic [7:0] cfg_thr_lo;
  logic       cfg_valid;
  logic       ev_patch;
  logic       ev_framing;
  logic       ev_stall;
  logic       ev_record;
  logic       ev_cluster;
  logic       ev_overflow;

  // Tile buses, tile t at [W*t +: W]
  logic [3:0]   px_valid;
  logic [255:0] px_data;
  logic [3:0]   px_last;
  logic [3:0]   px_ready;
  logic [31:0]  px_thr_hi;
  logic [31:0]  px_thr_lo;
  logic [3:0]   eq_valid;
  logic [3:0]   eq_ready;
  logic [3:0]   eq_end;
  logic [3:0]   eq_cluster;
  logic [3:0]   eq_bank;
  logic [31:0]  eq_a;
  logic [31:0]  eq_b;
  logic [3:0]   edge_valid;
  logic [3:0]   edge_ready;
  logic [3:0]   edge_bank;
  logic [3:0]   edge_last;
  logic [7:0]   edge_side;
  logic [19:0]  edge_index;
  logic [31:0]  edge_label;
  logic [7:0]   edge_pix;
  logic [3:0]   st_busy;
  logic [3:0]   st_alloc_wait;
  logic [3:0]   st_frame_err;
  logic [3:0]   fl_req;
  logic [3:0]   fl_bank;
  logic [3:0]   fl_release;
  logic [3:0]   fl_valid;
  logic [3:0]   fl_ready;
  logic [3:0]   fl_last;
  logic [31:0]  fl_label;
  logic [511:0] fl_data;
  logic [3:0]   rb_req;
  logic [3:0]   rb_bank;
  logic [35:0]  rb_addr;
  logic [3:0]   rb_ready;
  logic [3:0]   rb_valid;
  logic [255:0] rb_data;

  // Patch descriptors
  logic        pd_valid;
  logic        pd_ready;
  logic [15:0] pd_patch;
  logic        pd_short;
  logic        pd_long;

  // Seam pairs, flatten and lookups
  logic        sm_valid;
  logic        sm_ready;
  logic        sm_end;
  logic        sm_bank;
  logic [9:0]  sm_a;
  logic [9:0]  sm_b;
  logic [1:0]  flat_done;
  logic [13:0] flat_roots;
  logic [1:0]  flat_overflow;
  logic [1:0]  flat_cluster;
  logic        lk_valid;
  logic        lk_ready;
  logic        lk_bank;
  logic [9:0]  lk_index;
  logic        lk_resp_valid;
  logic [5:0]  lk_resp_defect;
  logic        init_done;

  // Record beats
  logic        ro_valid;
  logic        ro_ready;
  logic [63:0] ro_data;
  logic        ro_last;

  rx_rst u_rst (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .apb_rst_n        (apb_rst_n),
    .cross_core_rst_n (cross_core_rst_n),
    .cross_apb_rst_n  (cross_apb_rst_n),
    .core_active      (core_active)
  );

  rx_apb u_apb (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .cross_apb_rst_n  (cross_apb_rst_n),
    .core_active      (core_active),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cross_core_rst_n (cross_core_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_thr_hi       (cfg_thr_hi),
    .cfg_thr_lo       (cfg_thr_lo),
    .cfg_valid        (cfg_valid),
    .ev_patch         (ev_patch),
    .ev_record        (ev_record),
    .ev_cluster       (ev_cluster),
    .ev_overflow      (ev_overflow),
    .ev_framing       (ev_framing),
    .ev_stall         (ev_stall),
    .st_busy          (st_busy),
    .st_alloc_wait    (st_alloc_wait),
    .st_frame_err     (st_frame_err),
    .rb_req           (rb_req),
    .rb_bank          (rb_bank),
    .rb_addr          (rb_addr),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data)
  );

  rx_pix_in u_pix_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_last   (pix_last),
    .cfg_thr_hi (cfg_thr_hi),
    .cfg_thr_lo (cfg_thr_lo),
    .cfg_valid  (cfg_valid),
    .init_done  (init_done),
    .px_valid   (px_valid),
    .px_data    (px_data),
    .px_last    (px_last),
    .px_ready   (px_ready),
    .px_thr_hi  (px_thr_hi),
    .px_thr_lo  (px_thr_lo),
    .pd_valid   (pd_valid),
    .pd_ready   (pd_ready),
    .pd_patch   (pd_patch),
    .pd_short   (pd_short),
    .pd_long    (pd_long),
    .ev_patch   (ev_patch),
    .ev_framing (ev_framing),
    .ev_stall   (ev_stall)
  );

  // Tile labelers
  tile_labeler u_tile_nw (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .px_valid      (px_valid[0]),
    .px_data       (px_data[63:0]),
    .px_last       (px_last[0]),
    .px_ready      (px_ready[0]),
    .cfg_thr_hi    (px_thr_hi[7:0]),
    .cfg_thr_lo    (px_thr_lo[7:0]),
    .eq_valid      (eq_valid[0]),
    .eq_ready      (eq_ready[0]),
    .eq_end        (eq_end[0]),
    .eq_cluster    (eq_cluster[0]),
    .eq_bank       (eq_bank[0]),
    .eq_a          (eq_a[7:0]),
    .eq_b          (eq_b[7:0]),
    .edge_valid    (edge_valid[0]),
    .edge_ready    (edge_ready[0]),
    .edge_bank     (edge_bank[0]),
    .edge_last     (edge_last[0]),
    .edge_side     (edge_side[1:0]),
    .edge_index    (edge_index[4:0]),
    .edge_label    (edge_label[7:0]),
    .edge_pix      (edge_pix[1:0]),
    .st_busy       (st_busy[0]),
    .st_alloc_wait (st_alloc_wait[0]),
    .st_frame_err  (st_frame_err[0]),
    .fl_req        (fl_req[0]),
    .fl_bank       (fl_bank[0]),
    .fl_release    (fl_release[0]),
    .fl_valid      (fl_valid[0]),
    .fl_ready      (fl_ready[0]),
    .fl_last       (fl_last[0]),
    .fl_label      (fl_label[7:0]),
    .fl_data       (fl_data[127:0]),
    .rb_req        (rb_req[0]),
    .rb_bank       (rb_bank[0]),
    .rb_addr       (rb_addr[8:0]),
    .rb_ready      (rb_ready[0]),
    .rb_valid      (rb_valid[0]),
    .rb_data       (rb_data[63:0])
  );

  tile_labeler u_tile_ne (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .px_valid      (px_valid[1]),
    .px_data       (px_data[127:64]),
    .px_last       (px_last[1]),
    .px_ready      (px_ready[1]),
    .cfg_thr_hi    (px_thr_hi[15:8]),
    .cfg_thr_lo    (px_thr_lo[15:8]),
    .eq_valid      (eq_valid[1]),
    .eq_ready      (eq_ready[1]),
    .eq_end        (eq_end[1]),
    .eq_cluster    (eq_cluster[1]),
    .eq_bank       (eq_bank[1]),
    .eq_a          (eq_a[15:8]),
    .eq_b          (eq_b[15:8]),
    .edge_valid    (edge_valid[1]),
    .edge_ready    (edge_ready[1]),
    .edge_bank     (edge_bank[1]),
    .edge_last     (edge_last[1]),
    .edge_side     (edge_side[3:2]),
    .edge_index    (edge_index[9:5]),
    .edge_label    (edge_label[15:8]),
    .edge_pix      (edge_pix[3:2]),
    .st_busy       (st_busy[1]),
    .st_alloc_wait (st_alloc_wait[1]),
    .st_frame_err  (st_frame_err[1]),
    .fl_req        (fl_req[1]),
    .fl_bank       (fl_bank[1]),
    .fl_release    (fl_release[1]),
    .fl_valid      (fl_valid[1]),
    .fl_ready      (fl_ready[1]),
    .fl_last       (fl_last[1]),
    .fl_label      (fl_label[15:8]),
    .fl_data       (fl_data[255:128]),
    .rb_req        (rb_req[1]),
    .rb_bank       (rb_bank[1]),
    .rb_addr       (rb_addr[17:9]),
    .rb_ready      (rb_ready[1]),
    .rb_valid      (rb_valid[1]),
    .rb_data       (rb_data[127:64])
  );

  tile_labeler u_tile_sw (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .px_valid      (px_valid[2]),
    .px_data       (px_data[191:128]),
    .px_last       (px_last[2]),
    .px_ready      (px_ready[2]),
    .cfg_thr_hi    (px_thr_hi[23:16]),
    .cfg_thr_lo    (px_thr_lo[23:16]),
    .eq_valid      (eq_valid[2]),
    .eq_ready      (eq_ready[2]),
    .eq_end        (eq_end[2]),
    .eq_cluster    (eq_cluster[2]),
    .eq_bank       (eq_bank[2]),
    .eq_a          (eq_a[23:16]),
    .eq_b          (eq_b[23:16]),
    .edge_valid    (edge_valid[2]),
    .edge_ready    (edge_ready[2]),
    .edge_bank     (edge_bank[2]),
    .edge_last     (edge_last[2]),
    .edge_side     (edge_side[5:4]),
    .edge_index    (edge_index[14:10]),
    .edge_label    (edge_label[23:16]),
    .edge_pix      (edge_pix[5:4]),
    .st_busy       (st_busy[2]),
    .st_alloc_wait (st_alloc_wait[2]),
    .st_frame_err  (st_frame_err[2]),
    .fl_req        (fl_req[2]),
    .fl_bank       (fl_bank[2]),
    .fl_release    (fl_release[2]),
    .fl_valid      (fl_valid[2]),
    .fl_ready      (fl_ready[2]),
    .fl_last       (fl_last[2]),
    .fl_label      (fl_label[23:16]),
    .fl_data       (fl_data[383:256]),
    .rb_req        (rb_req[2]),
    .rb_bank       (rb_bank[2]),
    .rb_addr       (rb_addr[26:18]),
    .rb_ready      (rb_ready[2]),
    .rb_valid      (rb_valid[2]),
    .rb_data       (rb_data[191:128])
  );

  tile_labeler u_tile_se (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .px_valid      (px_valid[3]),
    .px_data       (px_data[255:192]),
    .px_last       (px_last[3]),
    .px_ready      (px_ready[3]),
    .cfg_thr_hi    (px_thr_hi[31:24]),
    .cfg_thr_lo    (px_thr_lo[31:24]),
    .eq_valid      (eq_valid[3]),
    .eq_ready      (eq_ready[3]),
    .eq_end        (eq_end[3]),
    .eq_cluster    (eq_cluster[3]),
    .eq_bank       (eq_bank[3]),
    .eq_a          (eq_a[31:24]),
    .eq_b          (eq_b[31:24]),
    .edge_valid    (edge_valid[3]),
    .edge_ready    (edge_ready[3]),
    .edge_bank     (edge_bank[3]),
    .edge_last     (edge_last[3]),
    .edge_side     (edge_side[7:6]),
    .edge_index    (edge_index[19:15]),
    .edge_label    (edge_label[31:24]),
    .edge_pix      (edge_pix[7:6]),
    .st_busy       (st_busy[3]),
    .st_alloc_wait (st_alloc_wait[3]),
    .st_frame_err  (st_frame_err[3]),
    .fl_req        (fl_req[3]),
    .fl_bank       (fl_bank[3]),
    .fl_release    (fl_release[3]),
    .fl_valid      (fl_valid[3]),
    .fl_ready      (fl_ready[3]),
    .fl_last       (fl_last[3]),
    .fl_label      (fl_label[31:24]),
    .fl_data       (fl_data[511:384]),
    .rb_req        (rb_req[3]),
    .rb_bank       (rb_bank[3]),
    .rb_addr       (rb_addr[35:27]),
    .rb_ready      (rb_ready[3]),
    .rb_valid      (rb_valid[3]),
    .rb_data       (rb_data[255:192])
  );

  rx_seam u_seam (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .edge_valid (edge_valid),
    .edge_ready (edge_ready),
    .edge_bank  (edge_bank),
    .edge_last  (edge_last),
    .edge_side  (edge_side),
    .edge_index (edge_index),
    .edge_label (edge_label),
    .edge_pix   (edge_pix),
    .sm_valid   (sm_valid),
    .sm_ready   (sm_ready),
    .sm_end     (sm_end),
    .sm_bank    (sm_bank),
    .sm_a       (sm_a),
    .sm_b       (sm_b)
  );

  rx_union_find u_union_find (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .eq_valid       (eq_valid),
    .eq_ready       (eq_ready),
    .eq_end         (eq_end),
    .eq_cluster     (eq_cluster),
    .eq_bank        (eq_bank),
    .eq_a           (eq_a),
    .eq_b           (eq_b),
    .sm_valid       (sm_valid),
    .sm_ready       (sm_ready),
    .sm_end         (sm_end),
    .sm_bank        (sm_bank),
    .sm_a           (sm_a),
    .sm_b           (sm_b),
    .flat_done      (flat_done),
    .flat_roots     (flat_roots),
    .flat_overflow  (flat_overflow),
    .flat_cluster   (flat_cluster),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_bank        (lk_bank),
    .lk_index       (lk_index),
    .lk_resp_valid  (lk_resp_valid),
    .lk_resp_defect (lk_resp_defect),
    .init_done      (init_done)
  );

  rx_reducer u_reducer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .flat_done      (flat_done),
    .flat_roots     (flat_roots),
    .flat_overflow  (flat_overflow),
    .flat_cluster   (flat_cluster),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_bank        (lk_bank),
    .lk_index       (lk_index),
    .lk_resp_valid  (lk_resp_valid),
    .lk_resp_defect (lk_resp_defect),
    .fl_req         (fl_req),
    .fl_bank        (fl_bank),
    .fl_release     (fl_release),
    .fl_valid       (fl_valid),
    .fl_ready       (fl_ready),
    .fl_last        (fl_last),
    .fl_label       (fl_label),
    .fl_data        (fl_data),
    .pd_valid       (pd_valid),
    .pd_ready       (pd_ready),
    .pd_patch       (pd_patch),
    .pd_short       (pd_short),
    .pd_long        (pd_long),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_data        (ro_data),
    .ro_last        (ro_last),
    .ev_record      (ev_record),
    .ev_cluster     (ev_cluster),
    .ev_overflow    (ev_overflow)
  );

  rx_rec_out u_rec_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready),
    .ro_data   (ro_data),
    .ro_last   (ro_last),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rec_last  (rec_last)
  );

  // Top chains 8 to 10 are stitched after placement
  assign scan_out[10:8] = 3'b000;

endmodule
