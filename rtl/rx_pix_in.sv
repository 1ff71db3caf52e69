// Pixel input of the region extractor.
// Beats from the west pins pass a three-entry skid FIFO, so that pix_ready can come from a register,
// and are then counted 0 to 2047 and routed to the tile that owns them. Each beat carries the core's
// threshold pair of the edge at which it was accepted at the pins, and a patch is labeled with the
// pair that its beat 0 carries. An early pix_last is followed by zero beats up to beat 2047, and after
// a patch without pix_last on beat 2047 the input is dropped up to the next pix_last. The pixel bus
// reaches the west tiles after one register and the east tiles after a second one along the spine.
module rx_pix_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [63:0]  pix_data,
  input  logic         pix_last,
  input  logic [7:0]   cfg_thr_hi,
  input  logic [7:0]   cfg_thr_lo,
  input  logic         cfg_valid,
  input  logic         init_done,
  output logic [3:0]   px_valid,
  output logic [255:0] px_data,
  output logic [3:0]   px_last,
  input  logic [3:0]   px_ready,
  output logic [31:0]  px_thr_hi,
  output logic [31:0]  px_thr_lo,
  output logic         pd_valid,
  input  logic         pd_ready,
  output logic [15:0]  pd_patch,
  output logic         pd_short,
  output logic         pd_long,
  output logic         ev_patch,
  output logic         ev_framing,
  output logic         ev_stall
);

  localparam logic [1:0] MODE_RUN  = 2'd0;
  localparam logic [1:0] MODE_PAD  = 2'd1;
  localparam logic [1:0] MODE_DROP = 2'd2;

  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_last;
  logic [7:0]  in_thr_hi;
  logic [7:0]  in_thr_lo;
  logic        in_accept;

  logic [80:0] fifo_entry [3];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_pop;
  logic [63:0] head_data;
  logic        head_last;
  logic [7:0]  head_thr_hi;
  logic [7:0]  head_thr_lo;
  logic        head_valid;
  logic        input_open;

  logic [3:0]  tile_ready;
  logic        descriptor_ready;
  logic [1:0]  descriptor_holdoff;

  logic [1:0]  mode;
  logic [10:0] beat;
  logic [15:0] patch;
  logic        short_patch;
  logic        start_north;
  logic        start_south;
  logic        start_ok;
  logic        send;
  logic [63:0] send_data;
  logic        send_tile_last;
  logic        patch_end;
  logic        patch_long;

  logic [3:0]  west_valid;
  logic [3:0]  west_last;
  logic [63:0] west_data;
  logic [7:0]  west_thr_hi;
  logic [7:0]  west_thr_lo;
  logic [1:0]  east_valid;
  logic [1:0]  east_last;
  logic [63:0] east_data;
  logic [7:0]  east_thr_hi;
  logic [7:0]  east_thr_lo;

  // Pin registers, with the core's threshold pair taken at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_ready  <= 1'b0;
      in_data   <= 64'd0;
      in_last   <= 1'b0;
      in_thr_hi <= 8'd0;
      in_thr_lo <= 8'd0;
    end else begin
      in_valid  <= pix_valid;
      in_ready  <= pix_ready;
      in_data   <= pix_data;
      in_last   <= pix_last;
      in_thr_hi <= cfg_thr_hi;
      in_thr_lo <= cfg_thr_lo;
    end
  end

  assign in_accept = in_valid & in_ready;

  // Skid FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_entry[0] <= 81'd0;
      fifo_entry[1] <= 81'd0;
      fifo_entry[2] <= 81'd0;
      fifo_write    <= 2'd0;
      fifo_read     <= 2'd0;
      fifo_count    <= 2'd0;
    end else begin
      if (in_accept) begin
        fifo_entry[fifo_write] <= {in_thr_lo, in_thr_hi, in_last, in_data};
        fifo_write             <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  assign fifo_count_next = fifo_count + {1'b0, in_accept} - {1'b0, fifo_pop};
  assign head_valid      = fifo_count != 2'd0;
  assign head_data       = fifo_entry[fifo_read][63:0];
  assign head_last       = fifo_entry[fifo_read][64];
  assign head_thr_hi     = fifo_entry[fifo_read][72:65];
  assign head_thr_lo     = fifo_entry[fifo_read][80:73];

  // Input closed while padding and while a tile pair start waits
  assign input_open = (mode == MODE_DROP) | ((mode == MODE_RUN) & start_ok);

  // Two more beats can arrive after pix_ready falls, one in the pin register and one at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= cfg_valid & init_done & input_open & (fifo_count_next <= 2'd1);
    end
  end

  // Tile and descriptor queue status
  // The descriptor queue is checked only a few cycles after the last descriptor, so that its
  // registered ready has seen that push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready         <= 4'd0;
      descriptor_ready   <= 1'b0;
      descriptor_holdoff <= 2'd0;
    end else begin
      tile_ready       <= px_ready;
      descriptor_ready <= pd_ready;
      if (patch_end) begin
        descriptor_holdoff <= 2'd3;
      end else if (descriptor_holdoff != 2'd0) begin
        descriptor_holdoff <= descriptor_holdoff - 2'd1;
      end
    end
  end

  // Tile pair start checks
  assign start_north = tile_ready[0] & tile_ready[1] & descriptor_ready & (descriptor_holdoff == 2'd0);
  assign start_south = tile_ready[2] & tile_ready[3];
  assign start_ok    = (beat == 11'd0) ? start_north : ((beat == 11'd1024) ? start_south : 1'b1);

  // Beat sequencing
  always_comb begin
    fifo_pop   = 1'b0;
    send       = 1'b0;
    send_data  = head_data;
    patch_end  = 1'b0;
    patch_long = 1'b0;
    case (mode)
      MODE_PAD: begin
        send      = start_ok;
        send_data = 64'd0;
        patch_end = start_ok & (beat == 11'd2047);
      end
      MODE_DROP: begin
        fifo_pop = head_valid;
      end
      default: begin
        fifo_pop   = head_valid & start_ok;
        send       = head_valid & start_ok;
        patch_end  = send & (beat == 11'd2047);
        patch_long = ~head_last;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= MODE_RUN;
      beat        <= 11'd0;
      short_patch <= 1'b0;
    end else begin
      if (send) begin
        beat <= beat + 11'd1;
      end
      case (mode)
        MODE_PAD: begin
          if (patch_end) begin
            mode        <= MODE_RUN;
            short_patch <= 1'b0;
          end
        end
        MODE_DROP: begin
          if (head_valid & head_last) begin
            mode <= MODE_RUN;
          end
        end
        default: begin
          if (patch_end & patch_long) begin
            mode <= MODE_DROP;
          end else if (send & head_last & (beat != 11'd2047)) begin
            mode        <= MODE_PAD;
            short_patch <= 1'b1;
          end
        end
      endcase
    end
  end

  // Patch descriptor and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch      <= 16'd0;
      pd_valid   <= 1'b0;
      pd_patch   <= 16'd0;
      pd_short   <= 1'b0;
      pd_long    <= 1'b0;
      ev_patch   <= 1'b0;
      ev_framing <= 1'b0;
      ev_stall   <= 1'b0;
    end else begin
      pd_valid   <= patch_end;
      ev_patch   <= patch_end;
      ev_framing <= patch_end & (short_patch | patch_long);
      ev_stall   <= in_valid & ~in_ready;
      if (patch_end) begin
        patch    <= patch + 16'd1;
        pd_patch <= patch;
        pd_short <= short_patch;
        pd_long  <= patch_long;
      end
    end
  end

  // Beat b goes to tile 2*b[10] + b[3] as word {b[9:4], b[2:0]}
  assign send_tile_last = (beat[9:4] == 6'd63) & (beat[2:0] == 3'd7);

  // West stage, feeding NW and SW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid  <= 4'd0;
      west_last   <= 4'd0;
      west_data   <= 64'd0;
      west_thr_hi <= 8'd0;
      west_thr_lo <= 8'd0;
    end else begin
      west_valid <= 4'd0;
      west_last  <= 4'd0;
      if (send) begin
        west_valid[{beat[10], beat[3]}] <= 1'b1;
        west_last[{beat[10], beat[3]}]  <= send_tile_last;
        west_data                       <= send_data;
      end
      // Beat 0 is always sent from the FIFO head: padding never reaches it
      if (send & (beat == 11'd0)) begin
        west_thr_hi <= head_thr_hi;
        west_thr_lo <= head_thr_lo;
      end
    end
  end

  // East stage, feeding NE and SE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid  <= 2'd0;
      east_last   <= 2'd0;
      east_data   <= 64'd0;
      east_thr_hi <= 8'd0;
      east_thr_lo <= 8'd0;
    end else begin
      east_valid  <= {west_valid[3], west_valid[1]};
      east_last   <= {west_last[3], west_last[1]};
      east_thr_hi <= west_thr_hi;
      east_thr_lo <= west_thr_lo;
      if (west_valid[1] | west_valid[3]) begin
        east_data <= west_data;
      end
    end
  end

  assign px_valid  = {east_valid[1], west_valid[2], east_valid[0], west_valid[0]};
  assign px_last   = {east_last[1], west_last[2], east_last[0], west_last[0]};
  assign px_data   = {east_data, west_data, east_data, west_data};
  assign px_thr_hi = {east_thr_hi, west_thr_hi, east_thr_hi, west_thr_hi};
  assign px_thr_lo = {east_thr_lo, west_thr_lo, east_thr_lo, west_thr_lo};

endmodule
