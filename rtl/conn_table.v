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
  input  wire [530:0]        fd_ctx,

  output wire                vd_valid,
  output wire                vd_admit,
  output wire [7:0]          vd_record,
  input  wire                vd_pop,

  output wire                job_valid,
  output wire                job_scan,
  output wire [9:0]          job_handle,
  output wire [23:0]         job_tag,
  output wire [10:0]         job_offset,
  output wire [530:0]        job_ctx,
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

  input  wire [2:0]          seg_busy,
  input  wire [29:0]         seg_handles,
  input  wire                seg_replay,
  input  wire [9:0]          seg_replay_handle,

  output wire                lk_valid,
  output wire [127:0]        lk_source,
  input  wire                lk_res_valid,
  input  wire                lk_res_hit,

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
  output wire [530:0]        syn_ctx,

  output wire                ct_init_done,
  output wire                ev_frame_admitted,
  output wire                ev_frame_dropped,
  output wire                ev_check_failed,
  output wire                ev_token_dropped
);

  `include "che_fields.vh"

  genvar k;

  // clearing sweep
  reg  [7:0]   sweep_row;
  reg          init_done;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_row <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 8'd1;
      init_done <= (sweep_row == 8'd255);
    end
  end

  assign ct_init_done = init_done;

  // unit wiring
  wire          fd_connection;
  wire [95:0]   issue_fields;
  wire          room_ok;
  wire          ticket_ok;
  wire [2:0]    ticket;
  wire          ticket_take;
  wire          port_ok;
  wire          sram_read;
  wire [7:0]    sram_set;
  wire [511:0]  sram_rdata;

  wire [7:0]    search_set;
  wire [23:0]   search_tag;
  wire [3:0]    way_present;
  wire [3:0]    way_valid;
  wire [3:0]    way_match;
  wire [3:0]    way_pending;
  wire [15:0]   way_diff;
  wire [3:0]    way_closed;
  wire [127:0]  way_next;
  wire [11:0]   way_check;
  wire [7:0]    check_busy;
  wire [7:0]    check_gen;
  wire [3:0]    free_count;
  wire          drain_force;
  wire          kill_valid;
  wire [2:0]    kill_check;
  wire          kill_gen;

  wire          s1_valid;
  wire          s2_valid;
  wire          s2_challenge;
  wire          s2_connection;
  wire [2:0]    s2_ticket;
  wire          s2_syn_action;
  wire          s2_ack_action;
  wire          s2_payload;
  wire [6:0]    s2_record;
  wire          s2_live;
  wire          s2_open;
  wire          s2_resend;
  wire          s2_pend;
  wire [2:0]    s2_pend_check;
  wire          s2_pend_gen;
  wire [9:0]    s2_handle;
  wire [23:0]   s2_tag;
  wire [10:0]   s2_offset;

  wire          alloc_valid;
  wire [9:0]    alloc_handle;
  wire [127:0]  alloc_entry;
  wire [2:0]    alloc_check;
  wire          alloc_gen;
  wire [2:0]    alloc_ticket;
  wire [29:0]   alloc_expect;
  wire          alloc_victim_valid;
  wire [4:0]    alloc_number;

  wire          allow_valid;
  wire [2:0]    allow_ticket;
  wire          allow_hit;

  wire          rd_sram;
  wire          drain_ready;
  wire [9:0]    drain_handle;
  wire [127:0]  drain_entry;
  wire          drain_go;

  wire          decide;
  wire [7:0]    verdict_word;
  wire [47:0]   job_word;
  wire          verdict_full;
  wire          job_full;

  conn_table_lookup u_lookup (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .control_enable     (control_enable),
    .epoch              (epoch),
    .fd_valid           (fd_valid),
    .fd_kind            (fd_kind),
    .fd_flags           (fd_flags),
    .fd_offset          (fd_offset),
    .fd_user            (fd_user),
    .fd_ctx             (fd_ctx[530:0]),
    .fd_connection      (fd_connection),
    .room_ok            (room_ok),
    .ticket_ok          (ticket_ok),
    .ticket             (ticket),
    .ticket_take        (ticket_take),
    .port_ok            (port_ok),
    .sram_read          (sram_read),
    .sram_set           (sram_set),
    .issue_fields       (issue_fields),
    .sram_rdata         (sram_rdata),
    .search_set         (search_set),
    .search_tag         (search_tag),
    .way_present        (way_present),
    .way_valid          (way_valid),
    .way_match          (way_match),
    .way_pending        (way_pending),
    .way_diff           (way_diff),
    .way_closed         (way_closed),
    .way_next           (way_next),
    .way_check          (way_check),
    .check_busy         (check_busy),
    .check_gen          (check_gen),
    .free_count         (free_count),
    .kill_valid         (kill_valid),
    .kill_check         (kill_check),
    .kill_gen           (kill_gen),
    .lk_valid           (lk_valid),
    .lk_source          (lk_source),
    .s1_valid           (s1_valid),
    .s2_valid           (s2_valid),
    .s2_challenge       (s2_challenge),
    .s2_connection      (s2_connection),
    .s2_ticket          (s2_ticket),
    .s2_syn_action      (s2_syn_action),
    .s2_ack_action      (s2_ack_action),
    .s2_payload         (s2_payload),
    .s2_record          (s2_record),
    .s2_live            (s2_live),
    .s2_open            (s2_open),
    .s2_resend          (s2_resend),
    .s2_pend            (s2_pend),
    .s2_pend_check      (s2_pend_check),
    .s2_pend_gen        (s2_pend_gen),
    .s2_handle          (s2_handle),
    .s2_tag             (s2_tag),
    .s2_offset          (s2_offset),
    .sh_a_valid         (sh_a_valid),
    .sh_a_slot          (sh_a_slot),
    .sh_a_epoch_word    (sh_a_epoch_word),
    .sh_a_source        (sh_a_source),
    .sh_a_sport         (sh_a_sport),
    .sh_a_dport         (sh_a_dport),
    .sh_a_tag           (sh_a_tag),
    .sh_a_accept        (sh_a_accept),
    .alloc_valid        (alloc_valid),
    .alloc_handle       (alloc_handle),
    .alloc_entry        (alloc_entry),
    .alloc_check        (alloc_check),
    .alloc_gen          (alloc_gen),
    .alloc_ticket       (alloc_ticket),
    .alloc_expect       (alloc_expect),
    .alloc_victim_valid (alloc_victim_valid),
    .alloc_number       (alloc_number),
    .ev_token_dropped   (ev_token_dropped)
  );

  conn_table_entries u_entries (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .epoch_low          (epoch[3:0]),
    .wb_valid           (wb_valid),
    .wb_handle          (wb_handle),
    .wb_entry           (wb_entry),
    .alloc_valid        (alloc_valid),
    .alloc_handle       (alloc_handle),
    .alloc_entry        (alloc_entry),
    .alloc_check        (alloc_check),
    .alloc_gen          (alloc_gen),
    .alloc_ticket       (alloc_ticket),
    .alloc_expect       (alloc_expect),
    .alloc_victim_valid (alloc_victim_valid),
    .alloc_number       (alloc_number),
    .job_pop            (job_pop),
    .seg_busy           (seg_busy),
    .seg_handles        (seg_handles),
    .seg_replay         (seg_replay),
    .seg_replay_handle  (seg_replay_handle),
    .allow_valid        (allow_valid),
    .allow_ticket       (allow_ticket),
    .allow_hit          (allow_hit),
    .sh_res_valid       (sh_res_valid),
    .sh_res_port        (sh_res_port),
    .sh_res_check       (sh_res_tag[2:0]),
    .sh_res_hash        (sh_res_hash[29:0]),
    .kill_valid         (kill_valid),
    .kill_check         (kill_check),
    .kill_gen           (kill_gen),
    .check_busy         (check_busy),
    .check_gen          (check_gen),
    .free_count         (free_count),
    .drain_force        (drain_force),
    .search_set         (search_set),
    .search_tag         (search_tag),
    .way_present        (way_present),
    .way_valid          (way_valid),
    .way_match          (way_match),
    .way_pending        (way_pending),
    .way_diff           (way_diff),
    .way_closed         (way_closed),
    .way_next           (way_next),
    .way_check          (way_check),
    .rd_req_valid       (rd_req_valid),
    .rd_req_handle      (rd_req_handle),
    .rd_sram            (rd_sram),
    .sram_rdata         (sram_rdata),
    .rd_rsp_valid       (rd_rsp_valid),
    .rd_rsp_pending     (rd_rsp_pending),
    .rd_rsp_entry       (rd_rsp_entry),
    .drain_ready        (drain_ready),
    .drain_handle       (drain_handle),
    .drain_entry        (drain_entry),
    .drain_go           (drain_go),
    .repl_valid         (repl_valid),
    .repl_handle        (repl_handle),
    .ev_check_failed    (ev_check_failed)
  );

  conn_table_wait u_wait (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .ticket_take        (ticket_take),
    .ticket             (ticket),
    .ticket_ok          (ticket_ok),
    .s1_valid           (s1_valid),
    .s2_valid           (s2_valid),
    .room_ok            (room_ok),
    .lk_res_valid       (lk_res_valid),
    .lk_res_hit         (lk_res_hit),
    .allow_valid        (allow_valid),
    .allow_ticket       (allow_ticket),
    .allow_hit          (allow_hit),
    .kill_valid         (kill_valid),
    .kill_check         (kill_check),
    .kill_gen           (kill_gen),
    .s2_challenge       (s2_challenge),
    .s2_connection      (s2_connection),
    .s2_ticket          (s2_ticket),
    .s2_syn_action      (s2_syn_action),
    .s2_ack_action      (s2_ack_action),
    .s2_payload         (s2_payload),
    .s2_record          (s2_record),
    .s2_live            (s2_live),
    .s2_open            (s2_open),
    .s2_resend          (s2_resend),
    .s2_pend            (s2_pend),
    .s2_pend_check      (s2_pend_check),
    .s2_pend_gen        (s2_pend_gen),
    .s2_handle          (s2_handle),
    .s2_tag             (s2_tag),
    .s2_offset          (s2_offset),
    .verdict_full       (verdict_full),
    .job_full           (job_full),
    .decide             (decide),
    .verdict_word       (verdict_word),
    .job_word           (job_word),
    .ev_frame_admitted  (ev_frame_admitted),
    .ev_frame_dropped   (ev_frame_dropped)
  );

  // SRAM ports
  // Scan reads first, then drains once six items are taken, then lookups.
  assign port_ok = init_done && !rd_sram && !(drain_force && drain_ready);
  assign drain_go = init_done && drain_ready && (drain_force || !sram_read);

  generate
    for (k = 0; k < 4; k = k + 1) begin : way
      localparam [1:0] WAY = k;
      wire        scan_here = rd_sram && rd_req_handle[1:0] == WAY;
      wire        drain_here = drain_go && drain_handle[1:0] == WAY;
      wire [7:0]  address = !init_done ? sweep_row : (scan_here ? rd_req_handle[9:2] : (sram_read ? sram_set : drain_handle[9:2]));

      // The in-flight table is empty during the sweep, so the drain bus
      // carries the zeros that clear the rows.
      sram_256x128 u_way (
        .clk   (clk),
        .ce    (!init_done || scan_here || sram_read || drain_here),
        .we    (!init_done || drain_here),
        .addr  (address),
        .wdata (drain_entry),
        .rdata (sram_rdata[k*128 +: 128])
      );
    end
  endgenerate

  // verdicts
  wire       verdict_empty;
  wire [7:0] verdict_head;

  conn_table_fifo #(
    .WIDTH (8),
    .DEPTH (16),
    .INDEX (4)
  ) u_verdicts (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (decide),
    .push_data  (verdict_word),
    .pop        (vd_pop),
    .empty      (verdict_empty),
    .full       (verdict_full),
    .head       (verdict_head)
  );

  assign vd_valid = !verdict_empty;
  assign vd_admit = verdict_head[7];
  assign vd_record = {1'b0, verdict_head[6:0]};

  // scan jobs
  wire        job_empty;
  wire [47:0] job_head;

  conn_table_fifo #(
    .WIDTH (48),
    .DEPTH (16),
    .INDEX (4)
  ) u_jobs (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (decide),
    .push_data  (job_word),
    .pop        (job_pop),
    .empty      (job_empty),
    .full       (job_full),
    .head       (job_head)
  );

  assign job_valid = !job_empty;
  assign job_scan = job_head[47];
  assign job_handle = job_head[46:37];
  assign job_tag = job_head[36:13];
  assign job_offset = job_head[12:2];

  // contexts
  // A connection frame has two beats at least, and its first beat stops at
  // stage 18 while its job is owed, so no more than ten lie between
  // descriptor and scanner.
  wire [530:0] context_head;

  conn_table_contexts u_contexts (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .push         (fd_valid && fd_connection),
    .push_context (fd_ctx),
    .issue_take   (sram_read),
    .issue_fields (issue_fields),
    .job_take     (job_pop && job_head[1]),
    .job_context  (context_head)
  );

  assign job_ctx = context_head;

  // SYN-ACK requests
  conn_table_synack u_synack (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .take         (job_pop && job_head[0] && control_enable && control_respond),
    .take_context (job_ctx),
    .syn_valid    (syn_valid),
    .syn_ctx      (syn_ctx)
  );

endmodule
