module config_regs (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         cmd_valid,
  input  wire         cmd_read,
  input  wire [15:0]  cmd_addr,
  input  wire [31:0]  cmd_data,
  input  wire [47:0]  cmd_src_mac,
  input  wire [47:0]  cmd_dst_mac,
  input  wire [15:0]  cmd_seqno,
  output wire         cmd_ready,

  output reg          rr_valid,
  output reg  [47:0]  rr_frame_src_mac,
  output reg  [47:0]  rr_frame_dst_mac,
  output reg  [15:0]  rr_seqno,
  output reg  [15:0]  rr_addr,
  output reg  [31:0]  rr_data,
  input  wire         rr_ready,

  output reg          tpl_wr_valid,
  output reg          tpl_rd_valid,
  output reg  [5:0]   tpl_row,
  output wire [255:0] tpl_wr_data,
  input  wire         tpl_ready,
  input  wire         tpl_rd_done,
  input  wire [255:0] tpl_rd_data,

  output wire         epoch_wr_valid,
  output wire [31:0]  epoch_wr_value,
  input  wire [31:0]  epoch,
  input  wire         ct_init_done,
  input  wire         al_init_done,
  input  wire [5:0]   age_epoch,

  output wire         control_enable,
  output wire         control_respond,
  output wire         control_cookie,
  output wire [4:0]   epoch_shift,
  output wire         key_select,
  output wire [5:0]   allow_max_age,
  output wire [15:0]  response_window,
  output wire [127:0] key0,
  output wire [127:0] key1,
  output wire [67:0]  protected_port,
  output wire [3:0]   url_marker_len,
  output wire [63:0]  url_marker,
  output wire [3:0]   cookie_marker_len,
  output wire [63:0]  cookie_marker,
  output wire [17:0]  template_start,
  output wire [32:0]  template_length,
  output wire [32:0]  template_token,
  output wire [47:0]  template_sum,

  input  wire         ev_frame_taken,
  input  wire         ev_frame_admitted,
  input  wire         ev_frame_dropped,
  input  wire         ev_config_frame,
  input  wire         ev_synack_sent,
  input  wire         ev_redirect_sent,
  input  wire         ev_allowed,
  input  wire         ev_table_check_failed,
  input  wire         ev_responder_check_failed,
  input  wire         ev_table_token_dropped,
  input  wire         ev_responder_token_dropped,
  input  wire         ev_response_dropped,
  input  wire         ev_early_stored,
  input  wire         ev_early_dropped,
  input  wire         ev_replayed,
  input  wire         ev_insert_hold
);

  localparam [15:0] ADDR_ID              = 16'h0000;
  localparam [15:0] ADDR_REVISION        = 16'h0001;
  localparam [15:0] ADDR_CONTROL         = 16'h0002;
  localparam [15:0] ADDR_STATUS          = 16'h0003;
  localparam [15:0] ADDR_EPOCH_SHIFT     = 16'h0004;
  localparam [15:0] ADDR_EPOCH           = 16'h0005;
  localparam [15:0] ADDR_KEY_SELECT      = 16'h0006;
  localparam [15:0] ADDR_ALLOW_MAX_AGE   = 16'h0007;
  localparam [15:0] ADDR_RESPONSE_WINDOW = 16'h0008;
  localparam [15:0] ADDR_KEY0            = 16'h0010;
  localparam [15:0] ADDR_PROTECTED_PORT  = 16'h0020;
  localparam [15:0] ADDR_URL_MARKER_LEN  = 16'h0030;
  localparam [15:0] ADDR_URL_MARKER      = 16'h0031;
  localparam [15:0] ADDR_COOKIE_LEN      = 16'h0034;
  localparam [15:0] ADDR_COOKIE_MARKER   = 16'h0035;
  localparam [15:0] ADDR_TEMPLATE_ADDR   = 16'h0040;
  localparam [15:0] ADDR_TEMPLATE_DATA   = 16'h0041;
  localparam [15:0] ADDR_TEMPLATE        = 16'h0050;
  localparam [15:0] ADDR_COUNTER         = 16'h0080;

  localparam [31:0] ID = 32'h54434845;
  localparam [31:0] REVISION = 32'd1;

  // command execution
  reg        template_reading;
  reg  [2:0] read_word;
  reg  [8:0] template_addr;

  assign cmd_ready = !rr_valid && !tpl_wr_valid && !template_reading;

  wire execute = cmd_valid && cmd_ready;
  wire write = execute && !cmd_read;
  wire read = execute && cmd_read;
  wire template_data = cmd_addr == ADDR_TEMPLATE_DATA;

  function hit;
    input [15:0] address;
    begin
      hit = write && cmd_addr == address;
    end
  endfunction

  // An EPOCH write reaches the timebase in the cycle it executes, so that a
  // read right behind it returns the new value.
  assign epoch_wr_valid = hit(ADDR_EPOCH);
  assign epoch_wr_value = cmd_data;

  // control registers
  wire [2:0]  control;
  wire [31:0] key_word [0:7];
  wire [16:0] port_word [0:3];
  wire [31:0] marker_word [0:3];
  wire [5:0]  start_word [0:2];
  wire [10:0] length_word [0:2];
  wire [10:0] token_word [0:2];
  wire [15:0] sum_word [0:2];

  config_regs_word #(.WIDTH(3)) u_control (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .write (hit(ADDR_CONTROL)), .data (cmd_data[2:0]), .value (control)
  );

  config_regs_word #(.WIDTH(5), .RESET(5'd27)) u_epoch_shift (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .write (hit(ADDR_EPOCH_SHIFT)), .data (cmd_data[4:0]), .value (epoch_shift)
  );

  config_regs_word #(.WIDTH(1)) u_key_select (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .write (hit(ADDR_KEY_SELECT)), .data (cmd_data[0]), .value (key_select)
  );

  config_regs_word #(.WIDTH(6), .RESET(6'd8)) u_allow_max_age (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .write (hit(ADDR_ALLOW_MAX_AGE)), .data (cmd_data[5:0]), .value (allow_max_age)
  );

  config_regs_word #(.WIDTH(16), .RESET(16'hFFFF)) u_response_window (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .write (hit(ADDR_RESPONSE_WINDOW)), .data (cmd_data[15:0]), .value (response_window)
  );

  config_regs_word #(.WIDTH(4)) u_url_marker_len (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .write (hit(ADDR_URL_MARKER_LEN)), .data (cmd_data[3:0]), .value (url_marker_len)
  );

  config_regs_word #(.WIDTH(4)) u_cookie_marker_len (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .write (hit(ADDR_COOKIE_LEN)), .data (cmd_data[3:0]), .value (cookie_marker_len)
  );

  assign control_enable = control[0];
  assign control_respond = control[1];
  assign control_cookie = control[2];

  genvar i;
  generate
    // both keys, KEY0 then KEY1
    for (i = 0; i < 8; i = i + 1) begin : keys
      config_regs_word #(.WIDTH(32)) u_word (
        .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
        .write (hit(ADDR_KEY0 + i)), .data (cmd_data), .value (key_word[i])
      );
    end

    for (i = 0; i < 4; i = i + 1) begin : ports
      config_regs_word #(.WIDTH(17)) u_word (
        .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
        .write (hit(ADDR_PROTECTED_PORT + i)), .data (cmd_data[16:0]), .value (port_word[i])
      );

      assign protected_port[17*i +: 17] = port_word[i];
    end

    for (i = 0; i < 4; i = i + 1) begin : markers
      localparam [15:0] ADDRESS = (i < 2 ? ADDR_URL_MARKER : ADDR_COOKIE_MARKER - 2) + i;

      config_regs_word #(.WIDTH(32)) u_word (
        .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
        .write (hit(ADDRESS)), .data (cmd_data), .value (marker_word[i])
      );
    end

    for (i = 0; i < 3; i = i + 1) begin : templates
      config_regs_word #(.WIDTH(6)) u_start (
        .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
        .write (hit(ADDR_TEMPLATE + 4*i)), .data (cmd_data[5:0]), .value (start_word[i])
      );

      config_regs_word #(.WIDTH(11)) u_length (
        .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
        .write (hit(ADDR_TEMPLATE + 4*i + 1)), .data (cmd_data[10:0]), .value (length_word[i])
      );

      config_regs_word #(.WIDTH(11)) u_token (
        .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
        .write (hit(ADDR_TEMPLATE + 4*i + 2)), .data (cmd_data[10:0]), .value (token_word[i])
      );

      config_regs_word #(.WIDTH(16)) u_sum (
        .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
        .write (hit(ADDR_TEMPLATE + 4*i + 3)), .data (cmd_data[15:0]), .value (sum_word[i])
      );

      assign template_start[6*i +: 6] = start_word[i];
      assign template_length[11*i +: 11] = length_word[i];
      assign template_token[11*i +: 11] = token_word[i];
      assign template_sum[16*i +: 16] = sum_word[i];
    end

    // key byte k is byte k mod 4 of word k/4, counted from its top
    for (i = 0; i < 16; i = i + 1) begin : key_bytes
      assign key0[8*i +: 8] = key_word[i/4][31-8*(i%4) -: 8];
      assign key1[8*i +: 8] = key_word[4+i/4][31-8*(i%4) -: 8];
    end
  endgenerate

  assign url_marker = {marker_word[0], marker_word[1]};
  assign cookie_marker = {marker_word[2], marker_word[3]};

  // counters
  wire [31:0] counter [0:13];

  config_regs_counter u_frames (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_frame_taken), .event_b (1'b0), .value (counter[0])
  );

  config_regs_counter u_admitted (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_frame_admitted), .event_b (1'b0), .value (counter[1])
  );

  config_regs_counter u_dropped (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_frame_dropped), .event_b (1'b0), .value (counter[2])
  );

  config_regs_counter u_config_frames (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_config_frame), .event_b (1'b0), .value (counter[3])
  );

  config_regs_counter u_synacks (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_synack_sent), .event_b (1'b0), .value (counter[4])
  );

  config_regs_counter u_redirects (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_redirect_sent), .event_b (1'b0), .value (counter[5])
  );

  config_regs_counter u_allowed (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_allowed), .event_b (1'b0), .value (counter[6])
  );

  config_regs_counter u_check_failed (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_table_check_failed), .event_b (ev_responder_check_failed), .value (counter[7])
  );

  config_regs_counter u_token_dropped (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_table_token_dropped), .event_b (ev_responder_token_dropped), .value (counter[8])
  );

  config_regs_counter u_response_dropped (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_response_dropped), .event_b (1'b0), .value (counter[9])
  );

  config_regs_counter u_early_stored (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_early_stored), .event_b (1'b0), .value (counter[10])
  );

  config_regs_counter u_early_dropped (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_early_dropped), .event_b (1'b0), .value (counter[11])
  );

  config_regs_counter u_replayed (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_replayed), .event_b (1'b0), .value (counter[12])
  );

  config_regs_counter u_insert_hold (
    .clk (clk), .core_rst_n (core_rst_n), .scan_en (scan_en),
    .event_a (ev_insert_hold), .event_b (1'b0), .value (counter[13])
  );

  // template row buffer
  wire [31:0] row_word [0:7];
  wire        buffer_write = write && template_data;

  generate
    for (i = 0; i < 8; i = i + 1) begin : row
      wire       word_clk;
      reg [31:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_write && template_addr[2:0] == i),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        value <= cmd_data;

      assign row_word[i] = value;
    end

    // word w holds row bytes 4w to 4w+3, the first in its top byte
    for (i = 0; i < 32; i = i + 1) begin : row_bytes
      assign tpl_wr_data[8*i +: 8] = row_word[i/4][31-8*(i%4) -: 8];
    end
  endgenerate

  wire [31:0] template_bytes = tpl_rd_data[32*read_word +: 32];
  wire [31:0] template_word = {template_bytes[7:0], template_bytes[15:8], template_bytes[23:16], template_bytes[31:24]};

  // template access
  wire template_access = execute && template_data;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      template_addr <= 9'd0;
      tpl_wr_valid <= 1'b0;
      tpl_rd_valid <= 1'b0;
      template_reading <= 1'b0;
    end else begin
      if (hit(ADDR_TEMPLATE_ADDR))
        template_addr <= cmd_data[8:0];
      else if (template_access)
        template_addr <= template_addr + 9'd1;

      if (buffer_write && template_addr[2:0] == 3'd7)
        tpl_wr_valid <= 1'b1;
      else if (tpl_ready)
        tpl_wr_valid <= 1'b0;

      if (read && template_data)
        tpl_rd_valid <= 1'b1;
      else if (tpl_ready)
        tpl_rd_valid <= 1'b0;

      if (read && template_data)
        template_reading <= 1'b1;
      else if (tpl_rd_done)
        template_reading <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (template_access) begin
      tpl_row <= template_addr[8:3];
      read_word <= template_addr[2:0];
    end
  end

  // read value
  reg [31:0] value;

  always @(*) begin
    value = 32'd0;
    case (cmd_addr)
      ADDR_ID:                value = ID;
      ADDR_REVISION:          value = REVISION;
      ADDR_CONTROL:           value = {29'd0, control};
      ADDR_STATUS:            value = {18'd0, age_epoch, 7'd0, ct_init_done && al_init_done};
      ADDR_EPOCH_SHIFT:       value = {27'd0, epoch_shift};
      ADDR_EPOCH:             value = epoch;
      ADDR_KEY_SELECT:        value = {31'd0, key_select};
      ADDR_ALLOW_MAX_AGE:     value = {26'd0, allow_max_age};
      ADDR_RESPONSE_WINDOW:   value = {16'd0, response_window};
      ADDR_PROTECTED_PORT:    value = {15'd0, port_word[0]};
      ADDR_PROTECTED_PORT+1:  value = {15'd0, port_word[1]};
      ADDR_PROTECTED_PORT+2:  value = {15'd0, port_word[2]};
      ADDR_PROTECTED_PORT+3:  value = {15'd0, port_word[3]};
      ADDR_URL_MARKER_LEN:    value = {28'd0, url_marker_len};
      ADDR_URL_MARKER:        value = marker_word[0];
      ADDR_URL_MARKER+1:      value = marker_word[1];
      ADDR_COOKIE_LEN:        value = {28'd0, cookie_marker_len};
      ADDR_COOKIE_MARKER:     value = marker_word[2];
      ADDR_COOKIE_MARKER+1:   value = marker_word[3];
      ADDR_TEMPLATE_ADDR:     value = {23'd0, template_addr};
      ADDR_TEMPLATE:          value = {26'd0, start_word[0]};
      ADDR_TEMPLATE+1:        value = {21'd0, length_word[0]};
      ADDR_TEMPLATE+2:        value = {21'd0, token_word[0]};
      ADDR_TEMPLATE+3:        value = {16'd0, sum_word[0]};
      ADDR_TEMPLATE+4:        value = {26'd0, start_word[1]};
      ADDR_TEMPLATE+5:        value = {21'd0, length_word[1]};
      ADDR_TEMPLATE+6:        value = {21'd0, token_word[1]};
      ADDR_TEMPLATE+7:        value = {16'd0, sum_word[1]};
      ADDR_TEMPLATE+8:        value = {26'd0, start_word[2]};
      ADDR_TEMPLATE+9:        value = {21'd0, length_word[2]};
      ADDR_TEMPLATE+10:       value = {21'd0, token_word[2]};
      ADDR_TEMPLATE+11:       value = {16'd0, sum_word[2]};
      ADDR_COUNTER:           value = counter[0];
      ADDR_COUNTER+1:         value = counter[1];
      ADDR_COUNTER+2:         value = counter[2];
      ADDR_COUNTER+3:         value = counter[3];
      ADDR_COUNTER+4:         value = counter[4];
      ADDR_COUNTER+5:         value = counter[5];
      ADDR_COUNTER+6:         value = counter[6];
      ADDR_COUNTER+7:         value = counter[7];
      ADDR_COUNTER+8:         value = counter[8];
      ADDR_COUNTER+9:         value = counter[9];
      ADDR_COUNTER+10:        value = counter[10];
      ADDR_COUNTER+11:        value = counter[11];
      ADDR_COUNTER+12:        value = counter[12];
      ADDR_COUNTER+13:        value = counter[13];
      default:                value = 32'd0;
    endcase
  end

  // reply
  wire reply_clk;
  wire data_clk;
  wire template_done = template_reading && tpl_rd_done;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always @(posedge reply_clk) begin
    rr_frame_src_mac <= cmd_src_mac;
    rr_frame_dst_mac <= cmd_dst_mac;
    rr_seqno <= cmd_seqno;
    rr_addr <= cmd_addr;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read || template_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (template_done)
      rr_data <= template_word;
    else
      rr_data <= value;
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      rr_valid <= 1'b0;
    else if ((read && !template_data) || template_done)
      rr_valid <= 1'b1;
    else if (rr_ready)
      rr_valid <= 1'b0;
  end

endmodule
