// Region extractor sizing constants
package rx_pkg;

  // Union-find request queue per tile (4 to 16 accepted)
  localparam int UF_QUEUE_DEPTH = 16;

endpackage
