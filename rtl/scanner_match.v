module scanner_match (
  input  wire         clk,
  input  wire         scan_en,

  input  wire [3:0]   url_marker_len,
  input  wire [63:0]  url_marker,
  input  wire [3:0]   cookie_marker_len,
  input  wire [63:0]  cookie_marker,

  input  wire         load_second,
  input  wire         load_third,
  input  wire [255:0] data,
  input  wire [4:0]   stop,

  output reg  [6:0]   span_url,
  output reg  [6:0]   span_cookie,
  output reg          full_found,
  output reg  [7:0]   candidate_token,
  output reg  [7:0]   candidate_continue,
  output reg  [31:0]  candidate_count,
  output reg  [31:0]  candidate_eoh,
  output reg  [5:0]   full_next,
  output reg  [3:0]   eoh_found,
  output reg  [7:0]   eoh_progress,
  output reg  [6:0]   tail_url,
  output reg  [6:0]   carry_url,
  output reg  [6:0]   tail_cookie,
  output reg  [6:0]   carry_cookie,
  output reg  [2:0]   carry_shift,
  output reg  [15:0]  digits_token,
  output reg          digits_continue,
  output reg  [3:0]   payload_stop,
  output reg  [31:0]  hex,
  output reg  [127:0] nibble
);

  // first stage

  wire [31:0] url_full;
  wire [6:0]  url_span;
  wire [6:0]  url_tail;
  wire [31:0] cookie_full;
  wire [6:0]  cookie_span;
  wire [6:0]  cookie_tail;

  scanner_marker u_url (
    .data       (data),
    .stop       (stop),
    .marker     (url_marker),
    .marker_len (url_marker_len),
    .full       (url_full),
    .span       (url_span),
    .tail       (url_tail)
  );

  scanner_marker u_cookie (
    .data       (data),
    .stop       (stop),
    .marker     (cookie_marker),
    .marker_len (cookie_marker_len),
    .full       (cookie_full),
    .span       (cookie_span),
    .tail       (cookie_tail)
  );

  wire [31:0]  byte_hex;
  wire [127:0] byte_nibble;
  wire [31:0]  byte_cr;
  wire [31:0]  byte_lf;
  wire [31:0]  past_stop;
  wire [31:0]  at_stop;

  genvar q;
  generate
    for (q = 0; q < 32; q = q + 1) begin : text
      wire [7:0] value = data[q*8 +: 8];
      wire decimal = (value[7:4] == 4'h3) & (value[3:0] <= 4'd9);
      wire letter = (value[7:6] == 2'b01) & (value[4:3] == 2'b00) & (value[2:0] != 3'd0) & (value[2:0] != 3'd7);
      if (q == 0) begin : first_byte
        assign past_stop[q] = 1'b0;
      end else begin : later_byte
        assign past_stop[q] = stop < q;
      end
      assign at_stop[q] = stop == q;
      assign byte_hex[q] = (decimal | letter) & !past_stop[q];
      assign byte_nibble[q*4 +: 4] = decimal ? value[3:0] : {1'b0, value[2:0]} + 4'd9;
      assign byte_cr[q] = value == 8'h0D;
      assign byte_lf[q] = value == 8'h0A;
    end
  endgenerate

  // digit runs and end of headers
  wire [16:1] run_sixteen;
  wire [31:0] run_ok = byte_hex | past_stop;
  wire [31:1] run_to_end;
  wire [31:0] eoh_at;
  wire [31:0] eoh_upto;
  wire [15:0] start_run;

  generate
    for (q = 1; q < 17; q = q + 1) begin : sixteen
      assign run_sixteen[q] = &byte_hex[q +: 16];
    end
    for (q = 1; q < 32; q = q + 1) begin : to_end
      assign run_to_end[q] = &run_ok[31:q];
    end
    for (q = 0; q < 32; q = q + 1) begin : headers_end
      if (q < 3) begin : too_early
        assign eoh_at[q] = 1'b0;
      end else begin : complete
        assign eoh_at[q] = byte_cr[q-3] & byte_lf[q-2] & byte_cr[q-1] & byte_lf[q] & !past_stop[q];
      end
      assign eoh_upto[q] = |eoh_at[q:0];
    end
    for (q = 0; q < 16; q = q + 1) begin : from_start
      assign start_run[q] = &byte_hex[q:0];
    end
  endgenerate

  // end of headers from carried progress
  wire eoh_lf = byte_lf[0];
  wire eoh_crlf = byte_cr[0] & byte_lf[1] & (stop != 5'd0);
  wire eoh_lfcrlf = byte_lf[0] & byte_cr[1] & byte_lf[2] & (stop > 5'd1);

  // last three payload bytes
  wire [2:0] cr_last;
  wire [1:0] lf_last;
  wire [31:0] cr_at_stop = byte_cr & at_stop;
  wire [31:0] lf_at_stop = byte_lf & at_stop;

  assign cr_last[0] = |cr_at_stop;
  assign cr_last[1] = |(byte_cr[30:0] & at_stop[31:1]);
  assign cr_last[2] = |(byte_cr[29:0] & at_stop[31:2]);
  assign lf_last[0] = |lf_at_stop;
  assign lf_last[1] = |(byte_lf[30:0] & at_stop[31:1]);

  wire all_hex = &run_ok;

  // second stage registers

  wire second_clk;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  reg [31:0]  url_full_q;
  reg [6:0]   url_span_q;
  reg [6:0]   url_tail_q;
  reg [31:0]  cookie_full_q;
  reg [6:0]   cookie_span_q;
  reg [6:0]   cookie_tail_q;
  reg [31:0]  hex_q;
  reg [127:0] nibble_q;
  reg [16:1]  run_sixteen_q;
  reg [31:1]  run_to_end_q;
  reg [31:0]  eoh_upto_q;
  reg         eoh_lf_q;
  reg         eoh_crlf_q;
  reg         eoh_lfcrlf_q;
  reg [2:0]   cr_last_q;
  reg [1:0]   lf_last_q;
  reg [15:0]  start_run_q;
  reg         all_hex_q;
  reg [4:0]   stop_q;

  always @(posedge second_clk) begin
    url_full_q <= url_full;
    url_span_q <= url_span;
    url_tail_q <= url_tail;
    cookie_full_q <= cookie_full;
    cookie_span_q <= cookie_span;
    cookie_tail_q <= cookie_tail;
    hex_q <= byte_hex;
    nibble_q <= byte_nibble;
    run_sixteen_q <= run_sixteen;
    run_to_end_q <= run_to_end;
    eoh_upto_q <= eoh_upto;
    eoh_lf_q <= eoh_lf;
    eoh_crlf_q <= eoh_crlf;
    eoh_lfcrlf_q <= eoh_lfcrlf;
    cr_last_q <= cr_last;
    lf_last_q <= lf_last;
    start_run_q <= start_run;
    all_hex_q <= all_hex;
    stop_q <= stop;
  end

  // first whole marker

  wire [31:0] full_any = url_full_q | cookie_full_q;
  wire [31:0] full_upto;
  wire [31:0] full_first;

  generate
    for (q = 0; q < 32; q = q + 1) begin : first_full
      assign full_upto[q] = |full_any[q:0];
      if (q == 0) begin : lowest
        assign full_first[q] = full_any[q];
      end else begin : higher
        assign full_first[q] = full_any[q] & !full_upto[q-1];
      end
    end
  endgenerate

  // the marker length picks the tail bit and whether a carried bit is needed
  wire [6:0] url_tail_missing;
  wire [6:0] url_carry_needed;
  wire [6:0] cookie_tail_missing;
  wire [6:0] cookie_carry_needed;
  wire [5:0] byte_count = {1'b0, stop_q} + 6'd1;

  genvar o;
  generate
    for (o = 0; o < 7; o = o + 1) begin : missing
      wire [2:0] url_index = url_marker_len[2:0] - 3'd2 - o;
      wire [2:0] cookie_index = cookie_marker_len[2:0] - 3'd2 - o;
      assign url_tail_missing[o] = (url_marker_len >= o + 2) & url_tail_q[url_index];
      assign cookie_tail_missing[o] = (cookie_marker_len >= o + 2) & cookie_tail_q[cookie_index];
      assign url_carry_needed[o] = {2'b00, url_marker_len} > byte_count + o + 1;
      assign cookie_carry_needed[o] = {2'b00, cookie_marker_len} > byte_count + o + 1;
    end
  endgenerate

  // collection after each candidate marker end (k = 0 to 6 for spans, 7 for
  // the first whole marker)
  wire [7:0]  token;
  wire [7:0]  continues;
  wire [31:0] count;
  wire [31:0] eoh_before;

  generate
    for (o = 0; o < 7; o = o + 1) begin : span_outcome
      wire [3:0] left = stop_q[3:0] - o;
      assign token[o] = run_sixteen_q[o + 1];
      assign continues[o] = run_to_end_q[o + 1] & !run_sixteen_q[o + 1];
      assign count[o*4 +: 4] = left;
      assign eoh_before[o*4 + 0] = eoh_upto_q[o];
      assign eoh_before[o*4 + 1] = eoh_upto_q[o] | (eoh_lfcrlf_q & (o >= 2));
      assign eoh_before[o*4 + 2] = eoh_upto_q[o] | (eoh_crlf_q & (o >= 1));
      assign eoh_before[o*4 + 3] = eoh_upto_q[o] | eoh_lf_q | (eoh_lfcrlf_q & (o >= 2));
    end
  endgenerate

  wire [31:0] run_sixteen_next = {16'd0, run_sixteen_q[16:1]};
  wire [31:0] run_to_end_next = {1'b1, run_to_end_q[31:1]};
  reg  [3:0]  full_left;
  reg  [5:0]  full_after;
  integer n;

  always @(*) begin
    full_left = 4'd0;
    full_after = 6'd0;
    for (n = 0; n < 32; n = n + 1) begin
      full_left = full_left | ({4{full_first[n]}} & (stop_q[3:0] - n[3:0]));
      full_after = full_after | ({6{full_first[n]}} & (n[5:0] + 6'd1));
    end
  end

  wire full_token = |(full_first & run_sixteen_next);
  wire full_eoh = |(full_first & eoh_upto_q);
  wire full_beyond_first = !full_first[0];
  wire full_beyond_second = !full_first[0] & !full_first[1];

  assign token[7] = full_token;
  assign continues[7] = (|(full_first & run_to_end_next)) & !full_token;
  assign count[31:28] = full_left;
  assign eoh_before[28] = full_eoh;
  assign eoh_before[29] = full_eoh | (eoh_lfcrlf_q & full_beyond_second);
  assign eoh_before[30] = full_eoh | (eoh_crlf_q & full_beyond_first);
  assign eoh_before[31] = full_eoh | eoh_lf_q | (eoh_lfcrlf_q & full_beyond_second);

  // end of headers for each carried progress
  wire eoh_full = eoh_upto_q[31];
  wire [3:0] eoh_complete = {eoh_full | eoh_lf_q | eoh_lfcrlf_q, eoh_full | eoh_crlf_q, eoh_full | eoh_lfcrlf_q, eoh_full};
  wire one_byte = stop_q == 5'd0;
  wire two_bytes = stop_q == 5'd1;
  wire [7:0] progress;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : carried
      wire last_cr = (c == 1) || (c == 3);
      wire last_crlf = c == 2;
      wire three = one_byte ? (cr_last_q[0] & last_crlf) : two_bytes ? (cr_last_q[0] & lf_last_q[1] & last_cr) : (cr_last_q[0] & lf_last_q[1] & cr_last_q[2]);
      wire two = one_byte ? (lf_last_q[0] & last_cr) : (lf_last_q[0] & cr_last_q[1]);
      assign progress[c*2 + 1] = three | two;
      assign progress[c*2] = cr_last_q[0];
    end
  endgenerate

  // carried collection completion
  wire [15:0] carried_token;

  generate
    for (q = 0; q < 16; q = q + 1) begin : carried_digits
      assign carried_token[q] = start_run_q[15-q];
    end
  endgenerate

  // third stage registers

  wire third_clk;

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (load_third),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always @(posedge third_clk) begin
    span_url <= url_span_q & ~full_upto[6:0];
    span_cookie <= cookie_span_q & ~full_upto[6:0];
    full_found <= full_upto[31];
    candidate_token <= token;
    candidate_continue <= continues;
    candidate_count <= count;
    candidate_eoh <= eoh_before;
    full_next <= full_after;
    eoh_found <= eoh_complete;
    eoh_progress <= progress;
    tail_url <= url_tail_missing;
    carry_url <= url_carry_needed;
    tail_cookie <= cookie_tail_missing;
    carry_cookie <= cookie_carry_needed;
    carry_shift <= (stop_q > 5'd5) ? 3'd7 : byte_count[2:0];
    digits_token <= carried_token;
    digits_continue <= all_hex_q;
    payload_stop <= stop_q[3:0];
    hex <= hex_q;
    nibble <= nibble_q;
  end

endmodule
