module front_end (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire [67:0]  protected_port,

  input  wire         ingress_valid,
  input  wire [255:0] ingress_data,
  input  wire [31:0]  ingress_keep,
  input  wire [7:0]   ingress_user,
  input  wire         ingress_last,
  input  wire [3:0]   ingress_tags,
  input  wire         ingress_config,
  output wire         ingress_pop,
  output reg          ingress_hold,
  output reg          config_release,

  input  wire         advance,
  input  wire         pipe_empty,
  output reg          front_valid,
  output reg  [255:0] front_data,
  output reg  [31:0]  front_keep,
  output reg  [7:0]   front_user,
  output reg          front_last,
  output reg          front_first,

  output reg          fd_valid,
  output reg  [2:0]   fd_kind,
  output reg  [7:0]   fd_flags,
  output wire [10:0]  fd_offset,
  output reg  [7:0]   fd_user,
  output wire [530:0] fd_ctx,

  output reg          cmd_valid,
  output reg          cmd_read,
  output reg  [15:0]  cmd_addr,
  output reg  [31:0]  cmd_data,
  output reg  [47:0]  cmd_src_mac,
  output reg  [47:0]  cmd_dst_mac,
  output reg  [15:0]  cmd_seqno,
  input  wire         cmd_ready,

  input  wire         ct_init_done,
  input  wire         al_init_done,
  input  wire         ins_ready,

  output reg          ev_frame_taken,
  output reg          ev_config_frame,
  output reg          ev_insert_hold
);

  `include "che_fields.vh"

  // bytes past the end of the frame read as 0
  wire [255:0] present;
  wire [7:0]   b [0:31];

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : bytes
      assign present[8*n +: 8] = ingress_data[8*n +: 8] & {8{ingress_keep[n]}};
      assign b[n] = present[8*n +: 8];
    end
  endgenerate

  // frame state
  reg        discarding;
  reg [1:0]  index;
  reg        config_active;
  reg [1:0]  slot;
  reg        ended;
  reg        config_closing;

  wire at_start = index == 2'd0 && !config_active;
  wire first = index == 2'd0;

  // Two descriptors never go out in consecutive cycles. Only a one-beat frame
  // right behind a descriptor can break that, and it waits a cycle.
  wire pace = fd_valid && ingress_last;

  wire pop_discard = ingress_valid && discarding;
  wire pop_data = ingress_valid && !discarding && !config_active && advance
                  && !(at_start && (ingress_config || pace));

  // The commands of a configuration frame wait until every earlier frame has
  // left the beat pipe, so that no earlier verdict sees the new settings.
  wire start_config = ingress_valid && !discarding && at_start && ingress_config
                      && pipe_empty && !front_valid;

  // command slots
  wire [7:0]  opcode = ingress_data[64*slot +: 8];
  wire [15:0] command_addr = ingress_data[64*slot+16 +: 16];
  wire [31:0] command_data = ingress_data[64*slot+32 +: 32];
  wire        complete = ingress_keep[8*slot + 7];
  wire        is_command = !ended && complete && (opcode == 8'h01 || opcode == 8'h02);
  wire        is_end = complete && opcode == 8'h00;
  wire        cmd_free = !cmd_valid || cmd_ready;
  wire        step = config_active && ingress_valid && (!is_command || cmd_free);
  wire        load_cmd = config_active && ingress_valid && is_command && cmd_free;
  wire        pop_config = config_active && ingress_valid && (ended || (slot == 2'd3 && step));

  assign ingress_pop = pop_discard || pop_data || pop_config;

  // descriptor beat
  wire describe = pop_data && (index == 2'd2 || (!index[1] && ingress_last));

  always @(posedge clk) begin
    if (!core_rst_n) begin
      discarding <= 1'b1;
      index <= 2'd0;
      config_active <= 1'b0;
      slot <= 2'd0;
      ended <= 1'b0;
    end else begin
      if (pop_discard && ingress_last)
        discarding <= 1'b0;

      if (pop_data && ingress_last)
        index <= 2'd0;
      else if (pop_data && index != 2'd3)
        index <= index + 2'd1;

      if (start_config) begin
        config_active <= 1'b1;
        slot <= 2'd2;
        ended <= 1'b0;
      end else begin
        if (pop_config && ingress_last)
          config_active <= 1'b0;
        if (pop_config)
          slot <= 2'd0;
        else if (step)
          slot <= slot + 2'd1;
        if (step && is_end)
          ended <= 1'b1;
      end
    end
  end

  // holds and events
  wire init_done = ct_init_done && al_init_done;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ingress_hold <= 1'b1;
      ev_insert_hold <= 1'b0;
      ev_frame_taken <= 1'b0;
      ev_config_frame <= 1'b0;
      fd_valid <= 1'b0;
    end else begin
      ingress_hold <= !init_done || !ins_ready;
      ev_insert_hold <= init_done && !ins_ready;
      ev_frame_taken <= (pop_data && first) || start_config || (pop_discard && ingress_last);
      ev_config_frame <= start_config;
      fd_valid <= describe;
    end
  end

  // commands
  wire config_clk;
  wire command_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    cmd_dst_mac <= {b[0], b[1], b[2], b[3], b[4], b[5]};
    cmd_src_mac <= {b[6], b[7], b[8], b[9], b[10], b[11]};
    cmd_seqno <= {b[14], b[15]};
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (load_cmd),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    cmd_read <= opcode[1];
    cmd_addr <= {command_addr[7:0], command_addr[15:8]};
    cmd_data <= {command_data[7:0], command_data[15:8], command_data[23:16], command_data[31:24]};
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= load_cmd || (cmd_valid && !cmd_ready);
  end

  // ingress resumes once the last command of the frame has been taken
  always @(posedge clk) begin
    if (!core_rst_n) begin
      config_closing <= 1'b0;
      config_release <= 1'b0;
    end else begin
      config_closing <= (config_closing && cmd_valid) || (pop_config && ingress_last);
      config_release <= config_closing && !cmd_valid;
    end
  end

  // beat to the pipe
  wire front_clk;
  reg  [7:0] frame_user;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (pop_data),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always @(posedge front_clk) begin
    front_data <= ingress_data;
    front_keep <= ingress_keep;
    front_user <= first ? ingress_user : frame_user;
    front_last <= ingress_last;
    front_first <= first;
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      front_valid <= 1'b0;
    else if (advance)
      front_valid <= pop_data;
  end

  // link layer, from beat 0
  wire [15:0] word12 = {b[12], b[13]};
  wire [15:0] word16 = {b[16], b[17]};
  wire [15:0] word20 = {b[20], b[21]};
  // The ingress marks come from the raw bytes. A frame that ends inside the
  // TPID at byte 16 or 20 reads its null bytes as 0, so there only 0x81
  // followed by the end of the frame reads as a TPID (0x8100).
  wire        cut16 = ingress_keep[16] && ingress_data[135:128] == 8'h81;
  wire        cut20 = ingress_keep[20] && ingress_data[167:160] == 8'h81;
  wire        untagged = ingress_tags[0];
  wire        tag0 = ingress_keep[17] ? ingress_tags[1] : (!untagged && !cut16);
  wire        tag1 = ingress_keep[17] ? ingress_tags[2] : (!untagged && cut16);
  wire        tag2 = ingress_keep[21] ? ingress_tags[3] : (tag1 && cut20);
  wire [15:0] ethertype = ({16{tag1}} & word20) | ({16{tag0}} & word16) | ({16{untagged}} & word12);
  wire [1:0]  vlans = {tag1, tag0};

  // network header, from beat 0
  wire [7:0] l3 [0:9];

  generate
    for (n = 0; n < 10; n = n + 1) begin : network
      assign l3[n] = ({8{tag1}} & b[22+n]) | ({8{tag0}} & b[18+n]) | ({8{untagged}} & b[14+n]);
    end
  endgenerate

  wire        ipv4 = !tag2 && ethertype == 16'h0800;
  wire        ipv6 = !tag2 && ethertype == 16'h86DD;
  wire [3:0]  ihl = l3[0][3:0];
  wire [15:0] total_length = {l3[2], l3[3]};
  wire [15:0] payload_length = {l3[4], l3[5]};
  wire [7:0]  protocol = ipv4 ? l3[9] : l3[6];
  wire        fragment = |{l3[6][5:0], l3[7]};
  wire        short_header = ihl < 4'd5;
  wire        extension = l3[6] == 8'd0 || l3[6] == 8'd43 || l3[6] == 8'd44 || l3[6] == 8'd50
                          || l3[6] == 8'd51 || l3[6] == 8'd60 || l3[6] == 8'd135 || l3[6] == 8'd139
                          || l3[6] == 8'd140 || l3[6] == 8'd253 || l3[6] == 8'd254;
  wire        tcp_v4 = ipv4 && protocol == 8'd6;
  wire        tcp_v6 = ipv6 && protocol == 8'd6;
  wire        unresolved = tag2 || (tcp_v4 && (fragment || short_header)) || (ipv6 && extension);
  wire        tcp = (tcp_v4 && !fragment && !short_header) || tcp_v6;

  wire [2:0] early_kind = unresolved ? 3'd4 : ((ipv4 || ipv6) ? 3'd1 : 3'd0);

  // the TCP header starts at byte 34 + 4 * position (0 to 12)
  wire [3:0] position = {2'b00, vlans} + (ipv4 ? ihl - 4'd5 : 4'd5);

  // IP payload
  wire [5:0]  header_bytes = {ihl, 2'b00};
  wire [15:0] ip_length = ipv4 ? total_length - {10'd0, header_bytes} : payload_length;
  wire        ip_short = ipv4 && total_length < {10'd0, header_bytes};
  wire [6:0]  tcp_end = 7'd47 + {1'b0, position, 2'b00};

  // beat 0 registers
  reg [47:0]  dst_mac;
  reg [47:0]  src_mac;
  reg [1:0]   frame_vlans;
  reg [63:0]  frame_tags;
  reg         frame_ipv4;
  reg         frame_ipv6;
  reg         frame_tcp;
  reg [2:0]   frame_kind;
  reg [3:0]   frame_position;
  reg [15:0]  frame_ip_length;
  reg         frame_ip_short;
  reg [1:0]   tcp_end_beat;
  reg [4:0]   tcp_end_byte;
  reg [79:0]  saved_bytes;

  wire zero_clk;

  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (pop_data && first),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always @(posedge zero_clk) begin
    dst_mac <= {b[0], b[1], b[2], b[3], b[4], b[5]};
    src_mac <= {b[6], b[7], b[8], b[9], b[10], b[11]};
    frame_vlans <= vlans;
    frame_tags <= {b[12], b[13], b[14], b[15], b[16], b[17], b[18], b[19]};
    frame_user <= ingress_user;
    frame_ipv4 <= ipv4;
    frame_ipv6 <= ipv6;
    frame_tcp <= tcp;
    frame_kind <= early_kind;
    frame_position <= position;
    frame_ip_length <= ip_length;
    frame_ip_short <= ip_short;
    tcp_end_beat <= tcp_end[6:5];
    tcp_end_byte <= tcp_end[4:0];
    saved_bytes <= present[255:176];
  end

  // addresses, from beats 0 and 1
  wire [7:0] joined [22:63];
  wire [7:0] address [0:31];

  generate
    for (n = 22; n < 32; n = n + 1) begin : joined_low
      assign joined[n] = saved_bytes[8*(n-22) +: 8];
    end
    for (n = 32; n < 64; n = n + 1) begin : joined_high
      assign joined[n] = b[n-32];
    end
    for (n = 0; n < 32; n = n + 1) begin : address_bytes
      assign address[n] = frame_vlans[1] ? joined[30+n] : (frame_vlans[0] ? joined[26+n] : joined[22+n]);
    end
  endgenerate

  wire [127:0] v6_source = {address[0], address[1], address[2], address[3], address[4], address[5],
                            address[6], address[7], address[8], address[9], address[10], address[11],
                            address[12], address[13], address[14], address[15]};
  wire [127:0] v6_destination = {address[16], address[17], address[18], address[19], address[20],
                                 address[21], address[22], address[23], address[24], address[25],
                                 address[26], address[27], address[28], address[29], address[30],
                                 address[31]};
  wire [127:0] v4_source = {80'd0, 16'hFFFF, address[4], address[5], address[6], address[7]};
  wire [127:0] v4_destination = {80'd0, 16'hFFFF, address[8], address[9], address[10], address[11]};

  reg [127:0] src_ip;
  reg [127:0] dst_ip;
  reg [239:0] beat1_bytes;
  reg [20:0]  header_select;

  // Addresses are cleared at beat 0, so a frame that ends there never carries
  // the source of the frame before it.
  wire address_clk;
  wire beat1 = index == 2'd1;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pop_data && !index[1]),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // The TCP header is read from the window {beat, stored beat 1} at 4-byte
  // steps. It is found in the live beat 1 of a two-beat frame, so beat 0 sets
  // the select 8 steps further on and beat 1 sets it back.
  wire [20:0] base_select = ipv4 ? 21'd8 << ihl : 21'd1 << 13;

  always @(posedge address_clk) begin
    if (beat1)
      header_select <= 21'd1 << frame_position;
    else
      header_select <= base_select << vlans;
  end

  always @(posedge address_clk) begin
    if (beat1 && frame_ipv6) begin
      src_ip <= v6_source;
      dst_ip <= v6_destination;
    end else if (beat1 && frame_ipv4) begin
      src_ip <= v4_source;
      dst_ip <= v4_destination;
    end else begin
      src_ip <= 128'd0;
      dst_ip <= 128'd0;
    end
  end

  wire beat1_clk;

  clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (pop_data && beat1),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  always @(posedge beat1_clk)
    beat1_bytes <= present[255:16];

  // TCP header, from beats 1 and 2
  wire [7:0] window [2:63];
  wire [7:0] header [0:13];

  generate
    for (n = 2; n < 32; n = n + 1) begin : window_low
      assign window[n] = beat1_bytes[8*(n-2) +: 8];
    end
    for (n = 32; n < 64; n = n + 1) begin : window_high
      assign window[n] = b[n-32];
    end
    for (n = 0; n < 14; n = n + 1) begin : header_bytes_select
      reg [7:0] value;
      integer k;
      always @(*) begin
        value = 8'd0;
        for (k = 0; k < 21; k = k + 1)
          if (2 + 4*k + n < 64)
            value = value | ({8{header_select[k]}} & window[2+4*k+n]);
      end
      assign header[n] = value;
    end
  endgenerate

  wire [15:0] sport = {header[0], header[1]};
  wire [15:0] dport = {header[2], header[3]};
  wire [31:0] seq = {header[4], header[5], header[6], header[7]};
  wire [31:0] ack = {header[8], header[9], header[10], header[11]};
  wire [3:0]  data_offset = header[12][7:4];

  // protected ports
  wire [3:0] port_hit;

  generate
    for (n = 0; n < 4; n = n + 1) begin : ports
      assign port_hit[n] = protected_port[17*n+16] && protected_port[17*n +: 16] == dport;
    end
  endgenerate

  // A frame that ends before byte 13 of its TCP header is unresolved.
  wire tcp_present = !ingress_last || tcp_end_beat < index
                     || (tcp_end_beat == index && ingress_keep[tcp_end_byte]);

  // a one-beat frame is described from its own beat 0
  wire [2:0] kind = first ? (tcp ? 3'd4 : early_kind)
                    : (!frame_tcp ? frame_kind : (!tcp_present ? 3'd4 : (|port_hit ? 3'd3 : 3'd2)));

  // The IP payload less the TCP header. Its bits above 5 only ever lose one,
  // so that case is made beside the header mux.
  wire [9:0]  length_high_less = frame_ip_length[15:6] - 10'd1;
  wire        length_high_zero = frame_ip_length[15:6] == 10'd0;
  wire [4:0]  length_low = {1'b0, frame_ip_length[5:2]} - {1'b0, data_offset};
  wire        borrow = length_low[4];
  wire        length_negative = frame_ip_short || (borrow && length_high_zero);
  wire [15:0] tcp_length = length_negative ? 16'd0
                           : {borrow ? length_high_less : frame_ip_length[15:6], length_low[3:0], frame_ip_length[1:0]};

  wire [7:0] payload_offset = 8'd34 + {2'b00, frame_position, 2'b00} + {2'b00, data_offset, 2'b00};

  // descriptor registers
  reg [15:0]  fd_sport;
  reg [15:0]  fd_dport;
  reg [31:0]  fd_seq;
  reg [31:0]  fd_ack;
  reg [15:0]  fd_length;
  reg [7:0]   fd_payload;

  wire describe_clk;

  clock_gate u_describe_gate (
    .clk         (clk),
    .enable      (describe),
    .test_enable (scan_en),
    .gated_clk   (describe_clk)
  );

  always @(posedge describe_clk) begin
    fd_kind <= kind;
    fd_flags <= header[13];
    fd_user <= first ? ingress_user : frame_user;
    fd_sport <= sport;
    fd_dport <= dport;
    fd_seq <= seq;
    fd_ack <= ack;
    fd_length <= tcp_length;
    fd_payload <= payload_offset;
  end

  assign fd_offset = {3'd0, fd_payload};

  assign fd_ctx[CTX_SRC_MAC +: 48] = src_mac;
  assign fd_ctx[CTX_DST_MAC +: 48] = dst_mac;
  assign fd_ctx[CTX_VLANS +: 2] = frame_vlans;
  assign fd_ctx[CTX_TAGS +: 64] = frame_tags;
  assign fd_ctx[CTX_IPV6] = frame_ipv6;
  assign fd_ctx[CTX_SRC_IP +: 128] = src_ip;
  assign fd_ctx[CTX_DST_IP +: 128] = dst_ip;
  assign fd_ctx[CTX_SPORT +: 16] = fd_sport;
  assign fd_ctx[CTX_DPORT +: 16] = fd_dport;
  assign fd_ctx[CTX_SEQ +: 32] = fd_seq;
  assign fd_ctx[CTX_ACK +: 32] = fd_ack;
  assign fd_ctx[CTX_LEN +: 16] = fd_length;

endmodule
