module conn_table_synack (
  input  wire          clk,
  input  wire          core_rst_n,
  input  wire          scan_en,

  input  wire          take,
  input  wire [530:0]  take_context,

  output wire          syn_valid,
  output reg  [530:0]  syn_ctx
);

  // Send the request six cycles after the scanner takes the SYN, to keep
  // inject in segment order. The scanner asks for a 302 four to six cycles
  // after the deciding beat, so the SYN-ACK lands between the 302s of the
  // segments on either side. A SYN has two beats at least, so three
  // requests at most are on their way.
  localparam DELAY = 6;

  integer i;
  genvar  k;

  reg  [DELAY-1:0] due;
  reg  [2:0]       write_select;
  reg  [2:0]       read_select;
  wire [1592:0]    words;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      due <= {DELAY{1'b0}};
      write_select <= 3'b001;
      read_select <= 3'b001;
    end else begin
      due <= {due[DELAY-2:0], take};
      if (take)
        write_select <= {write_select[1:0], write_select[2]};
      if (syn_valid)
        read_select <= {read_select[1:0], read_select[2]};
    end
  end

  assign syn_valid = due[DELAY-1];

  generate
    for (k = 0; k < 3; k = k + 1) begin : slot
      wire         load_clk;
      reg  [530:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take && write_select[k]),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always @(posedge load_clk)
        word <= take_context;

      assign words[k*531 +: 531] = word;
    end
  endgenerate

  always @* begin
    syn_ctx = 531'd0;
    for (i = 0; i < 3; i = i + 1)
      syn_ctx = syn_ctx | (words[i*531 +: 531] & {531{read_select[i]}});
  end

endmodule
