// Union-find engine of one parent bank.
// Two merges are in flight at once. Each finds the roots of its two labels through the root cache or
// by reading parents, then writes one link that points the larger root at the smaller. A root cache and
// a two-entry link log are updated with every link, so that a read already in flight when its label is
// linked still resolves to the new root. When all five end markers of the patch are in, flatten walks the
// used labels in numeric order and hands out defect indices, and lookups read an entry and clear it.
module rx_uf_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Requests from the crossbar
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_end,
  input  logic        req_cluster,
  input  logic [2:0]  req_port,
  input  logic [9:0]  req_a,
  input  logic [9:0]  req_b,

  // Lookups of the reducer
  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic [9:0]  lk_index,
  output logic        lk_resp_valid,
  output logic [5:0]  lk_resp_defect,

  // Flatten result
  output logic        flat_done,
  output logic [6:0]  flat_roots,
  output logic        flat_overflow,
  output logic        flat_cluster,
  output logic        init_done,

  // SRAM port
  output logic        mem_en,
  output logic        mem_we,
  output logic [9:0]  mem_addr,
  output logic [15:0] mem_wdata,
  input  logic [15:0] mem_rdata
);

  localparam int CACHE_SIZE = 8;
  localparam int LOG_SIZE   = 2;
  localparam int ENTRIES    = CACHE_SIZE + LOG_SIZE;
  localparam int FLAT_DEPTH = 4;

  localparam logic [1:0] TAG_MERGE       = 2'd0;
  localparam logic [1:0] TAG_LOOKUP      = 2'd1;
  localparam logic [1:0] TAG_FLAT_LABEL  = 2'd2;
  localparam logic [1:0] TAG_FLAT_PARENT = 2'd3;

  localparam logic [1:0] LOOKUP_IDLE       = 2'd0;
  localparam logic [1:0] LOOKUP_NEED_READ  = 2'd1;
  localparam logic [1:0] LOOKUP_NEED_WRITE = 2'd2;

  localparam logic [1:0] PARENT_NONE    = 2'd0;
  localparam logic [1:0] PARENT_PENDING = 2'd1;
  localparam logic [1:0] PARENT_READY   = 2'd2;

  function automatic logic [9:0] follow_link(
    input logic [9:0] root,
    input logic       fire,
    input logic [9:0] first,
    input logic [9:0] second,
    input logic [9:0] survivor
  );
    if (fire && (root == first || root == second)) begin
      follow_link = survivor;
    end else begin
      follow_link = root;
    end
  endfunction

  // Sweep after reset
  logic       sweep_busy;
  logic [9:0] sweep_addr;

  // Read pipeline
  logic        tag1_valid;
  logic [1:0]  tag1_kind;
  logic [1:0]  tag1_side;
  logic [9:0]  tag1_label;
  logic        tag2_valid;
  logic [1:0]  tag2_kind;
  logic [1:0]  tag2_side;
  logic [9:0]  tag2_label;
  logic [15:0] read_data;
  logic [9:0]  read_parent;
  logic [5:0]  read_defect;

  // Merge slots, sides 2s and 2s+1 belong to slot s
  logic [1:0] slot_busy;
  logic [3:0] side_known;
  logic [3:0] side_need;
  logic [3:0] side_walked;
  logic [9:0] side_value [4];
  logic [9:0] side_origin [4];

  // Root cache and link log
  logic [CACHE_SIZE-1:0] cache_valid;
  logic [9:0]            cache_label [CACHE_SIZE];
  logic [9:0]            cache_root [CACHE_SIZE];
  logic [2:0]            cache_pointer;
  logic [CACHE_SIZE-1:0] cache_used;
  logic [CACHE_SIZE-1:0] cache_hits;
  logic [2:0]            cache_victim;
  logic [LOG_SIZE-1:0]   log_valid;
  logic [9:0]            log_label [LOG_SIZE];
  logic [9:0]            log_root [LOG_SIZE];
  logic [ENTRIES-1:0]    cam_valid;
  logic [ENTRIES*10-1:0] cam_labels;
  logic [ENTRIES*10-1:0] cam_roots;

  // Path compression queue
  logic [1:0] compress_valid;
  logic [9:0] compress_label [2];
  logic [9:0] compress_root [2];

  // Lookup
  logic [1:0] lookup_state;
  logic [9:0] lookup_addr;
  logic       lookup_turn;

  // Flatten
  logic [4:0] end_seen;
  logic [7:0] tile_first [4];
  logic [7:0] tile_count [4];
  logic       cluster_seen;
  logic       flat_active;
  logic       walk_setup;
  logic       walk_valid;
  logic       walk_done;
  logic [1:0] walk_tile;
  logic       walk_phase;
  logic [7:0] walk_label;
  logic [7:0] walk_last;
  logic [2:0] flat_used;
  logic [1:0] parent_state;
  logic [5:0] parent_defect;
  logic [6:0] root_count;
  logic       root_overflow;

  // Read data
  assign read_parent = read_data[15:6];
  assign read_defect = read_data[5:0];

  // Cache view for the lookups
  always_comb begin
    for (int i = 0; i < CACHE_SIZE; i++) begin
      cam_valid[i]             = cache_valid[i];
      cam_labels[10*i +: 10]   = cache_label[i];
      cam_roots[10*i +: 10]    = cache_root[i];
    end
    for (int i = 0; i < LOG_SIZE; i++) begin
      cam_valid[CACHE_SIZE+i]               = log_valid[i];
      cam_labels[10*(CACHE_SIZE+i) +: 10]   = log_label[i];
      cam_roots[10*(CACHE_SIZE+i) +: 10]    = log_root[i];
    end
  end

  // Link decision
  logic       slot_ready [2];
  logic       slot_equal [2];
  logic       link_request;
  logic       link_slot;
  logic [9:0] link_a;
  logic [9:0] link_b;
  logic [9:0] link_min;
  logic [9:0] link_max;
  logic       link_fire;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_ready[s] = slot_busy[s] && side_known[2*s] && side_known[2*s+1];
      slot_equal[s] = side_value[2*s] == side_value[2*s+1];
    end
    link_request = (slot_ready[0] && !slot_equal[0]) || (slot_ready[1] && !slot_equal[1]);
    link_slot    = !(slot_ready[0] && !slot_equal[0]);
    link_a       = side_value[{link_slot, 1'b0}];
    link_b       = side_value[{link_slot, 1'b1}];
    link_min     = (link_a < link_b) ? link_a : link_b;
    link_max     = (link_a < link_b) ? link_b : link_a;
  end

  // Merge acceptance with cache probe
  logic       accept_merge;
  logic       accept_end;
  logic       new_slot;
  logic [ENTRIES-1:0] probe_match_a;
  logic [ENTRIES-1:0] probe_match_b;
  logic [ENTRIES-1:0] parent_match;
  logic       probe_hit_a;
  logic       probe_hit_b;
  logic [9:0] probe_root_a;
  logic [9:0] probe_root_b;
  logic [9:0] accept_root_a;
  logic [9:0] accept_root_b;
  logic       accept_read_request;
  logic       accept_read_side;
  logic [9:0] accept_read_addr;

  rx_uf_cam #(.ENTRIES(ENTRIES)) u_cam_req_a (
    .valid  (cam_valid),
    .labels (cam_labels),
    .roots  (cam_roots),
    .query  (req_a),
    .match  (probe_match_a),
    .hit    (probe_hit_a),
    .root   (probe_root_a)
  );

  rx_uf_cam #(.ENTRIES(ENTRIES)) u_cam_req_b (
    .valid  (cam_valid),
    .labels (cam_labels),
    .roots  (cam_roots),
    .query  (req_b),
    .match  (probe_match_b),
    .hit    (probe_hit_b),
    .root   (probe_root_b)
  );

  assign accept_merge        = req_valid && !req_end && (slot_busy != 2'b11) && !sweep_busy && !flat_active;
  assign accept_end          = req_valid && req_end && !sweep_busy && !flat_active;
  assign req_ready           = accept_merge || accept_end;
  assign new_slot            = slot_busy[0];
  assign accept_root_a       = follow_link(probe_root_a, link_fire, link_a, link_b, link_min);
  assign accept_root_b       = follow_link(probe_root_b, link_fire, link_a, link_b, link_min);
  assign accept_read_request = accept_merge && !(probe_hit_a && probe_hit_b);
  assign accept_read_side    = probe_hit_a;
  assign accept_read_addr    = probe_hit_a ? req_b : req_a;

  // Slot reads
  logic       slot_read_request;
  logic [1:0] slot_read_side;

  always_comb begin
    slot_read_request = 1'b0;
    slot_read_side    = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (side_need[i]) begin
        slot_read_request = 1'b1;
        slot_read_side    = 2'(i);
      end
    end
  end

  // Resolve a merge read
  logic       resolve;
  logic [1:0] resolve_side;
  logic       label_hit;
  logic [9:0] label_root;
  logic       parent_hit;
  logic [9:0] parent_root;
  logic [9:0] parent_query;
  logic       resolve_known;
  logic [9:0] resolve_root;
  logic       resolve_compress;

  // Only a link since the read was issued can make its data stale, and those are all in the log
  rx_uf_cam #(.ENTRIES(LOG_SIZE)) u_cam_label (
    .valid  (cam_valid[ENTRIES-1:CACHE_SIZE]),
    .labels (cam_labels[ENTRIES*10-1:CACHE_SIZE*10]),
    .roots  (cam_roots[ENTRIES*10-1:CACHE_SIZE*10]),
    .query  (tag2_label),
    .match  (),
    .hit    (label_hit),
    .root   (label_root)
  );

  rx_uf_cam #(.ENTRIES(ENTRIES)) u_cam_parent (
    .valid  (cam_valid),
    .labels (cam_labels),
    .roots  (cam_roots),
    .query  (parent_query),
    .match  (parent_match),
    .hit    (parent_hit),
    .root   (parent_root)
  );

  // A label found in the log wins over the data read, because it was linked while its read was in flight
  always_comb begin
    resolve          = tag2_valid && tag2_kind == TAG_MERGE;
    resolve_side     = tag2_side;
    resolve_known    = 1'b1;
    resolve_root     = label_root;
    resolve_compress = side_walked[tag2_side];
    if (label_hit) begin
      resolve_root = label_root;
    end else if (read_parent == tag2_label) begin
      resolve_root = tag2_label;
    end else if (parent_hit) begin
      resolve_root     = parent_root;
      resolve_compress = side_walked[tag2_side] || parent_root != read_parent;
    end else begin
      resolve_known    = 1'b0;
      resolve_compress = 1'b0;
    end
    resolve_root = follow_link(resolve_root, link_fire, link_a, link_b, link_min);
  end

  // Lookup requests
  logic lookup_accept;
  logic lookup_read_request;
  logic lookup_write_request;
  logic [9:0] lookup_read_addr;

  assign lk_ready             = lookup_state == LOOKUP_IDLE && !sweep_busy;
  assign lookup_accept        = lk_valid && lk_ready;
  assign lookup_read_request  = lookup_accept || lookup_state == LOOKUP_NEED_READ;
  assign lookup_write_request = lookup_state == LOOKUP_NEED_WRITE;
  assign lookup_read_addr     = (lookup_state == LOOKUP_NEED_READ) ? lookup_addr : lk_index;

  // Flatten walker
  logic       flat_start;
  logic       flat_finish;
  logic [8:0] walk_sum;
  logic       walk_wrap;
  logic       walk_empty;
  logic [7:0] walk_start;
  logic [7:0] walk_end;
  logic       walk_advance_done;
  logic       flat_label_read_request;

  assign flat_start  = (&end_seen) && slot_busy == 2'b00 && !flat_active;
  assign flat_finish = flat_active && walk_done && flat_used == 3'd0;

  // A wrapped range first..255, 1..end is walked from 1 so that parents are final before their children
  always_comb begin
    walk_sum   = {1'b0, tile_first[walk_tile]} + {1'b0, tile_count[walk_tile]};
    walk_wrap  = walk_sum > 9'd256;
    walk_empty = 1'b0;
    walk_start = tile_first[walk_tile];
    walk_end   = walk_sum[7:0] - 8'd1;
    if (!walk_phase) begin
      if (tile_count[walk_tile] == 8'd0) begin
        walk_empty = 1'b1;
      end else if (walk_wrap) begin
        walk_start = 8'd1;
        walk_end   = walk_sum[7:0];
      end
    end else begin
      walk_empty = !walk_wrap;
      walk_end   = 8'd255;
    end
  end

  assign walk_advance_done       = walk_tile == 2'd3 && walk_phase;
  assign flat_label_read_request = walk_valid && flat_used != 3'(FLAT_DEPTH);

  // Flatten label buffer
  logic        flat_push;
  logic        flat_pop;
  logic        flat_head_valid;
  logic [19:0] flat_head;
  logic [9:0]  flat_head_label;
  logic [9:0]  flat_head_parent;
  logic        flat_head_root;
  logic [5:0]  next_defect;
  logic [5:0]  flat_defect;
  logic        flat_write_request;
  logic        flat_parent_read_request;

  assign flat_push = tag2_valid && tag2_kind == TAG_FLAT_LABEL;

  rx_uf_fifo #(.DEPTH(FLAT_DEPTH), .POINTER_WIDTH(2), .WIDTH(20)) u_flat_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (flat_push),
    .push_data  ({tag2_label, read_parent}),
    .pop        (flat_pop),
    .head_valid (flat_head_valid),
    .head_data  (flat_head),
    .count      (),
    .full       ()
  );

  assign flat_head_label  = flat_head[19:10];
  assign flat_head_parent = flat_head[9:0];
  assign parent_query     = flat_active ? flat_head_parent : read_parent;
  assign flat_head_root   = flat_head_parent == flat_head_label;
  assign next_defect      = (root_count >= 7'd63) ? 6'd63 : root_count[5:0];

  always_comb begin
    if (flat_head_root) begin
      flat_defect = next_defect;
    end else if (parent_hit) begin
      flat_defect = parent_root[5:0];
    end else begin
      flat_defect = parent_defect;
    end
  end

  assign flat_write_request       = flat_head_valid && (flat_head_root || parent_hit || parent_state == PARENT_READY);
  assign flat_parent_read_request = flat_head_valid && !flat_head_root && !parent_hit && parent_state == PARENT_NONE;

  // Port arbitration
  logic grant_sweep;
  logic grant_lookup_write;
  logic grant_flat_write;
  logic grant_link;
  logic grant_compress;
  logic grant_lookup_read;
  logic grant_parent_read;
  logic grant_label_read;
  logic grant_merge_read;
  logic other_read_request;
  logic compress_request;

  assign other_read_request = flat_parent_read_request || flat_label_read_request || slot_read_request || accept_read_request;
  assign compress_request   = compress_valid[0] && !flat_active;

  always_comb begin
    grant_sweep        = 1'b0;
    grant_lookup_write = 1'b0;
    grant_flat_write   = 1'b0;
    grant_link         = 1'b0;
    grant_compress     = 1'b0;
    grant_lookup_read  = 1'b0;
    grant_parent_read  = 1'b0;
    grant_label_read   = 1'b0;
    grant_merge_read   = 1'b0;
    if (sweep_busy) begin
      grant_sweep = 1'b1;
    end else if (lookup_write_request) begin
      grant_lookup_write = 1'b1;
    end else if (flat_write_request) begin
      grant_flat_write = 1'b1;
    end else if (link_request) begin
      grant_link = 1'b1;
    end else if (lookup_read_request && (lookup_turn || !other_read_request)) begin
      grant_lookup_read = 1'b1;
    end else if (flat_parent_read_request) begin
      grant_parent_read = 1'b1;
    end else if (flat_label_read_request) begin
      grant_label_read = 1'b1;
    end else if (slot_read_request || accept_read_request) begin
      grant_merge_read = 1'b1;
    end else if (compress_request) begin
      grant_compress = 1'b1;
    end
  end

  assign link_fire = grant_link;

  // SRAM port
  always_comb begin
    mem_en    = 1'b1;
    mem_we    = 1'b1;
    mem_addr  = 10'd0;
    mem_wdata = 16'd0;
    if (grant_sweep) begin
      mem_addr  = sweep_addr;
      mem_wdata = {sweep_addr, 6'd0};
    end else if (grant_lookup_write) begin
      mem_addr  = lookup_addr;
      mem_wdata = {lookup_addr, 6'd0};
    end else if (grant_flat_write) begin
      mem_addr  = flat_head_label;
      mem_wdata = {flat_head_parent, flat_defect};
    end else if (grant_link) begin
      mem_addr  = link_max;
      mem_wdata = {link_min, 6'd0};
    end else if (grant_compress) begin
      mem_addr  = compress_label[0];
      mem_wdata = {compress_root[0], 6'd0};
    end else if (grant_lookup_read) begin
      mem_we   = 1'b0;
      mem_addr = lookup_read_addr;
    end else if (grant_parent_read) begin
      mem_we   = 1'b0;
      mem_addr = flat_head_parent;
    end else if (grant_label_read) begin
      mem_we   = 1'b0;
      mem_addr = {walk_tile, walk_label};
    end else if (grant_merge_read) begin
      mem_we   = 1'b0;
      mem_addr = slot_read_request ? side_value[slot_read_side] : accept_read_addr;
    end else begin
      mem_en = 1'b0;
      mem_we = 1'b0;
    end
  end

  // Sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_addr <= 10'd0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 10'd1;
      if (sweep_addr == 10'd1023) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  assign init_done = !sweep_busy;

  // Read tags
  logic       tag0_valid;
  logic [1:0] tag0_kind;
  logic [1:0] tag0_side;

  always_comb begin
    tag0_valid = grant_lookup_read || grant_parent_read || grant_label_read || grant_merge_read;
    tag0_kind  = TAG_MERGE;
    tag0_side  = slot_read_request ? slot_read_side : {new_slot, accept_read_side};
    if (grant_lookup_read) begin
      tag0_kind = TAG_LOOKUP;
    end else if (grant_parent_read) begin
      tag0_kind = TAG_FLAT_PARENT;
    end else if (grant_label_read) begin
      tag0_kind = TAG_FLAT_LABEL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_kind  <= 2'd0;
      tag1_side  <= 2'd0;
      tag1_label <= 10'd0;
      tag2_valid <= 1'b0;
      tag2_kind  <= 2'd0;
      tag2_side  <= 2'd0;
      tag2_label <= 10'd0;
      read_data  <= 16'd0;
    end else begin
      tag1_valid <= tag0_valid;
      tag1_kind  <= tag0_kind;
      tag1_side  <= tag0_side;
      tag1_label <= mem_addr;
      tag2_valid <= tag1_valid;
      tag2_kind  <= tag1_kind;
      tag2_side  <= tag1_side;
      tag2_label <= tag1_label;
      // DOUT settles 7.1 ns after the edge at the slow corner, so it goes straight into a register
      if (tag1_valid) begin
        read_data <= mem_rdata;
      end
    end
  end

  // Merge slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy   <= 2'b00;
      side_known  <= 4'd0;
      side_need   <= 4'd0;
      side_walked <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        side_value[i]  <= 10'd0;
        side_origin[i] <= 10'd0;
      end
    end else begin
      // coherence with the link written this cycle
      for (int i = 0; i < 4; i++) begin
        if (side_known[i]) begin
          side_value[i] <= follow_link(side_value[i], link_fire, link_a, link_b, link_min);
        end
      end

      // retire
      for (int s = 0; s < 2; s++) begin
        if (slot_ready[s] && (slot_equal[s] || (link_fire && link_slot == s[0]))) begin
          slot_busy[s]       <= 1'b0;
          side_known[2*s]    <= 1'b0;
          side_known[2*s+1]  <= 1'b0;
        end
      end

      // accept
      if (accept_merge) begin
        slot_busy[new_slot]                  <= 1'b1;
        side_known[{new_slot, 1'b0}]         <= probe_hit_a;
        side_known[{new_slot, 1'b1}]         <= probe_hit_b;
        side_value[{new_slot, 1'b0}]         <= probe_hit_a ? accept_root_a : req_a;
        side_value[{new_slot, 1'b1}]         <= probe_hit_b ? accept_root_b : req_b;
        side_origin[{new_slot, 1'b0}]        <= req_a;
        side_origin[{new_slot, 1'b1}]        <= req_b;
        side_walked[{new_slot, 1'b0}]        <= 1'b0;
        side_walked[{new_slot, 1'b1}]        <= 1'b0;
        side_need[{new_slot, 1'b0}]          <= !probe_hit_a;
        side_need[{new_slot, 1'b1}]          <= !probe_hit_b;
        if (grant_merge_read && !slot_read_request) begin
          side_need[{new_slot, accept_read_side}] <= 1'b0;
        end
      end

      // read issued
      if (grant_merge_read && slot_read_request) begin
        side_need[slot_read_side] <= 1'b0;
      end

      // read resolved
      if (resolve) begin
        if (resolve_known) begin
          side_known[resolve_side] <= 1'b1;
          side_value[resolve_side] <= resolve_root;
        end else begin
          side_need[resolve_side]   <= 1'b1;
          side_walked[resolve_side] <= 1'b1;
          side_value[resolve_side]  <= read_parent;
        end
      end
    end
  end

  // Root cache and link log
  logic cache_present;

  always_comb begin
    cache_present = 1'b0;
    for (int i = 0; i < CACHE_SIZE; i++) begin
      if (cache_valid[i] && cache_label[i] == link_min) begin
        cache_present = 1'b1;
      end
    end
  end

  // Replace the first entry not used since the last insertion, so that busy roots stay
  always_comb begin
    cache_hits = '0;
    if (accept_merge) begin
      cache_hits = cache_hits | probe_match_a[CACHE_SIZE-1:0] | probe_match_b[CACHE_SIZE-1:0];
    end
    if (resolve) begin
      cache_hits = cache_hits | parent_match[CACHE_SIZE-1:0];
    end
    cache_victim = cache_pointer;
    for (int i = CACHE_SIZE - 1; i >= 0; i--) begin
      if (!cache_used[3'(cache_pointer + 3'(i))]) begin
        cache_victim = cache_pointer + 3'(i);
      end
    end
  end

  // In flatten the cache holds the defect indices of recent roots and the log those of the last two labels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid   <= '0;
      cache_pointer <= 3'd0;
      cache_used    <= '0;
      log_valid     <= '0;
      for (int i = 0; i < CACHE_SIZE; i++) begin
        cache_label[i] <= 10'd0;
        cache_root[i]  <= 10'd0;
      end
      for (int i = 0; i < LOG_SIZE; i++) begin
        log_label[i] <= 10'd0;
        log_root[i]  <= 10'd0;
      end
    end else if (flat_start || flat_finish) begin
      cache_valid <= '0;
      log_valid   <= '0;
    end else if (link_fire) begin
      for (int i = 0; i < CACHE_SIZE; i++) begin
        cache_root[i] <= follow_link(cache_root[i], 1'b1, link_a, link_b, link_min);
      end
      for (int i = 0; i < LOG_SIZE - 1; i++) begin
        log_valid[i+1] <= log_valid[i];
        log_label[i+1] <= log_label[i];
        log_root[i+1]  <= follow_link(log_root[i], 1'b1, link_a, link_b, link_min);
      end
      log_valid[0] <= 1'b1;
      log_label[0] <= link_max;
      log_root[0]  <= link_min;
      if (!cache_present) begin
        cache_valid[cache_victim] <= 1'b1;
        cache_label[cache_victim] <= link_min;
        cache_root[cache_victim]  <= link_min;
        cache_pointer             <= cache_victim + 3'd1;
        cache_used                <= '0;
      end else begin
        cache_used <= cache_used | cache_hits;
      end
    end else if (grant_flat_write) begin
      for (int i = 0; i < LOG_SIZE - 1; i++) begin
        log_valid[i+1] <= log_valid[i];
        log_label[i+1] <= log_label[i];
        log_root[i+1]  <= log_root[i];
      end
      log_valid[0] <= 1'b1;
      log_label[0] <= flat_head_label;
      log_root[0]  <= {4'd0, flat_defect};
      if (flat_head_root) begin
        cache_valid[cache_pointer] <= 1'b1;
        cache_label[cache_pointer] <= flat_head_label;
        cache_root[cache_pointer]  <= {4'd0, flat_defect};
        cache_pointer              <= cache_pointer + 3'd1;
      end
    end else begin
      cache_used <= cache_used | cache_hits;
    end
  end

  // Path compression queue, dropped when flatten starts
  logic       compress_push;
  logic [9:0] compress_push_label;

  assign compress_push       = resolve && resolve_known && resolve_compress;
  assign compress_push_label = side_origin[resolve_side];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compress_valid <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        compress_label[i] <= 10'd0;
        compress_root[i]  <= 10'd0;
      end
    end else if (flat_start) begin
      compress_valid <= 2'b00;
    end else begin
      if (grant_compress) begin
        compress_valid[0] <= compress_valid[1];
        compress_label[0] <= compress_label[1];
        compress_root[0]  <= compress_root[1];
        compress_valid[1] <= 1'b0;
        if (compress_push) begin
          if (compress_valid[1]) begin
            compress_valid[1] <= 1'b1;
            compress_label[1] <= compress_push_label;
            compress_root[1]  <= resolve_root;
          end else begin
            compress_valid[0] <= 1'b1;
            compress_label[0] <= compress_push_label;
            compress_root[0]  <= resolve_root;
          end
        end
      end else if (compress_push) begin
        if (!compress_valid[0]) begin
          compress_valid[0] <= 1'b1;
          compress_label[0] <= compress_push_label;
          compress_root[0]  <= resolve_root;
        end else if (!compress_valid[1]) begin
          compress_valid[1] <= 1'b1;
          compress_label[1] <= compress_push_label;
          compress_root[1]  <= resolve_root;
        end
      end
    end
  end

  // Lookup sequencing and fairness
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_state   <= LOOKUP_IDLE;
      lookup_addr    <= 10'd0;
      lookup_turn    <= 1'b0;
      lk_resp_valid  <= 1'b0;
      lk_resp_defect <= 6'd0;
    end else begin
      if (lookup_accept) begin
        lookup_addr  <= lk_index;
        lookup_state <= grant_lookup_read ? LOOKUP_NEED_WRITE : LOOKUP_NEED_READ;
      end else if (grant_lookup_read) begin
        lookup_state <= LOOKUP_NEED_WRITE;
      end else if (grant_lookup_write) begin
        lookup_state <= LOOKUP_IDLE;
      end

      if (grant_lookup_read) begin
        lookup_turn <= 1'b0;
      end else if (lookup_read_request && tag0_valid) begin
        lookup_turn <= 1'b1;
      end

      lk_resp_valid  <= tag2_valid && tag2_kind == TAG_LOOKUP;
      lk_resp_defect <= read_defect;
    end
  end

  // End markers and flatten
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen      <= 5'd0;
      cluster_seen  <= 1'b0;
      flat_active   <= 1'b0;
      walk_setup    <= 1'b0;
      walk_valid    <= 1'b0;
      walk_done     <= 1'b0;
      walk_tile     <= 2'd0;
      walk_phase    <= 1'b0;
      walk_label    <= 8'd0;
      walk_last     <= 8'd0;
      flat_used     <= 3'd0;
      parent_state  <= PARENT_NONE;
      parent_defect <= 6'd0;
      root_count    <= 7'd0;
      root_overflow <= 1'b0;
      flat_done     <= 1'b0;
      flat_roots    <= 7'd0;
      flat_overflow <= 1'b0;
      flat_cluster  <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        tile_first[t] <= 8'd0;
        tile_count[t] <= 8'd0;
      end
    end else begin
      flat_done <= 1'b0;

      // end markers
      if (accept_end) begin
        end_seen[req_port] <= 1'b1;
        if (req_port != 3'd4) begin
          tile_first[req_port[1:0]] <= req_a[7:0];
          tile_count[req_port[1:0]] <= req_b[7:0];
          if (req_cluster) begin
            cluster_seen <= 1'b1;
          end
        end
      end

      // start
      if (flat_start) begin
        flat_active   <= 1'b1;
        walk_setup    <= 1'b1;
        walk_valid    <= 1'b0;
        walk_done     <= 1'b0;
        walk_tile     <= 2'd0;
        walk_phase    <= 1'b0;
        root_count    <= 7'd0;
        root_overflow <= 1'b0;
      end

      // next run of labels
      if (walk_setup) begin
        if (!walk_empty) begin
          walk_setup <= 1'b0;
          walk_valid <= 1'b1;
          walk_label <= walk_start;
          walk_last  <= walk_end;
        end else if (walk_advance_done) begin
          walk_setup <= 1'b0;
          walk_done  <= 1'b1;
        end else begin
          walk_tile  <= walk_tile + {1'b0, walk_phase};
          walk_phase <= !walk_phase;
        end
      end

      // label reads
      if (grant_label_read) begin
        if (walk_label == walk_last) begin
          walk_valid <= 1'b0;
          if (walk_advance_done) begin
            walk_done <= 1'b1;
          end else begin
            walk_setup <= 1'b1;
            walk_tile  <= walk_tile + {1'b0, walk_phase};
            walk_phase <= !walk_phase;
          end
        end else begin
          walk_label <= walk_label + 8'd1;
        end
      end

      if (grant_label_read && !flat_pop) begin
        flat_used <= flat_used + 3'd1;
      end else if (flat_pop && !grant_label_read) begin
        flat_used <= flat_used - 3'd1;
      end

      // parent of a label that missed the cache
      if (grant_parent_read) begin
        parent_state <= PARENT_PENDING;
      end else if (tag2_valid && tag2_kind == TAG_FLAT_PARENT) begin
        parent_state  <= PARENT_READY;
        parent_defect <= read_defect;
      end else if (flat_pop) begin
        parent_state <= PARENT_NONE;
      end

      // defect index
      if (flat_pop && flat_head_root) begin
        if (root_count == 7'd64) begin
          root_overflow <= 1'b1;
        end else begin
          root_count <= root_count + 7'd1;
        end
      end

      // result
      if (flat_finish) begin
        flat_active   <= 1'b0;
        walk_done     <= 1'b0;
        end_seen      <= 5'd0;
        cluster_seen  <= 1'b0;
        flat_done     <= 1'b1;
        flat_roots    <= cluster_seen ? 7'd1 : root_count;
        flat_overflow <= root_overflow;
        flat_cluster  <= cluster_seen;
      end
    end
  end

  assign flat_pop = grant_flat_write;

endmodule
