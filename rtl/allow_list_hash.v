module allow_list_hash (
  input  wire [127:0] source,
  output wire [31:0]  fingerprint
);

  assign fingerprint = source[127:96] ^ source[95:64] ^ source[63:32] ^ source[31:0];

endmodule
