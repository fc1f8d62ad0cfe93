module responder_frame (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire [15:0]  response_window,
  input  wire [17:0]  template_start,
  input  wire [32:0]  template_length,
  input  wire [32:0]  template_token,

  input  wire         head_sendable,
  input  wire         head_drop,
  input  wire [517:0] head_record,
  input  wire [63:0]  head_token,
  input  wire [49:0]  head_sums,
  output wire         release_head,

  input  wire         rr_valid,
  input  wire [47:0]  rr_frame_src_mac,
  input  wire [47:0]  rr_frame_dst_mac,
  input  wire [15:0]  rr_seqno,
  input  wire [15:0]  rr_addr,
  input  wire [31:0]  rr_data,
  output wire         rr_ready,

  input  wire         tpl_wr_valid,
  input  wire         tpl_rd_valid,
  input  wire [5:0]   tpl_row,
  output wire         tpl_ready,
  output reg          tpl_rd_done,

  output wire         template_enable,
  output wire         template_write,
  output wire [5:0]   template_address,
  input  wire [255:0] template_data,

  output reg          rsp_valid,
  output reg  [255:0] rsp_data,
  output reg  [31:0]  rsp_keep,
  output reg  [2:0]   rsp_kind,
  output reg          rsp_last,
  input  wire         rsp_ready,

  output reg          ev_synack_sent,
  output reg          ev_redirect_sent
);

  `include "che_fields.vh"

  localparam [1:0] MODE_HEADER = 2'd0;
  localparam [1:0] MODE_MIXED = 2'd1;
  localparam [1:0] MODE_PAYLOAD = 2'd2;

  function [7:0] hex_digit;
    input [3:0] value;
    hex_digit = (value < 4'd10) ? {4'h3, value} : (8'h57 + {4'h0, value});
  endfunction

  // byte i of the result is byte (i - amount) mod 32 of the value
  function [255:0] rotate_bytes;
    input [255:0] value;
    input [4:0] amount;
    integer step;
    reg [255:0] partial;
    begin
      partial = value;
      for (step = 0; step < 5; step = step + 1)
        if (amount[step])
          partial = (partial << (8 << step)) | (partial >> (256 - (8 << step)));
      rotate_bytes = partial;
    end
  endfunction

  // three words reduced carry-save to one adder
  function [10:0] add_three;
    input [10:0] a;
    input [10:0] b;
    input [10:0] c;
    add_three = (a ^ b ^ c) + {(a[9:0] & b[9:0]) | (a[9:0] & c[9:0]) | (b[9:0] & c[9:0]), 1'b0};
  endfunction

  function [31:0] below;
    input [5:0] limit;
    integer position;
    begin
      for (position = 0; position < 32; position = position + 1)
        below[position] = (position < limit);
    end
  endfunction

  function [15:0] order_16;
    input [15:0] value;
    order_16 = {value[7:0], value[15:8]};
  endfunction

  function [31:0] order_32;
    input [31:0] value;
    order_32 = {order_16(value[15:0]), order_16(value[31:16])};
  endfunction

  function [47:0] order_48;
    input [47:0] value;
    order_48 = {order_16(value[15:0]), order_16(value[31:16]), order_16(value[47:32])};
  endfunction

  // reply fifo
  reg [1:0] reply_count;
  reg reply_write_pointer;
  reg reply_read_pointer;
  wire reply_push = rr_valid & rr_ready;
  wire reply_available = (reply_count != 2'd0);
  wire reply_pop;

  assign rr_ready = ~reply_count[1];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reply_count <= 2'd0;
      reply_write_pointer <= 1'b0;
      reply_read_pointer <= 1'b0;
    end else begin
      if (reply_push)
        reply_write_pointer <= ~reply_write_pointer;
      if (reply_pop)
        reply_read_pointer <= ~reply_read_pointer;
      if (reply_push & ~reply_pop)
        reply_count <= reply_count + 2'd1;
      else if (reply_pop & ~reply_push)
        reply_count <= reply_count - 2'd1;
    end
  end

  wire [159:0] reply_in = {rr_data, rr_addr, rr_seqno, rr_frame_dst_mac, rr_frame_src_mac};
  wire [319:0] reply_entries;

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : reply_entry
      wire entry_clk;
      reg [159:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (reply_push & (reply_write_pointer == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= reply_in;
      end

      assign reply_entries[160*slot +: 160] = data;
    end
  endgenerate

  wire [159:0] reply_head = reply_read_pointer ? reply_entries[319:160] : reply_entries[159:0];
  wire [255:0] reply_beat = {64'd0, order_32(reply_head[159:128]), order_16(reply_head[127:112]), 8'h00, 8'h82, order_16(reply_head[111:96]), 8'hb5, 8'h88, order_48(reply_head[95:48]), order_48(reply_head[47:0])};

  // state of the frame being issued
  reg busy;
  reg sending_reply;
  reg last_was_reply;
  reg template_busy;
  reg [5:0] beat;
  reg [5:0] last_beat;
  reg [4:0] last_bytes;
  reg [1:0] first_payload_beat;
  reg [5:0] rows;
  reg [5:0] row_start;
  reg [2:0] shift_words;
  reg [5:0] token_row;
  reg token_overlay;
  reg token_wraps;
  reg [31:0] token_mask_first;
  reg [31:0] token_mask_second;
  reg [255:0] token_bytes;
  reg [15:0] tcp_checksum;
  reg [15:0] window;

  wire space;

  // frame start, one slot a cycle after it
  wire start_reply = ~busy & space & reply_available & (~head_sendable | ~last_was_reply);
  wire start_response = ~busy & space & head_sendable & ~start_reply;
  wire step = busy & space;
  wire issue = start_reply | start_response | step;

  wire [5:0] row = beat - {4'd0, first_payload_beat};
  wire payload_beat = (beat >= {4'd0, first_payload_beat});
  wire read_row = step & ~sending_reply & payload_beat & (row < rows);
  wire step_last = sending_reply | (beat == last_beat);
  wire finish_response = step & ~sending_reply & step_last;

  assign reply_pop = start_reply;
  assign release_head = finish_response | (~busy & head_drop);

  // frame parameters of the head record. Record kind 0 is an ack, which
  // leaves as kind 4 so that 0 stays with the read replies.
  wire [1:0] head_kind = head_sums[48:47];
  wire [2:0] head_response_kind = {head_kind == 2'd0, head_kind};
  wire head_cookie = head_sums[49];
  wire [10:0] head_ip_length = head_sums[46:36];
  wire [15:0] head_tcp_partial = head_sums[15:0];
  wire head_ipv6 = head_record[CTX_IPV6];
  wire [1:0] head_vlans = head_record[CTX_VLANS +: 2];
  wire [1:0] vlans = {head_vlans[1], head_vlans[0] & ~head_vlans[1]};

  wire [1:0] template_select = (head_kind == 2'd3) ? 2'd2 : {1'b0, head_cookie};
  wire [5:0] head_start = template_start[6*template_select +: 6];
  wire [10:0] head_length = template_length[11*template_select +: 11];
  wire [10:0] head_token_offset = template_token[11*template_select +: 11];
  wire [4:0] token_column = head_token_offset[4:0];

  wire [10:0] frame_end = add_three(head_ipv6 ? 11'd53 : 11'd13, {7'd0, vlans, 2'd0}, head_ip_length);
  wire [2:0] head_shift_words = (head_ipv6 ? 3'd2 : 3'd5) + {1'b0, vlans};
  wire [11:0] length_rounded = {1'b0, head_length} + 12'd31;

  wire [16:0] window_sum = {1'b0, head_tcp_partial} + {1'b0, response_window};
  wire [15:0] window_folded = window_sum[15:0] + {15'd0, window_sum[16]};

  wire [127:0] head_digits;

  genvar digit;
  generate
    for (digit = 0; digit < 16; digit = digit + 1) begin : hex
      assign head_digits[8*digit +: 8] = hex_digit(head_token[60-4*digit +: 4]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      sending_reply <= 1'b0;
      last_was_reply <= 1'b0;
      template_busy <= 1'b0;
      tpl_rd_done <= 1'b0;
    end else begin
      if (start_reply | start_response)
        busy <= 1'b1;
      else if (step & step_last)
        busy <= 1'b0;
      if (start_reply | start_response) begin
        sending_reply <= start_reply;
        last_was_reply <= start_reply;
      end
      if (start_response & head_kind[1])
        template_busy <= 1'b1;
      else if (finish_response)
        template_busy <= 1'b0;
      tpl_rd_done <= tpl_rd_valid & ~template_busy;
    end
  end

  always @(posedge clk) begin
    if (issue)
      beat <= (start_reply | start_response) ? 6'd1 : beat + 6'd1;
  end

  wire frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_response),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always @(posedge frame_clk) begin
    last_beat <= frame_end[10:5];
    last_bytes <= frame_end[4:0];
    first_payload_beat <= head_ipv6 ? 2'd2 : 2'd1;
    rows <= head_kind[1] ? length_rounded[10:5] : 6'd0;
    row_start <= head_start;
    shift_words <= head_shift_words;
    token_row <= head_token_offset[10:5];
    token_overlay <= (head_kind == 2'd2);
    token_wraps <= token_column[4] & (token_column[3:0] != 4'd0);
    token_mask_first <= below({1'b0, token_column} + 6'd16) & ~below({1'b0, token_column});
    token_mask_second <= below({1'b0, token_column} - 6'd16) & {32{token_column[4]}};
    token_bytes <= rotate_bytes({128'd0, head_digits}, token_column);
    tcp_checksum <= ~window_folded;
    window <= response_window;
  end

  // template memory, shared with configuration access
  wire template_take = ~template_busy & (tpl_wr_valid | tpl_rd_valid);

  assign tpl_ready = ~template_busy;
  assign template_enable = template_take | read_row;
  assign template_write = template_take & tpl_wr_valid;
  assign template_address = template_take ? tpl_row : row_start + row;

  // header beat
  wire [255:0] header_data;

  responder_header u_header (
    .record       (head_record),
    .token        (head_token),
    .kind         (head_kind),
    .ip_checksum  (head_sums[33:18]),
    .ip_length    (head_ip_length),
    .tcp_checksum (tcp_checksum),
    .window       (window),
    .beat         (start_response ? 2'd0 : beat[1:0]),
    .data         (header_data)
  );

  // slot in flight, it meets its template row one cycle after issue
  reg arrival_valid;
  reg [1:0] arrival_mode;
  reg arrival_row;
  reg arrival_token_first;
  reg arrival_token_second;
  reg arrival_last;
  reg [4:0] arrival_last_bytes;
  reg [2:0] arrival_kind;
  reg [255:0] arrival_header;

  wire [1:0] step_mode = (sending_reply | ~payload_beat) ? MODE_HEADER : ((beat == {4'd0, first_payload_beat}) ? MODE_MIXED : MODE_PAYLOAD);
  wire load_header = start_reply | start_response | (step & (step_mode != MODE_PAYLOAD));

  always @(posedge clk) begin
    if (!core_rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      arrival_mode <= step ? step_mode : MODE_HEADER;
      arrival_row <= read_row;
      arrival_token_first <= step & token_overlay & payload_beat & (row == token_row);
      arrival_token_second <= step & token_overlay & token_wraps & payload_beat & (row == token_row + 6'd1);
      arrival_last <= step & step_last;
      arrival_last_bytes <= sending_reply ? 5'd27 : last_bytes;
      arrival_kind <= (start_reply | (step & sending_reply)) ? 3'd0 : head_response_kind;
    end
  end

  wire header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (load_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    arrival_header <= start_reply ? reply_beat : ((step & sending_reply) ? 256'd0 : header_data);
  end

  // token digits over the row, then the row shifted behind the header. The
  // row is forced to zero when no read was made, so that rd_out is only
  // looked at in the cycle after a read.
  wire [255:0] row_data = template_data & {256{arrival_row}};
  wire [255:0] overlaid;

  genvar position;
  generate
    for (position = 0; position < 32; position = position + 1) begin : overlay
      wire take_digit = (arrival_token_first & token_mask_first[position]) | (arrival_token_second & token_mask_second[position]);
      assign overlaid[8*position +: 8] = take_digit ? token_bytes[8*position +: 8] : row_data[8*position +: 8];
    end
  endgenerate

  wire [255:0] shifted = rotate_bytes(overlaid, {shift_words, 2'b10});
  wire [31:0] below_shift = below({1'b0, shift_words, 2'b10});

  // the low bytes of a payload beat come from the row before
  reg [239:0] previous;
  wire [255:0] beat_data;

  generate
    for (position = 0; position < 32; position = position + 1) begin : merge
      wire [7:0] low_byte;
      if (position < 30) begin : kept
        assign low_byte = (arrival_mode == MODE_PAYLOAD) ? previous[8*position +: 8] : arrival_header[8*position +: 8];
      end else begin : header_only
        assign low_byte = arrival_header[8*position +: 8];
      end
      assign beat_data[8*position +: 8] = ((arrival_mode == MODE_HEADER) | below_shift[position]) ? low_byte : shifted[8*position +: 8];
    end
  endgenerate

  wire previous_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (arrival_valid & arrival_row),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always @(posedge previous_clk) begin
    previous <= shifted[239:0];
  end

  wire [31:0] beat_keep = arrival_last ? below({1'b0, arrival_last_bytes} + 6'd1) : 32'hffffffff;

  // output register and its skid
  reg skid_valid;
  reg [255:0] skid_data;
  reg [31:0] skid_keep;
  reg [2:0] skid_kind;
  reg skid_last;

  wire output_free = ~rsp_valid | rsp_ready;
  wire skid_next = output_free ? (skid_valid & arrival_valid) : (skid_valid | arrival_valid);
  wire load_output = output_free & (skid_valid | arrival_valid);
  wire load_skid = arrival_valid & ~(output_free & ~skid_valid);

  // a slot is issued only if its beat can wait in the skid next cycle
  assign space = ~skid_next;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
      ev_synack_sent <= 1'b0;
      ev_redirect_sent <= 1'b0;
    end else begin
      rsp_valid <= ~output_free | skid_valid | arrival_valid;
      skid_valid <= skid_next;
      ev_synack_sent <= rsp_valid & rsp_ready & rsp_last & (rsp_kind == 3'd1);
      ev_redirect_sent <= rsp_valid & rsp_ready & rsp_last & (rsp_kind == 3'd2);
    end
  end

  wire output_clk;
  wire skid_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge output_clk) begin
    rsp_data <= skid_valid ? skid_data : beat_data;
    rsp_keep <= skid_valid ? skid_keep : beat_keep;
    rsp_kind <= skid_valid ? skid_kind : arrival_kind;
    rsp_last <= skid_valid ? skid_last : arrival_last;
  end

  always @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_kind <= arrival_kind;
    skid_last <= arrival_last;
  end

endmodule
