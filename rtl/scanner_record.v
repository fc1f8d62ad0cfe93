module scanner_record (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         allocate,
  input  wire [9:0]   job_handle,
  input  wire [23:0]  job_tag,
  input  wire [530:0] job_ctx,
  input  wire         settle,
  input  wire [31:0]  settle_end_next,
  input  wire         cut,
  input  wire [31:0]  cut_end_next,
  input  wire         empty,
  input  wire         reserve,
  input  wire [4:0]   reserve_slot,

  output reg          busy,
  output reg  [9:0]   handle,
  output reg  [23:0]  tag,
  output reg  [530:0] ctx,
  output reg  [31:0]  end_next,
  output reg          slot_valid,
  output reg  [4:0]   slot,

  input  wire         read_granted,
  output reg          need_read,
  input  wire         answer_ok,
  input  wire         answer_pending,
  input  wire         answer_entry_ok,
  input  wire [21:0]  answer_state,
  input  wire [59:0]  answer_digits,
  input  wire [31:0]  answer_next,
  output reg          resolved,

  input  wire         wb_valid,
  input  wire [9:0]   wb_handle,
  input  wire [23:0]  wb_tag,
  input  wire [21:0]  wb_state,
  input  wire [59:0]  wb_digits,
  input  wire [31:0]  wb_next,
  output reg          known_valid,
  output reg          known_ok,
  output reg  [21:0]  known_state,
  output reg  [59:0]  known_digits,
  output reg  [31:0]  known_next,

  input  wire         repl_valid,
  input  wire [9:0]   repl_handle,
  output reg          killed,

  input  wire         first_select,
  input  wire         first_take,
  output reg          taken,
  input  wire         decide,
  input  wire         decide_store,
  input  wire         decide_early,
  output reg          early_store,
  output reg          early_seen,
  input  wire         last_select,
  output reg          closing,
  output reg          finishing,
  output reg          store_wait,

  input  wire         park,
  input  wire         unpark,
  output reg          parked,
  output wire         park_ready,

  input  wire         bank_load,
  input  wire [31:0]  bank_handle_match,
  input  wire [31:0]  bank_seq_match,
  input  wire         commit_valid,
  input  wire [4:0]   commit_slot,
  input  wire [9:0]   commit_handle,
  input  wire [31:0]  commit_seq,
  output reg  [31:0]  same_handle,
  output reg  [31:0]  successor
);

  reg window;
  reg park_capture;

  wire capture = window & wb_valid & (wb_handle == handle);
  wire replaced = repl_valid & (repl_handle == handle) & busy;

  // job fields
  wire job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always @(posedge job_clk) begin
    handle <= job_handle;
    tag <= job_tag;
    ctx <= job_ctx;
    slot <= reserve_slot;
  end

  // segment end, a cycle after the job, cut later at the frame's end
  wire end_clk;

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (settle | cut),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always @(posedge end_clk)
    end_next <= cut ? cut_end_next : settle_end_next;

  // record life
  always @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      slot_valid <= 1'b0;
      need_read <= 1'b0;
      resolved <= 1'b0;
      killed <= 1'b0;
      window <= 1'b0;
      taken <= 1'b0;
      early_store <= 1'b0;
      early_seen <= 1'b0;
      closing <= 1'b0;
      finishing <= 1'b0;
      store_wait <= 1'b0;
      parked <= 1'b0;
      park_capture <= 1'b0;
    end else if (allocate) begin
      busy <= 1'b1;
      slot_valid <= reserve;
      need_read <= 1'b0;
      resolved <= 1'b0;
      killed <= 1'b0;
      window <= 1'b1;
      taken <= 1'b0;
      early_store <= 1'b0;
      early_seen <= 1'b0;
      closing <= 1'b0;
      finishing <= 1'b0;
      store_wait <= 1'b0;
      parked <= 1'b0;
      park_capture <= 1'b0;
    end else begin
      // a parked record keeps its segment's context until its replay starts
      if ((finishing & !parked) | unpark)
        busy <= 1'b0;
      if (finishing)
        slot_valid <= 1'b0;
      if (park)
        parked <= 1'b1;
      else if (unpark)
        parked <= 1'b0;
      park_capture <= park;
      if (answer_pending)
        need_read <= 1'b1;
      else if (read_granted)
        need_read <= 1'b0;
      if (answer_ok)
        resolved <= 1'b1;
      // an answer read before the replacement is stale, so the segment is
      // dropped, and a segment cut before its payload has nothing to take
      if ((replaced & resolved) | empty)
        killed <= 1'b1;
      // a segment that may be stored is waited for by a replay of its
      // connection until it has been committed
      if (first_select) begin
        window <= 1'b0;
        taken <= first_take;
        store_wait <= !first_take;
      end
      if (decide) begin
        early_store <= decide_store;
        early_seen <= decide_early;
        if (!decide_store)
          store_wait <= 1'b0;
      end
      if (finishing)
        store_wait <= 1'b0;
      closing <= last_select;
      finishing <= closing;
    end
  end

  // newest known entry
  always @(posedge clk) begin
    if (!core_rst_n)
      known_valid <= 1'b0;
    else if (allocate | replaced)
      known_valid <= 1'b0;
    else if (capture | answer_ok)
      known_valid <= 1'b1;
  end

  // A parked record keeps the state after its segment, from its own
  // write-back, for the replay that starts later.
  assign park_ready = parked & !park_capture;

  wire known_load = capture | park_capture | (answer_ok & !known_valid);
  wire known_clk;

  clock_gate u_known_gate (
    .clk         (clk),
    .enable      (known_load),
    .test_enable (scan_en),
    .gated_clk   (known_clk)
  );

  always @(posedge known_clk) begin
    known_ok <= (capture | park_capture) ? (wb_tag == tag) : answer_entry_ok;
    known_state <= (capture | park_capture) ? wb_state : answer_state;
    known_digits <= (capture | park_capture) ? wb_digits : answer_digits;
    known_next <= (capture | park_capture) ? wb_next : answer_next;
  end

  // stored segments of the connection
  wire commit_same = commit_valid & (commit_handle == handle);
  wire commit_follows = commit_same & (commit_seq == end_next);

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : slot_match
      always @(posedge clk) begin
        if (commit_valid & (commit_slot == i)) begin
          same_handle[i] <= commit_same;
          successor[i] <= commit_follows;
        end else if (bank_load) begin
          same_handle[i] <= bank_handle_match[i];
          successor[i] <= bank_seq_match[i];
        end
      end
    end
  endgenerate

endmodule
