module siphash #(
  parameter SIPHASH_STAGES = 6
) (
  input  wire                clk,
  input  wire                core_rst_n,
  input  wire                scan_en,

  input  wire [127:0]        key0,
  input  wire [127:0]        key1,

  input  wire                sh_a_valid,
  input  wire                sh_a_slot,
  input  wire [31:0]         sh_a_epoch_word,
  input  wire [127:0]        sh_a_source,
  input  wire [15:0]         sh_a_sport,
  input  wire [15:0]         sh_a_dport,
  input  wire [5:0]          sh_a_tag,
  output wire                sh_a_accept,

  input  wire                sh_b_valid,
  input  wire                sh_b_slot,
  input  wire [31:0]         sh_b_epoch_word,
  input  wire [127:0]        sh_b_source,
  input  wire [15:0]         sh_b_sport,
  input  wire [15:0]         sh_b_dport,
  input  wire [5:0]          sh_b_tag,
  output wire                sh_b_accept,

  output wire                sh_res_valid,
  output wire                sh_res_port,
  output wire [5:0]          sh_res_tag,
  output wire [63:0]         sh_res_hash
);

endmodule
