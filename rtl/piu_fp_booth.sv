// Radix-4 Booth partial products reduced to carry-save rows, mod 2**WIDTH.
module piu_fp_booth #(
  parameter int A_WIDTH = 24,          // multiplicand, unsigned
  parameter int B_WIDTH = 24,          // multiplier, Booth recoded
  parameter bit B_SIGNED = 1'b0,
  parameter int WIDTH = A_WIDTH + B_WIDTH,
  parameter int OUT_ROWS = 2
) (
  input  logic [A_WIDTH-1:0]             a,
  input  logic [B_WIDTH-1:0]             b,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows
);

  localparam int DIGITS = B_SIGNED ? (B_WIDTH + 1) / 2 : B_WIDTH / 2 + 1;

  // The last digit's negate bit shares the constant row when it falls below
  // the constant's lowest bit, else it takes a row of its own.
  localparam bit NEGATE_IN_CONSTANT = 2 * (DIGITS - 1) < A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1 + ((B_SIGNED && !NEGATE_IN_CONSTANT) ? 1 : 0);

  // Each row carries its sign bit inverted, so the sign extensions of all
  // rows collapse into one constant.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] sum = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      sum = sum - (WIDTH'(1) << (A_WIDTH + 1 + 2 * digit));
    return sum;
  endfunction

  wire [2*DIGITS:0] recoded;
  wire [DIGITS-1:0] negate;
  wire [ROWS-1:0][WIDTH-1:0] partial;

  // MULTIPLIER BITS WITH A ZERO BELOW
  assign recoded[0] = 1'b0;

  for (genvar bit_index = 0; bit_index < 2 * DIGITS; bit_index++) begin : extend
    if (bit_index < B_WIDTH) begin : from_b
      assign recoded[bit_index+1] = b[bit_index];
    end else begin : fill
      assign recoded[bit_index+1] = B_SIGNED ? b[B_WIDTH-1] : 1'b0;
    end
  end

  // DIGITS AND PARTIAL PRODUCTS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth_digit
    wire [2:0] triple;
    wire single;
    wire double;
    wire [A_WIDTH:0] magnitude;
    wire [WIDTH-1:0] shifted;

    assign triple = recoded[2*digit +: 3];
    assign negate[digit] = triple[2] & ~(triple[1] & triple[0]);
    assign single = triple[1] ^ triple[0];
    assign double = triple[2] ? (~triple[1] & ~triple[0]) : (triple[1] & triple[0]);
    assign magnitude = single ? {1'b0, a} : (double ? {a, 1'b0} : '0);
    assign shifted = WIDTH'({~negate[digit], magnitude ^ {(A_WIDTH + 1){negate[digit]}}}) << (2 * digit);

    if (digit > 0) begin : with_negate
      assign partial[digit] = shifted | (WIDTH'(negate[digit-1]) << (2 * digit - 2));
    end else begin : first
      assign partial[digit] = shifted;
    end
  end

  // CONSTANT ROW AND LAST NEGATE BIT
  if (NEGATE_IN_CONSTANT) begin : shared_row
    assign partial[DIGITS] = sign_constant() | (WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2));
  end else if (B_SIGNED) begin : own_row
    assign partial[DIGITS] = sign_constant();
    assign partial[ROWS-1] = WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2);
  end else begin : unsigned_row
    assign partial[DIGITS] = sign_constant();
  end

  piu_fp_csa #(
    .ROWS     (ROWS),
    .OUT_ROWS (OUT_ROWS),
    .WIDTH    (WIDTH)
  ) u_tree (
    .rows_in  (partial),
    .rows_out (rows)
  );

endmodule
