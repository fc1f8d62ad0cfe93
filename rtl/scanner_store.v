module scanner_store (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         write_beat,
  input  wire [255:0] beat_data,
  input  wire [2:0]   beat_index,
  input  wire [4:0]   beat_start,
  input  wire         beat_last,
  input  wire [2:0]   beat_rows,
  input  wire [4:0]   beat_slot,

  input  wire         read_request,
  input  wire [4:0]   read_slot,
  input  wire [1:0]   read_row,
  output wire         read_granted,
  output wire [255:0] row_data
);

  reg [255:0] previous;
  reg         flush_pending;
  reg [1:0]   flush_row;
  reg [4:0]   flush_slot;
  reg         read_store;

  // beats arrive turned to the payload start, so a row is the tail of one
  // beat followed by the head of the next
  wire [31:0] head_bytes;

  genvar m;
  generate
    for (m = 0; m < 32; m = m + 1) begin : merge
      assign head_bytes[m] = {1'b0, beat_start} + m >= 6'd32;
    end
  endgenerate

  wire [255:0] head_mask;

  generate
    for (m = 0; m < 32; m = m + 1) begin : merge_byte
      assign head_mask[m*8 +: 8] = {8{head_bytes[m]}};
    end
  endgenerate

  wire [255:0] merged = (beat_data & head_mask) | (previous & ~head_mask);
  wire [255:0] aligned = !write_beat ? previous : (beat_start == 5'd0) ? beat_data : merged;

  wire beat_write = write_beat & ((beat_start == 5'd0) | (beat_index != 3'd0));
  wire [1:0] beat_row = (beat_start == 5'd0) ? beat_index[1:0] : beat_index[1:0] - 2'd1;
  wire write = beat_write | (flush_pending & !write_beat);
  wire [4:0] write_slot = write_beat ? beat_slot : flush_slot;
  wire [1:0] write_row = write_beat ? beat_row : flush_row;
  wire [5:0] write_addr = {write_slot[4:1], write_row};

  wire previous_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (write_beat),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always @(posedge previous_clk)
    previous <= beat_data;

  // last row flush
  always @(posedge clk) begin
    if (!core_rst_n) begin
      flush_pending <= 1'b0;
    end else if (write_beat) begin
      flush_pending <= beat_last & (beat_start != 5'd0) & (beat_rows > beat_index);
      flush_row <= beat_index[1:0];
      flush_slot <= beat_slot;
    end else begin
      flush_pending <= 1'b0;
    end
  end

  // replay read after writes
  wire write_even = write & !write_slot[0];
  wire write_odd = write & write_slot[0];
  wire read_odd = read_slot[0];
  assign read_granted = read_request & !(read_odd ? write_odd : write_even);
  wire read_even_now = read_granted & !read_odd;
  wire read_odd_now = read_granted & read_odd;
  wire [5:0] read_addr = {read_slot[4:1], read_row};

  always @(posedge clk)
    if (read_granted)
      read_store <= read_odd;

  wire [255:0] even_data;
  wire [255:0] odd_data;

  sram_64x256 u_store0 (
    .clk   (clk),
    .ce    (write_even | read_even_now),
    .we    (write_even),
    .addr  (write_even ? write_addr : read_addr),
    .wdata (aligned),
    .rdata (even_data)
  );

  sram_64x256 u_store1 (
    .clk   (clk),
    .ce    (write_odd | read_odd_now),
    .we    (write_odd),
    .addr  (write_odd ? write_addr : read_addr),
    .wdata (aligned),
    .rdata (odd_data)
  );

  assign row_data = read_store ? odd_data : even_data;

endmodule
