// Unit testbench of rx_seam: pairs across the seams and the centre against the touching border pixels
`timescale 1ns / 1ps

module rx_seam_tb;

  localparam int Patches = 24;

  localparam int SideNorth = 0;
  localparam int SideSouth = 1;
  localparam int SideWest = 2;
  localparam int SideEast = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 10.0;

  logic [3:0]  edge_valid = '0;
  logic [3:0]  edge_ready;
  logic [3:0]  edge_bank = '0;
  logic [3:0]  edge_last = '0;
  logic [7:0]  edge_side = '0;
  logic [19:0] edge_index = '0;
  logic [31:0] edge_label = '0;
  logic [7:0]  edge_pix = '0;
  logic        sm_valid;
  logic        sm_ready = 1'b1;
  logic        sm_end;
  logic        sm_bank;
  logic [9:0]  sm_a;
  logic [9:0]  sm_b;

  rx_seam dut (
    .clk        (clk),
    .rst_n      (rst_n),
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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  string  test_name;
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  bit     stalls = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= 6) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Border blocks of every tile and patch: label and the two border pixels per side
  logic [7:0] border_label [Patches][4][4][32];
  logic [1:0] border_pix [Patches][4][4][32];
  int         tile_start [Patches][4];

  // A tile's 128 entries in block raster order, north, south, west, east within a block
  int entry_side [128];
  int entry_index [128];

  function automatic void build_order();
    int n;
    n = 0;
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 32; c++) begin
        if (r == 0) begin
          entry_side[n] = SideNorth;
          entry_index[n] = c;
          n++;
        end
        if (r == 31) begin
          entry_side[n] = SideSouth;
          entry_index[n] = c;
          n++;
        end
        if (c == 0) begin
          entry_side[n] = SideWest;
          entry_index[n] = r;
          n++;
        end
        if (c == 31) begin
          entry_side[n] = SideEast;
          entry_index[n] = r;
          n++;
        end
      end
    end
  endfunction

  // Corner blocks carry one nonzero label on both of their sides
  function automatic void draw_patch(input int p);
    for (int t = 0; t < 4; t++) begin
      for (int side = 0; side < 4; side++) begin
        for (int i = 0; i < 32; i++) begin
          border_pix[p][t][side][i] = 2'($urandom_range(3));
          if ($urandom_range(3) == 0)
            border_pix[p][t][side][i] = 2'b00;
          border_label[p][t][side][i] = (border_pix[p][t][side][i] == 2'b00) ? 8'd0 : 8'($urandom_range(12, 1));
        end
      end
      if (border_label[p][t][SideWest][0] == 8'd0)
        border_label[p][t][SideWest][0] = 8'd13;
      if (border_label[p][t][SideEast][0] == 8'd0)
        border_label[p][t][SideEast][0] = 8'd14;
      if (border_label[p][t][SideWest][31] == 8'd0)
        border_label[p][t][SideWest][31] = 8'd15;
      if (border_label[p][t][SideEast][31] == 8'd0)
        border_label[p][t][SideEast][31] = 8'd16;
      border_label[p][t][SideNorth][0] = border_label[p][t][SideWest][0];
      border_label[p][t][SideNorth][31] = border_label[p][t][SideEast][0];
      border_label[p][t][SideSouth][0] = border_label[p][t][SideWest][31];
      border_label[p][t][SideSouth][31] = border_label[p][t][SideEast][31];
    end
  endfunction

  // Expected pairs {a, b} in global indices, a below b, as a set per patch
  bit expected [Patches][bit [19:0]];
  bit received [Patches][bit [19:0]];

  // Two border pixels at positions 2i+k and 2j+l across a seam touch when they are at most one apart
  function automatic void seam_pairs(input int p, input int low_tile, input int low_side, input int high_tile,
                                     input int high_side);
    for (int i = 0; i < 32; i++) begin
      for (int j = i - 1; j <= i + 1; j++) begin
        bit touch;
        if ((j < 0) || (j > 31))
          continue;
        touch = 1'b0;
        for (int k = 0; k < 2; k++)
          for (int l = 0; l < 2; l++)
            if (border_pix[p][low_tile][low_side][i][k] && border_pix[p][high_tile][high_side][j][l] &&
                ((2 * i + k - 2 * j - l) <= 1) && ((2 * j + l - 2 * i - k) <= 1))
              touch = 1'b1;
        if (touch)
          expected[p][{2'(low_tile), border_label[p][low_tile][low_side][i],
                       2'(high_tile), border_label[p][high_tile][high_side][j]}] = 1'b1;
      end
    end
  endfunction

  function automatic void model_patch(input int p);
    seam_pairs(p, 0, SideEast, 1, SideWest);
    seam_pairs(p, 2, SideEast, 3, SideWest);
    seam_pairs(p, 0, SideSouth, 2, SideNorth);
    seam_pairs(p, 1, SideSouth, 3, SideNorth);
    if (border_pix[p][0][SideSouth][31][1] && border_pix[p][3][SideNorth][0][0])
      expected[p][{2'd0, border_label[p][0][SideSouth][31], 2'd3, border_label[p][3][SideNorth][0]}] = 1'b1;
    if (border_pix[p][1][SideSouth][0][0] && border_pix[p][2][SideNorth][31][1])
      expected[p][{2'd1, border_label[p][1][SideSouth][0], 2'd2, border_label[p][2][SideNorth][31]}] = 1'b1;
  endfunction

  // Tile senders
  // Each tile sends one entry every fourth cycle from its own start, so that entries that the start
  // offsets line up reach the seam unit in the same cycle. With stalls the gaps are random and a
  // patch may start before the slowest tile has finished the one before. A beat may be offered in
  // cycle n only if ready was high in cycle n-2.
  int  tile_patch [4] = '{0, 0, 0, 0};
  int  tile_entry [4] = '{0, 0, 0, 0};
  longint next_send [4];
  longint patch_base [Patches];
  bit  ready_before [4];
  bit  sending = 1'b0;
  int  coincidences = 0;

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      bit may_send;
      int p;
      int n;
      may_send = ready_before[t];
      ready_before[t] = edge_ready[t];
      edge_valid[t] <= 1'b0;
      edge_label[8*t +: 8] <= 8'($urandom);
      edge_pix[2*t +: 2] <= 2'($urandom);
      p = tile_patch[t];
      if (rst_n && sending && (p < Patches)) begin
        if ((cycle >= next_send[t]) && may_send) begin
          n = tile_entry[t];
          edge_valid[t] <= 1'b1;
          edge_bank[t] <= 1'(p);
          edge_last[t] <= n == 127;
          edge_side[2*t +: 2] <= 2'(entry_side[n]);
          edge_index[5*t +: 5] <= 5'(entry_index[n]);
          edge_label[8*t +: 8] <= border_label[p][t][entry_side[n]][entry_index[n]];
          edge_pix[2*t +: 2] <= border_pix[p][t][entry_side[n]][entry_index[n]];
          next_send[t] = cycle + (stalls ? $urandom_range(7, 1) : 4);
          if (n == 127) begin
            tile_entry[t] = 0;
            tile_patch[t]++;
            if ((tile_patch[t] < Patches) && (next_send[t] < patch_base[tile_patch[t]] + tile_start[tile_patch[t]][t]))
              next_send[t] = patch_base[tile_patch[t]] + tile_start[tile_patch[t]][t];
          end else begin
            tile_entry[t] = n + 1;
          end
        end
      end
    end
  end

  // Entries of two tiles entering the seam unit in one cycle, and among them the two sides of a seam
  // at neighbouring indices (a diagonal contact) and the two blocks of a centre diagonal
  int seam_neighbours [3] = '{0, 0, 0};

  function automatic bit side_at(input int t, input int side, input int low, input int high);
    return edge_valid[t] && (edge_side[2*t +: 2] == 2'(side)) && (int'(edge_index[5*t +: 5]) >= low) &&
           (int'(edge_index[5*t +: 5]) <= high);
  endfunction

  function automatic bit neighbours(input int ta, input int sa, input int tb, input int sb);
    int ia;
    int ib;
    ia = int'(edge_index[5*ta +: 5]);
    ib = int'(edge_index[5*tb +: 5]);
    return side_at(ta, sa, 0, 31) && side_at(tb, sb, 0, 31) && ((ia - ib == 1) || (ib - ia == 1));
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(edge_valid) >= 2)
        coincidences++;
      if (neighbours(0, SideEast, 1, SideWest) || neighbours(2, SideEast, 3, SideWest))
        seam_neighbours[0]++;
      if (neighbours(0, SideSouth, 2, SideNorth) || neighbours(1, SideSouth, 3, SideNorth))
        seam_neighbours[1]++;
      if ((side_at(0, SideSouth, 31, 31) && side_at(3, SideNorth, 0, 0)) ||
          (side_at(1, SideSouth, 0, 0) && side_at(2, SideNorth, 31, 31)))
        seam_neighbours[2]++;
    end
  end

  // Merge receiver
  int rx_patch = 0;
  int pairs_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stalls)
        sm_ready <= $urandom_range(2) != 0;
      if (sm_valid && sm_ready) begin
        if (rx_patch >= Patches) begin
          fail("seam output after the last patch");
        end else if (sm_bank != 1'(rx_patch)) begin
          fail($sformatf("patch %0d: sm_bank %b", rx_patch, sm_bank));
        end else if (sm_end) begin
          foreach (expected[rx_patch][pair])
            if (!received[rx_patch].exists(pair))
              fail($sformatf("patch %0d: pair %0d:%0d - %0d:%0d never sent", rx_patch, pair[19:18], pair[17:10],
                             pair[9:8], pair[7:0]));
          rx_patch++;
        end else begin
          if (!expected[rx_patch].exists({sm_a, sm_b}))
            fail($sformatf("patch %0d: pair %0d:%0d - %0d:%0d does not touch", rx_patch, sm_a[9:8], sm_a[7:0],
                           sm_b[9:8], sm_b[7:0]));
          received[rx_patch][{sm_a, sm_b}] = 1'b1;
          pairs_seen++;
        end
      end
    end
  end

  // Start offsets from the patch's base cycle, in entries of four cycles. NE one entry ahead of NW
  // lines up NW east row r with NE west row r+1 and three behind with row r-1 (SE and SW alike). SW
  // 92 to 95 entries behind NW lines up the horizontal seams, and SE 124 to 127 entries behind NW
  // and SW 60 to 63 behind NE the centre diagonals.
  function automatic void plan_starts(input int p);
    int shift;
    shift = (p / 4) % 4;
    for (int t = 0; t < 4; t++)
      tile_start[p][t] = 4 * 40;
    if (stalls) begin
      for (int t = 0; t < 4; t++)
        tile_start[p][t] = $urandom_range(600);
      return;
    end
    case (p % 4)
      0: begin
        tile_start[p][1] += (shift % 2 == 0) ? -4 : 12;
        tile_start[p][3] += (shift % 2 == 0) ? -4 : 12;
      end
      1: begin
        tile_start[p][2] += 4 * (92 + shift);
        tile_start[p][3] += 4 * (92 + shift);
      end
      2: begin
        tile_start[p][3] += 4 * (124 + shift);
        tile_start[p][2] += 4 * (60 + shift);
      end
      default: begin
        tile_start[p][0] += (shift % 2 == 0) ? -4 : 12;
        tile_start[p][2] += (shift % 2 == 0) ? -4 : 12;
      end
    endcase
  endfunction

  initial begin
    longint limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "same_cycle";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test_name)
      "same_cycle": stalls = 1'b0;
      "stalls":     stalls = 1'b1;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    build_order();
    for (int p = 0; p < Patches; p++) begin
      draw_patch(p);
      model_patch(p);
      plan_starts(p);
    end

    limit = 64'(Patches) * 4000 + 10000;
    fork
      begin
        wait (cycle > limit);
        $display("BENCH FAIL %s: watchdog at cycle %0d (patch %0d received)", test_name, cycle, rx_patch);
        $finish;
      end
    join_none

    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    for (int p = 0; p < Patches; p++)
      patch_base[p] = cycle + 64'(p) * (stalls ? 700 : 1200);
    for (int t = 0; t < 4; t++)
      next_send[t] = patch_base[0] + tile_start[0][t];
    sending = 1'b1;
    wait (rx_patch == Patches);
    repeat (20) @(posedge clk);
    if (sm_valid)
      fail("seam output after the last end marker");

    $display("%0d pairs over %0d patches, %0d cycles with entries of two or more tiles at once", pairs_seen, Patches,
             coincidences);
    $display("same-cycle arrivals at neighbouring indices: vertical seams %0d, horizontal seams %0d, centre %0d",
             seam_neighbours[0], seam_neighbours[1], seam_neighbours[2]);
    if (!stalls && ((seam_neighbours[0] < 100) || (seam_neighbours[1] < 50) || (seam_neighbours[2] < 2)))
      fail("too few same-cycle arrivals of neighbouring seam entries");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
