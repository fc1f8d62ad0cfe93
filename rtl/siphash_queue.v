module siphash_queue #(
  parameter WIDTH = 199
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

  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] count;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push & ~pop)
        count <= count + 3'd1;
      else if (pop & ~push)
        count <= count - 3'd1;
    end
  end

  assign empty = (count == 3'd0);
  assign full = count[2];

  // entries, each behind its own clock gate
  wire [4*WIDTH-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : entry
      localparam [1:0] SLOT = index;
      wire entry_clk;
      reg [WIDTH-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entries[index*WIDTH +: WIDTH] = data;
    end
  endgenerate

  assign head = entries[read_pointer*WIDTH +: WIDTH];

endmodule
