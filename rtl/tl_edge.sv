// Edge entry queue of the tile labeler
module tl_edge (
  input  logic       clk,
  input  logic       rst_n,

  // pushes, slot 1 only together with slot 0
  input  logic [1:0] push_valid,
  input  logic       push_bank,
  input  logic [1:0] push_side0,
  input  logic [4:0] push_index0,
  input  logic [1:0] push_pix0,
  input  logic [1:0] push_side1,
  input  logic [4:0] push_index1,
  input  logic [1:0] push_pix1,
  input  logic       push_last,
  input  logic [7:0] push_label,
  output logic       room_next,

  // edge channel
  input  logic       edge_ready,
  output logic       edge_valid,
  output logic       edge_bank,
  output logic       edge_last,
  output logic [1:0] edge_side,
  output logic [4:0] edge_index,
  output logic [7:0] edge_label,
  output logic [1:0] edge_pix
);

  localparam int DEPTH = 4;

  // entry: bank, last, side, index, label, pix
  logic [18:0] entry [DEPTH];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [2:0]  count;
  logic        ready_q;
  logic        pop;
  logic [2:0]  pushed;
  logic [2:0]  count_next;
  logic        last0;

  // the last entry of a tile is always the second of its block
  assign last0 = push_last && !push_valid[1];
  assign pop = ready_q && (count != 3'd0);
  assign pushed = {2'd0, push_valid[0]} + {2'd0, push_valid[1]};
  assign count_next = count + pushed - {2'd0, pop};
  assign room_next = (count_next <= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= 19'd0;
      end
    end else begin
      if (push_valid[0]) begin
        entry[wr_ptr] <= {push_bank, last0, push_side0, push_index0, push_label, push_pix0};
      end
      if (push_valid[1]) begin
        entry[wr_ptr + 2'd1] <= {push_bank, push_last, push_side1, push_index1, push_label, push_pix1};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      count <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= edge_ready;
      wr_ptr <= wr_ptr + pushed[1:0];
      if (pop) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      count <= count_next;
    end
  end

  // output register, one beat per cycle while ready was seen two cycles back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_bank <= 1'b0;
      edge_last <= 1'b0;
      edge_side <= 2'd0;
      edge_index <= 5'd0;
      edge_label <= 8'd0;
      edge_pix <= 2'b00;
    end else begin
      edge_valid <= pop;
      if (pop) begin
        {edge_bank, edge_last, edge_side, edge_index, edge_label, edge_pix} <= entry[rd_ptr];
      end
    end
  end

endmodule
