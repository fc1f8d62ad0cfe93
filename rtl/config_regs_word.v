module config_regs_word #(
  parameter WIDTH = 32,
  parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             core_rst_n,
  input  wire             scan_en,
  input  wire             write,
  input  wire [WIDTH-1:0] data,
  output reg  [WIDTH-1:0] value
);

  wire word_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    if (!core_rst_n)
      value <= RESET;
    else
      value <= data;
  end

endmodule
