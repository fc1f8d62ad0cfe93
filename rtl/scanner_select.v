module scanner_select (
  input  wire        enable,

  input  wire        closed,
  input  wire        collect,
  input  wire [1:0]  eoh,
  input  wire [3:0]  count,
  input  wire [6:0]  url,
  input  wire [6:0]  cookie,

  input  wire [6:0]  span_url,
  input  wire [6:0]  span_cookie,
  input  wire        full_found,
  input  wire [7:0]  candidate_token,
  input  wire [7:0]  candidate_continue,
  input  wire [31:0] candidate_count,
  input  wire [31:0] candidate_eoh,
  input  wire [5:0]  full_next,
  input  wire [3:0]  eoh_found,
  input  wire [7:0]  eoh_progress,
  input  wire [6:0]  tail_url,
  input  wire [6:0]  carry_url,
  input  wire [6:0]  tail_cookie,
  input  wire [6:0]  carry_cookie,
  input  wire [2:0]  carry_shift,
  input  wire [15:0] digits_token,
  input  wire        digits_continue,
  input  wire [3:0]  payload_stop,

  output wire        next_closed,
  output wire        next_collect,
  output wire [1:0]  next_eoh,
  output wire [3:0]  next_count,
  output wire [6:0]  next_url,
  output wire [6:0]  next_cookie,

  output wire        token_end,
  output wire        headers_end,
  output wire        digit_write,
  output wire [5:0]  digit_shift,
  output wire [3:0]  digit_base
);

  wire active = enable & !closed;

  // end of headers
  wire headers_here = eoh_found[eoh];
  wire [1:0] progress = eoh_progress[eoh*2 +: 2];
  wire [7:0] eoh_before;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : carried_eoh
      assign eoh_before[k] = candidate_eoh[k*4 + eoh];
    end
  endgenerate

  // first marker end
  wire [7:0] candidate = {full_found, (url & span_url) | (cookie & span_cookie)};
  wire [7:0] candidate_upto;
  wire [7:0] chosen;

  generate
    for (k = 0; k < 8; k = k + 1) begin : first_candidate
      assign candidate_upto[k] = |candidate[k:0];
      if (k == 0) begin : lowest
        assign chosen[k] = candidate[k];
      end else begin : higher
        assign chosen[k] = candidate[k] & !candidate_upto[k-1];
      end
    end
  endgenerate

  wire found = candidate_upto[7];
  wire search_token = |(chosen & candidate_token & ~eoh_before);
  wire search_continue = |(chosen & candidate_continue);
  wire [3:0] search_count;

  generate
    for (k = 0; k < 4; k = k + 1) begin : chosen_count
      wire [7:0] count_bit;
      genvar m;
      for (m = 0; m < 8; m = m + 1) begin : candidate_bit
        assign count_bit[m] = chosen[m] & candidate_count[m*4 + k];
      end
      assign search_count[k] = |count_bit;
    end
  endgenerate

  // partial matches left
  wire [6:0] url_shifted = url >> carry_shift;
  wire [6:0] cookie_shifted = cookie >> carry_shift;
  wire [6:0] url_left = tail_url & (~carry_url | url_shifted);
  wire [6:0] cookie_left = tail_cookie & (~carry_cookie | cookie_shifted);

  // carried collection
  wire collect_token = digits_token[count];
  wire [3:0] collect_count = count + payload_stop + 4'd1;

  wire token_here = collect ? collect_token : search_token;
  wire headers_here_first = headers_here & !token_here;
  wire continues = collect ? digits_continue : (found & search_continue);
  wire ended = token_here | headers_here_first;

  assign token_end = active & token_here;
  assign headers_end = active & headers_here_first;

  assign next_closed = closed | (enable & ended);
  assign next_collect = active ? (continues & !ended) : collect;
  assign next_eoh = active ? progress : eoh;
  assign next_count = !active ? count : collect ? collect_count : search_count;
  assign next_url = !active ? url : (collect | found) ? 7'd0 : url_left;
  assign next_cookie = !active ? cookie : (collect | found) ? 7'd0 : cookie_left;

  // slot i takes byte i + shift - 15
  wire [5:0] span_shift;

  generate
    for (k = 0; k < 6; k = k + 1) begin : chosen_shift
      wire [6:0] shift_bit;
      genvar m;
      for (m = 0; m < 7; m = m + 1) begin : span_bit
        localparam [5:0] SHIFT = m + 16;
        assign shift_bit[m] = chosen[m] & SHIFT[k];
      end
      assign span_shift[k] = |shift_bit;
    end
  endgenerate

  wire [5:0] search_shift = chosen[7] ? (full_next + 6'd15) : span_shift;

  assign digit_write = active & (collect | found);
  assign digit_shift = collect ? (6'd15 - {2'b00, count}) : search_shift;
  assign digit_base = collect ? count : 4'd0;

endmodule
