module timebase (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        tb_clk,
  input  wire        tb_rst_n,
  input  wire        test_mode,

  input  wire [4:0]  epoch_shift,
  input  wire        epoch_wr_valid,
  input  wire [31:0] epoch_wr_value,

  output reg  [31:0] epoch,
  output reg         epoch_advance
);

  wire tb_rst_sync_n;
  wire tick_level;
  reg  toggle;
  reg  tick_last;
  reg  tick;
  reg  wrap;
  reg  [30:0] tick_count;
  wire [30:0] shift_mask;

  // tick toggle
  reset_sync u_tb_reset (
    .clk        (tb_clk),
    .rst_n      (tb_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (tb_rst_sync_n)
  );

  always @(posedge tb_clk) begin
    if (!tb_rst_sync_n)
      toggle <= 1'b0;
    else
      toggle <= !toggle;
  end

  // tick into clk
  sync_2ff u_tick_sync (
    .clk (clk),
    .d   (toggle),
    .q   (tick_level)
  );

  // The last level follows the synchronizer through a core reset, so that no
  // tick is seen when the reset ends.
  always @(posedge clk)
    tick_last <= tick_level;

  // shift as a mask of the low count bits
  genvar i;
  generate
    for (i = 0; i < 31; i = i + 1) begin : mask
      localparam [4:0] BIT = i;
      assign shift_mask[i] = epoch_shift > BIT;
    end
  endgenerate

  // tick count
  // The epoch advances when the count wraps in its low EPOCH_SHIFT bits, so a
  // smaller shift never has to run the count through its top.
  wire due = &(tick_count | ~shift_mask);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      tick <= 1'b0;
      wrap <= 1'b0;
      tick_count <= 31'd0;
    end else if (epoch_wr_valid) begin
      tick <= 1'b0;
      wrap <= 1'b0;
      tick_count <= 31'd0;
    end else begin
      tick <= tick_level ^ tick_last;
      wrap <= tick && due;
      if (tick)
        tick_count <= tick_count + 31'd1;
    end
  end

  // epoch
  always @(posedge clk) begin
    if (!core_rst_n) begin
      epoch <= 32'd0;
      epoch_advance <= 1'b0;
    end else if (epoch_wr_valid) begin
      epoch <= epoch_wr_value;
      epoch_advance <= 1'b0;
    end else begin
      epoch_advance <= wrap;
      if (wrap)
        epoch <= epoch + 32'd1;
    end
  end

endmodule
