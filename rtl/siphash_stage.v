module siphash_stage #(
  parameter EXIT = 0
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         in_live,
  input  wire [3:0]   in_round,
  input  wire [2:0]   in_steps,
  input  wire [255:0] in_state,
  input  wire [191:0] in_message,
  input  wire [6:0]   in_label,

  input  wire         entry_load,
  input  wire [255:0] entry_state,
  input  wire [191:0] entry_message,
  input  wire [6:0]   entry_label,

  output wire         continuing,
  output wire         finishing,
  output wire [63:0]  hash,

  output reg          out_live,
  output reg  [3:0]   out_round,
  output reg  [2:0]   out_steps,
  output reg  [255:0] out_state,
  output reg  [191:0] out_message,
  output reg  [6:0]   out_label
);

  localparam [63:0] LENGTH_BLOCK = 64'h1800000000000000;

  wire [63:0] v0 = in_state[63:0];
  wire [63:0] v1 = in_state[127:64];
  wire [63:0] v2 = in_state[191:128];
  wire [63:0] v3 = in_state[255:192];
  wire [63:0] word = in_message[63:0];

  // steps of this round, decoded one stage early to keep them off the adders.
  // The word that goes into v3 before a block (in_steps[0]) and the 0xff that
  // goes into v2 before the finalization (in_steps[2]) are already in
  // in_state, because the stage before adds them at its output, so that their
  // fanout stays off the first adders.
  wire inject_after = in_steps[1];

  wire [3:0] next_round = in_round + 4'd1;
  wire [2:0] next_steps = {next_round == 4'd8, ~next_round[3] & next_round[0], ~next_round[3] & ~next_round[0]};

  wire [63:0] v2_in = v2;
  wire [63:0] v3_in = v3;

  // sipround
  wire [63:0] sum_01;
  wire [63:0] sum_23;
  wire [63:0] sum_03;
  wire [63:0] sum_21;

  siphash_adder u_add_01 (
    .a   (v0),
    .b   (v1),
    .sum (sum_01)
  );

  siphash_adder u_add_23 (
    .a   (v2_in),
    .b   (v3_in),
    .sum (sum_23)
  );

  wire [63:0] mixed_1 = {v1[50:0], v1[63:51]} ^ sum_01;
  wire [63:0] mixed_3 = {v3_in[47:0], v3_in[63:48]} ^ sum_23;

  siphash_adder u_add_03 (
    .a   ({sum_01[31:0], sum_01[63:32]}),
    .b   (mixed_3),
    .sum (sum_03)
  );

  siphash_adder u_add_21 (
    .a   (sum_23),
    .b   (mixed_1),
    .sum (sum_21)
  );

  wire [63:0] next_v0 = sum_03 ^ (word & {64{inject_after}});
  wire [63:0] next_v1 = {mixed_1[46:0], mixed_1[63:47]} ^ sum_21;
  wire [63:0] next_v2 = {sum_21[31:0], sum_21[63:32]};
  wire [63:0] next_v3 = {mixed_3[42:0], mixed_3[63:43]} ^ sum_03;

  // v0 ^ v3 reduces to the rotated mixed_3, which keeps sum_03 off the hash
  assign hash = {mixed_3[42:0], mixed_3[63:43]} ^ next_v1 ^ next_v2;

  // message words move down after each block
  wire [191:0] next_message = inject_after ? {LENGTH_BLOCK, in_message[191:64]} : in_message;

  generate
    if (EXIT) begin : exit_point
      assign finishing = in_live & (in_round == 4'd11);
    end else begin : inner
      assign finishing = 1'b0;
    end
  endgenerate

  assign continuing = in_live & ~finishing;

  // v3 with the word of the next block where the next round starts one, and
  // v2 with 0xff where the next round starts the finalization
  wire [63:0] load_v3 = entry_state[255:192] ^ entry_message[63:0];
  wire [63:0] carried_v3 = next_v3 ^ (next_message[63:0] & {64{next_steps[0]}});
  wire [63:0] carried_v2 = {next_v2[63:8], next_v2[7:0] ^ {8{next_steps[2]}}};

  always @(posedge clk) begin
    if (!core_rst_n)
      out_live <= 1'b0;
    else
      out_live <= continuing | entry_load;
  end

  // a new token is loaded into a free slot here, and takes its first round in
  // the next stage, so the entry select stays off the adders
  wire stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (continuing | entry_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    out_round <= entry_load ? 4'd0 : next_round;
    out_steps <= entry_load ? 3'b001 : next_steps;
    out_state <= entry_load ? {load_v3, entry_state[191:0]} : {carried_v3, carried_v2, next_v1, next_v0};
    out_message <= entry_load ? entry_message : next_message;
    out_label <= entry_load ? entry_label : in_label;
  end

endmodule
