module conn_table (
  input  wire                clk,
  input  wire                core_rst_n,
  input  wire                scan_en,

  input  wire                control_enable,
  input  wire                control_respond,
  input  wire [31:0]         epoch,

  input  wire                fd_valid,
  input  wire [2:0]          fd_kind,
  input  wire [7:0]          fd_flags,
  input  wire [10:0]         fd_offset,
  input  wire [7:0]          fd_user,
  input  wire [531:0]        fd_ctx,

  output wire                vd_valid,
  output wire                vd_admit,
  output wire [7:0]          vd_record,
  input  wire                vd_pop,

  output wire                job_valid,
  output wire                job_scan,
  output wire [9:0]          job_handle,
  output wire [23:0]         job_tag,
  output wire [10:0]         job_offset,
  output wire [531:0]        job_ctx,
  input  wire                job_pop,

  input  wire                rd_req_valid,
  input  wire [9:0]          rd_req_handle,
  output wire                rd_rsp_valid,
  output wire                rd_rsp_pending,
  output wire [127:0]        rd_rsp_entry,

  input  wire                wb_valid,
  input  wire [9:0]          wb_handle,
  input  wire [127:0]        wb_entry,

  output wire                repl_valid,
  output wire [9:0]          repl_handle,

  output wire                lk_valid,
  output wire [127:0]        lk_source,
  input  wire                lk_res_valid,
  input  wire                lk_res_hit,
  input  wire                lk_res_way,

  output wire                sh_a_valid,
  output wire                sh_a_slot,
  output wire [31:0]         sh_a_epoch_word,
  output wire [127:0]        sh_a_source,
  output wire [15:0]         sh_a_sport,
  output wire [15:0]         sh_a_dport,
  output wire [5:0]          sh_a_tag,
  input  wire                sh_a_accept,
  input  wire                sh_res_valid,
  input  wire                sh_res_port,
  input  wire [5:0]          sh_res_tag,
  input  wire [63:0]         sh_res_hash,

  output wire                syn_valid,
  output wire [531:0]        syn_ctx,

  output wire                ct_init_done,
  output wire                ev_frame_admitted,
  output wire                ev_frame_dropped,
  output wire                ev_check_failed,
  output wire                ev_token_dropped
);

endmodule
