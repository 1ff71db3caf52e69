// Associative lookup of a global index in the root cache and link log
module rx_uf_cam #(
  parameter int ENTRIES = 6
) (
  input  logic [ENTRIES-1:0]    valid,
  input  logic [ENTRIES*10-1:0] labels,
  input  logic [ENTRIES*10-1:0] roots,
  input  logic [9:0]            query,
  output logic [ENTRIES-1:0]    match,
  output logic                  hit,
  output logic [9:0]            root
);

  // Entries that share a label always share a root, so an AND-OR select is enough
  always_comb begin
    hit  = 1'b0;
    root = 10'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] && labels[10*i +: 10] == query;
      if (match[i]) begin
        hit  = 1'b1;
        root = root | roots[10*i +: 10];
      end
    end
  end

endmodule
