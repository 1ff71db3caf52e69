// Block labeler of the tile labeler.
// Blocks of 2x2 pixels are scanned in raster order, one every two cycles. A block is joined
// to its neighbours when it is loaded (pixel line buffer), then its label is decided over the
// two cycles of a step: in the first the joined labels are sorted into min, mid and max, in
// the second the block takes min (or a new label), sends its merge pairs and every line-buffer
// entry holding mid or max is rewritten to min. Both line buffers are rings that rotate by one
// entry a block, so the labels above, above-right and left sit at fixed positions.
module tl_label (
  input  logic        clk,
  input  logic        rst_n,

  // tile sequencing
  input  logic        start,
  input  logic        start_bank,
  output logic        reads_done,
  output logic        tile_end,
  output logic [7:0]  tile_first,
  output logic [7:0]  tile_count,
  output logic        tile_bank,
  output logic        alloc_wait,
  output logic        phase,

  // pixel reads
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  output logic        thr_load,

  // block source
  input  logic        head_valid,
  output logic        pop,
  output logic [4:0]  sel_row,
  output logic [4:0]  sel_col,
  input  logic [3:0]  blk_fg,
  input  logic [2:0]  blk_area,
  input  logic [7:0]  blk_sum_x,
  input  logic [7:0]  blk_sum_y,
  input  logic [9:0]  blk_sum_mag,
  input  logic [7:0]  blk_peak,

  // stall sources
  input  logic        eq_room_next,
  input  logic        edge_room_next,
  input  logic        flush_wait,
  input  logic        release_valid,
  input  logic [7:0]  release_count,

  // merge and end pushes
  output logic [1:0]  eqp_valid,
  output logic        eqp_end,
  output logic        eqp_cluster,
  output logic [7:0]  eqp_a0,
  output logic [7:0]  eqp_b0,
  output logic [7:0]  eqp_a1,
  output logic [7:0]  eqp_b1,

  // edge pushes
  output logic [1:0]  edp_valid,
  output logic [1:0]  edp_side0,
  output logic [4:0]  edp_index0,
  output logic [1:0]  edp_pix0,
  output logic [1:0]  edp_side1,
  output logic [4:0]  edp_index1,
  output logic [1:0]  edp_pix1,
  output logic        edp_last,
  output logic [7:0]  edp_label,

  // feature update request
  output logic        rq_valid,
  output logic        rq_new,
  output logic [7:0]  rq_label,
  output logic [3:0]  rq_fg,
  output logic [4:0]  rq_row,
  output logic [4:0]  rq_col,
  output logic [2:0]  rq_area,
  output logic [7:0]  rq_sum_x,
  output logic [7:0]  rq_sum_y,
  output logic [9:0]  rq_sum_mag,
  output logic [7:0]  rq_peak
);

  // step phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // tile start
  logic active;
  logic start_d1;
  logic reading;
  logic rd_second;
  logic [7:0] group;
  logic [1:0] credit;
  logic issue_top;
  logic issue_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_d1 <= 1'b0;
      thr_load <= 1'b0;
    end else begin
      start_d1 <= start;
      thr_load <= start_d1;
    end
  end

  // pixel reads, two words a group and at most two groups ahead
  assign issue_top = reading && !rd_second && (credit < 2'd2);
  assign issue_bottom = reading && rd_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      rd_second <= 1'b0;
      group <= 8'd0;
      credit <= 2'd0;
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
      reads_done <= 1'b0;
    end else begin
      rd_en <= issue_top || issue_bottom;
      rd_addr <= {group[7:3], rd_second, group[2:0]};
      reads_done <= 1'b0;
      credit <= credit + {1'b0, issue_top} - {1'b0, pop};
      if (thr_load) begin
        reading <= 1'b1;
        group <= 8'd0;
        rd_second <= 1'b0;
      end else if (issue_bottom) begin
        rd_second <= 1'b0;
        group <= group + 8'd1;
        if (group == 8'd255) begin
          reading <= 1'b0;
          reads_done <= 1'b1;
        end
      end else if (issue_top) begin
        rd_second <= 1'b1;
      end
    end
  end

  // block load position
  logic       loading;
  logic       load;
  logic [4:0] load_row;
  logic [4:0] load_col;

  assign sel_row = load_row;
  assign sel_col = load_col;

  // pixel line buffer ring, entry 0 is the pair above the loaded block
  logic [1:0] pixel_ring [32];
  logic       ul_pixel;
  logic       left_b;
  logic       left_d;
  logic       has_up;
  logic       has_left;
  logic       has_right;
  logic [3:0] join_now;

  assign has_up = (load_row != 5'd0);
  assign has_left = (load_col != 5'd0);
  assign has_right = (load_col != 5'd31);

  // join order: ul, u, ur, l
  assign join_now[0] = has_up && has_left && blk_fg[0] && ul_pixel;
  assign join_now[1] = has_up && (blk_fg[0] || blk_fg[1]) && (pixel_ring[0][0] || pixel_ring[0][1]);
  assign join_now[2] = has_up && has_right && blk_fg[1] && pixel_ring[1][0];
  assign join_now[3] = has_left && (blk_fg[0] || blk_fg[2]) && (left_b || left_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        pixel_ring[i] <= 2'b00;
      end
      ul_pixel <= 1'b0;
      left_b <= 1'b0;
      left_d <= 1'b0;
    end else if (load) begin
      for (int i = 0; i < 31; i++) begin
        pixel_ring[i] <= pixel_ring[i+1];
      end
      pixel_ring[31] <= {blk_fg[3], blk_fg[2]};
      ul_pixel <= pixel_ring[0][1];
      left_b <= blk_fg[1];
      left_d <= blk_fg[3];
    end
  end

  // block under decision
  logic       s1_valid;
  logic [3:0] s1_fg;
  logic [3:0] s1_join;
  logic [4:0] s1_row;
  logic [4:0] s1_col;
  logic [2:0] s1_area;
  logic [7:0] s1_sum_x;
  logic [7:0] s1_sum_y;
  logic [9:0] s1_sum_mag;
  logic [7:0] s1_peak;
  logic       s1_any;
  logic       commit;

  assign s1_any = (s1_fg != 4'd0);
  assign load = phase && loading && head_valid && (!s1_valid || commit);
  assign pop = load && (load_col[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fg <= 4'd0;
      s1_join <= 4'd0;
      s1_row <= 5'd0;
      s1_col <= 5'd0;
      s1_area <= 3'd0;
      s1_sum_x <= 8'd0;
      s1_sum_y <= 8'd0;
      s1_sum_mag <= 10'd0;
      s1_peak <= 8'd0;
    end else if (load) begin
      s1_valid <= 1'b1;
      s1_fg <= blk_fg;
      s1_join <= join_now;
      s1_row <= load_row;
      s1_col <= load_col;
      s1_area <= blk_area;
      s1_sum_x <= blk_sum_x;
      s1_sum_y <= blk_sum_y;
      s1_sum_mag <= blk_sum_mag;
      s1_peak <= blk_peak;
    end else if (commit) begin
      s1_valid <= 1'b0;
    end
  end

  // label line buffer ring, entry 0 above, entry 1 above-right, entry 31 left
  logic [7:0] ring [32];
  logic [7:0] ul_label;

  // first cycle: sort joined labels
  logic [7:0] cand [4];
  logic [8:0] key  [4];
  logic [3:0] rep;
  logic [3:0] is_min;
  logic [3:0] is_mid;
  logic [3:0] is_max;
  logic [7:0] min_now;
  logic [7:0] mid_now;
  logic [7:0] max_now;

  assign cand[0] = s1_join[0] ? ul_label : 8'd0;
  assign cand[1] = s1_join[1] ? ring[0] : 8'd0;
  assign cand[2] = s1_join[2] ? ring[1] : 8'd0;
  assign cand[3] = s1_join[3] ? ring[31] : 8'd0;

  // label 0 is no candidate, so it sorts last
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      key[i] = {cand[i] == 8'd0, cand[i]};
      rep[i] = (cand[i] != 8'd0);
      for (int j = 0; j < 4; j++) begin
        if (j < i && cand[j] == cand[i]) begin
          rep[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic [1:0] below;
      below = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (rep[j] && key[j] < key[i]) begin
          below = below + 2'd1;
        end
      end
      is_min[i] = rep[i] && (below == 2'd0);
      is_mid[i] = rep[i] && (below == 2'd1);
      is_max[i] = rep[i] && (below == 2'd2);
    end
  end

  always_comb begin
    min_now = 8'd0;
    mid_now = 8'd0;
    max_now = 8'd0;
    for (int i = 0; i < 4; i++) begin
      min_now = min_now | (is_min[i] ? cand[i] : 8'd0);
      mid_now = mid_now | (is_mid[i] ? cand[i] : 8'd0);
      max_now = max_now | (is_max[i] ? cand[i] : 8'd0);
    end
  end

  logic [7:0] sort_min;
  logic [7:0] sort_mid;
  logic [7:0] sort_max;
  logic       sort_any;
  logic       sort_mid_valid;
  logic       sort_max_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_min <= 8'd0;
      sort_mid <= 8'd0;
      sort_max <= 8'd0;
      sort_any <= 1'b0;
      sort_mid_valid <= 1'b0;
      sort_max_valid <= 1'b0;
    end else if (!phase) begin
      sort_min <= min_now;
      sort_mid <= mid_now;
      sort_max <= max_now;
      sort_any <= (is_min != 4'd0);
      sort_mid_valid <= (is_mid != 4'd0);
      sort_max_valid <= (is_max != 4'd0);
    end
  end

  // allocator state
  logic [7:0] next_label;
  logic [7:0] last_label;
  logic [7:0] outstanding;
  logic [7:0] released;
  logic       tile_cluster;

  // Every stall source is known in the first cycle, so the step's commit comes from a
  // register and only fans out in the second cycle.
  logic       commit_q;
  logic       ending;
  logic       end_q;
  logic       need_new_now;
  logic       alloc_block_now;

  assign released = release_valid ? release_count : 8'd0;
  assign need_new_now = s1_any && (is_min == 4'd0);
  assign alloc_block_now = need_new_now && (tile_count != 8'd255) && (outstanding - released == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      end_q <= 1'b0;
      alloc_wait <= 1'b0;
    end else begin
      commit_q <= !phase && s1_valid && eq_room_next && edge_room_next && !flush_wait && !alloc_block_now;
      end_q <= !phase && ending && eq_room_next;
      if (!phase) begin
        alloc_wait <= s1_valid && alloc_block_now;
      end
    end
  end

  // second cycle: decide and commit
  logic       need_new;
  logic       cluster_take;
  logic       allocate;
  logic [7:0] block_label;

  assign need_new = s1_any && !sort_any;
  assign cluster_take = need_new && (tile_count == 8'd255);
  assign allocate = need_new && !cluster_take;
  assign commit = commit_q;

  always_comb begin
    if (!s1_any) begin
      block_label = 8'd0;
    end else if (sort_any) begin
      block_label = sort_min;
    end else if (cluster_take) begin
      block_label = last_label;
    end else begin
      block_label = next_label;
    end
  end

  // rewrite of the larger labels
  logic [7:0] rewritten [32];
  logic [7:0] ul_rewritten;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if ((sort_mid_valid && ring[i] == sort_mid) || (sort_max_valid && ring[i] == sort_max)) begin
        rewritten[i] = sort_min;
      end else begin
        rewritten[i] = ring[i];
      end
    end
  end

  assign ul_rewritten = rewritten[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        ring[i] <= 8'd0;
      end
      ul_label <= 8'd0;
    end else if (commit) begin
      for (int i = 0; i < 31; i++) begin
        ring[i] <= rewritten[i+1];
      end
      ring[31] <= block_label;
      ul_label <= ul_rewritten;
    end
  end

  // tile control, allocation and load position
  logic last_block;
  logic end_push;

  assign last_block = (s1_row == 5'd31) && (s1_col == 5'd31);
  assign end_push = end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tile_bank <= 1'b0;
      loading <= 1'b0;
      load_row <= 5'd0;
      load_col <= 5'd0;
      ending <= 1'b0;
      tile_end <= 1'b0;
      tile_first <= 8'd1;
      tile_count <= 8'd0;
      tile_cluster <= 1'b0;
      next_label <= 8'd1;
      last_label <= 8'd1;
      alloc_wait <= 1'b0;
    end else begin
      tile_end <= 1'b0;

      if (start && !active) begin
        active <= 1'b1;
        tile_bank <= start_bank;
        loading <= 1'b1;
        load_row <= 5'd0;
        load_col <= 5'd0;
        tile_first <= next_label;
        tile_count <= 8'd0;
        tile_cluster <= 1'b0;
      end

      if (load) begin
        load_col <= load_col + 5'd1;
        if (load_col == 5'd31) begin
          load_row <= load_row + 5'd1;
          if (load_row == 5'd31) begin
            loading <= 1'b0;
          end
        end
      end

      if (commit && allocate) begin
        next_label <= (next_label == 8'd255) ? 8'd1 : next_label + 8'd1;
        last_label <= next_label;
        tile_count <= tile_count + 8'd1;
      end

      if (commit && cluster_take) begin
        tile_cluster <= 1'b1;
      end

      if (commit && last_block) begin
        ending <= 1'b1;
      end

      if (end_push) begin
        ending <= 1'b0;
        active <= 1'b0;
        tile_end <= 1'b1;
      end
    end
  end

  // labels not yet released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + {7'd0, commit && allocate} - released;
    end
  end

  // merge and end pushes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eqp_valid <= 2'b00;
      eqp_end <= 1'b0;
      eqp_cluster <= 1'b0;
      eqp_a0 <= 8'd0;
      eqp_b0 <= 8'd0;
      eqp_a1 <= 8'd0;
      eqp_b1 <= 8'd0;
    end else if (end_push) begin
      eqp_valid <= 2'b01;
      eqp_end <= 1'b1;
      eqp_cluster <= tile_cluster;
      eqp_a0 <= tile_first;
      eqp_b0 <= tile_count;
    end else if (commit) begin
      eqp_valid <= {sort_max_valid, sort_mid_valid};
      eqp_end <= 1'b0;
      eqp_cluster <= 1'b0;
      eqp_a0 <= sort_min;
      eqp_b0 <= sort_mid;
      eqp_a1 <= sort_min;
      eqp_b1 <= sort_max;
    end else begin
      eqp_valid <= 2'b00;
    end
  end

  // edge entries in the order north, south, west, east
  logic on_north;
  logic on_south;
  logic on_west;
  logic on_east;
  logic [1:0] pix_north;
  logic [1:0] pix_south;
  logic [1:0] pix_west;
  logic [1:0] pix_east;

  assign on_north = (s1_row == 5'd0);
  assign on_south = (s1_row == 5'd31);
  assign on_west = (s1_col == 5'd0);
  assign on_east = (s1_col == 5'd31);
  assign pix_north = {s1_fg[1], s1_fg[0]};
  assign pix_south = {s1_fg[3], s1_fg[2]};
  assign pix_west = {s1_fg[2], s1_fg[0]};
  assign pix_east = {s1_fg[3], s1_fg[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edp_valid <= 2'b00;
      edp_side0 <= 2'd0;
      edp_index0 <= 5'd0;
      edp_pix0 <= 2'b00;
      edp_side1 <= 2'd0;
      edp_index1 <= 5'd0;
      edp_pix1 <= 2'b00;
      edp_last <= 1'b0;
      edp_label <= 8'd0;
    end else if (commit) begin
      edp_valid[0] <= on_north || on_south || on_west || on_east;
      edp_valid[1] <= (on_north || on_south) && (on_west || on_east);
      edp_last <= last_block;
      edp_label <= block_label;
      if (on_north) begin
        edp_side0 <= 2'd0;
        edp_index0 <= s1_col;
        edp_pix0 <= pix_north;
      end else if (on_south) begin
        edp_side0 <= 2'd1;
        edp_index0 <= s1_col;
        edp_pix0 <= pix_south;
      end else if (on_west) begin
        edp_side0 <= 2'd2;
        edp_index0 <= s1_row;
        edp_pix0 <= pix_west;
      end else begin
        edp_side0 <= 2'd3;
        edp_index0 <= s1_row;
        edp_pix0 <= pix_east;
      end
      if (on_west) begin
        edp_side1 <= 2'd2;
        edp_pix1 <= pix_west;
      end else begin
        edp_side1 <= 2'd3;
        edp_pix1 <= pix_east;
      end
      edp_index1 <= s1_row;
    end else begin
      edp_valid <= 2'b00;
    end
  end

  // feature update request, held for one step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_new <= 1'b0;
      rq_label <= 8'd0;
      rq_fg <= 4'd0;
      rq_row <= 5'd0;
      rq_col <= 5'd0;
      rq_area <= 3'd0;
      rq_sum_x <= 8'd0;
      rq_sum_y <= 8'd0;
      rq_sum_mag <= 10'd0;
      rq_peak <= 8'd0;
    end else if (phase) begin
      rq_valid <= commit && s1_any;
      rq_new <= allocate;
      rq_label <= block_label;
      rq_fg <= s1_fg;
      rq_row <= s1_row;
      rq_col <= s1_col;
      rq_area <= s1_area;
      rq_sum_x <= s1_sum_x;
      rq_sum_y <= s1_sum_y;
      rq_sum_mag <= s1_sum_mag;
      rq_peak <= s1_peak;
    end
  end

endmodule
