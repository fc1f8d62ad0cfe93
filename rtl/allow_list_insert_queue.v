module allow_list_insert_queue (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         push,
  input  wire [127:0] source,
  output reg          ready,

  input  wire         issue,
  output wire         head_ready,
  output wire [31:0]  head_fingerprint,

  input  wire [31:0]  search_fingerprint,
  output wire         search_hit
);

  wire [31:0]  fingerprint;
  wire [127:0] entries;
  wire [3:0]   hits;
  reg  [3:0]   valid;
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  reg  [1:0]   issued;

  allow_list_hash u_hash (
    .source      (source),
    .fingerprint (fingerprint)
  );

  wire accept = push && ready;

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
      assign hits[k] = valid[k] && value == search_fingerprint;
    end
  endgenerate

  // search
  assign search_hit = |hits;

  // head
  assign head_fingerprint = entries[32*read_pointer +: 32];
  assign head_ready = valid[read_pointer] && issued == 2'b00;

  // An issued entry stays searchable for two more cycles, until every read that
  // was made before its write has passed the merge.
  wire       pop = issued[1];
  wire [3:0] pushed = {3'd0, accept} << write_pointer;
  wire [3:0] popped = {3'd0, pop} << read_pointer;
  wire [3:0] valid_next = (valid | pushed) & ~popped;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      valid <= 4'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      issued <= 2'b00;
      ready <= 1'b0;
    end else begin
      valid <= valid_next;
      write_pointer <= write_pointer + {1'b0, accept};
      read_pointer <= read_pointer + {1'b0, pop};
      issued <= {issued[0], issue};
      ready <= !(&valid_next);
    end
  end

endmodule
