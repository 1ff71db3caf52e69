// Two-entry record output stage at the east edge
module rx_rec_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ro_valid,
  output logic        ro_ready,
  input  logic [63:0] ro_data,
  input  logic        ro_last,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_last
);

  logic        out_valid;
  logic [64:0] out_beat;
  logic        spare_valid;
  logic [64:0] spare_beat;
  logic        room;
  logic        accept;
  logic [64:0] in_beat;

  assign accept  = ro_valid & room;
  assign in_beat = {ro_last, ro_data};

  // Next values if rec_ready takes the output beat
  logic        out_valid_taken;
  logic [64:0] out_beat_taken;

  assign out_valid_taken = spare_valid | accept;
  assign out_beat_taken  = spare_valid ? spare_beat : in_beat;

  // Next values if the output beat is held
  logic        out_valid_held;
  logic [64:0] out_beat_held;
  logic        spare_valid_held;
  logic        room_held;

  assign out_valid_held   = out_valid | accept;
  assign out_beat_held    = out_valid ? out_beat : in_beat;
  assign spare_valid_held = spare_valid | (out_valid & accept);
  assign room_held        = ~(out_valid_held & spare_valid_held);

  // rec_ready has only about 3.5 ns inside the block. It selects between the two
  // precomputed next states of each flop that depends on it and drives nothing else.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_beat    <= 65'd0;
      spare_valid <= 1'b0;
      room        <= 1'b0;
    end else begin
      out_valid   <= rec_ready ? out_valid_taken : out_valid_held;
      out_beat    <= rec_ready ? out_beat_taken : out_beat_held;
      spare_valid <= rec_ready ? 1'b0 : spare_valid_held;
      room        <= rec_ready ? 1'b1 : room_held;
    end
  end

  // Spare loads whenever empty and needs no rec_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      spare_beat <= 65'd0;
    else if (!spare_valid)
      spare_beat <= in_beat;
  end

  assign ro_ready  = room;
  assign rec_valid = out_valid;
  assign rec_data  = out_beat[63:0];
  assign rec_last  = out_beat[64];

endmodule
