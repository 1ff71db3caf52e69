// Union-find over the global label index {tile, label}, double-buffered by patch parity in two parent banks.
// The partitions' merge channels land in one receive queue per tile and the seam unit has a short queue of
// its own. The crossbar sends every request to the engine of its bank, and each engine merges, flattens the
// patch into defect indices and answers the reducer's lookups on its own SRAM.
module rx_union_find (
  input  logic        clk,
  input  logic        rst_n,

  // Partition merge channels
  input  logic [3:0]  eq_valid,
  output logic [3:0]  eq_ready,
  input  logic [3:0]  eq_end,
  input  logic [3:0]  eq_cluster,
  input  logic [3:0]  eq_bank,
  input  logic [31:0] eq_a,
  input  logic [31:0] eq_b,

  // Seam pairs
  input  logic        sm_valid,
  output logic        sm_ready,
  input  logic        sm_end,
  input  logic        sm_bank,
  input  logic [9:0]  sm_a,
  input  logic [9:0]  sm_b,

  // Flatten results
  output logic [1:0]  flat_done,
  output logic [13:0] flat_roots,
  output logic [1:0]  flat_overflow,
  output logic [1:0]  flat_cluster,

  // Lookups
  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic        lk_bank,
  input  logic [9:0]  lk_index,
  output logic        lk_resp_valid,
  output logic [5:0]  lk_resp_defect,

  output logic        init_done
);

  localparam int RECEIVE_DEPTH = 6;
  localparam int READY_SLACK   = 4;

  logic [4:0]  port_valid;
  logic [4:0]  port_pop;
  logic [4:0]  port_end;
  logic [4:0]  port_cluster;
  logic [4:0]  port_bank;
  logic [49:0] port_a;
  logic [49:0] port_b;

  // Partition channels
  logic [3:0]  in_valid;
  logic [18:0] in_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      for (int t = 0; t < 4; t++) begin
        in_data[t] <= 19'd0;
      end
    end else begin
      in_valid <= eq_valid;
      for (int t = 0; t < 4; t++) begin
        in_data[t] <= {eq_end[t], eq_cluster[t], eq_bank[t], eq_a[8*t +: 8], eq_b[8*t +: 8]};
      end
    end
  end

  // The partition may still send for two cycles after it sees ready low, and one beat can sit in the input
  // register, so ready stays high only while at least four entries are free.
  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic        head_valid;
    logic [18:0] head_data;
    logic [3:0]  count;
    logic [4:0]  occupied;

    rx_uf_fifo #(.DEPTH(RECEIVE_DEPTH), .POINTER_WIDTH(3), .WIDTH(19)) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (in_valid[t]),
      .push_data  (in_data[t]),
      .pop        (port_pop[t]),
      .head_valid (head_valid),
      .head_data  (head_data),
      .count      (count),
      .full       ()
    );

    assign occupied = {1'b0, count} + {4'd0, in_valid[t]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eq_ready[t] <= 1'b0;
      end else begin
        eq_ready[t] <= occupied <= 5'(RECEIVE_DEPTH - READY_SLACK);
      end
    end

    // Tile labels become global indices, an end marker keeps first and count
    assign port_valid[t]          = head_valid;
    assign port_end[t]            = head_data[18];
    assign port_cluster[t]        = head_data[17];
    assign port_bank[t]           = head_data[16];
    assign port_a[10*t +: 10]     = {2'(t), head_data[15:8]};
    assign port_b[10*t +: 10]     = {2'(t), head_data[7:0]};
  end

  // Seam channel
  logic        seam_valid;
  logic [21:0] seam_data;
  logic        seam_full;

  rx_uf_fifo #(.DEPTH(2), .POINTER_WIDTH(1), .WIDTH(22)) u_seam_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (sm_valid && sm_ready),
    .push_data  ({sm_end, sm_bank, sm_a, sm_b}),
    .pop        (port_pop[4]),
    .head_valid (seam_valid),
    .head_data  (seam_data),
    .count      (),
    .full       (seam_full)
  );

  assign sm_ready        = !seam_full;
  assign port_valid[4]   = seam_valid;
  assign port_end[4]     = seam_data[21];
  assign port_cluster[4] = 1'b0;
  assign port_bank[4]    = seam_data[20];
  assign port_a[49:40]   = seam_data[19:10];
  assign port_b[49:40]   = seam_data[9:0];

  // Crossbar
  logic [1:0]  req_valid;
  logic [1:0]  req_ready;
  logic [1:0]  req_end;
  logic [1:0]  req_cluster;
  logic [5:0]  req_port;
  logic [19:0] req_a;
  logic [19:0] req_b;

  rx_uf_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_valid   (port_valid),
    .port_pop     (port_pop),
    .port_end     (port_end),
    .port_cluster (port_cluster),
    .port_bank    (port_bank),
    .port_a       (port_a),
    .port_b       (port_b),
    .flat_done    (flat_done),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_end      (req_end),
    .req_cluster  (req_cluster),
    .req_port     (req_port),
    .req_a        (req_a),
    .req_b        (req_b)
  );

  // Lookup queue
  logic        lookup_head_valid;
  logic [10:0] lookup_head;
  logic        lookup_full;
  logic [1:0]  engine_lk_valid;
  logic [1:0]  engine_lk_ready;
  logic [1:0]  engine_resp_valid;
  logic [5:0]  engine_resp_defect [2];
  logic [2:0]  outstanding [2];
  logic        lookup_pop;

  rx_uf_fifo #(.DEPTH(2), .POINTER_WIDTH(1), .WIDTH(11)) u_lookup_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (lk_valid && lk_ready),
    .push_data  ({lk_bank, lk_index}),
    .pop        (lookup_pop),
    .head_valid (lookup_head_valid),
    .head_data  (lookup_head),
    .count      (),
    .full       (lookup_full)
  );

  assign lk_ready = !lookup_full;

  // A lookup goes out only while the other bank has none in flight, so that answers stay in order
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      engine_lk_valid[bank] = lookup_head_valid && lookup_head[10] == bank[0] && outstanding[1-bank] == 3'd0;
    end
  end

  assign lookup_pop = |(engine_lk_valid & engine_lk_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding[0] <= 3'd0;
      outstanding[1] <= 3'd0;
      lk_resp_valid  <= 1'b0;
      lk_resp_defect <= 6'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (engine_lk_valid[bank] && engine_lk_ready[bank] && !engine_resp_valid[bank]) begin
          outstanding[bank] <= outstanding[bank] + 3'd1;
        end else if (engine_resp_valid[bank] && !(engine_lk_valid[bank] && engine_lk_ready[bank])) begin
          outstanding[bank] <= outstanding[bank] - 3'd1;
        end
      end
      lk_resp_valid  <= |engine_resp_valid;
      lk_resp_defect <= engine_resp_valid[1] ? engine_resp_defect[1] : engine_resp_defect[0];
    end
  end

  // Bank engines and their SRAMs
  logic [1:0]  engine_init_done;
  logic [1:0]  mem_en;
  logic [1:0]  mem_we;
  logic [9:0]  mem_addr [2];
  logic [15:0] mem_wdata [2];
  logic [15:0] mem_rdata [2];

  rx_uf_bank u_engine0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_end        (req_end[0]),
    .req_cluster    (req_cluster[0]),
    .req_port       (req_port[2:0]),
    .req_a          (req_a[9:0]),
    .req_b          (req_b[9:0]),
    .lk_valid       (engine_lk_valid[0]),
    .lk_ready       (engine_lk_ready[0]),
    .lk_index       (lookup_head[9:0]),
    .lk_resp_valid  (engine_resp_valid[0]),
    .lk_resp_defect (engine_resp_defect[0]),
    .flat_done      (flat_done[0]),
    .flat_roots     (flat_roots[6:0]),
    .flat_overflow  (flat_overflow[0]),
    .flat_cluster   (flat_cluster[0]),
    .init_done      (engine_init_done[0]),
    .mem_en         (mem_en[0]),
    .mem_we         (mem_we[0]),
    .mem_addr       (mem_addr[0]),
    .mem_wdata      (mem_wdata[0]),
    .mem_rdata      (mem_rdata[0])
  );

  rx_uf_bank u_engine1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_end        (req_end[1]),
    .req_cluster    (req_cluster[1]),
    .req_port       (req_port[5:3]),
    .req_a          (req_a[19:10]),
    .req_b          (req_b[19:10]),
    .lk_valid       (engine_lk_valid[1]),
    .lk_ready       (engine_lk_ready[1]),
    .lk_index       (lookup_head[9:0]),
    .lk_resp_valid  (engine_resp_valid[1]),
    .lk_resp_defect (engine_resp_defect[1]),
    .flat_done      (flat_done[1]),
    .flat_roots     (flat_roots[13:7]),
    .flat_overflow  (flat_overflow[1]),
    .flat_cluster   (flat_cluster[1]),
    .init_done      (engine_init_done[1]),
    .mem_en         (mem_en[1]),
    .mem_we         (mem_we[1]),
    .mem_addr       (mem_addr[1]),
    .mem_wdata      (mem_wdata[1]),
    .mem_rdata      (mem_rdata[1])
  );

  sram_1024x16 u_uf_bank0 (
    .clk   (clk),
    .en    (mem_en[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  sram_1024x16 u_uf_bank1 (
    .clk   (clk),
    .en    (mem_en[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &engine_init_done;
    end
  end

endmodule
