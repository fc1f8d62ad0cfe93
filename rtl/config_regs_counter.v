module config_regs_counter (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        event_a,
  input  wire        event_b,
  output reg  [31:0] value
);

  wire count_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (event_a || event_b || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (!core_rst_n)
      value <= 32'd0;
    else
      value <= value + {31'd0, event_a} + {31'd0, event_b};
  end

endmodule
