// Ping-pong pixel buffer of the tile labeler.
// Tiles are written alternately into u_pix_bank0 and u_pix_bank1 (tile parity 0 into bank 0), and a
// bank is handed to the labeler once it holds a whole tile. Labeler reads and read-backs share one
// pipeline: address register, SRAM, DOUT register behind the bank mux. The labeler's block register
// takes rd_data, and a read-back has its own block register on rb_data.
module tl_pixbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        px_valid,
  input  logic [63:0] px_data,
  input  logic        px_last,
  output logic        px_ready,
  input  logic [7:0]  cfg_thr_hi,
  input  logic [7:0]  cfg_thr_lo,
  input  logic        rb_req,
  input  logic        rb_bank,
  input  logic [8:0]  rb_addr,
  output logic        rb_ready,
  output logic        rb_valid,
  output logic [63:0] rb_data,
  output logic        tile_avail,
  output logic [7:0]  tile_thr_hi,
  output logic [7:0]  tile_thr_lo,
  output logic        frame_err,
  input  logic        label_start,
  input  logic        label_done,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  logic        px_valid_q;
  logic [63:0] px_data_q;
  logic        px_last_q;
  logic [7:0]  cfg_thr_hi_q;
  logic [7:0]  cfg_thr_lo_q;
  logic        rb_req_q;
  logic        rb_bank_q;
  logic [8:0]  rb_addr_q;

  logic        fill_bank;
  logic        next_tile_bank;
  logic        write_en;
  logic        write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        tile_done;
  logic [15:0] bank_thr_hi;
  logic [15:0] bank_thr_lo;

  logic [1:0]  bank_full;
  logic        labeling;
  logic        label_bank;

  logic        rb_pending;
  logic        rb_pending_bank;
  logic [8:0]  rb_pending_addr;
  logic        rb_grant;

  logic        read_en;
  logic        read_bank;
  logic [8:0]  read_addr;

  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [8:0]  bank0_addr;
  logic [8:0]  bank1_addr;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;

  logic        sram_select;
  logic        sram_rd;
  logic        sram_rb;
  logic [63:0] bank_rdata;
  logic [63:0] dout;
  logic        dout_rb;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid_q   <= 1'b0;
      px_data_q    <= 64'd0;
      px_last_q    <= 1'b0;
      cfg_thr_hi_q <= 8'd0;
      cfg_thr_lo_q <= 8'd0;
      rb_req_q     <= 1'b0;
      rb_bank_q    <= 1'b0;
      rb_addr_q    <= 9'd0;
    end else begin
      px_valid_q   <= px_valid;
      px_data_q    <= px_data;
      px_last_q    <= px_last;
      cfg_thr_hi_q <= cfg_thr_hi;
      cfg_thr_lo_q <= cfg_thr_lo;
      rb_req_q     <= rb_req;
      rb_bank_q    <= rb_bank;
      rb_addr_q    <= rb_addr;
    end
  end

  tl_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .px_valid       (px_valid_q),
    .px_data        (px_data_q),
    .px_last        (px_last_q),
    .cfg_thr_hi     (cfg_thr_hi_q),
    .cfg_thr_lo     (cfg_thr_lo_q),
    .fill_bank      (fill_bank),
    .next_tile_bank (next_tile_bank),
    .write_en       (write_en),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .tile_done      (tile_done),
    .bank_thr_hi    (bank_thr_hi),
    .bank_thr_lo    (bank_thr_lo),
    .frame_err      (frame_err)
  );

  // Bank ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full  <= 2'b00;
      labeling   <= 1'b0;
      label_bank <= 1'b0;
    end else begin
      if (tile_done) begin
        bank_full[write_bank] <= 1'b1;
      end
      if (label_start) begin
        labeling <= 1'b1;
      end
      if (label_done) begin
        labeling              <= 1'b0;
        bank_full[label_bank] <= 1'b0;
        label_bank            <= ~label_bank;
      end
    end
  end

  assign tile_avail = bank_full[label_bank] & ~labeling;

  // A word may already wait at the pins, so px_ready looks one tile ahead while a tile is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_ready <= 1'b0;
    end else begin
      px_ready <= ~bank_full[next_tile_bank];
    end
  end

  // Threshold pair of the label bank
  assign tile_thr_hi = label_bank ? bank_thr_hi[15:8] : bank_thr_hi[7:0];
  assign tile_thr_lo = label_bank ? bank_thr_lo[15:8] : bank_thr_lo[7:0];

  // A read-back is granted only in a cycle without a labeler read, because both share the address
  // register, and without a fill write to its bank in the following cycle, when it uses the port.
  assign rb_grant = rb_pending & ~rd_en & ~(px_valid_q & (fill_bank == rb_pending_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending      <= 1'b0;
      rb_pending_bank <= 1'b0;
      rb_pending_addr <= 9'd0;
    end else begin
      if (rb_req_q) begin
        rb_pending      <= 1'b1;
        rb_pending_bank <= rb_bank_q;
        rb_pending_addr <= rb_addr_q;
      end else if (rb_grant) begin
        rb_pending <= 1'b0;
      end
    end
  end

  // Read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_bank <= 1'b0;
      read_addr <= 9'd0;
      rb_ready  <= 1'b0;
    end else begin
      read_en  <= rd_en | rb_grant;
      rb_ready <= rb_grant;
      if (rd_en) begin
        read_bank <= label_bank;
        read_addr <= rd_addr;
      end else if (rb_grant) begin
        read_bank <= rb_pending_bank;
        read_addr <= rb_pending_addr;
      end
    end
  end

  // Bank ports
  assign bank_write[0] = write_en & ~write_bank;
  assign bank_write[1] = write_en & write_bank;
  assign bank_read[0]  = read_en & ~read_bank;
  assign bank_read[1]  = read_en & read_bank;

  assign bank0_addr = bank_write[0] ? write_addr : read_addr;
  assign bank1_addr = bank_write[1] ? write_addr : read_addr;

  sram_512x64 u_pix_bank0 (
    .clk   (clk),
    .en    (bank_write[0] | bank_read[0]),
    .we    (bank_write[0]),
    .addr  (bank0_addr),
    .wdata (write_data),
    .rdata (bank0_rdata)
  );

  sram_512x64 u_pix_bank1 (
    .clk   (clk),
    .en    (bank_write[1] | bank_read[1]),
    .we    (bank_write[1]),
    .addr  (bank1_addr),
    .wdata (write_data),
    .rdata (bank1_rdata)
  );

  // Bank select and DOUT register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_select <= 1'b0;
      sram_rd     <= 1'b0;
      sram_rb     <= 1'b0;
    end else begin
      sram_rd <= read_en & ~rb_ready;
      sram_rb <= rb_ready;
      if (read_en) begin
        sram_select <= read_bank;
      end
    end
  end

  assign bank_rdata = sram_select ? bank1_rdata : bank0_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout     <= 64'd0;
      rd_valid <= 1'b0;
      dout_rb  <= 1'b0;
    end else begin
      rd_valid <= sram_rd;
      dout_rb  <= sram_rb;
      if (sram_rd | sram_rb) begin
        dout <= bank_rdata;
      end
    end
  end

  assign rd_data = dout;

  // Read-back block register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_data  <= 64'd0;
    end else begin
      rb_valid <= dout_rb;
      if (dout_rb) begin
        rb_data <= dout;
      end
    end
  end

endmodule
