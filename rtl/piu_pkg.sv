// Sizes and pipeline depths shared by the partition and the top.
package piu_pkg;

  // SIZES
  localparam int ROWS = 32;                // rows a sample at most
  localparam int ELEMENTS = 64;            // elements a row
  localparam int PARTITIONS = 4;
  localparam int LANES = 16;               // lanes a partition, 16 or 32

  // CORRECTION POOL
  // Pair and anchor inputs of piu_correct fall on one grid of PAIR_INTERVAL
  // cycles. The 32-lane figures are derived in the plan, and only 16 lanes
  // are built.
  localparam int PAIR_INTERVAL = 64 / LANES;
  localparam int TERM_SETS = (LANES == 16) ? 4 : 6;          // two or three anchors a row buffer
  localparam int ANCHOR_LEAD = (LANES == 16) ? 12 : 10;      // anchor input to the first pair that reads it
  localparam int ANCHOR_AFTER = 0;                           // last pair of the old terms to the anchor input
  localparam int SCALE_HOLD = 10;                            // anchor input to the last read of its SCALE

  // PIPELINE DEPTHS (cycles from input valid to output valid)
  localparam int CORRECT_LATENCY = (LANES == 16) ? 13 : 14;  // piu_correct, from the pair input
  localparam int FMA_LATENCY = 5;          // piu_fma
  localparam int REQUANT_LATENCY = 1;      // piu_requant

  // DEPTH BUDGET (cycles after the issue of a pair)
  localparam int FMA_START = 9;            // D, P and C enter piu_fma
  localparam int RESULT_OUT = 16;          // byte on res_data
  localparam int STAGED = 19;              // byte in its packer staging word
  localparam int DEPTH_LIMIT = 21;

endpackage
