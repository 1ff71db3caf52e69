// APB slave of the region extractor.
// The register file runs on pclk. THRESH reaches the core through a handshake that is repeated after
// every write and after every reset of either domain. SNAP and RB_DATA_LO are served by the core
// through their own handshakes while PREADY is held low, and they end with PSLVERR when the core is
// in reset at the access or enters reset before the answer. Every other access ends in one wait-free
// access phase.
module rx_apb (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         cross_apb_rst_n,
  input  logic         core_active,
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         cross_core_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [7:0]   cfg_thr_hi,
  output logic [7:0]   cfg_thr_lo,
  output logic         cfg_valid,
  input  logic         ev_patch,
  input  logic         ev_record,
  input  logic         ev_cluster,
  input  logic         ev_overflow,
  input  logic         ev_framing,
  input  logic         ev_stall,
  input  logic [3:0]   st_busy,
  input  logic [3:0]   st_alloc_wait,
  input  logic [3:0]   st_frame_err,
  output logic [3:0]   rb_req,
  output logic [3:0]   rb_bank,
  output logic [35:0]  rb_addr,
  input  logic [3:0]   rb_valid,
  input  logic [255:0] rb_data
);

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_SNAP         = 10'h001;
  localparam logic [9:0] ADDR_THRESH       = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_CNT_PATCHES  = 10'h004;
  localparam logic [9:0] ADDR_CNT_RECORDS  = 10'h005;
  localparam logic [9:0] ADDR_CNT_CLUSTER  = 10'h006;
  localparam logic [9:0] ADDR_CNT_OVERFLOW = 10'h007;
  localparam logic [9:0] ADDR_CNT_FRAMING  = 10'h008;
  localparam logic [9:0] ADDR_CNT_STALL    = 10'h009;
  localparam logic [9:0] ADDR_SNAP_STATUS  = 10'h00A;
  localparam logic [9:0] ADDR_RB_ADDR      = 10'h00C;
  localparam logic [9:0] ADDR_RB_DATA_LO   = 10'h00D;
  localparam logic [9:0] ADDR_RB_DATA_HI   = 10'h00E;

  localparam logic [31:0] ID_VALUE     = 32'h52580001;
  localparam logic [15:0] THRESH_RESET = 16'hE818;

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_SNAP      = 2'd1;
  localparam logic [1:0] STATE_READBACK  = 2'd2;

  logic [15:0]  thresh;
  logic [11:0]  readback_addr;
  logic         cfg_dirty;
  logic         cfg_idle;
  logic         cfg_send;

  logic         snap_idle;
  logic         snap_done_apb;
  logic [203:0] snapshot;
  logic [31:0]  count_patches;
  logic [31:0]  count_records;
  logic [31:0]  count_cluster;
  logic [31:0]  count_overflow;
  logic [31:0]  count_framing;
  logic [31:0]  count_stall;
  logic [11:0]  snap_status;
  logic         readback_idle;
  logic         readback_done_apb;
  logic [63:0]  readback_word;
  logic [31:0]  readback_high;

  logic [1:0]   state;
  logic         launched;
  logic         transfer;
  logic         read_access;
  logic         write_access;
  logic [31:0]  read_data;
  logic [9:0]   word_addr;
  logic         unmapped;
  logic         snap_launch;
  logic         readback_launch;

  logic         cfg_start_core;
  logic [15:0]  cfg_word_core;
  logic         snap_start_core;
  logic         snap_done_core;
  logic [203:0] snap_word_core;
  logic         readback_start_core;
  logic [11:0]  readback_request_core;
  logic         readback_done_core;
  logic [63:0]  readback_word_core;

  // A transfer is taken in its first cycle with the slave idle, which is the setup phase except
  // just after an APB reset, when the slave may wake up inside an access phase.
  assign transfer     = apb_psel & ~apb_pready & (state == STATE_IDLE);
  assign read_access  = transfer & ~apb_pwrite;
  assign write_access = transfer & apb_pwrite;
  assign word_addr    = apb_paddr[11:2];

  // Snapshot fields
  assign count_patches  = snapshot[31:0];
  assign count_records  = snapshot[63:32];
  assign count_cluster  = snapshot[95:64];
  assign count_overflow = snapshot[127:96];
  assign count_framing  = snapshot[159:128];
  assign count_stall    = snapshot[191:160];
  assign snap_status    = snapshot[203:192];
  assign readback_high  = readback_word[63:32];

  // Register read, also the address check of writes
  always_comb begin
    read_data = 32'd0;
    unmapped  = 1'b0;
    case (word_addr)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_THRESH:       read_data = {16'd0, thresh};
      ADDR_STATUS:       read_data = {30'd0, cfg_dirty | ~cfg_idle, ~core_active};
      ADDR_CNT_PATCHES:  read_data = count_patches;
      ADDR_CNT_RECORDS:  read_data = count_records;
      ADDR_CNT_CLUSTER:  read_data = count_cluster;
      ADDR_CNT_OVERFLOW: read_data = count_overflow;
      ADDR_CNT_FRAMING:  read_data = count_framing;
      ADDR_CNT_STALL:    read_data = count_stall;
      ADDR_SNAP_STATUS:  read_data = {20'd0, snap_status};
      ADDR_RB_ADDR:      read_data = {20'd0, readback_addr};
      ADDR_SNAP:         read_data = 32'd0;
      ADDR_RB_DATA_LO:   read_data = 32'd0;
      ADDR_RB_DATA_HI:   read_data = readback_high;
      default:           unmapped = 1'b1;
    endcase
  end

  // Writable registers
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      thresh        <= THRESH_RESET;
      readback_addr <= 12'd0;
    end else if (write_access) begin
      if (word_addr == ADDR_THRESH) begin
        thresh <= apb_pwdata[15:0];
      end
      if (word_addr == ADDR_RB_ADDR) begin
        readback_addr <= apb_pwdata[11:0];
      end
    end
  end

  // Transfer sequencing
  assign snap_launch     = (state == STATE_SNAP) & ~launched & snap_idle;
  assign readback_launch = (state == STATE_READBACK) & ~launched & readback_idle;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state       <= STATE_IDLE;
      launched    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      case (state)
        STATE_SNAP, STATE_READBACK: begin
          if (snap_launch | readback_launch) begin
            launched <= 1'b1;
          end
          if (~core_active) begin
            state       <= STATE_IDLE;
            launched    <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (launched & (snap_done_apb | readback_done_apb)) begin
            state      <= STATE_IDLE;
            launched   <= 1'b0;
            apb_pready <= 1'b1;
            if (state == STATE_READBACK) begin
              apb_prdata <= readback_word[31:0];
            end
          end
        end
        default: begin
          if (write_access & (word_addr == ADDR_SNAP) & core_active) begin
            state <= STATE_SNAP;
          end else if (read_access & (word_addr == ADDR_RB_DATA_LO) & core_active) begin
            state <= STATE_READBACK;
          end else if (read_access) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= unmapped | (word_addr == ADDR_RB_DATA_LO);
            apb_prdata  <= read_data;
          end else if (write_access) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= unmapped | (word_addr == ADDR_SNAP);
          end
        end
      endcase
    end
  end

  // Configuration resend, armed by either reset through the crossing reset
  assign cfg_send = cfg_dirty & cfg_idle;

  always_ff @(posedge pclk or negedge cross_apb_rst_n) begin
    if (!cross_apb_rst_n) begin
      cfg_dirty <= 1'b1;
    end else if (write_access & (word_addr == ADDR_THRESH)) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_send) begin
      cfg_dirty <= 1'b0;
    end
  end

  // The core copy keeps its value over an APB reset and takes the reset thresholds from the resend
  rx_cdc_handshake #(
    .REQUEST_WIDTH  (16),
    .RESPONSE_WIDTH (1),
    .REQUEST_RESET  (THRESH_RESET)
  ) u_cfg_cdc (
    .src_clk        (pclk),
    .src_rst_n      (cross_apb_rst_n),
    .src_data_rst_n (apb_rst_n),
    .src_idle       (cfg_idle),
    .src_start      (cfg_send),
    .src_request    (thresh),
    .src_done       (),
    .src_response   (),
    .dst_clk        (clk),
    .dst_rst_n      (cross_core_rst_n),
    .dst_data_rst_n (core_rst_n),
    .dst_start      (cfg_start_core),
    .dst_request    (cfg_word_core),
    .dst_done       (cfg_start_core),
    .dst_response   (1'b0)
  );

  assign cfg_thr_hi = cfg_word_core[7:0];
  assign cfg_thr_lo = cfg_word_core[15:8];

  rx_cdc_handshake #(
    .REQUEST_WIDTH  (1),
    .RESPONSE_WIDTH (204)
  ) u_snap_cdc (
    .src_clk        (pclk),
    .src_rst_n      (cross_apb_rst_n),
    .src_data_rst_n (apb_rst_n),
    .src_idle       (snap_idle),
    .src_start      (snap_launch),
    .src_request    (1'b0),
    .src_done       (snap_done_apb),
    .src_response   (snapshot),
    .dst_clk        (clk),
    .dst_rst_n      (cross_core_rst_n),
    .dst_data_rst_n (core_rst_n),
    .dst_start      (snap_start_core),
    .dst_request    (),
    .dst_done       (snap_done_core),
    .dst_response   (snap_word_core)
  );

  rx_cdc_handshake #(
    .REQUEST_WIDTH  (12),
    .RESPONSE_WIDTH (64)
  ) u_readback_cdc (
    .src_clk        (pclk),
    .src_rst_n      (cross_apb_rst_n),
    .src_data_rst_n (apb_rst_n),
    .src_idle       (readback_idle),
    .src_start      (readback_launch),
    .src_request    (readback_addr),
    .src_done       (readback_done_apb),
    .src_response   (readback_word),
    .dst_clk        (clk),
    .dst_rst_n      (cross_core_rst_n),
    .dst_data_rst_n (core_rst_n),
    .dst_start      (readback_start_core),
    .dst_request    (readback_request_core),
    .dst_done       (readback_done_core),
    .dst_response   (readback_word_core)
  );

  rx_apb_core u_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ev_patch      (ev_patch),
    .ev_record     (ev_record),
    .ev_cluster    (ev_cluster),
    .ev_overflow   (ev_overflow),
    .ev_framing    (ev_framing),
    .ev_stall      (ev_stall),
    .st_busy       (st_busy),
    .st_alloc_wait (st_alloc_wait),
    .st_frame_err  (st_frame_err),
    .cfg_start     (cfg_start_core),
    .cfg_valid     (cfg_valid),
    .snap_start    (snap_start_core),
    .snap_done     (snap_done_core),
    .snap_word     (snap_word_core),
    .rb_start      (readback_start_core),
    .rb_request    (readback_request_core),
    .rb_done       (readback_done_core),
    .rb_word       (readback_word_core),
    .rb_req        (rb_req),
    .rb_bank       (rb_bank),
    .rb_addr       (rb_addr),
    .rb_valid      (rb_valid),
    .rb_data       (rb_data)
  );

endmodule
