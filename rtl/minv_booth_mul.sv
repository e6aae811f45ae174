module minv_booth_mul (
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  // each row's sign bit s is placed as ~s, which adds one row weight too many;
  // this constant takes those weights back out, modulo 2^40
  localparam logic [39:0] SIGN_CORRECTION = 40'hfa_aaac_0000;

  function automatic logic [39:0] csa_sum(logic [39:0] x, logic [39:0] y, logic [39:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [39:0] csa_carry(logic [39:0] x, logic [39:0] y, logic [39:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [18:0] b_window;
  logic [8:0] negative;
  logic [9:0][39:0] rows;

  assign b_window = {b, 1'b0};

  // booth digits and partial products
  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic [2:0] digit;
    logic single;
    logic double;
    logic [18:0] magnitude;
    logic [18:0] partial;
    logic [39:0] placed;

    assign digit = b_window[2*i+2:2*i];
    assign single = digit[1] ^ digit[0];
    assign double = (digit == 3'b011) || (digit == 3'b100);
    assign magnitude = single ? {a[17], a} : (double ? {a, 1'b0} : 19'd0);
    assign partial = magnitude ^ {19{digit[2]}};
    assign negative[i] = digit[2];
    assign placed = 40'({~partial[18], partial[17:0]}) << (2 * i);

    // the previous row's negation bit fills the two free bits below this row
    if (i == 0) begin : g_first
      assign rows[i] = placed;
    end else begin : g_next
      assign rows[i] = placed | (40'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign rows[9] = SIGN_CORRECTION | (40'(negative[8]) << 16);

  // carry-save tree, ten rows to two
  logic [6:0][39:0] level1;
  logic [4:0][39:0] level2;
  logic [3:0][39:0] level3;
  logic [2:0][39:0] level4;

  assign level1[0] = csa_sum(rows[0], rows[1], rows[2]);
  assign level1[1] = csa_carry(rows[0], rows[1], rows[2]);
  assign level1[2] = csa_sum(rows[3], rows[4], rows[5]);
  assign level1[3] = csa_carry(rows[3], rows[4], rows[5]);
  assign level1[4] = csa_sum(rows[6], rows[7], rows[8]);
  assign level1[5] = csa_carry(rows[6], rows[7], rows[8]);
  assign level1[6] = rows[9];

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign sum = csa_sum(level4[0], level4[1], level4[2]);
  assign carry = csa_carry(level4[0], level4[1], level4[2]);

endmodule
