// Sizes and pipeline depths shared by the partition and the top.
package piu_pkg;

  // SIZES
  localparam int ROWS = 32;                // rows a sample at most
  localparam int ELEMENTS = 64;            // elements a row
  localparam int PARTITIONS = 4;
  localparam int LANES = 16;               // lanes a partition, 16 or 32

  // PIPELINE DEPTHS (cycles from input valid to output valid)
  localparam int CORRECT_LATENCY = 14;     // piu_correct
  localparam int FMA_LATENCY = 5;          // piu_fma
  localparam int REQUANT_LATENCY = 1;      // piu_requant

  // DEPTH BUDGET (cycles after the issue of a pair)
  localparam int FMA_START = 9;            // D, P and C enter piu_fma
  localparam int RESULT_OUT = 16;          // byte on res_data
  localparam int STAGED = 19;              // byte in its packer staging word
  localparam int DEPTH_LIMIT = 21;

endpackage
