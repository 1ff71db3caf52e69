// The reducer folds the flushed tile records of each patch into per-defect records.
// Once a patch's parent bank has flattened, all four tiles get fl_req and we drain
// them one after the other into a shared FIFO, look up each record's defect index
// and add the record into u_rec_hi:u_rec_lo by a read-modify-write with forwarding.
// The records and the trailer then go out three beats each, in patch order.
module rx_reducer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   flat_done,
  input  logic [13:0]  flat_roots,
  input  logic [1:0]   flat_overflow,
  input  logic [1:0]   flat_cluster,
  output logic         lk_valid,
  input  logic         lk_ready,
  output logic         lk_bank,
  output logic [9:0]   lk_index,
  input  logic         lk_resp_valid,
  input  logic [5:0]   lk_resp_defect,
  output logic [3:0]   fl_req,
  output logic [3:0]   fl_bank,
  output logic [3:0]   fl_release,
  input  logic [3:0]   fl_valid,
  output logic [3:0]   fl_ready,
  input  logic [3:0]   fl_last,
  input  logic [31:0]  fl_label,
  input  logic [511:0] fl_data,
  input  logic         pd_valid,
  output logic         pd_ready,
  input  logic [15:0]  pd_patch,
  input  logic         pd_short,
  input  logic         pd_long,
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [63:0]  ro_data,
  output logic         ro_last,
  output logic         ev_record,
  output logic         ev_cluster,
  output logic         ev_overflow
);

  localparam int FIFO_DEPTH = 8;
  localparam int PD_DEPTH = 4;
  localparam int TILE_BITS = 101;

  // Record fields in patch coordinates, as stored in the record table
  localparam int AREA = 0;
  localparam int MAG  = 15;
  localparam int SUMX = 37;
  localparam int SUMY = 58;
  localparam int XMIN = 79;
  localparam int XMAX = 86;
  localparam int YMIN = 93;
  localparam int YMAX = 100;
  localparam int PEAK = 107;

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    SEND_START,
    SEND,
    TRAILER
  } state_t;

  state_t state;

  // Flatten results per bank
  logic [1:0]  bank_pending;
  logic [13:0] bank_roots;
  logic [1:0]  bank_overflow;
  logic [1:0]  bank_cluster;
  logic        current_bank;
  logic        start;
  logic        finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pending  <= 2'd0;
      bank_roots    <= 14'd0;
      bank_overflow <= 2'd0;
      bank_cluster  <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (flat_done[b]) begin
          bank_pending[b]       <= 1'b1;
          bank_roots[7*b +: 7]  <= flat_roots[7*b +: 7];
          bank_overflow[b]      <= flat_overflow[b];
          bank_cluster[b]       <= flat_cluster[b];
        end else if (start && current_bank == b[0]) begin
          bank_pending[b] <= 1'b0;
        end
      end
    end
  end

  // Patch descriptor queue
  // pd_ready keeps a spare entry because rx_pix_in checks it before a patch
  // starts and pushes the descriptor only when the input is complete.
  logic [17:0] pd_entry [PD_DEPTH];
  logic [2:0]  pd_wr;
  logic [2:0]  pd_rd;
  logic [2:0]  pd_count;
  logic [17:0] pd_head;

  assign pd_count = pd_wr - pd_rd;
  assign pd_head  = pd_entry[pd_rd[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_wr    <= 3'd0;
      pd_rd    <= 3'd0;
      pd_ready <= 1'b0;
      for (int e = 0; e < PD_DEPTH; e++)
        pd_entry[e] <= 18'd0;
    end else begin
      if (pd_valid && pd_count != 3'd4) begin
        pd_entry[pd_wr[1:0]] <= {pd_long, pd_short, pd_patch};
        pd_wr <= pd_wr + 3'd1;
      end
      if (finish)
        pd_rd <= pd_rd + 3'd1;
      pd_ready <= pd_count + {2'd0, pd_valid} <= 3'd2;
    end
  end

  // Patch registers
  logic [6:0]  patch_count;
  logic        patch_cluster;
  logic        patch_overflow;
  logic [1:0]  flush_tile;
  logic        flush_input_done;

  assign start = (state == IDLE) & bank_pending[current_bank] & (pd_count != 3'd0);

  // Flush input registers
  logic [3:0]   in_valid;
  logic [3:0]   in_last;
  logic [31:0]  in_label;
  logic [TILE_BITS-1:0] in_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      in_last  <= 4'd0;
      in_label <= 32'd0;
      for (int t = 0; t < 4; t++)
        in_data[t] <= '0;
    end else begin
      in_valid <= fl_valid;
      for (int t = 0; t < 4; t++) begin
        if (fl_valid[t]) begin
          in_last[t]         <= fl_last[t];
          in_label[8*t +: 8] <= fl_label[8*t +: 8];
          in_data[t]         <= fl_data[128*t +: TILE_BITS];
        end
      end
    end
  end

  // Only the tile being drained has fl_ready, and no other tile can have a beat here
  logic        in_beat;
  logic        in_beat_last;
  logic [7:0]  in_beat_label;
  logic        in_empty_tile;
  logic        fifo_push;

  assign in_beat       = in_valid[flush_tile];
  assign in_beat_last  = in_last[flush_tile];
  assign in_beat_label = in_label[8*flush_tile +: 8];
  assign in_empty_tile = in_beat & in_beat_last & (in_beat_label == 8'd0);
  assign fifo_push     = in_beat & (in_beat_label != 8'd0);

  // Record FIFO
  // An entry holds {last, tile[1:0], label[7:0], record[100:0]}. Entries between rd
  // and resp have their defect index, and those between resp and lookup await it.
  logic [111:0] fifo_entry [FIFO_DEPTH];
  logic [5:0]   fifo_defect [FIFO_DEPTH];
  logic [3:0]   wr_ptr;
  logic [3:0]   lookup_ptr;
  logic [3:0]   resp_ptr;
  logic [3:0]   rd_ptr;
  logic [3:0]   fifo_count;
  logic         lookup_send;
  logic         fold_pop;
  logic [3:0]   fl_ready_q;
  logic [111:0] lookup_entry;
  logic         phase;

  assign fifo_count   = wr_ptr - rd_ptr;
  assign lookup_entry = fifo_entry[lookup_ptr[2:0]];
  assign lookup_send  = (lookup_ptr != wr_ptr) & (~lk_valid | lk_ready);
  assign fold_pop     = (rd_ptr != resp_ptr) & ~phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr     <= 4'd0;
      lookup_ptr <= 4'd0;
      resp_ptr   <= 4'd0;
      rd_ptr     <= 4'd0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        fifo_entry[e]  <= 112'd0;
        fifo_defect[e] <= 6'd0;
      end
    end else begin
      if (fifo_push) begin
        fifo_entry[wr_ptr[2:0]] <= {in_beat_last, flush_tile, in_beat_label, in_data[flush_tile]};
        wr_ptr <= wr_ptr + 4'd1;
      end
      if (lookup_send)
        lookup_ptr <= lookup_ptr + 4'd1;
      if (lk_resp_valid) begin
        fifo_defect[resp_ptr[2:0]] <= lk_resp_defect;
        resp_ptr <= resp_ptr + 4'd1;
      end
      if (fold_pop)
        rd_ptr <= rd_ptr + 4'd1;
    end
  end

  // Lookup sender
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid   <= 1'b0;
      lk_bank    <= 1'b0;
      lk_index   <= 10'd0;
    end else begin
      lk_valid   <= lookup_send | (lk_valid & ~lk_ready);
      if (lookup_send) begin
        lk_bank  <= current_bank;
        lk_index <= lookup_entry[110:101];
      end
    end
  end

  // Tile sequencing and fl_ready
  // The FIFO must hold the beat in the input register and the three that the
  // channel rule lets through after fl_ready falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_tile       <= 2'd0;
      flush_input_done <= 1'b0;
      fl_ready_q       <= 4'd0;
    end else begin
      if (start) begin
        flush_tile       <= 2'd0;
        flush_input_done <= 1'b0;
      end else if (state == FLUSH && in_beat && in_beat_last) begin
        if (flush_tile == 2'd3)
          flush_input_done <= 1'b1;
        else
          flush_tile <= flush_tile + 2'd1;
      end

      fl_ready_q <= 4'd0;
      if (state == FLUSH && !flush_input_done && ({1'b0, fifo_count} + {4'd0, in_beat} <= 5'd4))
        fl_ready_q[flush_tile] <= 1'b1;
    end
  end

  assign fl_ready = fl_ready_q;

  // Fold pipeline
  // Pop at phase 0, read the table in the next cycle, register DOUT in the one
  // after, add, then write. Reads and writes alternate, and an update that reads
  // the record the previous one has not yet written takes its result instead.
  logic         read_valid;
  logic         dout_valid;
  logic         add_valid;
  logic [111:0] pop_entry;
  logic [5:0]   pop_defect;
  logic [5:0]   read_addr;
  logic [1:0]   read_tile;
  logic [TILE_BITS-1:0] read_record;
  logic [127:0] update;
  logic [5:0]   update_addr;
  logic         update_init;
  logic         update_forward;
  logic [127:0] result;
  logic [63:0]  touched;
  logic [127:0] dout_q;
  logic [63:0]  rdata_lo;
  logic [63:0]  rdata_hi;
  logic         ram_en;
  logic         ram_we;
  logic [5:0]   ram_addr;

  assign pop_entry  = fifo_entry[rd_ptr[2:0]];
  assign pop_defect = patch_cluster ? 6'd0 : fifo_defect[rd_ptr[2:0]];

  // Tile record to patch coordinates
  logic [12:0]  tile_area;
  logic [20:0]  offset_x;
  logic [20:0]  offset_y;
  logic [127:0] converted;

  assign tile_area = read_record[12:0];
  assign offset_x  = read_tile[0] ? {2'd0, tile_area, 6'd0} : 21'd0;
  assign offset_y  = read_tile[1] ? {2'd0, tile_area, 6'd0} : 21'd0;

  always_comb begin
    converted = 128'd0;
    converted[AREA +: 15] = {2'd0, tile_area};
    converted[MAG +: 22]  = {2'd0, read_record[92:73]};
    converted[SUMX +: 21] = {3'd0, read_record[30:13]} + offset_x;
    converted[SUMY +: 21] = {3'd0, read_record[48:31]} + offset_y;
    converted[XMIN +: 7]  = {read_tile[0], read_record[54:49]};
    converted[XMAX +: 7]  = {read_tile[0], read_record[60:55]};
    converted[YMIN +: 7]  = {read_tile[1], read_record[66:61]};
    converted[YMAX +: 7]  = {read_tile[1], read_record[72:67]};
    converted[PEAK +: 8]  = read_record[100:93];
  end

  // Record merge
  logic [127:0] base;
  logic [127:0] merged;

  assign base = update_forward ? result : dout_q;

  always_comb begin
    merged = 128'd0;
    merged[AREA +: 15] = base[AREA +: 15] + update[AREA +: 15];
    merged[MAG +: 22]  = base[MAG +: 22] + update[MAG +: 22];
    merged[SUMX +: 21] = base[SUMX +: 21] + update[SUMX +: 21];
    merged[SUMY +: 21] = base[SUMY +: 21] + update[SUMY +: 21];
    merged[XMIN +: 7]  = (update[XMIN +: 7] < base[XMIN +: 7]) ? update[XMIN +: 7] : base[XMIN +: 7];
    merged[XMAX +: 7]  = (update[XMAX +: 7] > base[XMAX +: 7]) ? update[XMAX +: 7] : base[XMAX +: 7];
    merged[YMIN +: 7]  = (update[YMIN +: 7] < base[YMIN +: 7]) ? update[YMIN +: 7] : base[YMIN +: 7];
    merged[YMAX +: 7]  = (update[YMAX +: 7] > base[YMAX +: 7]) ? update[YMAX +: 7] : base[YMAX +: 7];
    merged[PEAK +: 8]  = (update[PEAK +: 8] > base[PEAK +: 8]) ? update[PEAK +: 8] : base[PEAK +: 8];
  end

  // Send sequencing
  logic [6:0]  send_index;
  logic [1:0]  send_beat;
  logic        read_issued;
  logic        read_landed;
  logic        read_ready;
  logic        dout_full;
  logic        dout_load;
  logic        dout_keep;
  logic        out_load;
  logic        beat_done;
  logic        prefetch;
  logic        last_record;
  logic [14:0] total_area;
  logic        fold_idle;

  assign fold_idle   = ~read_valid & ~dout_valid & ~add_valid & ~ram_en & (rd_ptr == wr_ptr);
  assign out_load    = ~ro_valid | ro_ready;
  assign last_record = (send_index + 7'd1) == patch_count;
  assign beat_done   = (state == SEND) & dout_full & out_load;
  assign prefetch    = beat_done & (send_beat == 2'd0) & ~last_record;

  // The prefetched record is taken into DOUT only when the last beat of the current
  // one has left it. This relies on the macro output holding until its next access.
  assign read_ready = read_issued | read_landed;
  assign dout_load  = dout_valid
                    | ((state == SEND) & read_ready & (~dout_full | (beat_done & (send_beat == 2'd2))));
  assign dout_keep = (state != SEND) | touched[send_index[5:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dout_q <= 128'd0;
    else if (dout_load)
      dout_q <= {rdata_hi, rdata_lo} & {128{dout_keep}};
  end

  // Record table port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= 6'd0;
    end else begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      if (fold_pop) begin
        ram_en   <= 1'b1;
        ram_addr <= pop_defect;
      end else if (add_valid) begin
        ram_en   <= 1'b1;
        ram_we   <= 1'b1;
        ram_addr <= update_addr;
      end else if (state == SEND_START && patch_count != 7'd0) begin
        ram_en   <= 1'b1;
        ram_addr <= 6'd0;
      end else if (prefetch) begin
        ram_en   <= 1'b1;
        ram_addr <= send_index[5:0] + 6'd1;
      end
    end
  end

  sram_64x64 u_rec_lo (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (result[63:0]),
    .rdata (rdata_lo)
  );

  sram_64x64 u_rec_hi (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (result[127:64]),
    .rdata (rdata_hi)
  );

  // Fold stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= 1'b0;
      read_valid     <= 1'b0;
      dout_valid     <= 1'b0;
      add_valid      <= 1'b0;
      read_addr      <= 6'd0;
      read_tile      <= 2'd0;
      read_record    <= '0;
      update         <= 128'd0;
      update_addr    <= 6'd0;
      update_init    <= 1'b0;
      update_forward <= 1'b0;
      result         <= 128'd0;
      touched        <= 64'd0;
    end else begin
      phase      <= ~phase;
      read_valid <= fold_pop;
      dout_valid <= read_valid;
      add_valid  <= dout_valid;

      if (fold_pop) begin
        read_addr   <= pop_defect;
        read_tile   <= pop_entry[110:109];
        read_record <= pop_entry[TILE_BITS-1:0];
      end

      // First touch in a patch starts the record afresh
      if (read_valid) begin
        update         <= converted;
        update_addr    <= read_addr;
        update_init    <= ~touched[read_addr];
        update_forward <= add_valid & (update_addr == read_addr);
      end

      if (add_valid)
        result <= update_init ? update : merged;

      if (finish)
        touched <= 64'd0;
      else if (read_valid)
        touched[read_addr] <= 1'b1;
    end
  end

  // Label release
  logic [3:0] release_next;

  always_comb begin
    release_next = 4'd0;
    if (fold_pop && pop_entry[111])
      release_next[pop_entry[110:109]] = 1'b1;
    if (state == FLUSH && in_empty_tile)
      release_next[flush_tile] = 1'b1;
  end

  // Beats
  logic [63:0] record_beat [3];
  logic [63:0] trailer_beat [3];
  logic [15:0] patch_number;
  logic        patch_short;
  logic        patch_long;
  logic [3:0]  flags;

  assign patch_number = pd_head[15:0];
  assign patch_short  = pd_head[16];
  assign patch_long   = pd_head[17];
  assign flags        = {patch_long, patch_short, patch_overflow, patch_cluster};

  assign record_beat[0] = {2'b01, send_index[5:0], patch_number, 3'b000, dout_q[MAG +: 22], dout_q[AREA +: 15]};
  assign record_beat[1] = {dout_q[SUMY +: 21], dout_q[SUMX +: 21], dout_q[PEAK +: 8], 14'd0};
  assign record_beat[2] = {36'd0, dout_q[YMAX +: 7], dout_q[YMIN +: 7], dout_q[XMAX +: 7], dout_q[XMIN +: 7]};

  assign trailer_beat[0] = {2'b11, 6'd0, patch_number, 20'd0, flags, 9'd0, patch_count};
  assign trailer_beat[1] = {49'd0, total_area};
  assign trailer_beat[2] = 64'd0;

  assign finish = (state == TRAILER) & out_load & (send_beat == 2'd2);

  // Patch sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      current_bank   <= 1'b0;
      patch_count    <= 7'd0;
      patch_cluster  <= 1'b0;
      patch_overflow <= 1'b0;
      fl_req         <= 4'd0;
      fl_bank        <= 4'd0;
      fl_release     <= 4'd0;
      send_index     <= 7'd0;
      send_beat      <= 2'd0;
      read_issued    <= 1'b0;
      read_landed    <= 1'b0;
      dout_full      <= 1'b0;
      total_area     <= 15'd0;
      ro_valid       <= 1'b0;
      ro_data        <= 64'd0;
      ro_last        <= 1'b0;
      ev_record      <= 1'b0;
      ev_cluster     <= 1'b0;
      ev_overflow    <= 1'b0;
    end else begin
      fl_req      <= 4'd0;
      fl_release  <= release_next;
      ev_record   <= 1'b0;
      ev_cluster  <= 1'b0;
      ev_overflow <= 1'b0;

      if (out_load) begin
        ro_valid <= 1'b0;
        ro_last  <= 1'b0;
      end

      // A send read is on the macro output in the cycle after the access
      read_issued <= ram_en & ~ram_we & (state == SEND);
      read_landed <= read_ready & ~(dout_load & (state == SEND));

      case (state)
        IDLE: begin
          if (start) begin
            state          <= FLUSH;
            fl_req         <= 4'b1111;
            fl_bank        <= {4{current_bank}};
            patch_cluster  <= bank_cluster[current_bank];
            patch_overflow <= bank_overflow[current_bank] & ~bank_cluster[current_bank];
            patch_count    <= bank_cluster[current_bank] ? 7'd1 : bank_roots[7*current_bank +: 7];
          end
        end

        FLUSH: begin
          if (flush_input_done && fold_idle)
            state <= SEND_START;
        end

        SEND_START: begin
          send_index <= 7'd0;
          send_beat  <= 2'd0;
          dout_full  <= 1'b0;
          total_area <= 15'd0;
          if (patch_count == 7'd0)
            state <= TRAILER;
          else
            state <= SEND;
        end

        SEND: begin
          if (dout_load)
            dout_full <= 1'b1;
          else if (beat_done && send_beat == 2'd2)
            dout_full <= 1'b0;

          if (beat_done) begin
            ro_valid  <= 1'b1;
            ro_data   <= record_beat[send_beat];
            send_beat <= (send_beat == 2'd2) ? 2'd0 : send_beat + 2'd1;
            if (send_beat == 2'd0)
              total_area <= total_area + dout_q[AREA +: 15];
            if (send_beat == 2'd2) begin
              ev_record  <= 1'b1;
              send_index <= send_index + 7'd1;
              if (last_record)
                state <= TRAILER;
            end
          end
        end

        TRAILER: begin
          if (out_load) begin
            ro_valid  <= 1'b1;
            ro_data   <= trailer_beat[send_beat];
            ro_last   <= send_beat == 2'd2;
            send_beat <= (send_beat == 2'd2) ? 2'd0 : send_beat + 2'd1;
            if (send_beat == 2'd0) begin
              ev_cluster  <= patch_cluster;
              ev_overflow <= patch_overflow;
            end
            if (send_beat == 2'd2) begin
              state        <= IDLE;
              current_bank <= ~current_bank;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
