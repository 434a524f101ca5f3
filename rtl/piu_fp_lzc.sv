// Leading zero count, built as a binary tree.
module piu_fp_lzc #(
  parameter int WIDTH = 24,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count       // WIDTH when value is zero
);

  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int SIZE = 1 << LEVELS;

  wire [SIZE-1:0] padded;
  wire zero [LEVELS+1][SIZE];
  wire [LEVELS-1:0] partial [LEVELS+1][SIZE];

  // A one below the value makes an all-zero value count exactly WIDTH.
  if (SIZE - WIDTH > 1) begin : fill
    assign padded = {value, 1'b1, (SIZE - WIDTH - 1)'(0)};
  end else begin : no_fill
    assign padded = {value, 1'b1};
  end

  // LEAVES, MOST SIGNIFICANT FIRST
  for (genvar node = 0; node < SIZE; node++) begin : leaf
    assign zero[0][node] = ~padded[SIZE-1-node];
    assign partial[0][node] = '0;
  end

  // MERGE PAIRS
  for (genvar level = 0; level < LEVELS; level++) begin : merge
    for (genvar node = 0; node < SIZE; node++) begin : node_merge
      if (node < (SIZE >> (level + 1))) begin : used
        assign zero[level+1][node] = zero[level][2*node] & zero[level][2*node+1];
        assign partial[level+1][node] = zero[level][2*node] ? (LEVELS'(1 << level) | partial[level][2*node+1])
                                                            : partial[level][2*node];
      end else begin : unused
        assign zero[level+1][node] = 1'b0;
        assign partial[level+1][node] = '0;
      end
    end
  end

  assign count = COUNT_WIDTH'(partial[LEVELS][0]);

endmodule
