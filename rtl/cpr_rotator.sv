// Complex rotator with rounding to nearest and saturation to 7 bits.
module cpr_rotator (
  input  logic              product_clk,
  input  logic              sum_clk,
  input  logic signed [6:0] in_i,
  input  logic signed [6:0] in_q,
  input  logic [8:0]        sine,      // sign and magnitude
  input  logic [8:0]        cosine,    // sign and magnitude
  output logic signed [6:0] out_i,
  output logic signed [6:0] out_q
);

  // Every Booth row holds its 10-bit value with the sign bit inverted, which
  // adds 2^9 at the row's offset. The constant row takes these back out for
  // the eight rows of one output and adds the rounding bias of 127.
  localparam logic [15:0] OFFSET = 16'(127 - 2 * (2**9 + 2**11 + 2**13 + 2**15));

  logic [8:0][15:0] i_rows;
  logic [8:0][15:0] q_rows;
  logic [1:0][15:0] i_compressed;
  logic [1:0][15:0] q_compressed;
  logic [15:8]      i_sum;      // upper byte of in_i*cosine + in_q*sine + 127 in carry-save form
  logic [15:8]      i_carry;
  logic             i_low_carry;
  logic             i_low_ones;
  logic [15:8]      q_sum;      // upper byte of in_q*cosine - in_i*sine + 127 in carry-save form
  logic [15:8]      q_carry;
  logic             q_low_carry;
  logic             q_low_ones;

  // Rows of symbol * multiplicand in radix-4 Booth form, or of its negative
  // when subtract is set. The negative flag of row k is added at bit 2k, which
  // row k + 1 leaves free. The flag of the last row goes to the constant row.
  // The multiplicand is inverted ahead of the digit select, to keep the
  // inversion off the path from the symbol.
  function automatic logic [3:0][15:0] product_rows(
    input logic signed [6:0] symbol,
    input logic signed [8:0] multiplicand,
    input logic              subtract
  );
    logic [8:0]       bits;
    logic [2:0]       triple;
    logic             one;
    logic             two;
    logic             negative;
    logic [9:0]       inverted;
    logic [9:0]       value;
    logic [3:0][15:0] rows;
    bits = {symbol[6], symbol, 1'b0};
    negative = 1'b0;
    for (int k = 0; k < 4; k++) begin
      rows[k] = '0;
      if (k > 0) begin
        rows[k][2*k-2] = negative;
      end

      triple = bits[2*k +: 3];
      one = triple[1] ^ triple[0];
      two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      negative = triple[2] ^ subtract;
      inverted = {multiplicand[8], multiplicand} ^ {10{negative}};
      value = ({10{one}} & inverted) | ({10{two}} & {inverted[8:0], negative}) | {10{~one & ~two & negative}};
      rows[k][2*k +: 10] = {~value[9], value[8:0]};
    end
    return rows;
  endfunction

  function automatic logic [15:0] constant_row(input logic first_negative, input logic second_negative);
    return OFFSET + (16'(first_negative) << 6) + (16'(second_negative) << 6);
  endfunction

  // Three rows to a sum row and a carry row, modulo 2^16
  function automatic logic [1:0][15:0] carry_save(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    return {first ^ second ^ third, carry[14:0], 1'b0};
  endfunction

  // Nine rows to two in four levels. The last level adds one sum row to two
  // carry rows, so bits 0 and 1 of its carry row are always zero.
  function automatic logic [1:0][15:0] compress(input logic [8:0][15:0] rows);
    logic [5:0][15:0] first;
    logic [3:0][15:0] second;
    logic [2:0][15:0] third;
    first[5:4] = carry_save(rows[8], rows[7], rows[6]);
    first[3:2] = carry_save(rows[5], rows[4], rows[3]);
    first[1:0] = carry_save(rows[2], rows[1], rows[0]);
    second[3:2] = carry_save(first[5], first[4], first[3]);
    second[1:0] = carry_save(first[2], first[1], first[0]);
    third[2:1] = carry_save(second[3], second[2], second[1]);
    third[0] = second[0];
    return carry_save(third[2], third[1], third[0]);
  endfunction

  // Carry out of the low byte of the two rows, and whether that byte sums to all ones. Two bytes
  // sum to all ones exactly when they differ in every bit.
  function automatic logic [1:0] low_byte(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] total;
    total = {1'b0, first} + {1'b0, second};
    return {total[8], &(first ^ second)};
  endfunction

  // Sums of two bytes with a carry in of 0 and of 1. A parallel prefix carries both, because a
  // ripple adder here sets the stage's path.
  function automatic logic [1:0][7:0] add_both(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] propagated;
    logic [7:0] group_generate;
    logic [7:0] group_propagate;
    int         lower_end;
    propagated = first ^ second;
    group_generate = first & second;
    group_propagate = propagated;
    for (int level = 0; level < 3; level++) begin
      for (int position = 0; position < 8; position++) begin
        if (position[level]) begin
          lower_end = ((position >> level) << level) - 1;
          group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[lower_end]);
          group_propagate[position] = group_propagate[position] & group_propagate[lower_end];
        end
      end
    end
    return {propagated ^ {group_generate[6:0], 1'b0}, propagated ^ {group_generate[6:0] | group_propagate[6:0], 1'b1}};
  endfunction

  // The registers hold w = v + 127, which fits in 16 bits because |v| is at most 2 * 64 * 255,
  // as its upper byte in carry-save form and two flags of its low byte. Rounding needs v + 127 for
  // a negative v and v + 128 otherwise. The two differ only when the low byte of w is all ones, and
  // then v is negative exactly when w is, so the sign of w picks w or w + 1. The carry of w + 1
  // into the upper byte is set when the low byte carries or sums to all ones. A w of 32767 wraps
  // w + 1 to a negative value, which still saturates to 63.
  function automatic logic signed [6:0] round_saturate(input logic [15:8] sum_row, input logic [15:8] carry_row, input logic low_carry, input logic low_ones);
    logic [1:0][7:0]   sums;
    logic signed [7:0] lower;     // w >>> 8
    logic signed [7:0] upper;     // (w + 1) >>> 8
    sums = add_both(sum_row, carry_row);
    lower = low_carry ? sums[0] : sums[1];
    upper = (low_carry | low_ones) ? sums[0] : sums[1];
    if (lower[7]) begin
      return lower[6] ? lower[6:0] : -7'sd64;
    end
    return (upper[7:6] == 2'b00) ? upper[6:0] : 7'sd63;
  endfunction

  // PRODUCT ROWS
  // A row of a negative table value takes the subtract flag, since the tables give sign and
  // magnitude.
  assign i_rows = {product_rows(in_i, {1'b0, cosine[7:0]}, cosine[8]), product_rows(in_q, {1'b0, sine[7:0]}, sine[8]), constant_row(in_i[6] ^ cosine[8], in_q[6] ^ sine[8])};
  assign q_rows = {product_rows(in_q, {1'b0, cosine[7:0]}, cosine[8]), product_rows(in_i, {1'b0, sine[7:0]}, ~sine[8]), constant_row(in_q[6] ^ cosine[8], ~in_i[6] ^ sine[8])};

  // CARRY-SAVE SUMS
  assign i_compressed = compress(i_rows);
  assign q_compressed = compress(q_rows);

  always_ff @(posedge product_clk) begin
    i_sum <= i_compressed[1][15:8];
    i_carry <= i_compressed[0][15:8];
    {i_low_carry, i_low_ones} <= low_byte(i_compressed[1][7:0], i_compressed[0][7:0]);
    q_sum <= q_compressed[1][15:8];
    q_carry <= q_compressed[0][15:8];
    {q_low_carry, q_low_ones} <= low_byte(q_compressed[1][7:0], q_compressed[0][7:0]);
  end

  // ROUNDING AND SATURATION
  always_ff @(posedge sum_clk) begin
    out_i <= round_saturate(i_sum, i_carry, i_low_carry, i_low_ones);
    out_q <= round_saturate(q_sum, q_carry, q_low_carry, q_low_ones);
  end

endmodule
