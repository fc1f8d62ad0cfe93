module scanner (
  input  wire                clk,
  input  wire                core_rst_n,
  input  wire                scan_en,

  input  wire [3:0]          url_marker_len,
  input  wire [63:0]         url_marker,
  input  wire [3:0]          cookie_marker_len,
  input  wire [63:0]         cookie_marker,
  input  wire                epoch_advance,

  input  wire                sb_valid,
  input  wire [255:0]        sb_data,
  input  wire [31:0]         sb_keep,
  input  wire                sb_first,
  input  wire                sb_last,
  output wire                scan_hold,

  input  wire                job_valid,
  input  wire                job_scan,
  input  wire [9:0]          job_handle,
  input  wire [23:0]         job_tag,
  input  wire [10:0]         job_offset,
  input  wire [531:0]        job_ctx,
  output wire                job_pop,

  output wire                rd_req_valid,
  output wire [9:0]          rd_req_handle,
  input  wire                rd_rsp_valid,
  input  wire                rd_rsp_pending,
  input  wire [127:0]        rd_rsp_entry,

  output wire                wb_valid,
  output wire [9:0]          wb_handle,
  output wire [127:0]        wb_entry,

  input  wire                repl_valid,
  input  wire [9:0]          repl_handle,

  output wire                dec_valid,
  output wire                dec_token_valid,
  output wire [63:0]         dec_token,
  output wire [31:0]         dec_ack_number,
  output wire [531:0]        dec_ctx,

  output wire                ev_early_stored,
  output wire                ev_early_dropped,
  output wire                ev_replayed
);

endmodule
