// Flush stream of the tile labeler.
// The label range of each labeled tile is kept per tile parity until the top asks for it.
// A flush reads the tile's records in allocation order through the feature table's free read
// slots into a two-entry buffer, counting reads in flight, so that no beat is lost when the
// receiver drops its ready. The ranges of flushed tiles wait in a second queue for their
// release to the allocator.
module tl_flush (
  input  logic         clk,
  input  logic         rst_n,

  // labeled tiles
  input  logic         tile_end,
  input  logic         tile_bank,
  input  logic [7:0]   tile_first,
  input  logic [7:0]   tile_count,
  output logic [1:0]   slot_busy,

  // requests from the top
  input  logic         fl_req,
  input  logic         fl_bank,
  input  logic         fl_release,
  output logic         release_valid,
  output logic [7:0]   release_count,

  // feature table reads
  output logic         fr_req,
  output logic [7:0]   fr_label,
  input  logic         fr_grant,
  input  logic         fr_valid,
  input  logic [100:0] fr_data,

  // record channel
  input  logic         fl_ready,
  output logic         fl_valid,
  output logic         fl_last,
  output logic [7:0]   fl_label,
  output logic [127:0] fl_data
);

  // input registers
  logic req_q;
  logic bank_q;
  logic release_q;
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      bank_q <= 1'b0;
      release_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      req_q <= fl_req;
      bank_q <= fl_bank;
      release_q <= fl_release;
      ready_q <= fl_ready;
    end
  end

  // tile ranges by parity
  logic [7:0] range_first [2];
  logic [7:0] range_count [2];
  logic [1:0] pending;

  // stream state
  logic       active;
  logic [7:0] req_label;
  logic [7:0] req_left;
  logic [7:0] ret_label;
  logic [7:0] ret_left;
  logic [1:0] in_flight;
  logic       start;
  logic       start_bank;
  logic       start_empty;

  // ranges waiting for release
  logic [7:0] held_count [2];
  logic       held_wr;
  logic       held_rd;
  logic [1:0] held_num;
  logic       held_pop;

  // record buffer
  logic [109:0] buffer [2];
  logic         buf_wr;
  logic         buf_rd;
  logic [1:0]   buf_count;
  logic         buf_pop;
  logic         buf_push;
  logic [109:0] buf_in;

  assign start_bank = !pending[0];
  assign start = !active && (pending != 2'b00) && (buf_count == 2'd0) && (held_num != 2'd2);
  assign start_empty = (range_count[start_bank] == 8'd0);
  assign fr_req = active && (req_left != 8'd0) && ({1'b0, buf_count} + {1'b0, in_flight} < 3'd2);
  assign fr_label = req_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        range_first[i] <= 8'd0;
        range_count[i] <= 8'd0;
      end
      slot_busy <= 2'b00;
      pending <= 2'b00;
      active <= 1'b0;
      req_label <= 8'd0;
      req_left <= 8'd0;
      ret_label <= 8'd0;
      ret_left <= 8'd0;
      in_flight <= 2'd0;
    end else begin
      if (tile_end) begin
        range_first[tile_bank] <= tile_first;
        range_count[tile_bank] <= tile_count;
        slot_busy[tile_bank] <= 1'b1;
      end

      if (req_q) begin
        pending[bank_q] <= 1'b1;
      end

      if (start) begin
        pending[start_bank] <= 1'b0;
        slot_busy[start_bank] <= 1'b0;
        active <= !start_empty;
        req_label <= range_first[start_bank];
        req_left <= range_count[start_bank];
        ret_label <= range_first[start_bank];
        ret_left <= range_count[start_bank];
      end

      if (fr_grant) begin
        req_label <= (req_label == 8'd255) ? 8'd1 : req_label + 8'd1;
        req_left <= req_left - 8'd1;
      end

      if (fr_valid) begin
        ret_label <= (ret_label == 8'd255) ? 8'd1 : ret_label + 8'd1;
        ret_left <= ret_left - 8'd1;
        if (ret_left == 8'd1) begin
          active <= 1'b0;
        end
      end

      in_flight <= in_flight + {1'b0, fr_grant} - {1'b0, fr_valid};
    end
  end

  // record buffer: last, label, data
  assign buf_push = fr_valid || (start && start_empty);
  assign buf_in = fr_valid ? {ret_left == 8'd1, ret_label, fr_data} : {1'b1, 8'd0, 101'd0};
  assign buf_pop = ready_q && (buf_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer[0] <= 110'd0;
      buffer[1] <= 110'd0;
      buf_wr <= 1'b0;
      buf_rd <= 1'b0;
      buf_count <= 2'd0;
    end else begin
      if (buf_push) begin
        buffer[buf_wr] <= buf_in;
        buf_wr <= !buf_wr;
      end
      if (buf_pop) begin
        buf_rd <= !buf_rd;
      end
      buf_count <= buf_count + {1'b0, buf_push} - {1'b0, buf_pop};
    end
  end

  // record channel output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
      fl_last <= 1'b0;
      fl_label <= 8'd0;
      fl_data <= 128'd0;
    end else begin
      fl_valid <= buf_pop;
      if (buf_pop) begin
        fl_last <= buffer[buf_rd][109];
        fl_label <= buffer[buf_rd][108:101];
        fl_data <= {27'd0, buffer[buf_rd][100:0]};
      end
    end
  end

  // flushed ranges waiting for release
  assign held_pop = release_q && (held_num != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count[0] <= 8'd0;
      held_count[1] <= 8'd0;
      held_wr <= 1'b0;
      held_rd <= 1'b0;
      held_num <= 2'd0;
      release_valid <= 1'b0;
      release_count <= 8'd0;
    end else begin
      if (start) begin
        held_count[held_wr] <= range_count[start_bank];
        held_wr <= !held_wr;
      end
      if (held_pop) begin
        held_rd <= !held_rd;
      end
      held_num <= held_num + {1'b0, start} - {1'b0, held_pop};
      release_valid <= held_pop;
      release_count <= held_count[held_rd];
    end
  end

endmodule
