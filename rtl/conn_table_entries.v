module conn_table_entries (
  input  wire          clk,
  input  wire          core_rst_n,
  input  wire          scan_en,

  input  wire [3:0]    epoch_low,

  input  wire          wb_valid,
  input  wire [9:0]    wb_handle,
  input  wire [127:0]  wb_entry,

  input  wire          alloc_valid,
  input  wire [9:0]    alloc_handle,
  input  wire [127:0]  alloc_entry,
  input  wire [2:0]    alloc_check,
  input  wire          alloc_gen,
  input  wire [2:0]    alloc_ticket,
  input  wire [29:0]   alloc_expect,
  input  wire          alloc_victim_valid,
  input  wire [4:0]    alloc_number,

  input  wire          job_pop,
  input  wire [2:0]    seg_busy,
  input  wire [29:0]   seg_handles,
  input  wire          seg_replay,
  input  wire [9:0]    seg_replay_handle,

  input  wire          allow_valid,
  input  wire [2:0]    allow_ticket,
  input  wire          allow_hit,

  input  wire          sh_res_valid,
  input  wire          sh_res_port,
  input  wire [2:0]    sh_res_check,
  input  wire [29:0]   sh_res_hash,

  output wire          kill_valid,
  output wire [2:0]    kill_check,
  output wire          kill_gen,
  output reg  [7:0]    check_busy,
  output reg  [7:0]    check_gen,
  output wire [3:0]    free_count,
  output reg           drain_force,

  input  wire [7:0]    search_set,
  input  wire [23:0]   search_tag,
  output wire [3:0]    way_present,
  output wire [3:0]    way_valid,
  output wire [3:0]    way_match,
  output wire [3:0]    way_pending,
  output wire [15:0]   way_diff,
  output wire [3:0]    way_closed,
  output wire [127:0]  way_next,
  output wire [11:0]   way_check,

  input  wire          rd_req_valid,
  input  wire [9:0]    rd_req_handle,
  output wire          rd_sram,
  input  wire [511:0]  sram_rdata,
  output reg           rd_rsp_valid,
  output reg           rd_rsp_pending,
  output reg  [127:0]  rd_rsp_entry,

  output wire          drain_ready,
  output reg  [9:0]    drain_handle,
  output reg  [127:0]  drain_entry,
  input  wire          drain_go,

  output reg           repl_valid,
  output reg  [9:0]    repl_handle,
  output reg           ev_check_failed
);

  `include "che_fields.vh"

  integer i;
  genvar  k;

  reg  [7:0]    used;
  reg  [7:0]    pending;
  wire [79:0]   item_handles;
  wire [1023:0] item_entries;
  wire [23:0]   item_checks;

  wire [7:0]    wb_early_stale;
  wire [7:0]    wb_match;
  wire [7:0]    rd_match;
  wire [7:0]    rd_late_match;
  wire [7:0]    search_hit;
  wire [7:0]    search_equal;
  wire [31:0]   item_diffs;
  wire [7:0]    kill_item;
  wire [7:0]    item_arrived;
  wire [7:0]    result_item;
  wire [7:0]    superseded;
  wire [7:0]    write_wb;
  wire [7:0]    write_alloc;

  reg           rd_stage_valid;
  reg  [9:0]    rd_stage_handle;
  wire          rd_rsp_clk;
  reg           wb_stage_valid;
  reg           wb_stage_stale;
  reg  [9:0]    wb_stage_handle;
  reg  [127:0]  wb_stage_entry;
  wire          wb_stage_clk;

  // A way holds at most one ordinary item and one pending allocation, and
  // the allocation wins every search. A pass frees the ordinary item, and
  // a failure or cancel leaves it in place.

  // check table
  reg  [7:0]   check_unconfirmed;
  reg  [7:0]   check_killed;
  wire [239:0] check_expects;
  wire [7:0]   check_victims;
  wire [79:0]  check_handles;
  wire [39:0]  check_numbers;
  reg  [7:0]   check_arrived;
  reg  [23:0]  check_ahead;
  reg  [7:0]   check_parked;
  wire [7:0]   allow_match;
  wire [7:0]   alloc_select = alloc_valid ? (8'd1 << alloc_check) : 8'd0;

  reg          result_load;
  reg  [2:0]   result_check;
  reg          result_pass;
  reg          result_wait;
  wire         result_valid = result_load && !(result_pass && result_wait);
  wire [7:0]   result_select = result_valid ? (8'd1 << result_check) : 8'd0;
  wire [7:0]   park_select = (result_load && result_pass && result_wait) ? (8'd1 << result_check) : 8'd0;

  generate
    for (k = 0; k < 8; k = k + 1) begin : check_slot
      wire        load_clk;
      reg  [2:0]  ticket;
      reg  [29:0] expected;
      reg         victim;
      reg  [9:0]  handle;
      reg  [4:0]  number;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc_select[k]),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always @(posedge load_clk) begin
        ticket <= alloc_ticket;
        expected <= alloc_expect;
        victim <= alloc_victim_valid;
        handle <= alloc_handle;
        number <= alloc_number;
      end

      assign check_expects[k*30 +: 30] = expected;
      assign check_victims[k] = victim;
      assign check_handles[k*10 +: 10] = handle;
      assign check_numbers[k*5 +: 5] = number;
      assign allow_match[k] = allow_valid && check_busy[k] && check_unconfirmed[k] && ticket == allow_ticket;
    end
  endgenerate

  // allow-list answer confirms or cancels a speculative allocation
  assign kill_valid = allow_hit && (|allow_match);
  assign kill_check = {|allow_match[7:4], |{allow_match[7:6], allow_match[3:2]}, |{allow_match[7], allow_match[5], allow_match[3], allow_match[1]}};
  assign kill_gen = |(allow_match & check_gen);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      check_busy <= 8'd0;
      check_unconfirmed <= 8'd0;
      check_killed <= 8'd0;
      check_gen <= 8'd0;
    end else begin
      check_busy <= alloc_select | (check_busy & ~result_select);
      check_unconfirmed <= alloc_select | (check_unconfirmed & ~allow_match);
      check_killed <= ~alloc_select & (check_killed | (allow_hit ? allow_match : 8'd0));
      check_gen <= (check_gen & ~alloc_select) | ({8{alloc_gen}} & alloc_select);
    end
  end

  // frame order of replacements
  // Scan reads show an allocation only once its handshake ACK has reached the
  // scanner, because every read before that comes from an earlier frame. A
  // passing check that replaces an entry waits for the same point, and for
  // the earlier segments on its handle to leave their records, and for the
  // replay of their stored segments to end, so that none of them is dropped
  // or writes the old tag over the new entry.
  reg  [4:0] popped_number;
  wire [7:0] arriving;

  generate
    for (k = 0; k < 8; k = k + 1) begin : arrival
      assign arriving[k] = job_pop && check_busy[k] && !check_arrived[k] && check_numbers[k*5 +: 5] == popped_number;
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      popped_number <= 5'd0;
      check_arrived <= 8'd0;
      check_ahead <= 24'd0;
    end else begin
      if (job_pop)
        popped_number <= popped_number + 5'd1;
      check_arrived <= ~alloc_select & (check_arrived | arriving);
      for (i = 0; i < 8; i = i + 1)
        check_ahead[i*3 +: 3] <= (arriving[i] ? seg_busy : check_ahead[i*3 +: 3]) & seg_busy;
    end
  end

  // check results
  // A parked check is loaded again in a cycle without a new result.
  wire       fresh = sh_res_valid && !sh_res_port;
  wire [7:0] parked_first = check_parked & (~check_parked + 8'd1);
  wire [7:0] retry_select = fresh ? 8'd0 : parked_first;
  wire [2:0] parked_index = {|parked_first[7:4], |{parked_first[7:6], parked_first[3:2]}, |{parked_first[7], parked_first[5], parked_first[3], parked_first[1]}};
  wire [2:0] load_check = fresh ? sh_res_check : parked_index;
  wire [9:0] load_handle = check_handles[load_check*10 +: 10];
  wire [2:0] load_same;

  generate
    for (k = 0; k < 3; k = k + 1) begin : load_segment
      assign load_same[k] = seg_handles[k*10 +: 10] == load_handle;
    end
  endgenerate

  wire load_replay = seg_replay && seg_replay_handle == load_handle;
  wire load_wait = check_victims[load_check]
                   && (!check_arrived[load_check] || (|(check_ahead[load_check*3 +: 3] & load_same)) || load_replay);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      result_load <= 1'b0;
      check_parked <= 8'd0;
    end else begin
      result_load <= fresh || (|check_parked);
      check_parked <= (check_parked & ~retry_select) | park_select;
    end
  end

  always @(posedge clk) begin
    result_check <= load_check;
    result_pass <= !fresh || (sh_res_hash == check_expects[sh_res_check*30 +: 30]);
    result_wait <= load_wait;
  end

  wire       result_killed = check_killed[result_check];
  wire       result_victim = check_victims[result_check];
  wire [9:0] result_handle = check_handles[result_check*10 +: 10];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      repl_valid <= 1'b0;
      ev_check_failed <= 1'b0;
    end else begin
      repl_valid <= result_valid && result_pass && !result_killed && result_victim;
      ev_check_failed <= result_valid && !result_pass && !result_killed;
    end
  end

  always @(posedge clk)
    repl_handle <= result_handle;

  // item compares
  generate
    for (k = 0; k < 8; k = k + 1) begin : compare
      wire [9:0]   handle = item_handles[k*10 +: 10];
      wire [127:0] entry = item_entries[k*128 +: 128];
      wire [2:0]   check = item_checks[k*3 +: 3];
      wire         ordinary = used[k] && !pending[k];
      wire         passing = result_valid && result_pass && pending[k] && check == result_check;

      assign wb_early_stale[k] = (ordinary && handle == wb_handle && entry[ENTRY_TAG +: 24] != wb_entry[ENTRY_TAG +: 24]) || (passing && handle == wb_handle);
      assign wb_match[k] = ordinary && handle == wb_stage_handle;
      assign rd_match[k] = rd_req_valid && used[k] && handle == rd_req_handle;
      assign rd_late_match[k] = used[k] && handle == rd_stage_handle;
      assign search_hit[k] = used[k] && handle[9:2] == search_set;
      assign search_equal[k] = entry[ENTRY_TAG +: 24] == search_tag;
      assign item_diffs[k*4 +: 4] = epoch_low - entry[ENTRY_AGE +: 4];
      assign kill_item[k] = kill_valid && pending[k] && check == kill_check;
      assign item_arrived[k] = check_arrived[check];
      assign result_item[k] = result_valid && pending[k] && check == result_check;
      assign superseded[k] = result_valid && result_pass && !result_killed && ordinary && handle == result_handle;
    end
  endgenerate

  wire [7:0] fail_item = result_item & {8{!result_pass}};

  // write-back stage
  // Drop a write-back whose tag differs from the ordinary item of its way,
  // or that meets a passing allocation there, because its connection has
  // been replaced.
  always @(posedge clk) begin
    if (!core_rst_n)
      wb_stage_valid <= 1'b0;
    else
      wb_stage_valid <= wb_valid;
  end

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_stage_clk)
  );

  always @(posedge wb_stage_clk) begin
    wb_stage_stale <= |wb_early_stale;
    wb_stage_handle <= wb_handle;
    wb_stage_entry <= wb_entry;
  end

  wire         wb_forward = wb_stage_valid && !wb_stage_stale;
  wire         wb_write = wb_forward && !(result_valid && result_pass && result_handle == wb_stage_handle);
  wire [127:0] wb_stamped = {wb_stage_entry[127:ENTRY_AGE+4], epoch_low, wb_stage_entry[ENTRY_AGE-1:0]};

  // slot choice
  // Write-backs take the lowest free slot and allocations the highest, so
  // that the two never meet while the allocation threshold keeps two free.
  wire [7:0] free = ~used;
  wire [7:0] free_lowest = free & (~free + 8'd1);
  wire [7:0] free_reversed = {free[0], free[1], free[2], free[3], free[4], free[5], free[6], free[7]};
  wire [7:0] reversed_lowest = free_reversed & (~free_reversed + 8'd1);
  wire [7:0] free_highest = {reversed_lowest[0], reversed_lowest[1], reversed_lowest[2], reversed_lowest[3], reversed_lowest[4], reversed_lowest[5], reversed_lowest[6], reversed_lowest[7]};

  assign write_wb = wb_write ? ((|wb_match) ? wb_match : free_lowest) : 8'd0;
  assign write_alloc = alloc_valid ? free_highest : 8'd0;

  // items
  generate
    for (k = 0; k < 8; k = k + 1) begin : item
      wire        load_clk;
      reg [9:0]   handle;
      reg [127:0] entry;
      reg [2:0]   check;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_wb[k] || write_alloc[k]),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always @(posedge load_clk) begin
        handle <= write_alloc[k] ? alloc_handle : wb_stage_handle;
        entry <= write_alloc[k] ? alloc_entry : wb_stamped;
        check <= alloc_check;
      end

      assign item_handles[k*10 +: 10] = handle;
      assign item_entries[k*128 +: 128] = entry;
      assign item_checks[k*3 +: 3] = check;
    end
  endgenerate

  // drain
  // Free a drained item a cycle late to keep the port grant out of the free
  // logic. It stays when rewritten, or when a scan read skipped the SRAM.
  reg  [7:0] drained;
  wire [7:0] drainable = used & ~pending & ~drained;
  wire [7:0] drain_pick = drainable & (~drainable + 8'd1);
  wire [7:0] drain_free = drained & ~rd_match & ~write_wb;

  always @(posedge clk) begin
    if (!core_rst_n)
      drained <= 8'd0;
    else
      drained <= (drain_go ? drain_pick : 8'd0) & ~write_wb;
  end

  always @* begin
    drain_handle = 10'd0;
    drain_entry = 128'd0;
    for (i = 0; i < 8; i = i + 1) begin
      drain_handle = drain_handle | (item_handles[i*10 +: 10] & {10{drain_pick[i]}});
      drain_entry = drain_entry | (item_entries[i*128 +: 128] & {128{drain_pick[i]}});
    end
  end

  assign drain_ready = (|drainable) && !(rd_req_valid && rd_req_handle[1:0] == drain_handle[1:0]);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      used <= 8'd0;
      pending <= 8'd0;
    end else begin
      used <= write_alloc | ((write_wb | used) & ~(drain_free | kill_item | fail_item | superseded));
      pending <= write_alloc | (pending & ~(kill_item | result_item));
    end
  end

  // occupancy
  reg [3:0] used_count;

  always @* begin
    used_count = 4'd0;
    for (i = 0; i < 8; i = i + 1)
      used_count = used_count + {3'd0, used[i]};
  end

  assign free_count = 4'd8 - used_count;

  always @(posedge clk) begin
    if (!core_rst_n)
      drain_force <= 1'b0;
    else
      drain_force <= (used_count >= 4'd6);
  end

  // lookup search
  // An allocation that fails or is cancelled in this cycle still shows as
  // pending. The lookup stage clears such a hit a cycle later.
  wire wb_search = wb_forward && wb_stage_handle[9:2] == search_set;

  generate
    for (k = 0; k < 4; k = k + 1) begin : way
      localparam [1:0] WAY = k;
      reg  [7:0] select;
      reg        any_pending;
      reg        any_ordinary;
      reg        pend_valid;
      reg        pend_match;
      reg  [2:0] pend_check;
      reg        item_valid;
      reg        item_match;
      reg  [3:0] item_diff;
      reg        item_closed;
      reg [31:0] item_next;
      wire       wb_here = wb_search && wb_stage_handle[1:0] == WAY;

      always @* begin
        any_pending = 1'b0;
        any_ordinary = 1'b0;
        pend_valid = 1'b0;
        pend_match = 1'b0;
        pend_check = 3'd0;
        item_valid = 1'b0;
        item_match = 1'b0;
        item_diff = 4'd0;
        item_closed = 1'b0;
        item_next = 32'd0;
        for (i = 0; i < 8; i = i + 1) begin
          select[i] = search_hit[i] && item_handles[i*10 +: 2] == WAY;
          any_pending = any_pending | (select[i] && pending[i]);
          any_ordinary = any_ordinary | (select[i] && !pending[i]);
          pend_valid = pend_valid | (select[i] && pending[i] && item_entries[i*128 + ENTRY_VALID]);
          pend_match = pend_match | (select[i] && pending[i] && search_equal[i]);
          pend_check = pend_check | (item_checks[i*3 +: 3] & {3{select[i] && pending[i]}});
          item_valid = item_valid | (select[i] && !pending[i] && item_entries[i*128 + ENTRY_VALID]);
          item_match = item_match | (select[i] && !pending[i] && search_equal[i]);
          item_diff = item_diff | (item_diffs[i*4 +: 4] & {4{select[i] && !pending[i]}});
          item_closed = item_closed | (select[i] && !pending[i] && item_entries[i*128 + ENTRY_STATE +: 3] == STATE_CLOSED);
          item_next = item_next | (item_entries[i*128 + ENTRY_NEXT_SEQ +: 32] & {32{select[i] && !pending[i]}});
        end
      end

      assign way_present[k] = any_pending || wb_here || any_ordinary;
      assign way_pending[k] = any_pending;
      assign way_valid[k] = any_pending ? pend_valid : (wb_here ? wb_stage_entry[ENTRY_VALID] : item_valid);
      assign way_match[k] = any_pending ? pend_match : (wb_here ? (wb_stage_entry[ENTRY_TAG +: 24] == search_tag) : item_match);
      assign way_diff[k*4 +: 4] = (any_pending || wb_here) ? 4'd0 : item_diff;
      assign way_closed[k] = wb_here ? (wb_stage_entry[ENTRY_STATE +: 3] == STATE_CLOSED) : item_closed;
      assign way_next[k*32 +: 32] = wb_here ? wb_stage_entry[ENTRY_NEXT_SEQ +: 32] : item_next;
      assign way_check[k*3 +: 3] = pend_check;
    end
  endgenerate

  // scan read port
  // The answer carries the entry under any pending allocation, so the SRAM
  // is read unless an ordinary item holds the handle. A pending allocation
  // that scan reads do not show yet leaves the answer final.
  assign rd_sram = rd_req_valid && !(|(rd_match & ~pending));

  always @(posedge clk) begin
    if (!core_rst_n) begin
      rd_stage_valid <= 1'b0;
      rd_rsp_valid <= 1'b0;
    end else begin
      rd_stage_valid <= rd_req_valid;
      rd_rsp_valid <= rd_stage_valid;
    end
  end

  always @(posedge clk) begin
    rd_stage_handle <= rd_req_handle;
  end

  wire       rd_late_pending = |(rd_late_match & pending & item_arrived);
  wire [7:0] rd_select = rd_late_match & ~pending;
  reg [127:0] rd_item_entry;

  always @* begin
    rd_item_entry = 128'd0;
    for (i = 0; i < 8; i = i + 1)
      rd_item_entry = rd_item_entry | (item_entries[i*128 +: 128] & {128{rd_select[i]}});
  end

  wire rd_wb_forward = wb_forward && wb_stage_handle == rd_stage_handle;

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_rsp_clk)
  );

  always @(posedge rd_rsp_clk) begin
    rd_rsp_pending <= rd_late_pending;
    if (rd_wb_forward)
      rd_rsp_entry <= wb_stamped;
    else if (|rd_select)
      rd_rsp_entry <= rd_item_entry;
    else
      rd_rsp_entry <= sram_rdata[rd_stage_handle[1:0]*128 +: 128];
  end

endmodule
