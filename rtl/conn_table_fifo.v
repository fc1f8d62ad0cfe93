module conn_table_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 16,
  parameter INDEX = 4
) (
  input  wire             clk,
  input  wire             core_rst_n,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,

  output wire             empty,
  output wire             full,
  output wire [WIDTH-1:0] head
);

  localparam [INDEX:0]   SIZE = DEPTH;

  reg  [INDEX-1:0]       write_index;
  reg  [DEPTH-1:0]       read_select;
  reg  [WIDTH-1:0]       head_word;
  reg  [INDEX:0]         count;
  wire [INDEX:0]         write_next = {1'b0, write_index} + 1'b1;
  wire [WIDTH*DEPTH-1:0] words;

  assign empty = (count == {(INDEX+1){1'b0}});
  assign full = (count == SIZE);
  assign head = head_word;

  // pointers
  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_index <= {INDEX{1'b0}};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= {(INDEX+1){1'b0}};
    end else begin
      if (push)
        write_index <= (write_next == SIZE) ? {INDEX{1'b0}} : write_next[INDEX-1:0];
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (push && !pop)
        count <= count + 1'b1;
      if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // read through a one-hot select
  integer i;

  always @* begin
    head_word = {WIDTH{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1)
      head_word = head_word | (words[i*WIDTH +: WIDTH] & {WIDTH{read_select[i]}});
  end

  // storage, one clock gate per word
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : slot
      localparam [INDEX-1:0] NUMBER = k;
      wire            load_clk;
      reg [WIDTH-1:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_index == NUMBER),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always @(posedge load_clk)
        word <= push_data;

      assign words[k*WIDTH +: WIDTH] = word;
    end
  endgenerate

endmodule
