module conn_table_lookup (
  input  wire          clk,
  input  wire          core_rst_n,
  input  wire          scan_en,

  input  wire          control_enable,
  input  wire [31:0]   epoch,

  input  wire          fd_valid,
  input  wire [2:0]    fd_kind,
  input  wire [7:0]    fd_flags,
  input  wire [10:0]   fd_offset,
  input  wire [7:0]    fd_user,
  input  wire [530:0]  fd_ctx,
  output wire          fd_connection,

  input  wire          room_ok,
  input  wire          ticket_ok,
  input  wire [2:0]    ticket,
  output wire          ticket_take,
  input  wire          port_ok,
  output wire          sram_read,
  output wire [7:0]    sram_set,
  input  wire [95:0]   issue_fields,
  input  wire [511:0]  sram_rdata,

  output wire [7:0]    search_set,
  output wire [23:0]   search_tag,
  input  wire [3:0]    way_present,
  input  wire [3:0]    way_valid,
  input  wire [3:0]    way_match,
  input  wire [3:0]    way_pending,
  input  wire [15:0]   way_diff,
  input  wire [3:0]    way_closed,
  input  wire [127:0]  way_next,
  input  wire [11:0]   way_check,
  input  wire [7:0]    check_busy,
  input  wire [7:0]    check_gen,
  input  wire [3:0]    free_count,
  input  wire          kill_valid,
  input  wire [2:0]    kill_check,
  input  wire          kill_gen,

  output wire          lk_valid,
  output wire [127:0]  lk_source,

  output reg           s1_valid,
  output reg           s2_valid,
  output wire          s2_challenge,
  output wire          s2_connection,
  output reg  [2:0]    s2_ticket,
  output wire          s2_syn_action,
  output wire          s2_ack_action,
  output wire          s2_payload,
  output wire [6:0]    s2_record,
  output wire          s2_live,
  output wire          s2_open,
  output wire          s2_resend,
  output wire          s2_pend,
  output wire [2:0]    s2_pend_check,
  output wire          s2_pend_gen,
  output wire [9:0]    s2_handle,
  output wire [23:0]   s2_tag,
  output wire [10:0]   s2_offset,

  output reg           sh_a_valid,
  output reg           sh_a_slot,
  output reg  [31:0]   sh_a_epoch_word,
  output reg  [127:0]  sh_a_source,
  output reg  [15:0]   sh_a_sport,
  output reg  [15:0]   sh_a_dport,
  output wire [5:0]    sh_a_tag,
  input  wire          sh_a_accept,

  output wire          alloc_valid,
  output reg  [9:0]    alloc_handle,
  output wire [127:0]  alloc_entry,
  output reg  [2:0]    alloc_check,
  output reg           alloc_gen,
  output reg  [2:0]    alloc_ticket,
  output reg  [29:0]   alloc_expect,
  output reg           alloc_victim_valid,
  output reg  [4:0]    alloc_number,

  output reg           ev_token_dropped
);

  `include "che_fields.vh"

  localparam Q_CHALLENGE = 0;
  localparam Q_CONNECTION = 1;
  localparam Q_SYN = 2;
  localparam Q_ACK = 3;
  localparam Q_PAYLOAD = 4;
  localparam Q_RECORD = 5;
  localparam Q_SET = 12;
  localparam Q_TAG = 20;
  localparam Q_OFFSET = 44;
  localparam Q_SOURCE = 55;
  localparam Q_WIDTH = 183;

  integer i;
  integer j;
  genvar  k;

  // a below b, as a tree of bit pairs
  function below;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] less;
    reg   [15:0] same;
    integer      step;
    integer      n;
    begin
      less = ~a & b;
      same = ~(a ^ b);
      for (step = 1; step < 16; step = step * 2)
        for (n = 0; n < 16; n = n + 2 * step) begin
          less[n] = less[n + step] | (same[n + step] & less[n]);
          same[n] = same[n + step] & same[n];
        end
      below = less[0];
    end
  endfunction

  // arrival
  wire [127:0] source = fd_ctx[CTX_SRC_IP +: 128];
  wire [15:0]  sport = fd_ctx[CTX_SPORT +: 16];
  wire [15:0]  dport = fd_ctx[CTX_DPORT +: 16];
  wire [31:0]  folded = source[127:96] ^ source[95:64] ^ source[63:32] ^ source[31:0] ^ {sport, dport};

  wire         is_protected = (fd_kind == 3'd3) || (fd_kind == 3'd4);
  wire         challenge = control_enable && is_protected;
  wire         connection = control_enable && fd_kind == 3'd3;
  wire         flag_syn = fd_flags[1];
  wire         flag_rst = fd_flags[2];
  wire         flag_ack = fd_flags[4];
  wire         syn_action = flag_syn && !flag_ack && !flag_rst;
  wire         ack_action = flag_ack && !flag_syn && !flag_rst;
  wire         payload = (fd_ctx[CTX_LEN +: 16] != 16'd0);
  wire [2:0]   frame_class = is_protected ? (control_enable ? 3'd3 : 3'd4) : fd_kind;
  wire [6:0]   record = {fd_user[0], fd_ctx[CTX_VLANS +: 2], fd_ctx[CTX_IPV6], frame_class};

  assign fd_connection = connection;

  wire [Q_WIDTH-1:0] arrival_word = {source, fd_offset, folded[31:8], folded[7:0] ^ folded[31:24], record, payload, ack_action, syn_action, connection, challenge};

  // input queue
  // Nothing checks the queue for room. A frame without its verdict cannot
  // pass stage 18 of the beat pipe, so behind a held connection frame (two
  // beats) only the front register and stages 0 to 16 add words, 19 in all.
  // Ports and sequence numbers wait in the context store to keep the word
  // narrow.
  wire               queue_empty;
  wire [Q_WIDTH-1:0] queue_head;
  wire               issue;

  conn_table_fifo #(
    .WIDTH (Q_WIDTH),
    .DEPTH (19),
    .INDEX (5)
  ) u_queue (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (fd_valid),
    .push_data  (arrival_word),
    .pop        (issue),
    .empty      (queue_empty),
    .full       (),
    .head       (queue_head)
  );

  // issue
  // Allow-list lookups leave at most every other cycle, which keeps them
  // within the allow-list budget of four in any eight cycles.
  wire head_challenge = queue_head[Q_CHALLENGE];
  wire head_connection = queue_head[Q_CONNECTION];

  assign issue = !queue_empty && room_ok && (!head_challenge || (ticket_ok && !lk_valid)) && (!head_connection || port_ok);
  assign sram_read = issue && head_connection;
  assign sram_set = queue_head[Q_SET +: 8];
  assign ticket_take = issue && head_challenge;

  // stage 1, SRAM words arrive
  reg  [Q_WIDTH-1:0] s1_word;
  reg  [95:0]        s1_fields;
  reg  [2:0]         s1_ticket;
  wire               s1_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_word <= queue_head;
    s1_fields <= issue_fields;
    s1_ticket <= ticket;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
  end

  // frame number, counted again at the scanner's job pops
  reg [4:0] frame_number;

  always @(posedge clk) begin
    if (!core_rst_n)
      frame_number <= 5'd0;
    else if (s2_valid)
      frame_number <= frame_number + 5'd1;
  end

  assign lk_valid = s1_valid && s1_word[Q_CHALLENGE];
  assign lk_source = s1_word[Q_SOURCE +: 128];
  assign search_set = s1_word[Q_SET +: 8];
  assign search_tag = s1_word[Q_TAG +: 24];

  // request stage registers
  reg        request_missed;
  reg [23:0] request_tag;
  reg [31:0] request_seq;

  assign alloc_valid = sh_a_valid && sh_a_accept;
  wire refuse_valid = sh_a_valid && !sh_a_accept;
  assign alloc_entry = {1'b1, STATE_SEARCHING, request_tag, request_seq, epoch[3:0], 64'd0};
  assign sh_a_tag = {3'd0, alloc_check};

  // snapshot of the set
  // An allocation that commits in this cycle is merged here, because the
  // in-flight table shows it only from the next cycle.
  wire [3:0]  merged_valid;
  wire [3:0]  merged_match;
  wire [3:0]  merged_pending;
  wire [15:0] merged_diff;
  wire [3:0]  merged_closed;
  wire [127:0] merged_next;
  wire [11:0] merged_check;
  wire [3:0]  merged_gen;

  generate
    for (k = 0; k < 4; k = k + 1) begin : way
      localparam [1:0] WAY = k;
      wire [127:0] stored = sram_rdata[k*128 +: 128];
      wire         stored_match = stored[ENTRY_TAG +: 24] == search_tag;
      wire [3:0]   stored_diff = epoch[3:0] - stored[ENTRY_AGE +: 4];
      wire         stored_closed = stored[ENTRY_STATE +: 3] == STATE_CLOSED;
      wire         forward = alloc_valid && alloc_handle == {search_set, WAY};

      assign merged_valid[k] = forward || (way_present[k] ? way_valid[k] : stored[ENTRY_VALID]);
      assign merged_match[k] = forward ? (request_tag == search_tag) : (way_present[k] ? way_match[k] : stored_match);
      assign merged_pending[k] = forward || (way_present[k] && way_pending[k]);
      assign merged_diff[k*4 +: 4] = forward ? 4'd0 : (way_present[k] ? way_diff[k*4 +: 4] : stored_diff);
      assign merged_closed[k] = !forward && (way_present[k] ? way_closed[k] : stored_closed);
      assign merged_next[k*32 +: 32] = way_present[k] ? way_next[k*32 +: 32] : stored[ENTRY_NEXT_SEQ +: 32];
      assign merged_check[k*3 +: 3] = forward ? alloc_check : way_check[k*3 +: 3];
      assign merged_gen[k] = forward ? alloc_gen : check_gen[way_check[k*3 +: 3]];
    end
  endgenerate

  reg [2:0] merged_pend_check;
  reg       merged_pend_gen;

  always @* begin
    merged_pend_check = 3'd0;
    merged_pend_gen = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      merged_pend_check = merged_pend_check | (merged_check[i*3 +: 3] & {3{merged_pending[i] && merged_match[i]}});
      merged_pend_gen = merged_pend_gen | (merged_gen[i] && merged_pending[i] && merged_match[i]);
    end
  end

  // stage 2, decision
  reg  [Q_WIDTH-1:0] s2_word;
  reg  [15:0]        s2_sport;
  reg  [15:0]        s2_dport;
  reg  [31:0]        s2_seq;
  reg  [31:0]        s2_check_number;
  wire               s2_clk;
  reg  [3:0]         snap_valid;
  reg  [3:0]         snap_match;
  reg  [3:0]         snap_pending;
  reg  [15:0]        snap_diff;
  reg  [3:0]         snap_closed;
  reg  [127:0]       snap_next;
  reg  [15:0]        s2_seq_high_next;
  reg  [2:0]         snap_pend_check;
  reg                snap_pend_gen;
  reg                snap_ahead_set;
  reg                snap_ahead_tag;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_word <= s1_word;
    s2_sport <= s1_fields[15:0];
    s2_dport <= s1_fields[31:16];
    s2_seq <= s1_fields[63:32];
    s2_seq_high_next <= s1_fields[63:48] + 16'd1;
    s2_check_number <= s1_fields[95:64] - 32'd1;
    s2_ticket <= s1_ticket;
    if (s1_word[Q_CONNECTION]) begin
      snap_valid <= merged_valid;
      snap_match <= merged_match;
      snap_pending <= merged_pending;
      snap_diff <= merged_diff;
      snap_closed <= merged_closed;
      snap_next <= merged_next;
      snap_pend_check <= merged_pend_check;
      snap_pend_gen <= merged_pend_gen;
      snap_ahead_set <= (s2_word[Q_SET +: 8] == search_set);
      snap_ahead_tag <= (s2_word[Q_TAG +: 24] == search_tag);
    end
  end

  assign s2_challenge = s2_word[Q_CHALLENGE];
  assign s2_connection = s2_word[Q_CONNECTION];
  assign s2_syn_action = s2_word[Q_SYN];
  assign s2_ack_action = s2_word[Q_ACK];
  assign s2_payload = s2_word[Q_PAYLOAD];
  assign s2_record = s2_word[Q_RECORD +: 7];
  assign s2_tag = s2_word[Q_TAG +: 24];
  assign s2_offset = s2_word[Q_OFFSET +: 11];

  // The frame ahead may be asking for an allocation in this very cycle.
  wire [3:0] ahead_way = (sh_a_valid && snap_ahead_set) ? (4'd1 << alloc_handle[1:0]) : 4'd0;
  wire       ahead_pend = sh_a_valid && snap_ahead_set && snap_ahead_tag;
  wire [3:0] held = snap_pending | ahead_way;
  wire [3:0] live_way = snap_valid & snap_match & ~snap_pending;
  wire [3:0] pend_way = snap_valid & snap_match & snap_pending;
  wire       has_live = |live_way;
  wire       has_pend = (|pend_way) || ahead_pend;
  wire [3:0] hit_way = ahead_pend ? ahead_way : (live_way | pend_way);
  wire [1:0] hit_index = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};
  wire [2:0] pend_check = ahead_pend ? alloc_check : snap_pend_check;
  wire       pend_gen = ahead_pend ? alloc_gen : snap_pend_gen;
  reg        kill_late_valid;
  reg  [2:0] kill_late_check;
  reg        kill_late_gen;

  always @(posedge clk) begin
    if (!core_rst_n)
      kill_late_valid <= 1'b0;
    else
      kill_late_valid <= kill_valid;
  end

  always @(posedge clk) begin
    kill_late_check <= kill_check;
    kill_late_gen <= kill_gen;
  end

  wire pend_killed_now = kill_valid && kill_check == pend_check && kill_gen == pend_gen;
  wire pend_killed_late = kill_late_valid && kill_late_check == pend_check && kill_late_gen == pend_gen;
  wire pend_refused = refuse_valid && alloc_check == pend_check && alloc_gen == pend_gen;
  wire pend_killed = pend_killed_now || pend_killed_late || pend_refused;

  assign s2_live = s2_connection && has_live;
  assign s2_open = s2_connection && |(live_way & ~snap_closed);
  // A segment with payload sent again to the closed entry of its connection
  // lies 1 to 65,535 bytes behind the entry's next expected number. Each way
  // is compared on its own, with the upper halves matched for either borrow
  // of the lower ones, to keep the carry chain of a 32-bit subtraction off
  // the path into the wait stage.
  wire [3:0] resend_behind;

  generate
    for (k = 0; k < 4; k = k + 1) begin : resend
      wire [15:0] next_low = snap_next[k*32 +: 16];
      wire [15:0] next_high = snap_next[k*32 + 16 +: 16];
      wire        borrow = below(next_low, s2_seq[15:0]);

      assign resend_behind[k] = next_low != s2_seq[15:0] && (borrow ? next_high == s2_seq_high_next : next_high == s2_seq[31:16]);
    end
  endgenerate

  assign s2_resend = s2_connection && s2_ack_action && s2_payload && |(live_way & snap_closed & resend_behind);
  assign s2_pend = s2_connection && has_pend && !pend_killed;
  assign s2_pend_check = pend_check;
  assign s2_pend_gen = pend_gen;
  assign s2_handle = {s2_word[Q_SET +: 8], hit_index};

  // victim way
  // The closed flag is the top bit of the rank, which puts every closed
  // entry ahead of the open ones whatever their ages.
  wire [3:0]  eligible = ~held;
  wire [3:0]  empty_way = eligible & ~snap_valid;
  wire [3:0]  empty_first = empty_way & (~empty_way + 4'd1);
  wire [19:0] rank;
  reg  [3:0]  oldest;

  generate
    for (k = 0; k < 4; k = k + 1) begin : way_rank
      assign rank[k*5 +: 5] = {snap_closed[k], snap_diff[k*4 +: 4]};
    end
  endgenerate

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      oldest[i] = eligible[i];
      for (j = 0; j < 4; j = j + 1) begin
        if (j < i && eligible[j] && rank[j*5 +: 5] >= rank[i*5 +: 5])
          oldest[i] = 1'b0;
        if (j > i && eligible[j] && rank[j*5 +: 5] > rank[i*5 +: 5])
          oldest[i] = 1'b0;
      end
    end
  end

  wire [3:0] victim = (|empty_way) ? empty_first : oldest;
  wire [1:0] victim_index = {victim[3] | victim[2], victim[3] | victim[1]};
  wire       victim_valid = |(victim & snap_valid);

  // check number and room
  // Allocations stop while fewer than three slots are free, so that the
  // write-backs of the next two cycles always find one.
  wire [7:0] ahead_check = sh_a_valid ? (8'd1 << alloc_check) : 8'd0;
  wire [7:0] check_free = ~check_busy & ~ahead_check;
  wire [7:0] check_first = check_free & (~check_free + 8'd1);
  wire [2:0] check_index = {|check_first[7:4], |{check_first[7:6], check_first[3:2]}, |{check_first[7], check_first[5], check_first[3], check_first[1]}};
  wire       room = free_count >= (sh_a_valid ? 4'd4 : 4'd3);

  wire want = s2_connection && s2_ack_action && !has_live && !has_pend;
  wire request = want && (|eligible) && (|check_free) && room;

  // ack check request
  wire [31:0] check_epoch = (s2_check_number[30] == epoch[0]) ? epoch : epoch - 32'd1;
  wire        request_load = s2_valid && request;
  wire        request_clk;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sh_a_valid <= 1'b0;
      request_missed <= 1'b0;
      ev_token_dropped <= 1'b0;
    end else begin
      sh_a_valid <= request_load;
      request_missed <= s2_valid && want && !request;
      ev_token_dropped <= refuse_valid || request_missed;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    sh_a_slot <= s2_check_number[31];
    sh_a_epoch_word <= {1'b0, check_epoch[30:0]};
    sh_a_source <= s2_word[Q_SOURCE +: 128];
    sh_a_sport <= s2_sport;
    sh_a_dport <= s2_dport;
    alloc_handle <= {s2_word[Q_SET +: 8], victim_index};
    alloc_check <= check_index;
    alloc_gen <= !check_gen[check_index];
    alloc_ticket <= s2_ticket;
    alloc_expect <= s2_check_number[29:0];
    alloc_victim_valid <= victim_valid;
    alloc_number <= frame_number;
    request_tag <= s2_tag;
    request_seq <= s2_seq;
  end

endmodule
