module allow_list (
  input  wire                clk,
  input  wire                core_rst_n,
  input  wire                scan_en,

  input  wire [5:0]          allow_max_age,
  input  wire                epoch_advance,

  input  wire                alq_valid,
  input  wire [127:0]        alq_source,
  input  wire [7:0]          alq_tag,
  output wire                alr_valid,
  output wire                alr_hit,
  output wire [7:0]          alr_tag,

  input  wire                lk_valid,
  input  wire [127:0]        lk_source,
  output wire                lk_res_valid,
  output wire                lk_res_hit,
  output wire                lk_res_way,

  input  wire                ins_valid,
  input  wire [127:0]        ins_source,
  input  wire                ins_way,
  output wire                ins_ready,

  output wire                al_init_done,
  output wire [5:0]          age_epoch
);

endmodule
