module responder (
  input  wire                clk,
  input  wire                core_rst_n,
  input  wire                scan_en,

  input  wire                control_enable,
  input  wire                control_respond,
  input  wire                control_cookie,
  input  wire                key_select,
  input  wire [31:0]         epoch,
  input  wire [15:0]         response_window,
  input  wire [17:0]         template_start,
  input  wire [32:0]         template_length,
  input  wire [32:0]         template_token,
  input  wire [47:0]         template_sum,

  input  wire                syn_valid,
  input  wire [530:0]        syn_ctx,

  input  wire                dec_valid,
  input  wire                dec_partial,
  input  wire                dec_token_valid,
  input  wire [63:0]         dec_token,
  input  wire [31:0]         dec_ack_number,
  input  wire [530:0]        dec_ctx,

  output wire                sh_b_valid,
  output wire                sh_b_slot,
  output wire [31:0]         sh_b_epoch_word,
  output wire [127:0]        sh_b_source,
  output wire [15:0]         sh_b_sport,
  output wire [15:0]         sh_b_dport,
  output wire [5:0]          sh_b_tag,
  input  wire                sh_b_accept,
  input  wire                sh_res_valid,
  input  wire                sh_res_port,
  input  wire [5:0]          sh_res_tag,
  input  wire [63:0]         sh_res_hash,

  output wire                ins_valid,
  output wire [127:0]        ins_source,
  input  wire                ins_ready,

  input  wire                rr_valid,
  input  wire [47:0]         rr_frame_src_mac,
  input  wire [47:0]         rr_frame_dst_mac,
  input  wire [15:0]         rr_seqno,
  input  wire [15:0]         rr_addr,
  input  wire [31:0]         rr_data,
  output wire                rr_ready,

  input  wire                tpl_wr_valid,
  input  wire                tpl_rd_valid,
  input  wire [5:0]          tpl_row,
  input  wire [255:0]        tpl_wr_data,
  output wire                tpl_ready,
  output wire                tpl_rd_done,
  output wire [255:0]        tpl_rd_data,

  output wire                rsp_valid,
  output wire [255:0]        rsp_data,
  output wire [31:0]         rsp_keep,
  output wire [2:0]          rsp_kind,
  output wire                rsp_last,
  input  wire                rsp_ready,

  output wire                ev_synack_sent,
  output wire                ev_redirect_sent,
  output wire                ev_allowed,
  output wire                ev_check_failed,
  output wire                ev_token_dropped,
  output wire                ev_response_dropped
);

  // request ends are registered on entry, because the scanner's context
  // select and the checksum adders do not fit one cycle together
  reg dec_valid_q;
  reg dec_partial_q;
  reg dec_token_valid_q;
  reg [63:0] dec_token_q;
  reg [31:0] dec_ack_number_q;
  reg [530:0] dec_ctx_q;
  wire dec_clk;

  always @(posedge clk) begin
    if (!core_rst_n)
      dec_valid_q <= 1'b0;
    else
      dec_valid_q <= dec_valid;
  end

  clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always @(posedge dec_clk) begin
    dec_partial_q <= dec_partial;
    dec_token_valid_q <= dec_token_valid;
    dec_token_q <= dec_token;
    dec_ack_number_q <= dec_ack_number;
    dec_ctx_q <= dec_ctx;
  end

  `include "che_fields.vh"

  localparam INDEX_WIDTH = 3;
  localparam RECORDS = 1 << INDEX_WIDTH;

  // record word: the context up to dport, then the fields of the reply
  localparam RECORD_SEQ = 451;
  localparam RECORD_ACK = 483;
  localparam RECORD_TYPE = 515;
  localparam RECORD_COOKIE = 517;

  localparam [1:0] TYPE_SYN = 2'd0;
  localparam [1:0] TYPE_FRESH = 2'd1;
  localparam [1:0] TYPE_CHECK = 2'd2;
  localparam [1:0] TYPE_ACK = 2'd3;

  localparam [1:0] KIND_ACK = 2'd0;
  localparam [1:0] KIND_SYNACK = 2'd1;
  localparam [1:0] KIND_REDIRECT = 2'd2;
  localparam [1:0] KIND_ALLOWED = 2'd3;

  function [7:0] hex_digit;
    input [3:0] value;
    hex_digit = (value < 4'd10) ? {4'h3, value} : (8'h57 + {4'h0, value});
  endfunction

  // sums of several words are reduced carry-save to a single two-input
  // adder, since a chain of + is mapped as one ripple adder
  function [39:0] add_three;
    input [39:0] a;
    input [39:0] b;
    input [39:0] c;
    reg [39:0] carry;
    begin
      carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
      add_three = (a ^ b ^ c) + carry;
    end
  endfunction

  function [39:0] add_four;
    input [39:0] a;
    input [39:0] b;
    input [39:0] c;
    input [39:0] d;
    reg [39:0] sum;
    reg [39:0] carry;
    begin
      sum = a ^ b ^ c;
      carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
      add_four = add_three(sum, carry, d);
    end
  endfunction

  function [39:0] add_eight;
    input [127:0] words;
    reg [39:0] sum_1;
    reg [39:0] carry_1;
    reg [39:0] sum_2;
    reg [39:0] carry_2;
    reg [39:0] sum_3;
    reg [39:0] carry_3;
    reg [39:0] sum_4;
    reg [39:0] carry_4;
    begin
      sum_1 = {24'd0, words[15:0] ^ words[31:16] ^ words[47:32]};
      carry_1 = {23'd0, (words[15:0] & words[31:16]) | (words[15:0] & words[47:32]) | (words[31:16] & words[47:32]), 1'b0};
      sum_2 = {24'd0, words[63:48] ^ words[79:64] ^ words[95:80]};
      carry_2 = {23'd0, (words[63:48] & words[79:64]) | (words[63:48] & words[95:80]) | (words[79:64] & words[95:80]), 1'b0};
      sum_3 = sum_1 ^ carry_1 ^ sum_2;
      carry_3 = {(sum_1[38:0] & carry_1[38:0]) | (sum_1[38:0] & sum_2[38:0]) | (carry_1[38:0] & sum_2[38:0]), 1'b0};
      sum_4 = carry_2 ^ {24'd0, words[111:96]} ^ {24'd0, words[127:112]};
      carry_4 = {(carry_2[38:0] & {23'd0, words[111:96]}) | (carry_2[38:0] & {23'd0, words[127:112]}) | ({23'd0, words[111:96]} & {23'd0, words[127:112]}), 1'b0};
      add_eight = add_four(sum_3, carry_3, sum_4, carry_4);
    end
  endfunction

  wire enabled = control_enable & control_respond;

  // record state
  reg [RECORDS-1:0] used;
  reg [RECORDS-1:0] need_request;
  reg [RECORDS-1:0] second;
  reg [RECORDS-1:0] reusable;
  reg [2*RECORDS-1:0] fresh_slot_parity;
  reg [RECORDS-1:0] ready;
  reg [RECORDS-1:0] dead;
  reg [RECORDS-1:0] inserted;
  reg [RECORDS-1:0] ack_waiting;
  reg [INDEX_WIDTH-1:0] head;
  reg [INDEX_WIDTH-1:0] tail;
  reg [INDEX_WIDTH:0] count;

  wire [518*RECORDS-1:0] record_headers;
  wire [64*RECORDS-1:0] record_tokens;
  wire [50*RECORDS-1:0] record_sums;

  wire [517:0] head_record = record_headers[518*head +: 518];
  wire [63:0] head_token = record_tokens[64*head +: 64];
  wire [49:0] head_sums = record_sums[50*head +: 50];

  // intake, a syn waits one cycle in its own register
  reg syn_held;
  reg [482:0] syn_hold;

  // the last two records are kept for request ends, so that a flood of
  // syn-acks and acks cannot crowd out token checks
  wire from_dec = dec_valid_q & enabled;
  wire from_syn = syn_held & ~dec_valid_q;
  wire from_ack = from_dec & dec_partial_q;
  wire queue_full = count[INDEX_WIDTH];
  wire syn_queue_full = (count >= RECORDS - 2);
  wire dropped = (from_dec & (dec_partial_q ? syn_queue_full : queue_full)) | (from_syn & syn_queue_full);
  wire create = (from_dec | from_syn) & ~dropped;
  wire create_request = create & ~from_ack;
  wire syn_load = syn_valid & enabled & (~syn_held | from_syn);
  wire syn_overflow = syn_valid & enabled & syn_held & ~from_syn;
  wire [1:0] drops = {1'b0, dropped} + {1'b0, syn_overflow};

  always @(posedge clk) begin
    if (!core_rst_n)
      syn_held <= 1'b0;
    else
      syn_held <= syn_load | (syn_held & ~from_syn);
  end

  wire syn_clk;

  clock_gate u_syn_gate (
    .clk         (clk),
    .enable      (syn_load),
    .test_enable (scan_en),
    .gated_clk   (syn_clk)
  );

  always @(posedge syn_clk) begin
    syn_hold <= {syn_ctx[CTX_SEQ +: 32] + 32'd1, syn_ctx[450:0]};
  end

  wire [1:0] dec_type = dec_partial_q ? TYPE_ACK : (dec_token_valid_q ? TYPE_CHECK : TYPE_FRESH);
  wire [517:0] dec_record = {control_cookie, dec_type, dec_ack_number_q, dec_ctx_q[CTX_ACK +: 32], dec_ctx_q[450:0]};
  wire [517:0] syn_record = {1'b0, TYPE_SYN, syn_hold[482:451], 32'd0, syn_hold[450:0]};
  wire [517:0] new_record = dec_valid_q ? dec_record : syn_record;

  // Checksum bases of the new record over three cycles. The first sums are
  // made on both sources and picked afterwards, which keeps the wide
  // dec_valid_q select off the adders. They add 16-bit words, because a
  // carry out of bit 15 is added back in one's complement anyway, which keeps
  // the carry chains short. Whole addresses are summed for ipv4 too, to keep
  // the ipv6 flag off the adders. The mapped prefixes add 0xffff twice, zero
  // in one's complement, and no sum is zero, so the checksums do not change.
  function [73:0] first_sums;
    input [517:0] record;
    input [15:0] flags_word;
    reg [127:0] source;
    reg [127:0] destination;
    reg [39:0] upper;
    reg [39:0] middle;
    reg [39:0] lower;
    reg [39:0] words;
    begin
      source = record[CTX_SRC_IP +: 128];
      destination = record[CTX_DST_IP +: 128];
      upper = add_eight({source[127:64], destination[127:64]});
      middle = add_four({24'd0, source[63:48]}, {24'd0, source[47:32]}, {24'd0, destination[63:48]}, {24'd0, destination[47:32]});
      lower = add_four({24'd0, source[31:16]}, {24'd0, source[15:0]}, {24'd0, destination[31:16]}, {24'd0, destination[15:0]});
      words = add_eight({16'd0, flags_word, record[RECORD_ACK +: 32], record[RECORD_SEQ +: 32], record[CTX_SPORT +: 16], record[CTX_DPORT +: 16]});
      first_sums = {words[18:0], lower[17:0], middle[17:0], upper[18:0]};
    end
  endfunction

  // the tcp constant is protocol 6, the 20 header bytes of the length and the
  // offset and flags word
  wire [73:0] dec_sums = first_sums(dec_record, dec_partial_q ? 16'h502a : 16'h5033);
  wire [73:0] syn_sums = first_sums(syn_record, 16'h502c);
  wire [73:0] new_sums = dec_valid_q ? dec_sums : syn_sums;

  reg base_stage_1;
  reg base_stage_2;
  reg base_ack_1;
  reg base_ack_2;
  reg [INDEX_WIDTH-1:0] base_index_1;
  reg [INDEX_WIDTH-1:0] base_index_2;
  reg [18:0] address_upper;
  reg [17:0] address_middle;
  reg [17:0] address_lower;
  reg [18:0] header_words;
  reg [20:0] tcp_total;
  reg [18:0] ip_total;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      base_stage_1 <= 1'b0;
      base_stage_2 <= 1'b0;
    end else begin
      base_stage_1 <= create;
      base_stage_2 <= base_stage_1;
    end
  end

  always @(posedge clk) begin
    base_ack_1 <= from_ack;
    base_ack_2 <= base_ack_1;
  end

  wire [39:0] tcp_words_total = add_four({21'd0, address_upper}, {22'd0, address_middle}, {22'd0, address_lower}, {21'd0, header_words});

  wire base_clk_1;
  wire base_clk_2;

  clock_gate u_base_gate_1 (
    .clk         (clk),
    .enable      (create),
    .test_enable (scan_en),
    .gated_clk   (base_clk_1)
  );

  clock_gate u_base_gate_2 (
    .clk         (clk),
    .enable      (base_stage_1),
    .test_enable (scan_en),
    .gated_clk   (base_clk_2)
  );

  always @(posedge base_clk_1) begin
    base_index_1 <= tail;
    address_upper <= new_sums[18:0];
    address_middle <= new_sums[36:19];
    address_lower <= new_sums[54:37];
    header_words <= new_sums[73:55];
  end

  // the ipv4 constant is the fixed header words and the 40 header bytes of
  // the total length
  always @(posedge base_clk_2) begin
    base_index_2 <= base_index_1;
    tcp_total <= tcp_words_total[20:0];
    ip_total <= {1'b0, address_lower} + 19'h0c52e;
  end

  wire [17:0] tcp_base = {2'd0, tcp_total[15:0]} + {13'd0, tcp_total[20:16]};
  wire [17:0] ip_base = {2'd0, ip_total[15:0]} + {15'd0, ip_total[18:16]};

  // token requests, the first one at creation and the second one of a failed
  // check once its record has reached the head
  wire second_at_head = used[head] & need_request[head];
  wire request_from_head = second_at_head & ~create_request;
  wire select = create_request | second_at_head;
  wire [INDEX_WIDTH-1:0] request_index = create_request ? tail : head;
  wire [517:0] request_record = create_request ? new_record : head_record;
  wire [1:0] request_type = request_record[RECORD_TYPE +: 2];
  wire [1:0] request_token = dec_token_q[63:62];
  wire check_first = create_request & (request_type == TYPE_CHECK);
  wire same_parity = (request_token[0] == epoch[0]);
  wire [30:0] check_epoch = same_parity ? epoch[30:0] : epoch[30:0] - 31'd1;

  reg request_valid;
  reg request_slot;
  reg [31:0] request_word;
  reg [127:0] request_source;
  reg [15:0] request_sport;
  reg [15:0] request_dport;
  reg [INDEX_WIDTH-1:0] request_tag;

  always @(posedge clk) begin
    if (!core_rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= select;
  end

  wire request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_slot <= check_first ? request_token[1] : key_select;
    request_word <= {request_type != TYPE_SYN, check_first ? check_epoch : epoch[30:0]};
    request_source <= request_record[CTX_SRC_IP +: 128];
    request_sport <= (request_type == TYPE_SYN) ? request_record[CTX_SPORT +: 16] : 16'd0;
    request_dport <= request_record[CTX_DPORT +: 16];
    request_tag <= request_index;
  end

  assign sh_b_valid = request_valid;
  assign sh_b_slot = request_slot;
  assign sh_b_epoch_word = request_word;
  assign sh_b_source = request_source;
  assign sh_b_sport = request_sport;
  assign sh_b_dport = request_dport;
  assign sh_b_tag = {{(6-INDEX_WIDTH){1'b0}}, request_tag};

  wire refused = request_valid & ~sh_b_accept;

  // results are captured, checked, then summed over three cycles. An ack
  // needs no token, so it enters in a cycle without a result once its
  // checksum bases are written.
  reg result_valid;
  reg [INDEX_WIDTH-1:0] result_index;
  reg [61:0] result_hash;

  wire token_result = sh_res_valid & sh_res_port;
  wire ack_launch = (|ack_waiting) & ~token_result;
  reg [INDEX_WIDTH-1:0] ack_index;
  integer waiting_index;

  always @(*) begin
    ack_index = {INDEX_WIDTH{1'b0}};
    for (waiting_index = RECORDS - 1; waiting_index >= 0; waiting_index = waiting_index - 1)
      if (ack_waiting[waiting_index])
        ack_index = waiting_index[INDEX_WIDTH-1:0];
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= token_result | ack_launch;
  end

  wire result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (token_result | ack_launch),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_index <= token_result ? sh_res_tag[INDEX_WIDTH-1:0] : ack_index;
    result_hash <= sh_res_hash[61:0];
  end

  wire [517:0] result_record = record_headers[518*result_index +: 518];
  wire [63:0] result_token = record_tokens[64*result_index +: 64];
  wire [49:0] result_sums = record_sums[50*result_index +: 50];
  wire [1:0] result_type = result_record[RECORD_TYPE +: 2];
  wire result_check = (result_type == TYPE_CHECK) & ~second[result_index];
  wire token_matches = (result_hash[61:0] == result_token[61:0]);
  wire check_failed = result_check & ~token_matches;
  wire need_second = check_failed & ~reusable[result_index];
  reg [1:0] result_kind;

  always @(*) begin
    case (result_type)
      TYPE_SYN: result_kind = KIND_SYNACK;
      TYPE_ACK: result_kind = KIND_ACK;
      default: result_kind = (result_check & token_matches) ? KIND_ALLOWED : KIND_REDIRECT;
    endcase
  end

  reg finish_stage_1;
  reg finish_stage_2;
  reg finish_stage_3;
  reg [INDEX_WIDTH-1:0] finish_index_1;
  reg [INDEX_WIDTH-1:0] finish_index_2;
  reg [INDEX_WIDTH-1:0] finish_index_3;
  reg [1:0] finish_kind_1;
  reg [1:0] finish_kind_2;
  reg [1:0] finish_kind_3;
  reg finish_cookie_1;
  reg finish_cookie_2;
  reg finish_cookie_3;
  reg [63:0] finish_token_1;
  reg [63:0] finish_token_2;
  reg [63:0] finish_token_3;
  reg finish_ipv6;
  reg [17:0] finish_tcp_base;
  reg [17:0] finish_ip_base;
  reg [18:0] digit_words;
  reg [19:0] tcp_partial;
  reg [18:0] ip_partial;
  reg [10:0] ip_length_2;
  reg [10:0] ip_length_3;
  reg [20:0] tcp_sum;
  reg [16:0] ip_sum;

  wire finish_clk_1;
  wire finish_clk_2;
  wire finish_clk_3;

  clock_gate u_finish_gate_1 (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (finish_clk_1)
  );

  clock_gate u_finish_gate_2 (
    .clk         (clk),
    .enable      (finish_stage_1),
    .test_enable (scan_en),
    .gated_clk   (finish_clk_2)
  );

  clock_gate u_finish_gate_3 (
    .clk         (clk),
    .enable      (finish_stage_2),
    .test_enable (scan_en),
    .gated_clk   (finish_clk_3)
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      finish_stage_1 <= 1'b0;
      finish_stage_2 <= 1'b0;
      finish_stage_3 <= 1'b0;
    end else begin
      finish_stage_1 <= result_valid & ~need_second;
      finish_stage_2 <= finish_stage_1;
      finish_stage_3 <= finish_stage_2;
    end
  end

  always @(posedge finish_clk_1) begin
    finish_index_1 <= result_index;
    finish_kind_1 <= result_kind;
    finish_cookie_1 <= result_record[RECORD_COOKIE];
    finish_token_1 <= {fresh_slot_parity[2*result_index +: 2], result_hash[61:0]};
    finish_ipv6 <= result_record[CTX_IPV6];
    finish_tcp_base <= result_sums[17:0];
    finish_ip_base <= result_sums[35:18];
  end

  // payload words: the token digits of a 302, the sequence number of a
  // syn-ack. Only the two 302 kinds have bit 1 set and a payload.
  wire [1:0] template_select = (finish_kind_1 == KIND_ALLOWED) ? 2'd2 : {1'b0, finish_cookie_1};
  wire [10:0] payload_length = finish_kind_1[1] ? template_length[11*template_select +: 11] : 11'd0;
  wire [15:0] payload_sum = finish_kind_1[1] ? template_sum[16*template_select +: 16] : 16'd0;
  wire odd_offset = template_token[11*template_select];
  wire [127:0] words;

  genvar pair;
  generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : digit_pair
      wire [7:0] first_digit = hex_digit(finish_token_1[60-8*pair +: 4]);
      wire [7:0] second_digit = hex_digit(finish_token_1[56-8*pair +: 4]);
      wire [15:0] digits = odd_offset ? {second_digit, first_digit} : {first_digit, second_digit};
      wire [15:0] sequence_word;
      if (pair == 0) begin : high_half
        assign sequence_word = {finish_token_1[63:62], finish_token_1[29:16]};
      end else if (pair == 1) begin : low_half
        assign sequence_word = finish_token_1[15:0];
      end else begin : none
        assign sequence_word = 16'd0;
      end
      assign words[16*pair +: 16] = (finish_kind_1 == KIND_REDIRECT) ? digits : ((finish_kind_1 == KIND_SYNACK) ? sequence_word : 16'd0);
    end
  endgenerate

  wire [39:0] digit_total = add_eight(words);
  wire [39:0] tcp_total_2 = add_three({22'd0, finish_tcp_base}, {24'd0, payload_sum}, {29'd0, payload_length});

  always @(posedge finish_clk_2) begin
    finish_index_2 <= finish_index_1;
    finish_kind_2 <= finish_kind_1;
    finish_cookie_2 <= finish_cookie_1;
    finish_token_2 <= finish_token_1;
    digit_words <= digit_total[18:0];
    tcp_partial <= tcp_total_2[19:0];
    ip_partial <= {1'b0, finish_ip_base} + {8'd0, payload_length};
    ip_length_2 <= (finish_ipv6 ? 11'd20 : 11'd40) + payload_length;
  end

  always @(posedge finish_clk_3) begin
    finish_index_3 <= finish_index_2;
    finish_kind_3 <= finish_kind_2;
    finish_cookie_3 <= finish_cookie_2;
    finish_token_3 <= finish_token_2;
    ip_length_3 <= ip_length_2;
    tcp_sum <= {1'b0, tcp_partial} + {2'd0, digit_words};
    ip_sum <= {1'b0, ip_partial[15:0]} + {14'd0, ip_partial[18:16]};
  end

  wire [16:0] tcp_fold = {1'b0, tcp_sum[15:0]} + {12'd0, tcp_sum[20:16]};
  wire [15:0] tcp_folded = tcp_fold[15:0] + {15'd0, tcp_fold[16]};
  wire [15:0] ip_folded = ip_sum[15:0] + {15'd0, ip_sum[16]};
  wire [49:0] finish_sums = {finish_cookie_3, finish_kind_3, ip_length_3, 2'd0, ~ip_folded, 2'd0, tcp_folded};

  // records
  genvar index;
  generate
    for (index = 0; index < RECORDS; index = index + 1) begin : record
      responder_record u_record (
        .clk           (clk),
        .scan_en       (scan_en),
        .create        (create & (tail == index)),
        .create_header (new_record),
        .create_token  (dec_token_q),
        .base_write    (base_stage_2 & (base_index_2 == index)),
        .base_sums     ({14'd0, ip_base, tcp_base}),
        .finish        (finish_stage_3 & (finish_index_3 == index)),
        .finish_token  (finish_token_3),
        .finish_sums   (finish_sums),
        .header        (record_headers[518*index +: 518]),
        .token         (record_tokens[64*index +: 64]),
        .sums          (record_sums[50*index +: 50])
      );
    end
  endgenerate

  // head record, the one being sent
  wire head_allowed = (head_sums[48:47] == KIND_ALLOWED);
  wire head_finished = used[head] & ready[head] & ~dead[head];
  wire head_sendable = head_finished & (~head_allowed | inserted[head]);
  wire head_drop = used[head] & dead[head];
  wire release_head;

  assign ins_valid = head_finished & head_allowed & ~inserted[head];
  assign ins_source = head_record[CTX_SRC_IP +: 128];

  wire insert_done = ins_valid & ins_ready;

  // record state updates
  integer record_index;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      used <= {RECORDS{1'b0}};
      need_request <= {RECORDS{1'b0}};
      second <= {RECORDS{1'b0}};
      ready <= {RECORDS{1'b0}};
      dead <= {RECORDS{1'b0}};
      inserted <= {RECORDS{1'b0}};
      ack_waiting <= {RECORDS{1'b0}};
      head <= {INDEX_WIDTH{1'b0}};
      tail <= {INDEX_WIDTH{1'b0}};
      count <= {(INDEX_WIDTH+1){1'b0}};
    end else begin
      for (record_index = 0; record_index < RECORDS; record_index = record_index + 1) begin
        if (create & (tail == record_index[INDEX_WIDTH-1:0])) begin
          used[record_index] <= 1'b1;
          need_request[record_index] <= 1'b0;
          second[record_index] <= 1'b0;
          ready[record_index] <= 1'b0;
          dead[record_index] <= 1'b0;
          inserted[record_index] <= 1'b0;
        end
        if (release_head & (head == record_index[INDEX_WIDTH-1:0]))
          used[record_index] <= 1'b0;
        if (request_from_head & (head == record_index[INDEX_WIDTH-1:0]))
          need_request[record_index] <= 1'b0;
        if (result_valid & need_second & (result_index == record_index[INDEX_WIDTH-1:0])) begin
          need_request[record_index] <= 1'b1;
          second[record_index] <= 1'b1;
        end
        if (refused & (request_tag == record_index[INDEX_WIDTH-1:0]))
          dead[record_index] <= 1'b1;
        if (finish_stage_3 & (finish_index_3 == record_index[INDEX_WIDTH-1:0]))
          ready[record_index] <= 1'b1;
        if (insert_done & (head == record_index[INDEX_WIDTH-1:0]))
          inserted[record_index] <= 1'b1;
        if (base_stage_2 & base_ack_2 & (base_index_2 == record_index[INDEX_WIDTH-1:0]))
          ack_waiting[record_index] <= 1'b1;
        if (ack_launch & (ack_index == record_index[INDEX_WIDTH-1:0]))
          ack_waiting[record_index] <= 1'b0;
      end
      if (create)
        tail <= tail + 1'b1;
      if (release_head)
        head <= head + 1'b1;
      if (create & ~release_head)
        count <= count + 1'b1;
      else if (release_head & ~create)
        count <= count - 1'b1;
    end
  end

  // a check made with the current key and parity is also the fresh token
  // Each record compares its own index rather than taking a variable
  // part-select, because Yosys writes that store as a select at a negative
  // offset, which Verilator reads as offset zero.
  integer fresh_index;

  always @(posedge clk) begin
    for (fresh_index = 0; fresh_index < RECORDS; fresh_index = fresh_index + 1)
      if (select & (request_index == fresh_index[INDEX_WIDTH-1:0])) begin
        fresh_slot_parity[2*fresh_index +: 2] <= {key_select, epoch[0]};
        reusable[fresh_index] <= check_first & (request_token[1] == key_select) & same_parity;
      end
  end

  // frames
  wire template_enable;
  wire template_write;
  wire [5:0] template_address;

  sram_64x256 u_template (
    .clk   (clk),
    .ce    (template_enable),
    .we    (template_write),
    .addr  (template_address),
    .wdata (tpl_wr_data),
    .rdata (tpl_rd_data)
  );

  responder_frame u_frame (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .response_window  (response_window),
    .template_start   (template_start),
    .template_length  (template_length),
    .template_token   (template_token),
    .head_sendable    (head_sendable),
    .head_drop        (head_drop),
    .head_record      (head_record),
    .head_token       (head_token),
    .head_sums        (head_sums),
    .release_head     (release_head),
    .rr_valid         (rr_valid),
    .rr_frame_src_mac (rr_frame_src_mac),
    .rr_frame_dst_mac (rr_frame_dst_mac),
    .rr_seqno         (rr_seqno),
    .rr_addr          (rr_addr),
    .rr_data          (rr_data),
    .rr_ready         (rr_ready),
    .tpl_wr_valid     (tpl_wr_valid),
    .tpl_rd_valid     (tpl_rd_valid),
    .tpl_row          (tpl_row),
    .tpl_ready        (tpl_ready),
    .tpl_rd_done      (tpl_rd_done),
    .template_enable  (template_enable),
    .template_write   (template_write),
    .template_address (template_address),
    .template_data    (tpl_rd_data),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_keep         (rsp_keep),
    .rsp_kind         (rsp_kind),
    .rsp_last         (rsp_last),
    .rsp_ready        (rsp_ready),
    .ev_synack_sent   (ev_synack_sent),
    .ev_redirect_sent (ev_redirect_sent)
  );

  // events, drops of two sources in one cycle are spread over two pulses
  reg [1:0] drops_pending;
  reg allowed_pulse;
  reg check_failed_pulse;
  reg token_dropped_pulse;
  reg response_dropped_pulse;

  wire [2:0] drops_total = {1'b0, drops_pending} + {1'b0, drops};

  always @(posedge clk) begin
    if (!core_rst_n) begin
      drops_pending <= 2'd0;
      allowed_pulse <= 1'b0;
      check_failed_pulse <= 1'b0;
      token_dropped_pulse <= 1'b0;
      response_dropped_pulse <= 1'b0;
    end else begin
      drops_pending <= (drops_total > 3'd3) ? 2'd3 : ((drops_total == 3'd0) ? 2'd0 : drops_total[1:0] - 2'd1);
      allowed_pulse <= insert_done;
      check_failed_pulse <= result_valid & check_failed;
      token_dropped_pulse <= refused;
      response_dropped_pulse <= (drops_total != 3'd0);
    end
  end

  assign ev_allowed = allowed_pulse;
  assign ev_check_failed = check_failed_pulse;
  assign ev_token_dropped = token_dropped_pulse;
  assign ev_response_dropped = response_dropped_pulse;

endmodule
