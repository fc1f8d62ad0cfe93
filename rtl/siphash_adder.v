module siphash_adder (
  input  wire [63:0] a,
  input  wire [63:0] b,
  output wire [63:0] sum
);

  // kogge-stone written out, because a round has two of these adders in
  // series and the brent-kung tree that synthesis builds for a plain + is
  // too deep to fit two of them in the cycle
  wire [63:0] half_sum = a ^ b;
  wire [62:0] generate_0 = a[62:0] & b[62:0];
  wire [62:0] propagate_0 = half_sum[62:0];

  // prefix levels
  wire [62:0] generate_1 = generate_0 | (propagate_0 & {generate_0[61:0], 1'b0});
  wire [62:0] propagate_1 = propagate_0 & {propagate_0[61:0], 1'b0};
  wire [62:0] generate_2 = generate_1 | (propagate_1 & {generate_1[60:0], 2'b0});
  wire [62:0] propagate_2 = propagate_1 & {propagate_1[60:0], 2'b0};
  wire [62:0] generate_3 = generate_2 | (propagate_2 & {generate_2[58:0], 4'b0});
  wire [62:0] propagate_3 = propagate_2 & {propagate_2[58:0], 4'b0};
  wire [62:0] generate_4 = generate_3 | (propagate_3 & {generate_3[54:0], 8'b0});
  wire [62:0] propagate_4 = propagate_3 & {propagate_3[54:0], 8'b0};
  wire [62:0] generate_5 = generate_4 | (propagate_4 & {generate_4[46:0], 16'b0});
  wire [62:0] propagate_5 = propagate_4 & {propagate_4[46:0], 16'b0};
  wire [62:0] carry = generate_5 | (propagate_5 & {generate_5[30:0], 32'b0});

  assign sum = half_sum ^ {carry, 1'b0};

endmodule
