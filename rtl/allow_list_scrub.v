module allow_list_scrub (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        epoch_advance,

  input  wire        scrub_issue,
  input  wire        result_valid,
  input  wire        result_fresh,
  input  wire [10:0] result_row,
  input  wire [1:0]  clear_request,
  input  wire [1:0]  clear_issue,

  input  wire [1:0]  write_enable,
  input  wire [10:0] write_address0,
  input  wire [10:0] write_address1,
  input  wire        clear_writing,

  output reg         init_done,
  output reg  [10:0] scrub_row,
  output reg  [1:0]  clear_valid,
  output reg  [10:0] clear_row0,
  output reg  [10:0] clear_row1,
  output wire        rewind,
  output wire        advance,
  output reg  [5:0]  age_epoch
);

  reg [11:0] pass_count;
  reg        advance_pending;

  // pending clears
  wire [1:0] cancel;

  assign cancel[0] = clear_valid[0] && write_enable[0] && write_address0 == clear_row0;
  assign cancel[1] = clear_valid[1] && write_enable[1] && write_address1 == clear_row1;

  wire [1:0] busy = clear_valid & ~clear_issue & ~cancel;

  // A row whose clear finds its way's register still taken is read again, and
  // the scrub reads issued after it are dropped.
  assign rewind = result_valid && |(clear_request & busy);

  wire accept = result_valid && !rewind;

  always @(posedge clk) begin
    if (!core_rst_n)
      clear_valid <= 2'b00;
    else
      clear_valid <= busy | ({2{accept}} & clear_request);
  end

  always @(posedge clk) begin
    if (!busy[0])
      clear_row0 <= result_row;
    if (!busy[1])
      clear_row1 <= result_row;
  end

  // sweep, then scrub
  always @(posedge clk) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
      scrub_row <= 11'd0;
    end else if (!init_done) begin
      scrub_row <= scrub_row + 11'd1;
      init_done <= &scrub_row;
    end else if (rewind) begin
      scrub_row <= result_row;
    end else if (scrub_issue) begin
      scrub_row <= scrub_row + 11'd1;
    end
  end

  // aging epoch
  // The epoch moves only after every row has been checked against the current
  // one and its clears have reached the SRAM, so a stamp cannot wrap into range.
  assign advance = init_done && advance_pending && pass_count[11] && clear_valid == 2'b00 && !clear_writing;

  wire count_row = !init_done || (accept && result_fresh);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pass_count <= 12'd0;
      advance_pending <= 1'b0;
      age_epoch <= 6'd0;
    end else begin
      if (advance)
        pass_count <= 12'd0;
      else if (count_row && !pass_count[11])
        pass_count <= pass_count + 12'd1;

      advance_pending <= epoch_advance || (advance_pending && !advance);

      if (advance)
        age_epoch <= age_epoch + 6'd1;
    end
  end

endmodule
