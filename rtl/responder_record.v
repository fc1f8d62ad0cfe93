module responder_record (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         create,
  input  wire [517:0] create_header,
  input  wire [63:0]  create_token,

  input  wire         base_write,
  input  wire [49:0]  base_sums,

  input  wire         finish,
  input  wire [63:0]  finish_token,
  input  wire [49:0]  finish_sums,

  output reg  [517:0] header,
  output reg  [63:0]  token,
  output reg  [49:0]  sums
);

  wire header_clk;
  wire token_clk;
  wire sums_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (create),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (create | finish),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (base_write | finish),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always @(posedge header_clk) begin
    header <= create_header;
  end

  always @(posedge token_clk) begin
    token <= finish ? finish_token : create_token;
  end

  always @(posedge sums_clk) begin
    sums <= finish ? finish_sums : base_sums;
  end

endmodule
