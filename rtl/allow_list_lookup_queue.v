module allow_list_lookup_queue (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         push,
  input  wire [127:0] source,

  input  wire         pop,
  output wire         head_valid,
  output wire [31:0]  head_fingerprint
);

  wire [31:0]  fingerprint;
  wire [127:0] entries;
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  reg  [2:0]   count;

  allow_list_hash u_hash (
    .source      (source),
    .fingerprint (fingerprint)
  );

  // a push into a full queue is taken only when the head leaves in the same cycle
  wire accept = push && (count != 3'd4 || pop);

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : entry
      localparam [1:0] INDEX = k;
      wire        entry_clk;
      reg  [31:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept && write_pointer == INDEX),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        value <= fingerprint;

      assign entries[32*k +: 32] = value;
    end
  endgenerate

  assign head_valid = count != 3'd0;
  assign head_fingerprint = entries[32*read_pointer +: 32];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, accept};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'd0, accept} - {2'd0, pop};
    end
  end

endmodule
