module responder_header (
  input  wire [517:0] record,
  input  wire [63:0]  token,
  input  wire [1:0]   kind,
  input  wire [15:0]  ip_checksum,
  input  wire [10:0]  ip_length,
  input  wire [15:0]  tcp_checksum,
  input  wire [15:0]  window,
  input  wire [1:0]   beat,
  output wire [255:0] data
);

  `include "che_fields.vh"

  localparam RECORD_SEQ = 451;
  localparam RECORD_ACK = 483;

  // the first byte on the wire sits in bits 7:0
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

  function [127:0] order_128;
    input [127:0] value;
    order_128 = {order_32(value[31:0]), order_32(value[63:32]), order_32(value[95:64]), order_32(value[127:96])};
  endfunction

  wire [47:0] source_mac = record[CTX_SRC_MAC +: 48];
  wire [47:0] destination_mac = record[CTX_DST_MAC +: 48];
  wire [1:0] vlans = record[CTX_VLANS +: 2];
  wire [31:0] tag_0 = record[CTX_TAGS + 32 +: 32];
  wire [31:0] tag_1 = record[CTX_TAGS +: 32];
  wire ipv6 = record[CTX_IPV6];
  wire [127:0] source_ip = record[CTX_SRC_IP +: 128];
  wire [127:0] destination_ip = record[CTX_DST_IP +: 128];
  wire [15:0] source_port = record[CTX_SPORT +: 16];
  wire [15:0] destination_port = record[CTX_DPORT +: 16];
  wire syn_ack = (kind == 2'd1);
  wire redirect = kind[1];

  wire [31:0] sequence_number = syn_ack ? {token[63:62], token[29:0]} : record[RECORD_SEQ +: 32];
  wire [31:0] ack_number = record[RECORD_ACK +: 32];

  // ack 0x10, syn-ack 0x12, 302 0x19
  wire [7:0] flags = {3'b000, 1'b1, redirect, 1'b0, syn_ack, redirect};

  // tcp, addresses and ports swapped
  wire [159:0] tcp = {16'h0000, order_16(tcp_checksum), order_16(window), flags, 8'h50, order_32(ack_number), order_32(sequence_number), order_16(source_port), order_16(destination_port)};

  wire [159:0] ipv4 = {order_32(source_ip[31:0]), order_32(destination_ip[31:0]), order_16(ip_checksum), 8'h06, 8'h40, 8'h00, 8'h40, 16'h0000, order_16({5'd0, ip_length}), 8'h00, 8'h45};

  wire [319:0] ipv6_header = {order_128(source_ip), order_128(destination_ip), 8'h40, 8'h06, order_16({5'd0, ip_length}), 24'h000000, 8'h60};

  // ethertype onwards
  wire [495:0] network = ipv6 ? {tcp, ipv6_header, 8'hdd, 8'h86} : {160'd0, tcp, ipv4, 8'h00, 8'h08};

  wire [31:0] first_tag = order_32(tag_0);
  wire [31:0] second_tag = order_32(tag_1);

  reg [559:0] after_macs;

  always @(*) begin
    case (vlans)
      2'd0: after_macs = {64'd0, network};
      2'd1: after_macs = {32'd0, network, first_tag};
      default: after_macs = {network, second_tag, first_tag};
    endcase
  end

  wire [655:0] frame = {after_macs, order_48(destination_mac), order_48(source_mac)};

  assign data = beat[1] ? {112'd0, frame[655:512]} : (beat[0] ? frame[511:256] : frame[255:0]);

endmodule
