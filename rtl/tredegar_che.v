module tredegar_che #(
  parameter SIPHASH_STAGES = 4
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

  // core reset
  wire core_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // Release points of the core reset for the port handshakes. Each port group
  // gates its valid or ready with a synchronizer of its own, which the placer
  // puts by its pins, so that the gating is not a wire across the block from
  // the core synchronizer. All of them assert at once with rst_n; one may
  // release a cycle after the core, when no register of the port holds a
  // transfer yet.
  wire ingress_rst_n;
  wire egress_rst_n;
  wire inject_rst_n;
  wire query_rst_n;

  reset_sync u_ingress_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ingress_rst_n)
  );

  reset_sync u_egress_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (egress_rst_n)
  );

  reset_sync u_inject_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (inject_rst_n)
  );

  reset_sync u_query_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (query_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // register fields
  wire         control_enable;
  wire         control_respond;
  wire         control_cookie;
  wire [4:0]   epoch_shift;
  wire         key_select;
  wire [5:0]   allow_max_age;
  wire [15:0]  response_window;
  wire [127:0] key0;
  wire [127:0] key1;
  wire [67:0]  protected_port;
  wire [3:0]   url_marker_len;
  wire [63:0]  url_marker;
  wire [3:0]   cookie_marker_len;
  wire [63:0]  cookie_marker;
  wire [17:0]  template_start;
  wire [32:0]  template_length;
  wire [32:0]  template_token;
  wire [47:0]  template_sum;

  // timebase
  wire         epoch_wr_valid;
  wire [31:0]  epoch_wr_value;
  wire [31:0]  epoch;
  wire         epoch_advance;

  // ingress to front end
  wire         ingress_valid;
  wire [255:0] ingress_data;
  wire [31:0]  ingress_keep;
  wire [7:0]   ingress_user;
  wire         ingress_last;
  wire [3:0]   ingress_tags;
  wire         ingress_config;
  wire         ingress_pop;
  wire         ingress_hold;
  wire         config_release;

  // front end to beat pipe
  wire         front_valid;
  wire [255:0] front_data;
  wire [31:0]  front_keep;
  wire [7:0]   front_user;
  wire         front_last;
  wire         front_first;
  wire         advance;
  wire         pipe_empty;

  // beat pipe to egress
  wire         egress_valid;
  wire [255:0] egress_data;
  wire [31:0]  egress_keep;
  wire [15:0]  egress_user;
  wire         egress_last;
  wire         egress_room;

  // descriptor
  wire         fd_valid;
  wire [2:0]   fd_kind;
  wire [7:0]   fd_flags;
  wire [10:0]  fd_offset;
  wire [7:0]   fd_user;
  wire [530:0] fd_ctx;

  // verdict
  wire         vd_valid;
  wire         vd_admit;
  wire [7:0]   vd_record;
  wire         vd_pop;

  // scan job
  wire         job_valid;
  wire         job_scan;
  wire [9:0]   job_handle;
  wire [23:0]  job_tag;
  wire [10:0]  job_offset;
  wire [530:0] job_ctx;
  wire         job_pop;

  // scan read port and write-back
  wire         rd_req_valid;
  wire [9:0]   rd_req_handle;
  wire         rd_rsp_valid;
  wire         rd_rsp_pending;
  wire [127:0] rd_rsp_entry;
  wire         wb_valid;
  wire [9:0]   wb_handle;
  wire [127:0] wb_entry;
  wire         repl_valid;
  wire [9:0]   repl_handle;
  wire [2:0]   seg_busy;
  wire [29:0]  seg_handles;
  wire         seg_replay;
  wire [9:0]   seg_replay_handle;

  // scanner tap
  wire         sb_valid;
  wire [255:0] sb_data;
  wire [31:0]  sb_keep;
  wire         sb_first;
  wire         sb_last;
  wire         scan_hold;

  // responses
  wire         syn_valid;
  wire [530:0] syn_ctx;
  wire         dec_valid;
  wire         dec_partial;
  wire         dec_token_valid;
  wire [63:0]  dec_token;
  wire [31:0]  dec_ack_number;
  wire [530:0] dec_ctx;

  // siphash
  wire         sh_a_valid;
  wire         sh_a_slot;
  wire [31:0]  sh_a_epoch_word;
  wire [127:0] sh_a_source;
  wire [15:0]  sh_a_sport;
  wire [15:0]  sh_a_dport;
  wire [5:0]   sh_a_tag;
  wire         sh_a_accept;
  wire         sh_b_valid;
  wire         sh_b_slot;
  wire [31:0]  sh_b_epoch_word;
  wire [127:0] sh_b_source;
  wire [15:0]  sh_b_sport;
  wire [15:0]  sh_b_dport;
  wire [5:0]   sh_b_tag;
  wire         sh_b_accept;
  wire         sh_res_valid;
  wire         sh_res_port;
  wire [5:0]   sh_res_tag;
  wire [63:0]  sh_res_hash;

  // allow-list
  wire         lk_valid;
  wire [127:0] lk_source;
  wire         lk_res_valid;
  wire         lk_res_hit;
  wire         ins_valid;
  wire [127:0] ins_source;
  wire         ins_ready;
  wire         al_init_done;
  wire [5:0]   age_epoch;
  wire         ct_init_done;

  // configuration
  wire         cmd_valid;
  wire         cmd_read;
  wire [15:0]  cmd_addr;
  wire [31:0]  cmd_data;
  wire [47:0]  cmd_src_mac;
  wire [47:0]  cmd_dst_mac;
  wire [15:0]  cmd_seqno;
  wire         cmd_ready;
  wire         rr_valid;
  wire [47:0]  rr_frame_src_mac;
  wire [47:0]  rr_frame_dst_mac;
  wire [15:0]  rr_seqno;
  wire [15:0]  rr_addr;
  wire [31:0]  rr_data;
  wire         rr_ready;
  wire         tpl_wr_valid;
  wire         tpl_rd_valid;
  wire [5:0]   tpl_row;
  wire [255:0] tpl_wr_data;
  wire         tpl_ready;
  wire         tpl_rd_done;
  wire [255:0] tpl_rd_data;

  // inject
  wire         rsp_valid;
  wire [255:0] rsp_data;
  wire [31:0]  rsp_keep;
  wire [2:0]   rsp_kind;
  wire         rsp_last;
  wire         rsp_ready;

  // events
  wire         ev_frame_taken;
  wire         ev_config_frame;
  wire         ev_insert_hold;
  wire         ev_frame_admitted;
  wire         ev_frame_dropped;
  wire         ev_table_check_failed;
  wire         ev_table_token_dropped;
  wire         ev_synack_sent;
  wire         ev_redirect_sent;
  wire         ev_allowed;
  wire         ev_responder_check_failed;
  wire         ev_responder_token_dropped;
  wire         ev_response_dropped;
  wire         ev_early_stored;
  wire         ev_early_dropped;
  wire         ev_replayed;

  // frame path
  ingress u_ingress (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .port_rst_n     (ingress_rst_n),
    .scan_en        (scan_en),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tuser      (ing_tuser),
    .ing_tlast      (ing_tlast),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .ingress_hold   (ingress_hold),
    .config_release (config_release),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .ingress_keep   (ingress_keep),
    .ingress_user   (ingress_user),
    .ingress_last   (ingress_last),
    .ingress_tags   (ingress_tags),
    .ingress_config (ingress_config),
    .ingress_pop    (ingress_pop)
  );

  front_end u_front_end (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .protected_port  (protected_port),
    .ingress_valid   (ingress_valid),
    .ingress_data    (ingress_data),
    .ingress_keep    (ingress_keep),
    .ingress_user    (ingress_user),
    .ingress_last    (ingress_last),
    .ingress_tags    (ingress_tags),
    .ingress_config  (ingress_config),
    .ingress_pop     (ingress_pop),
    .ingress_hold    (ingress_hold),
    .config_release  (config_release),
    .advance         (advance),
    .pipe_empty      (pipe_empty),
    .front_valid     (front_valid),
    .front_data      (front_data),
    .front_keep      (front_keep),
    .front_user      (front_user),
    .front_last      (front_last),
    .front_first     (front_first),
    .fd_valid        (fd_valid),
    .fd_kind         (fd_kind),
    .fd_flags        (fd_flags),
    .fd_offset       (fd_offset),
    .fd_user         (fd_user),
    .fd_ctx          (fd_ctx),
    .cmd_valid       (cmd_valid),
    .cmd_read        (cmd_read),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_src_mac     (cmd_src_mac),
    .cmd_dst_mac     (cmd_dst_mac),
    .cmd_seqno       (cmd_seqno),
    .cmd_ready       (cmd_ready),
    .ct_init_done    (ct_init_done),
    .al_init_done    (al_init_done),
    .ins_ready       (ins_ready),
    .ev_frame_taken  (ev_frame_taken),
    .ev_config_frame (ev_config_frame),
    .ev_insert_hold  (ev_insert_hold)
  );

  beat_pipe u_beat_pipe (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .front_valid  (front_valid),
    .front_data   (front_data),
    .front_keep   (front_keep),
    .front_user   (front_user),
    .front_last   (front_last),
    .front_first  (front_first),
    .advance      (advance),
    .pipe_empty   (pipe_empty),
    .vd_valid     (vd_valid),
    .vd_admit     (vd_admit),
    .vd_record    (vd_record),
    .vd_pop       (vd_pop),
    .sb_valid     (sb_valid),
    .sb_data      (sb_data),
    .sb_keep      (sb_keep),
    .sb_first     (sb_first),
    .sb_last      (sb_last),
    .scan_hold    (scan_hold),
    .egress_room  (egress_room),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_keep  (egress_keep),
    .egress_user  (egress_user),
    .egress_last  (egress_last)
  );

  egress u_egress (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .port_rst_n   (egress_rst_n),
    .scan_en      (scan_en),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_keep  (egress_keep),
    .egress_user  (egress_user),
    .egress_last  (egress_last),
    .egress_room  (egress_room),
    .egr_tdata    (egr_tdata),
    .egr_tkeep    (egr_tkeep),
    .egr_tuser    (egr_tuser),
    .egr_tlast    (egr_tlast),
    .egr_tvalid   (egr_tvalid),
    .egr_tready   (egr_tready)
  );

  // connection table
  conn_table u_conn_table (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .control_enable    (control_enable),
    .control_respond   (control_respond),
    .epoch             (epoch),
    .fd_valid          (fd_valid),
    .fd_kind           (fd_kind),
    .fd_flags          (fd_flags),
    .fd_offset         (fd_offset),
    .fd_user           (fd_user),
    .fd_ctx            (fd_ctx),
    .vd_valid          (vd_valid),
    .vd_admit          (vd_admit),
    .vd_record         (vd_record),
    .vd_pop            (vd_pop),
    .job_valid         (job_valid),
    .job_scan          (job_scan),
    .job_handle        (job_handle),
    .job_tag           (job_tag),
    .job_offset        (job_offset),
    .job_ctx           (job_ctx),
    .job_pop           (job_pop),
    .rd_req_valid      (rd_req_valid),
    .rd_req_handle     (rd_req_handle),
    .rd_rsp_valid      (rd_rsp_valid),
    .rd_rsp_pending    (rd_rsp_pending),
    .rd_rsp_entry      (rd_rsp_entry),
    .wb_valid          (wb_valid),
    .wb_handle         (wb_handle),
    .wb_entry          (wb_entry),
    .repl_valid        (repl_valid),
    .repl_handle       (repl_handle),
    .seg_busy          (seg_busy),
    .seg_handles       (seg_handles),
    .seg_replay        (seg_replay),
    .seg_replay_handle (seg_replay_handle),
    .lk_valid          (lk_valid),
    .lk_source         (lk_source),
    .lk_res_valid      (lk_res_valid),
    .lk_res_hit        (lk_res_hit),
    .sh_a_valid        (sh_a_valid),
    .sh_a_slot         (sh_a_slot),
    .sh_a_epoch_word   (sh_a_epoch_word),
    .sh_a_source       (sh_a_source),
    .sh_a_sport        (sh_a_sport),
    .sh_a_dport        (sh_a_dport),
    .sh_a_tag          (sh_a_tag),
    .sh_a_accept       (sh_a_accept),
    .sh_res_valid      (sh_res_valid),
    .sh_res_port       (sh_res_port),
    .sh_res_tag        (sh_res_tag),
    .sh_res_hash       (sh_res_hash),
    .syn_valid         (syn_valid),
    .syn_ctx           (syn_ctx),
    .ct_init_done      (ct_init_done),
    .ev_frame_admitted (ev_frame_admitted),
    .ev_frame_dropped  (ev_frame_dropped),
    .ev_check_failed   (ev_table_check_failed),
    .ev_token_dropped  (ev_table_token_dropped)
  );

  // scanner
  scanner u_scanner (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .url_marker_len    (url_marker_len),
    .url_marker        (url_marker),
    .cookie_marker_len (cookie_marker_len),
    .cookie_marker     (cookie_marker),
    .epoch_advance     (epoch_advance),
    .sb_valid          (sb_valid),
    .sb_data           (sb_data),
    .sb_keep           (sb_keep),
    .sb_first          (sb_first),
    .sb_last           (sb_last),
    .scan_hold         (scan_hold),
    .job_valid         (job_valid),
    .job_scan          (job_scan),
    .job_handle        (job_handle),
    .job_tag           (job_tag),
    .job_offset        (job_offset),
    .job_ctx           (job_ctx),
    .job_pop           (job_pop),
    .rd_req_valid      (rd_req_valid),
    .rd_req_handle     (rd_req_handle),
    .rd_rsp_valid      (rd_rsp_valid),
    .rd_rsp_pending    (rd_rsp_pending),
    .rd_rsp_entry      (rd_rsp_entry),
    .wb_valid          (wb_valid),
    .wb_handle         (wb_handle),
    .wb_entry          (wb_entry),
    .repl_valid        (repl_valid),
    .repl_handle       (repl_handle),
    .seg_busy          (seg_busy),
    .seg_handles       (seg_handles),
    .seg_replay        (seg_replay),
    .seg_replay_handle (seg_replay_handle),
    .dec_valid         (dec_valid),
    .dec_partial       (dec_partial),
    .dec_token_valid   (dec_token_valid),
    .dec_token         (dec_token),
    .dec_ack_number    (dec_ack_number),
    .dec_ctx           (dec_ctx),
    .ev_early_stored   (ev_early_stored),
    .ev_early_dropped  (ev_early_dropped),
    .ev_replayed       (ev_replayed)
  );

  // siphash
  siphash #(
    .SIPHASH_STAGES (SIPHASH_STAGES)
  ) u_siphash (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .key0            (key0),
    .key1            (key1),
    .sh_a_valid      (sh_a_valid),
    .sh_a_slot       (sh_a_slot),
    .sh_a_epoch_word (sh_a_epoch_word),
    .sh_a_source     (sh_a_source),
    .sh_a_sport      (sh_a_sport),
    .sh_a_dport      (sh_a_dport),
    .sh_a_tag        (sh_a_tag),
    .sh_a_accept     (sh_a_accept),
    .sh_b_valid      (sh_b_valid),
    .sh_b_slot       (sh_b_slot),
    .sh_b_epoch_word (sh_b_epoch_word),
    .sh_b_source     (sh_b_source),
    .sh_b_sport      (sh_b_sport),
    .sh_b_dport      (sh_b_dport),
    .sh_b_tag        (sh_b_tag),
    .sh_b_accept     (sh_b_accept),
    .sh_res_valid    (sh_res_valid),
    .sh_res_port     (sh_res_port),
    .sh_res_tag      (sh_res_tag),
    .sh_res_hash     (sh_res_hash)
  );

  // allow-list
  allow_list u_allow_list (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .port_rst_n    (query_rst_n),
    .scan_en       (scan_en),
    .allow_max_age (allow_max_age),
    .epoch_advance (epoch_advance),
    .alq_valid     (alq_valid),
    .alq_source    (alq_source),
    .alq_tag       (alq_tag),
    .alr_valid     (alr_valid),
    .alr_hit       (alr_hit),
    .alr_tag       (alr_tag),
    .lk_valid      (lk_valid),
    .lk_source     (lk_source),
    .lk_res_valid  (lk_res_valid),
    .lk_res_hit    (lk_res_hit),
    .ins_valid     (ins_valid),
    .ins_source    (ins_source),
    .ins_ready     (ins_ready),
    .al_init_done  (al_init_done),
    .age_epoch     (age_epoch)
  );

  // responder
  responder u_responder (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .control_enable      (control_enable),
    .control_respond     (control_respond),
    .control_cookie      (control_cookie),
    .key_select          (key_select),
    .epoch               (epoch),
    .response_window     (response_window),
    .template_start      (template_start),
    .template_length     (template_length),
    .template_token      (template_token),
    .template_sum        (template_sum),
    .syn_valid           (syn_valid),
    .syn_ctx             (syn_ctx),
    .dec_valid           (dec_valid),
    .dec_partial         (dec_partial),
    .dec_token_valid     (dec_token_valid),
    .dec_token           (dec_token),
    .dec_ack_number      (dec_ack_number),
    .dec_ctx             (dec_ctx),
    .sh_b_valid          (sh_b_valid),
    .sh_b_slot           (sh_b_slot),
    .sh_b_epoch_word     (sh_b_epoch_word),
    .sh_b_source         (sh_b_source),
    .sh_b_sport          (sh_b_sport),
    .sh_b_dport          (sh_b_dport),
    .sh_b_tag            (sh_b_tag),
    .sh_b_accept         (sh_b_accept),
    .sh_res_valid        (sh_res_valid),
    .sh_res_port         (sh_res_port),
    .sh_res_tag          (sh_res_tag),
    .sh_res_hash         (sh_res_hash),
    .ins_valid           (ins_valid),
    .ins_source          (ins_source),
    .ins_ready           (ins_ready),
    .rr_valid            (rr_valid),
    .rr_frame_src_mac    (rr_frame_src_mac),
    .rr_frame_dst_mac    (rr_frame_dst_mac),
    .rr_seqno            (rr_seqno),
    .rr_addr             (rr_addr),
    .rr_data             (rr_data),
    .rr_ready            (rr_ready),
    .tpl_wr_valid        (tpl_wr_valid),
    .tpl_rd_valid        (tpl_rd_valid),
    .tpl_row             (tpl_row),
    .tpl_wr_data         (tpl_wr_data),
    .tpl_ready           (tpl_ready),
    .tpl_rd_done         (tpl_rd_done),
    .tpl_rd_data         (tpl_rd_data),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .rsp_keep            (rsp_keep),
    .rsp_kind            (rsp_kind),
    .rsp_last            (rsp_last),
    .rsp_ready           (rsp_ready),
    .ev_synack_sent      (ev_synack_sent),
    .ev_redirect_sent    (ev_redirect_sent),
    .ev_allowed          (ev_allowed),
    .ev_check_failed     (ev_responder_check_failed),
    .ev_token_dropped    (ev_responder_token_dropped),
    .ev_response_dropped (ev_response_dropped)
  );

  inject u_inject (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (inject_rst_n),
    .scan_en    (scan_en),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_keep   (rsp_keep),
    .rsp_kind   (rsp_kind),
    .rsp_last   (rsp_last),
    .rsp_ready  (rsp_ready),
    .inj_tdata  (inj_tdata),
    .inj_tkeep  (inj_tkeep),
    .inj_tuser  (inj_tuser),
    .inj_tlast  (inj_tlast),
    .inj_tvalid (inj_tvalid),
    .inj_tready (inj_tready)
  );

  // configuration
  config_regs u_config_regs (
    .clk                        (clk),
    .core_rst_n                 (core_rst_n),
    .scan_en                    (scan_en),
    .cmd_valid                  (cmd_valid),
    .cmd_read                   (cmd_read),
    .cmd_addr                   (cmd_addr),
    .cmd_data                   (cmd_data),
    .cmd_src_mac                (cmd_src_mac),
    .cmd_dst_mac                (cmd_dst_mac),
    .cmd_seqno                  (cmd_seqno),
    .cmd_ready                  (cmd_ready),
    .rr_valid                   (rr_valid),
    .rr_frame_src_mac           (rr_frame_src_mac),
    .rr_frame_dst_mac           (rr_frame_dst_mac),
    .rr_seqno                   (rr_seqno),
    .rr_addr                    (rr_addr),
    .rr_data                    (rr_data),
    .rr_ready                   (rr_ready),
    .tpl_wr_valid               (tpl_wr_valid),
    .tpl_rd_valid               (tpl_rd_valid),
    .tpl_row                    (tpl_row),
    .tpl_wr_data                (tpl_wr_data),
    .tpl_ready                  (tpl_ready),
    .tpl_rd_done                (tpl_rd_done),
    .tpl_rd_data                (tpl_rd_data),
    .epoch_wr_valid             (epoch_wr_valid),
    .epoch_wr_value             (epoch_wr_value),
    .epoch                      (epoch),
    .ct_init_done               (ct_init_done),
    .al_init_done               (al_init_done),
    .age_epoch                  (age_epoch),
    .control_enable             (control_enable),
    .control_respond            (control_respond),
    .control_cookie             (control_cookie),
    .epoch_shift                (epoch_shift),
    .key_select                 (key_select),
    .allow_max_age              (allow_max_age),
    .response_window            (response_window),
    .key0                       (key0),
    .key1                       (key1),
    .protected_port             (protected_port),
    .url_marker_len             (url_marker_len),
    .url_marker                 (url_marker),
    .cookie_marker_len          (cookie_marker_len),
    .cookie_marker              (cookie_marker),
    .template_start             (template_start),
    .template_length            (template_length),
    .template_token             (template_token),
    .template_sum               (template_sum),
    .ev_frame_taken             (ev_frame_taken),
    .ev_frame_admitted          (ev_frame_admitted),
    .ev_frame_dropped           (ev_frame_dropped),
    .ev_config_frame            (ev_config_frame),
    .ev_synack_sent             (ev_synack_sent),
    .ev_redirect_sent           (ev_redirect_sent),
    .ev_allowed                 (ev_allowed),
    .ev_table_check_failed      (ev_table_check_failed),
    .ev_responder_check_failed  (ev_responder_check_failed),
    .ev_table_token_dropped     (ev_table_token_dropped),
    .ev_responder_token_dropped (ev_responder_token_dropped),
    .ev_response_dropped        (ev_response_dropped),
    .ev_early_stored            (ev_early_stored),
    .ev_early_dropped           (ev_early_dropped),
    .ev_replayed                (ev_replayed),
    .ev_insert_hold             (ev_insert_hold)
  );

  // timebase
  timebase u_timebase (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .tb_clk         (tb_clk),
    .tb_rst_n       (tb_rst_n),
    .test_mode      (test_mode),
    .epoch_shift    (epoch_shift),
    .epoch_wr_valid (epoch_wr_valid),
    .epoch_wr_value (epoch_wr_value),
    .epoch          (epoch),
    .epoch_advance  (epoch_advance)
  );

endmodule
