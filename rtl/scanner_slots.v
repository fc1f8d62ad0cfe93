module scanner_slots (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         epoch_advance,
  input  wire         repl_valid,
  input  wire [9:0]   repl_handle,

  input  wire         replay_active,
  input  wire [4:0]   replay_slot,

  input  wire         reserve,
  output reg  [4:0]   free_slot,
  output reg          free_found,
  input  wire         release_valid,
  input  wire [4:0]   release_slot,

  input  wire         commit_valid,
  input  wire [4:0]   commit_slot,
  input  wire [9:0]   commit_handle,
  input  wire [31:0]  commit_seq,
  input  wire [7:0]   commit_len,

  input  wire         taken_valid,
  input  wire [4:0]   taken_slot,

  input  wire [9:0]   bank_handle,
  input  wire [31:0]  bank_seq,
  output wire [31:0]  bank_handle_match,
  output wire [31:0]  bank_seq_match,

  output reg  [31:0]  valid,
  input  wire [4:0]   len_slot,
  output wire [7:0]   len_out
);

  reg [31:0] reserved;
  reg [31:0] aged;
  wire [255:0] slot_len;

  wire [31:0] replay_onehot = replay_active ? (32'd1 << replay_slot) : 32'd0;
  wire [31:0] commit_onehot = commit_valid ? (32'd1 << commit_slot) : 32'd0;
  wire [31:0] reserve_onehot = reserve ? (32'd1 << free_slot) : 32'd0;
  wire [31:0] release_onehot = release_valid ? (32'd1 << release_slot) : 32'd0;
  wire [31:0] taken_onehot = taken_valid ? (32'd1 << taken_slot) : 32'd0;
  wire [31:0] replaced;
  wire [31:0] expired = (epoch_advance ? aged : 32'd0) & ~replay_onehot;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : slot
      reg [9:0]  handle;
      reg [31:0] seq;
      reg [7:0]  len;
      wire load_clk;

      assign replaced[i] = repl_valid & (handle == repl_handle);
      assign bank_handle_match[i] = handle == bank_handle;
      assign bank_seq_match[i] = bank_handle_match[i] & (seq == bank_seq);
      assign slot_len[i*8 +: 8] = len;

      clock_gate u_load_gate (
        .clk         (clk),
        .enable      (commit_onehot[i]),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always @(posedge load_clk) begin
        handle <= commit_handle;
        seq <= commit_seq;
        len <= commit_len;
      end
    end
  endgenerate

  wire [31:0] freed = replaced | expired | taken_onehot;
  wire [31:0] valid_next = (valid & ~freed) | commit_onehot;
  wire [31:0] reserved_next = (reserved | reserve_onehot) & ~(release_onehot | commit_onehot);
  wire [31:0] aged_next = epoch_advance ? ((aged | valid) & ~commit_onehot) : (aged & ~commit_onehot);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      valid <= 32'd0;
      reserved <= 32'd0;
      aged <= 32'd0;
    end else begin
      valid <= valid_next;
      reserved <= reserved_next;
      aged <= aged_next & valid_next;
    end
  end

  function [4:0] first_set;
    input [31:0] bits;
    reg   [31:0] below;
    reg   [31:0] lowest;
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1)
        below[k] = |(bits & ((32'd1 << k) - 32'd1));
      lowest = bits & ~below;
      for (k = 0; k < 5; k = k + 1)
        first_set[k] = |(lowest & index_mask(k));
    end
  endfunction

  function [31:0] index_mask;
    input integer bit_index;
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1)
        index_mask[k] = ((k >> bit_index) & 1) != 0;
    end
  endfunction

  // next free slot, off the replaying store
  wire [31:0] open = ~valid & ~reserved;
  wire [31:0] other_store = replay_slot[0] ? 32'h55555555 : 32'hAAAAAAAA;
  wire [31:0] preferred = replay_active ? (open & other_store) : open;
  wire [31:0] candidates = (|preferred) ? preferred : open;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      free_found <= 1'b0;
      free_slot <= 5'd0;
    end else begin
      free_found <= |open;
      free_slot <= first_set(candidates);
    end
  end

  assign len_out = slot_len[len_slot*8 +: 8];

endmodule
