module tredegar_che #(
  parameter SIPHASH_STAGES = 6
) (
  input  wire         clk,
  input  wire         tb_clk,
  input  wire         rst_n,
  input  wire         tb_rst_n,

  input  wire [255:0] ing_tdata,
  input  wire [31:0]  ing_tkeep,
  input  wire [7:0]   ing_tuser,
  input  wire         ing_tlast,
  input  wire         ing_tvalid,
  output wire         ing_tready,

  output wire [255:0] egr_tdata,
  output wire [31:0]  egr_tkeep,
  output wire [15:0]  egr_tuser,
  output wire         egr_tlast,
  output wire         egr_tvalid,
  input  wire         egr_tready,

  output wire [255:0] inj_tdata,
  output wire [31:0]  inj_tkeep,
  output wire [7:0]   inj_tuser,
  output wire         inj_tlast,
  output wire         inj_tvalid,
  input  wire         inj_tready,

  input  wire         alq_valid,
  input  wire [127:0] alq_source,
  input  wire [7:0]   alq_tag,
  output wire         alr_valid,
  output wire         alr_hit,
  output wire [7:0]   alr_tag,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

endmodule
