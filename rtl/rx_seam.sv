// The seam unit pairs labels whose pixels touch across the four tile borders.
// Each tile's edge entries wait in a small FIFO, and one entry a cycle is written
// into its side store and tested against the other side's entries r-1, r and r+1
// that have already arrived (and the opposite corner at the centre). Touching
// pairs go out on sm_* without consecutive repeats, and after the last entry of
// every tile we send the end marker and empty the stores for the next patch.
module rx_seam (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  edge_valid,
  output logic [3:0]  edge_ready,
  input  logic [3:0]  edge_bank,
  input  logic [3:0]  edge_last,
  input  logic [7:0]  edge_side,
  input  logic [19:0] edge_index,
  input  logic [31:0] edge_label,
  input  logic [7:0]  edge_pix,
  output logic        sm_valid,
  input  logic        sm_ready,
  output logic        sm_end,
  output logic        sm_bank,
  output logic [9:0]  sm_a,
  output logic [9:0]  sm_b
);

  localparam int FIFO_DEPTH = 8;
  localparam int BLOCKS = 32;

  // Seam k keeps the lower tile's side in store 2k and the other side in 2k+1.
  // The partner of a store differs in bit 0, and the even store always gives sm_a.
  // The order is NW east, NE west, SW east, SE west, NW south, SW north, NE south, SE north.
  localparam logic [1:0] SIDE_NORTH = 2'd0;
  localparam logic [1:0] SIDE_SOUTH = 2'd1;
  localparam logic [1:0] SIDE_WEST  = 2'd2;
  localparam logic [1:0] SIDE_EAST  = 2'd3;

  function automatic logic [3:0] store_of(input logic [1:0] tile, input logic [1:0] side);
    logic [3:0] result;
    result = 4'd0;
    case (tile)
      2'd0: begin
        if (side == SIDE_EAST)
          result = {1'b1, 3'd0};
        if (side == SIDE_SOUTH)
          result = {1'b1, 3'd4};
      end
      2'd1: begin
        if (side == SIDE_WEST)
          result = {1'b1, 3'd1};
        if (side == SIDE_SOUTH)
          result = {1'b1, 3'd6};
      end
      2'd2: begin
        if (side == SIDE_EAST)
          result = {1'b1, 3'd2};
        if (side == SIDE_NORTH)
          result = {1'b1, 3'd5};
      end
      default: begin
        if (side == SIDE_WEST)
          result = {1'b1, 3'd3};
        if (side == SIDE_NORTH)
          result = {1'b1, 3'd7};
      end
    endcase
    return result;
  endfunction

  function automatic logic [1:0] tile_of(input logic [2:0] store);
    logic [1:0] result;
    case (store)
      3'd0: result = 2'd0;
      3'd1: result = 2'd1;
      3'd2: result = 2'd2;
      3'd3: result = 2'd3;
      3'd4: result = 2'd0;
      3'd5: result = 2'd2;
      3'd6: result = 2'd1;
      default: result = 2'd3;
    endcase
    return result;
  endfunction

  // Input registers
  logic [3:0]  in_valid;
  logic [3:0]  in_last;
  logic [7:0]  in_side;
  logic [19:0] in_index;
  logic [31:0] in_label;
  logic [7:0]  in_pix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      in_last  <= 4'd0;
      in_side  <= 8'd0;
      in_index <= 20'd0;
      in_label <= 32'd0;
      in_pix   <= 8'd0;
    end else begin
      in_valid <= edge_valid;
      for (int t = 0; t < 4; t++) begin
        if (edge_valid[t]) begin
          in_last[t]           <= edge_last[t];
          in_side[2*t +: 2]    <= edge_side[2*t +: 2];
          in_index[5*t +: 5]   <= edge_index[5*t +: 5];
          in_label[8*t +: 8]   <= edge_label[8*t +: 8];
          in_pix[2*t +: 2]     <= edge_pix[2*t +: 2];
        end
      end
    end
  end

  // Receive FIFOs
  // An entry holds {last, seam, store[2:0], index[4:0], label[7:0], pix[1:0]}. Entries
  // on the patch border are dropped here unless they carry the tile's last flag.
  logic [19:0] fifo_data [4][FIFO_DEPTH];
  logic [3:0]  wr_ptr [4];
  logic [3:0]  rd_ptr [4];
  logic [3:0]  fifo_count [4];
  logic [3:0]  fifo_push;
  logic [3:0]  fifo_pop;
  logic [19:0] fifo_entry [4];
  logic [19:0] fifo_head [4];
  logic [3:0]  edge_ready_q;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [3:0] store;
      store = store_of(t[1:0], in_side[2*t +: 2]);
      fifo_entry[t] = {in_last[t], store, in_index[5*t +: 5], in_label[8*t +: 8], in_pix[2*t +: 2]};
      fifo_push[t] = in_valid[t] & (store[3] | in_last[t]);
      fifo_count[t] = wr_ptr[t] - rd_ptr[t];
      fifo_head[t] = fifo_data[t][rd_ptr[t][2:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        wr_ptr[t] <= 4'd0;
        rd_ptr[t] <= 4'd0;
        for (int e = 0; e < FIFO_DEPTH; e++)
          fifo_data[t][e] <= 20'd0;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (fifo_push[t]) begin
          fifo_data[t][wr_ptr[t][2:0]] <= fifo_entry[t];
          wr_ptr[t] <= wr_ptr[t] + 4'd1;
        end
        if (fifo_pop[t])
          rd_ptr[t] <= rd_ptr[t] + 4'd1;
      end
    end
  end

  // Ready stays high only while the FIFO can still take the beat in the input
  // register and the three that the channel rule lets through after ready falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_ready_q <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++)
        edge_ready_q[t] <= ({1'b0, fifo_count[t]} + {4'd0, in_valid[t]}) <= 5'd4;
    end
  end

  assign edge_ready = edge_ready_q;

  // Tile arbitration
  logic [3:0] tile_done;
  logic [1:0] next_tile;
  logic [3:0] eligible;
  logic       take;
  logic [1:0] take_tile;
  logic       entry_valid;
  logic [1:0] entry_tile;
  logic [19:0] entry;
  logic       entry_fire;

  always_comb begin
    for (int t = 0; t < 4; t++)
      eligible[t] = (fifo_count[t] != 4'd0) & ~tile_done[t];
  end

  always_comb begin
    take_tile = next_tile;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] candidate;
      candidate = next_tile + k[1:0];
      if (eligible[candidate])
        take_tile = candidate;
    end
  end

  assign take = (|eligible) & (~entry_valid | entry_fire);

  always_comb begin
    fifo_pop = 4'd0;
    if (take)
      fifo_pop[take_tile] = 1'b1;
  end

  // Entry register
  logic        entry_seam;
  logic [2:0]  entry_store;
  logic [4:0]  entry_index;
  logic [7:0]  entry_label;
  logic [1:0]  entry_pix;

  assign entry_seam  = entry[18];
  assign entry_store = entry[17:15];
  assign entry_index = entry[14:10];
  assign entry_label = entry[9:2];
  assign entry_pix   = entry[1:0];

  logic        end_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_tile  <= 2'd0;
      entry       <= 20'd0;
      next_tile   <= 2'd0;
      tile_done   <= 4'd0;
    end else begin
      if (take) begin
        entry_valid <= 1'b1;
        entry_tile  <= take_tile;
        entry       <= fifo_head[take_tile];
        next_tile   <= take_tile + 2'd1;
      end else if (entry_fire) begin
        entry_valid <= 1'b0;
      end

      // A tile's last entry closes it for this patch, and its next patch waits in the FIFO
      if (end_send)
        tile_done <= 4'd0;
      else if (take && fifo_head[take_tile][19])
        tile_done[take_tile] <= 1'b1;
    end
  end

  // Side stores
  logic [9:0]  store_entry [8][BLOCKS];
  logic [5:0]  store_count [8];
  logic [9:0]  partner_side [BLOCKS];
  logic [5:0]  partner_count;
  logic [2:0]  partner_store;

  assign partner_store = entry_store ^ 3'd1;

  // Select the partner store first, then index into it, to keep the read mux small
  always_comb begin
    for (int e = 0; e < BLOCKS; e++)
      partner_side[e] = store_entry[partner_store][e];
    partner_count = store_count[partner_store];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        store_count[s] <= 6'd0;
        for (int e = 0; e < BLOCKS; e++)
          store_entry[s][e] <= 10'd0;
      end
    end else begin
      if (end_send) begin
        for (int s = 0; s < 8; s++)
          store_count[s] <= 6'd0;
      end else if (entry_fire && entry_seam) begin
        store_entry[entry_store][entry_index] <= {entry_label, entry_pix};
        store_count[entry_store] <= {1'b0, entry_index} + 6'd1;
      end
    end
  end

  // Touch tests
  logic [9:0]  below;
  logic [9:0]  level;
  logic [9:0]  above;
  logic [9:0]  corner;
  logic        corner_here;
  logic        corner_arrived;
  logic        corner_touch;
  logic [1:0]  corner_tile;
  logic [3:0]  touch;

  assign below = partner_side[entry_index - 5'd1];
  assign level = partner_side[entry_index];
  assign above = partner_side[entry_index + 5'd1];

  // Centre diagonals
  // NW south 31 meets SE north 0, and NE south 0 meets SW north 31.
  always_comb begin
    corner = store_entry[7][0];
    corner_here = 1'b0;
    corner_arrived = 1'b0;
    corner_touch = 1'b0;
    corner_tile = 2'd3;
    case (entry_store)
      3'd4: begin
        corner = store_entry[7][0];
        corner_here = entry_index == 5'd31;
        corner_arrived = store_count[7] != 6'd0;
        corner_touch = entry_pix[1] & corner[0];
        corner_tile = 2'd3;
      end
      3'd7: begin
        corner = store_entry[4][31];
        corner_here = entry_index == 5'd0;
        corner_arrived = store_count[4] == 6'd32;
        corner_touch = corner[1] & entry_pix[0];
        corner_tile = 2'd0;
      end
      3'd6: begin
        corner = store_entry[5][31];
        corner_here = entry_index == 5'd0;
        corner_arrived = store_count[5] == 6'd32;
        corner_touch = entry_pix[0] & corner[1];
        corner_tile = 2'd2;
      end
      3'd5: begin
        corner = store_entry[6][0];
        corner_here = entry_index == 5'd31;
        corner_arrived = store_count[6] != 6'd0;
        corner_touch = corner[0] & entry_pix[1];
        corner_tile = 2'd1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    touch[0] = (entry_index != 5'd0) & ({1'b0, entry_index} <= partner_count) & below[1] & entry_pix[0];
    touch[1] = ({1'b0, entry_index} < partner_count) & (|level[1:0]) & (|entry_pix);
    touch[2] = (entry_index != 5'd31) & ({1'b0, entry_index} + 6'd1 < partner_count) & entry_pix[1] & above[0];
    touch[3] = corner_here & corner_arrived & corner_touch;
    if (!entry_seam)
      touch = 4'd0;
  end

  // Pair emitter
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic [9:0]  own_index;
  logic        own_low;
  logic [9:0]  other_index [4];
  logic [1:0]  pick;
  logic [9:0]  pair_a;
  logic [9:0]  pair_b;
  logic        repeated;
  logic        pair_send;
  logic [19:0] last_pair;
  logic        last_pair_valid;
  logic        out_free;

  always_comb begin
    pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (pending[k])
        pick = k[1:0];
    end
  end

  assign pair_a = own_low ? own_index : other_index[pick];
  assign pair_b = own_low ? other_index[pick] : own_index;
  assign repeated = last_pair_valid & (last_pair == {pair_a, pair_b});
  assign out_free  = ~sm_valid | sm_ready;
  assign pair_send = (|pending) & ~repeated & out_free;

  always_comb begin
    pending_next = pending;
    if ((|pending) && (repeated || out_free))
      pending_next[pick] = 1'b0;
  end

  assign entry_fire = entry_valid & (pending_next == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      own_index <= 10'd0;
      own_low <= 1'b0;
      for (int k = 0; k < 4; k++)
        other_index[k] <= 10'd0;
    end else if (entry_fire) begin
      pending <= touch;
      own_index <= {entry_tile, entry_label};
      own_low <= ~entry_store[0];
      other_index[0] <= {tile_of(partner_store), below[9:2]};
      other_index[1] <= {tile_of(partner_store), level[9:2]};
      other_index[2] <= {tile_of(partner_store), above[9:2]};
      other_index[3] <= {corner_tile, corner[9:2]};
    end else begin
      pending <= pending_next;
    end
  end

  // Patch end
  logic current_bank;

  assign end_send = (&tile_done) & ~entry_valid & (pending == 4'd0) & out_free;

  // Merge sender
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_valid        <= 1'b0;
      sm_end          <= 1'b0;
      sm_bank         <= 1'b0;
      sm_a            <= 10'd0;
      sm_b            <= 10'd0;
      last_pair       <= 20'd0;
      last_pair_valid <= 1'b0;
      current_bank    <= 1'b0;
    end else begin
      sm_valid <= pair_send | end_send | (sm_valid & ~sm_ready);

      if (pair_send) begin
        sm_end          <= 1'b0;
        sm_bank         <= current_bank;
        sm_a            <= pair_a;
        sm_b            <= pair_b;
        last_pair       <= {pair_a, pair_b};
        last_pair_valid <= 1'b1;
      end else if (end_send) begin
        sm_end          <= 1'b1;
        sm_bank         <= current_bank;
        sm_a            <= 10'd0;
        sm_b            <= 10'd0;
        last_pair_valid <= 1'b0;
        current_bank    <= ~current_bank;
      end
    end
  end

endmodule
