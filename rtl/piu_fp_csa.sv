// Carry-save reduction of rows with 3:2 counters, mod 2**WIDTH.
module piu_fp_csa #(
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 2,      // at least 2
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > OUT_ROWS)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  wire [WIDTH-1:0] tree [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : input_row
    assign tree[0][row] = rows_in[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar row = 0; row < ROWS; row++) begin : row_out
      if (row < 2 * GROUPS && row % 2 == 0) begin : sum
        assign tree[level+1][row] = tree[level][3*(row/2)] ^ tree[level][3*(row/2)+1] ^ tree[level][3*(row/2)+2];
      end else if (row < 2 * GROUPS) begin : carry
        assign tree[level+1][row] = ((tree[level][3*(row/2)] & tree[level][3*(row/2)+1])
                                   | (tree[level][3*(row/2)] & tree[level][3*(row/2)+2])
                                   | (tree[level][3*(row/2)+1] & tree[level][3*(row/2)+2])) << 1;
      end else if (row < COUNT - GROUPS) begin : left_over
        assign tree[level+1][row] = tree[level][row + GROUPS];
      end else begin : unused
        assign tree[level+1][row] = '0;
      end
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : output_row
    if (row < rows_after(LEVELS)) begin : used
      assign rows_out[row] = tree[LEVELS][row];
    end else begin : unused
      assign rows_out[row] = '0;
    end
  end

endmodule
