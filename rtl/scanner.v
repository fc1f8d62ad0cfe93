module scanner (
  input  wire                clk,
  input  wire                core_rst_n,
  input  wire                scan_en,

  input  wire [3:0]          url_marker_len,
  input  wire [63:0]         url_marker,
  input  wire [3:0]          cookie_marker_len,
  input  wire [63:0]         cookie_marker,
  input  wire                epoch_advance,

  input  wire                sb_valid,
  input  wire [255:0]        sb_data,
  input  wire [31:0]         sb_keep,
  input  wire                sb_first,
  input  wire                sb_last,
  output wire                scan_hold,

  input  wire                job_valid,
  input  wire                job_scan,
  input  wire [9:0]          job_handle,
  input  wire [23:0]         job_tag,
  input  wire [10:0]         job_offset,
  input  wire [530:0]        job_ctx,
  output wire                job_pop,

  output wire                rd_req_valid,
  output wire [9:0]          rd_req_handle,
  input  wire                rd_rsp_valid,
  input  wire                rd_rsp_pending,
  input  wire [127:0]        rd_rsp_entry,

  output wire                wb_valid,
  output wire [9:0]          wb_handle,
  output wire [127:0]        wb_entry,

  input  wire                repl_valid,
  input  wire [9:0]          repl_handle,
  output wire [2:0]          seg_busy,
  output wire [29:0]         seg_handles,
  output wire                seg_replay,
  output wire [9:0]          seg_replay_handle,

  output wire                dec_valid,
  output wire                dec_partial,
  output wire                dec_token_valid,
  output wire [63:0]         dec_token,
  output wire [31:0]         dec_ack_number,
  output wire [530:0]        dec_ctx,

  output wire                ev_early_stored,
  output wire                ev_early_dropped,
  output wire                ev_replayed
);

  `include "che_fields.vh"

  // search state fields
  localparam ST_URL     = 0;
  localparam ST_COOKIE  = 7;
  localparam ST_COUNT   = 14;
  localparam ST_EOH     = 18;
  localparam ST_COLLECT = 20;
  localparam ST_CLOSED  = 21;

  // the entry keeps partial matches by bytes matched, the search by bytes
  // still missing, which makes a span test a single and gate
  function [6:0] to_missing;
    input [6:0] matched;
    input [3:0] length;
    begin
      case (length)
        4'd2: to_missing = {6'd0, matched[0]};
        4'd3: to_missing = {5'd0, matched[0], matched[1]};
        4'd4: to_missing = {4'd0, matched[0], matched[1], matched[2]};
        4'd5: to_missing = {3'd0, matched[0], matched[1], matched[2], matched[3]};
        4'd6: to_missing = {2'd0, matched[0], matched[1], matched[2], matched[3], matched[4]};
        4'd7: to_missing = {1'd0, matched[0], matched[1], matched[2], matched[3], matched[4], matched[5]};
        4'd8: to_missing = {matched[0], matched[1], matched[2], matched[3], matched[4], matched[5], matched[6]};
        default: to_missing = 7'd0;
      endcase
    end
  endfunction

  function [6:0] to_matched;
    input [6:0] missing;
    input [3:0] length;
    begin
      case (length)
        4'd2: to_matched = {6'd0, missing[0]};
        4'd3: to_matched = {5'd0, missing[0], missing[1]};
        4'd4: to_matched = {4'd0, missing[0], missing[1], missing[2]};
        4'd5: to_matched = {3'd0, missing[0], missing[1], missing[2], missing[3]};
        4'd6: to_matched = {2'd0, missing[0], missing[1], missing[2], missing[3], missing[4]};
        4'd7: to_matched = {1'd0, missing[0], missing[1], missing[2], missing[3], missing[4], missing[5]};
        4'd8: to_matched = {missing[0], missing[1], missing[2], missing[3], missing[4], missing[5], missing[6]};
        default: to_matched = 7'd0;
      endcase
    end
  endfunction

  function [21:0] entry_state;
    input [127:0] entry;
    input [3:0]   url_length;
    input [3:0]   cookie_length;
    reg collect;
    reg [3:0] count;
    begin
      collect = entry[ENTRY_STATE +: 3] == STATE_COLLECTING;
      count = collect ? entry[ENTRY_DIGITS +: 4] : 4'd0;
      entry_state[ST_URL +: 7] = to_missing(entry[ENTRY_FIELD +: 7], url_length);
      entry_state[ST_COOKIE +: 7] = to_missing(entry[ENTRY_FIELD + 7 +: 7], cookie_length);
      entry_state[ST_COUNT +: 4] = count;
      entry_state[ST_EOH +: 2] = (count == 4'd0) ? entry[ENTRY_FIELD + 14 +: 2] : 2'd0;
      entry_state[ST_COLLECT] = collect;
      entry_state[ST_CLOSED] = entry[ENTRY_STATE +: 3] == STATE_CLOSED;
    end
  endfunction

  // seq 1 to 65535 bytes ahead
  function ahead;
    input [31:0] seq;
    input [31:0] next;
    reg [16:0] low;
    reg [15:0] high_next;
    begin
      low = {1'b0, seq[15:0]} - {1'b0, next[15:0]};
      high_next = next[31:16] + 16'd1;
      ahead = (low[15:0] != 16'd0) & (low[16] ? (seq[31:16] == high_next) : (seq[31:16] == next[31:16]));
    end
  endfunction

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

  // record field select
  function [530:0] pick_ctx;
    input [1592:0] all;
    input [1:0]    index;
    begin
      pick_ctx = (index == 2'd0) ? all[530:0] : (index == 2'd1) ? all[1061:531] : all[1592:1062];
    end
  endfunction

  function [59:0] pick60;
    input [179:0] all;
    input [1:0]   index;
    begin
      pick60 = (index == 2'd0) ? all[59:0] : (index == 2'd1) ? all[119:60] : all[179:120];
    end
  endfunction

  function [31:0] pick32;
    input [95:0] all;
    input [1:0]  index;
    begin
      pick32 = (index == 2'd0) ? all[31:0] : (index == 2'd1) ? all[63:32] : all[95:64];
    end
  endfunction

  function [23:0] pick24;
    input [71:0] all;
    input [1:0]  index;
    begin
      pick24 = (index == 2'd0) ? all[23:0] : (index == 2'd1) ? all[47:24] : all[71:48];
    end
  endfunction

  function [21:0] pick22;
    input [65:0] all;
    input [1:0]  index;
    begin
      pick22 = (index == 2'd0) ? all[21:0] : (index == 2'd1) ? all[43:22] : all[65:44];
    end
  endfunction

  function [9:0] pick10;
    input [29:0] all;
    input [1:0]  index;
    begin
      pick10 = (index == 2'd0) ? all[9:0] : (index == 2'd1) ? all[19:10] : all[29:20];
    end
  endfunction

  function [7:0] pick8;
    input [23:0] all;
    input [1:0]  index;
    begin
      pick8 = (index == 2'd0) ? all[7:0] : (index == 2'd1) ? all[15:8] : all[23:16];
    end
  endfunction

  function [4:0] pick5;
    input [14:0] all;
    input [1:0]  index;
    begin
      pick5 = (index == 2'd0) ? all[4:0] : (index == 2'd1) ? all[9:5] : all[14:10];
    end
  endfunction

  genvar r;

  // record outputs
  wire [2:0]    record_busy;
  wire [29:0]   record_handle;
  wire [71:0]   record_tag;
  wire [1592:0] record_ctx;
  wire [95:0]   record_seq;
  wire [23:0]   record_end_low;
  wire [95:0]   record_end_next;
  wire [2:0]    record_slot_valid;
  wire [14:0]   record_slot;
  wire [2:0]    record_need_read;
  wire [2:0]    record_resolved;
  wire [2:0]    record_known_valid;
  wire [2:0]    record_known_ok;
  wire [65:0]   record_known_state;
  wire [179:0]  record_known_digits;
  wire [95:0]   record_known_next;
  wire [2:0]    record_killed;
  wire [2:0]    record_taken;
  wire [2:0]    record_early_store;
  wire [2:0]    record_early_seen;
  wire [2:0]    record_closing;
  wire [2:0]    record_finishing;
  wire [2:0]    record_store_wait;
  wire [2:0]    record_parked;
  wire [2:0]    record_park_ready;
  wire [2:0]    record_park;
  wire [2:0]    record_unpark;
  wire [95:0]   record_same_handle;
  wire [95:0]   record_successor;

  // frame and job at the tap

  reg       frame_open;
  reg [5:0] beat_index;
  reg       owed;
  reg       current_scan;
  reg [1:0] current_record;
  reg [5:0] current_first;
  reg [5:0] current_last;
  reg [4:0] current_start;
  reg [4:0] current_stop;
  reg [4:0] current_head_stop;
  reg       current_store;
  reg [4:0] current_slot;
  reg [2:0] current_rows;
  reg [31:0] current_end;

  wire [2:0] record_free = ~record_busy | (record_finishing & ~record_parked);
  wire [1:0] free_record = record_free[0] ? 2'd0 : record_free[1] ? 2'd1 : 2'd2;
  wire first_move = sb_valid & sb_first;
  wire pop = job_valid & (!job_scan | (|record_free)) & (owed | first_move);
  wire open_after = owed ? frame_open : !sb_last;
  wire allocate = pop & job_scan & open_after;
  wire owed_next = owed ? !pop : (first_move & !pop);
  wire [5:0] move_index = frame_open ? beat_index : 6'd0;

  assign job_pop = pop;

  // An IP length past every frame ends the segment at beat 63, so that the
  // frame's own end cuts it.
  wire [15:0] job_len = job_ctx[CTX_LEN +: 16];
  wire [11:0] job_reach = {1'b0, job_offset} + {1'b0, job_len[10:0]} - 12'd1;
  wire        job_far = (|job_len[15:11]) | job_reach[11];
  wire [10:0] job_end = job_far ? 11'h7FF : job_reach[10:0];
  wire [2:0]  job_rows = job_len[7:5] + {2'd0, job_len[4:0] != 5'd0};
  wire        slot_free_found;
  wire [4:0]  slot_free;
  wire        reserve = allocate & (job_len <= 16'd128) & slot_free_found;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
      beat_index <= 6'd0;
      owed <= 1'b0;
      current_scan <= 1'b0;
    end else begin
      if (sb_valid) begin
        frame_open <= !sb_last;
        beat_index <= sb_last ? 6'd0 : move_index + 6'd1;
      end
      owed <= owed_next;
      if (pop | first_move)
        current_scan <= allocate;
    end
  end

  always @(posedge clk) begin
    if (allocate) begin
      current_record <= free_record;
      current_first <= job_offset[10:5];
      current_last <= job_end[10:5];
      current_start <= job_offset[4:0];
      current_stop <= job_end[4:0];
      current_head_stop <= (job_end[10:5] == job_offset[10:5]) ? job_len[4:0] - 5'd1 : ~job_offset[4:0];
      current_store <= reserve;
      current_slot <= slot_free;
      current_rows <= job_rows;
      current_end <= job_ctx[CTX_SEQ +: 32] + {16'd0, job_len};
    end
  end

  // payload beats of the segment
  wire in_window = (beat_index >= current_first) & (beat_index <= current_last);
  wire beat_item = sb_valid & frame_open & current_scan & in_window;
  wire beat_item_first = beat_index == current_first;
  wire beat_item_last = beat_index == current_last;
  wire [5:0] next_index = move_index + 6'd1;

  // last byte of the frame in the beat, from keep bits set from bit 0 upwards
  reg [4:0] frame_stop;
  integer j;

  always @(*) begin
    frame_stop = {5{sb_keep[31]}};
    for (j = 0; j < 31; j = j + 1)
      frame_stop = frame_stop | ({5{sb_keep[j] & !sb_keep[j+1]}} & j[4:0]);
  end

  // A frame that ends before the segment's IP length cuts the segment at its
  // last byte. One that ends before the payload leaves an empty item, which
  // only frees the record.
  wire before_payload = (beat_index < current_first) | (beat_item_first & (frame_stop < current_start));
  wire empty_item = sb_valid & frame_open & current_scan & sb_last & (beat_index <= current_last) & before_payload;
  wire cut = sb_last & !before_payload & (!beat_item_last | (frame_stop < current_stop));
  wire cut_item = beat_item & cut;
  wire frame_item = beat_item | empty_item;

  // A record takes its segment end a cycle after its job, and a cut end a
  // cycle after the keep decode. The cut end adds to the low bits of seq
  // and takes the upper bits or their increment, made after the job. The
  // successor search of either ends before the tail reaches the select.
  reg        settle;
  reg [20:0] current_seq_up;
  reg        cut_pending;
  reg [1:0]  cut_record;
  reg [10:0] cut_length;

  wire [31:0] current_seq = pick32(record_seq, current_record);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      settle <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      settle <= allocate;
      cut_pending <= cut_item;
    end
  end

  always @(posedge clk) begin
    if (settle)
      current_seq_up <= current_seq[31:11] + 21'd1;
    if (cut_item) begin
      cut_record <= current_record;
      cut_length <= {beat_index, frame_stop} - {current_first, current_start} + 11'd1;
    end
  end

  wire [11:0] cut_low = {1'b0, current_seq[10:0]} + {1'b0, cut_length};
  wire [31:0] cut_end_next = {cut_low[11] ? current_seq_up : current_seq[31:11], cut_low[10:0]};

  // beats turned to the payload start
  wire [255:0] turn1 = current_start[0] ? {sb_data[7:0], sb_data[255:8]} : sb_data;
  wire [255:0] turn2 = current_start[1] ? {turn1[15:0], turn1[255:16]} : turn1;
  wire [255:0] turn3 = current_start[2] ? {turn2[31:0], turn2[255:32]} : turn2;
  wire [255:0] turn4 = current_start[3] ? {turn3[63:0], turn3[255:64]} : turn3;
  wire [255:0] turned = current_start[4] ? {turn4[127:0], turn4[255:128]} : turn4;

  // segment store

  reg         replay_run;
  reg         replay_wait;
  reg         replay_setup;
  reg         replay_sized;
  reg [7:0]   replay_len;
  reg [23:0]  replay_seq_carry;
  reg         replay_killed;
  reg [1:0]   replay_drain;
  reg [4:0]   replay_slot;
  reg [9:0]   replay_handle;
  reg [23:0]  replay_tag;
  reg [31:0]  replay_seq;
  reg [31:0]  replay_end_next;
  reg [2:0]   replay_rows;
  reg [2:0]   replay_row;
  reg [4:0]   replay_stop;
  reg         replay_arriving;
  reg         replay_arriving_first;
  reg         replay_arriving_last;
  reg [4:0]   replay_arriving_stop;
  reg         replay_bank_pending;
  reg [31:0]  replay_successor;
  reg [530:0] replay_ctx;

  wire [8:0]  replay_low = {1'b0, replay_seq[7:0]} + {1'b0, replay_len};
  wire        replay_start;
  wire        direct_start;
  reg  [2:0]  record_blocked;

  wire replay_busy = replay_run | (replay_drain != 2'd0);
  wire replay_read;
  wire [31:0] slot_valid;
  wire [7:0]  slot_len;
  wire        read_granted;
  wire [255:0] row_data;

  scanner_store u_store (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .write_beat   (beat_item & current_store),
    .beat_data    (turned),
    .beat_index   (beat_index[2:0] - current_first[2:0]),
    .beat_start   (current_start),
    .beat_last    (beat_item_last | sb_last),
    .beat_rows    (current_rows),
    .beat_slot    (current_slot),
    .read_request (replay_read),
    .read_slot    (replay_slot),
    .read_row     (replay_row[1:0]),
    .read_granted (read_granted),
    .row_data     (row_data)
  );

  // match pipeline input

  reg         first_valid;
  reg         first_replay;
  reg         first_head;
  reg         first_tail;
  reg [1:0]   first_record;
  reg [255:0] first_data;
  reg [4:0]   first_stop;
  reg         second_valid;
  reg         second_replay;
  reg         second_head;
  reg         second_tail;
  reg [1:0]   second_record;
  reg         third_valid;
  reg         third_replay;
  reg         third_head;
  reg         loop_replay;
  reg         loop_head;
  reg         third_tail;
  reg [1:0]   third_record;

  wire freeze = third_valid & third_head & !third_replay & !record_resolved[third_record];
  wire advance = !freeze;
  wire item_in = frame_item | replay_arriving;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= item_in;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      first_replay <= !frame_item;
      first_head <= frame_item ? (beat_item_first | empty_item) : replay_arriving_first;
      first_tail <= frame_item ? (beat_item_last | sb_last) : replay_arriving_last;
      first_record <= current_record;
      first_stop <= !frame_item ? replay_arriving_stop
                    : beat_item_first ? (cut ? frame_stop - current_start : current_head_stop)
                    : cut ? frame_stop : beat_item_last ? current_stop : 5'd31;
      second_replay <= first_replay;
      second_head <= first_head;
      second_tail <= first_tail;
      second_record <= first_record;
      third_replay <= second_replay;
      third_head <= second_head;
      loop_replay <= second_replay;
      loop_head <= second_head;
      third_tail <= second_tail;
      third_record <= second_record;
    end
  end

  wire data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & item_in),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    first_data <= !beat_item ? row_data : beat_item_first ? turned : sb_data;

  wire [6:0]   span_url;
  wire [6:0]   span_cookie;
  wire         full_found;
  wire [7:0]   candidate_token;
  wire [7:0]   candidate_continue;
  wire [31:0]  candidate_count;
  wire [31:0]  candidate_eoh;
  wire [5:0]   full_next;
  wire [3:0]   eoh_found;
  wire [7:0]   eoh_progress;
  wire [6:0]   tail_url;
  wire [6:0]   carry_url;
  wire [6:0]   tail_cookie;
  wire [6:0]   carry_cookie;
  wire [2:0]   carry_shift;
  wire [15:0]  digits_token;
  wire         digits_continue;
  wire [3:0]   payload_stop;
  wire [31:0]  item_hex;
  wire [127:0] item_nibble;

  scanner_match u_match (
    .clk                (clk),
    .scan_en            (scan_en),
    .url_marker_len     (url_marker_len),
    .url_marker         (url_marker),
    .cookie_marker_len  (cookie_marker_len),
    .cookie_marker      (cookie_marker),
    .load_second        (advance & first_valid),
    .load_third         (advance & second_valid),
    .data               (first_data),
    .stop               (first_stop),
    .span_url           (span_url),
    .span_cookie        (span_cookie),
    .full_found         (full_found),
    .candidate_token    (candidate_token),
    .candidate_continue (candidate_continue),
    .candidate_count    (candidate_count),
    .candidate_eoh      (candidate_eoh),
    .full_next          (full_next),
    .eoh_found          (eoh_found),
    .eoh_progress       (eoh_progress),
    .tail_url           (tail_url),
    .carry_url          (carry_url),
    .tail_cookie        (tail_cookie),
    .carry_cookie       (carry_cookie),
    .carry_shift        (carry_shift),
    .digits_token       (digits_token),
    .digits_continue    (digits_continue),
    .payload_stop       (payload_stop),
    .hex                (item_hex),
    .nibble             (item_nibble)
  );

  // hold for an owed job or an unknown entry

  wire next_valid = freeze | second_valid;
  wire next_head = freeze ? third_head : second_head;
  wire next_replay = freeze ? third_replay : second_replay;
  wire [1:0] next_record = freeze ? third_record : second_record;

  reg        request_valid;
  reg [9:0]  request_handle;
  reg [1:0]  request_record;
  reg        asked_valid;
  reg [1:0]  asked_record;
  reg        answer_expected;
  reg [1:0]  answer_record;

  wire answer_here = rd_rsp_valid & answer_expected;
  wire [2:0] answer_ok;
  wire [2:0] answer_pending;

  generate
    for (r = 0; r < 3; r = r + 1) begin : answer_for
      assign answer_ok[r] = answer_here & !rd_rsp_pending & (answer_record == r);
      assign answer_pending[r] = answer_here & rd_rsp_pending & (answer_record == r);
    end
  endgenerate

  wire [2:0] resolved_next = record_resolved | answer_ok;
  wire freeze_next = next_valid & next_head & !next_replay & !resolved_next[next_record];

  // any beat up to the segment's last may carry an item, an empty one too
  wire payload_possible = allocate | (sb_valid ? (!sb_last & !sb_first & current_scan & (next_index <= current_last))
                                                : (frame_open & current_scan & (beat_index <= current_last)));

  // A check that replaces an entry waits for the replay on its handle, and a
  // segment of the new connection waits for that check. Frozen at the select,
  // such a segment would stop the replay's items, so while a replay of
  // another connection on its handle runs or may start, the segment stays at
  // the tap until its entry is known. Once begun, the wait lasts until then,
  // so that replay reads can rely on it without the compares that start it.
  wire replay_other;
  reg  entry_hold;
  wire entry_keep = entry_hold & !resolved_next[current_record] & frame_open & current_scan & (beat_index <= current_last);
  wire entry_wait_next = entry_keep | (replay_other & payload_possible & (allocate | !resolved_next[current_record]));

  wire hold_next = owed_next | freeze_next | entry_wait_next;
  reg  hold;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
      entry_hold <= 1'b0;
    end else begin
      hold <= hold_next;
      entry_hold <= entry_wait_next;
    end
  end

  assign scan_hold = hold;

  // replay reads in free cycles
  assign replay_read = replay_run & !replay_setup & !replay_sized & !replay_killed & (replay_row < replay_rows) & !freeze_next
                       & (owed_next | freeze_next | entry_keep | !payload_possible);

  // scan read port

  wire [1:0] asking_record = record_need_read[0] ? 2'd0 : record_need_read[1] ? 2'd1 : 2'd2;
  wire [2:0] read_granted_record;

  generate
    for (r = 0; r < 3; r = r + 1) begin : grant
      assign read_granted_record[r] = !allocate & (|record_need_read) & (asking_record == r);
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      asked_valid <= 1'b0;
      answer_expected <= 1'b0;
    end else begin
      request_valid <= allocate | (|record_need_read);
      asked_valid <= request_valid;
      answer_expected <= asked_valid;
    end
  end

  always @(posedge clk) begin
    request_handle <= allocate ? job_handle : pick10(record_handle, asking_record);
    request_record <= allocate ? free_record : asking_record;
    asked_record <= request_record;
    answer_record <= asked_record;
  end

  assign rd_req_valid = request_valid;
  assign rd_req_handle = request_handle;

  wire [23:0] answer_tag = pick24(record_tag, answer_record);
  wire [2:0]  answer_code = rd_rsp_entry[ENTRY_STATE +: 3];
  wire answer_entry_ok = rd_rsp_entry[ENTRY_VALID] & (rd_rsp_entry[ENTRY_TAG +: 24] == answer_tag) & (answer_code >= STATE_SEARCHING) & (answer_code <= STATE_CLOSED);
  wire [21:0] answer_state = entry_state(rd_rsp_entry, url_marker_len, cookie_marker_len);
  wire [31:0] answer_next = rd_rsp_entry[ENTRY_NEXT_SEQ +: 32];

  // write-back register
  reg         wb_pending;
  reg         wb_replay;
  reg [1:0]   wb_record;
  reg [9:0]   wb_handle_q;
  reg [127:0] wb_entry_q;
  reg [21:0]  wb_state;

  wire [2:0] bank_grant;
  wire [9:0] bank_handle;
  wire [31:0] bank_seq;
  wire [31:0] bank_handle_match;
  wire [31:0] bank_seq_match;
  wire commit_valid;
  reg [9:0]  finishing_handle;
  reg [31:0] finishing_seq;
  reg [7:0]  finishing_len;
  reg [4:0]  finishing_slot;
  wire [1:0] finishing_record;
  wire [2:0] first_select;
  wire first_take;
  wire [2:0] decide_record;
  wire decide_store;
  wire decide_early;
  wire [2:0] last_select;

  generate
    for (r = 0; r < 3; r = r + 1) begin : record_fields
      assign record_seq[r*32 +: 32] = record_ctx[r*531 + CTX_SEQ +: 32];
      assign record_end_low[r*8 +: 8] = record_end_next[r*32 +: 8];
    end

    for (r = 0; r < 3; r = r + 1) begin : record
      scanner_record u_record (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .allocate          (allocate & (free_record == r)),
        .job_handle        (job_handle),
        .job_tag           (job_tag),
        .job_ctx           (job_ctx),
        .settle            (settle & (current_record == r)),
        .settle_end_next   (current_end),
        .cut               (cut_pending & (cut_record == r)),
        .cut_end_next      (cut_end_next),
        .empty             (empty_item & (current_record == r)),
        .reserve           (reserve),
        .reserve_slot      (slot_free),
        .busy              (record_busy[r]),
        .handle            (record_handle[r*10 +: 10]),
        .tag               (record_tag[r*24 +: 24]),
        .ctx               (record_ctx[r*531 +: 531]),
        .end_next          (record_end_next[r*32 +: 32]),
        .slot_valid        (record_slot_valid[r]),
        .slot              (record_slot[r*5 +: 5]),
        .read_granted      (read_granted_record[r]),
        .need_read         (record_need_read[r]),
        .answer_ok         (answer_ok[r]),
        .answer_pending    (answer_pending[r]),
        .answer_entry_ok   (answer_entry_ok),
        .answer_state      (answer_state),
        .answer_digits     (rd_rsp_entry[ENTRY_FIELD +: 60]),
        .answer_next       (answer_next),
        .resolved          (record_resolved[r]),
        .wb_valid          (wb_valid),
        .wb_handle         (wb_handle_q),
        .wb_tag            (wb_entry_q[ENTRY_TAG +: 24]),
        .wb_state          (wb_state),
        .wb_digits         (wb_entry_q[ENTRY_FIELD +: 60]),
        .wb_next           (wb_entry_q[ENTRY_NEXT_SEQ +: 32]),
        .known_valid       (record_known_valid[r]),
        .known_ok          (record_known_ok[r]),
        .known_state       (record_known_state[r*22 +: 22]),
        .known_digits      (record_known_digits[r*60 +: 60]),
        .known_next        (record_known_next[r*32 +: 32]),
        .repl_valid        (repl_valid),
        .repl_handle       (repl_handle),
        .killed            (record_killed[r]),
        .first_select      (first_select[r]),
        .first_take        (first_take),
        .taken             (record_taken[r]),
        .decide            (decide_record[r]),
        .decide_store      (decide_store),
        .decide_early      (decide_early),
        .early_store       (record_early_store[r]),
        .early_seen        (record_early_seen[r]),
        .last_select       (last_select[r]),
        .closing           (record_closing[r]),
        .finishing         (record_finishing[r]),
        .store_wait        (record_store_wait[r]),
        .park              (record_park[r]),
        .unpark            (record_unpark[r]),
        .parked            (record_parked[r]),
        .park_ready        (record_park_ready[r]),
        .bank_load         (bank_grant[r]),
        .bank_handle_match (bank_handle_match),
        .bank_seq_match    (bank_seq_match),
        .commit_valid      (commit_valid),
        .commit_slot       (finishing_slot),
        .commit_handle     (finishing_handle),
        .commit_seq        (finishing_seq),
        .same_handle       (record_same_handle[r*32 +: 32]),
        .successor         (record_successor[r*32 +: 32])
      );
    end
  endgenerate

  // segments still in their records or in the replay, for the table's
  // replacements
  assign seg_busy = record_busy & ~(record_finishing & ~record_parked);
  assign seg_handles = record_handle;
  assign seg_replay = replay_busy;
  assign seg_replay_handle = replay_handle;

  // segment of each stage item

  wire [9:0]  third_handle = third_replay ? replay_handle : pick10(record_handle, third_record);
  wire [23:0] third_tag = third_replay ? replay_tag : pick24(record_tag, third_record);
  wire [31:0] third_end_next = third_replay ? replay_end_next : pick32(record_end_next, third_record);
  wire        third_killed = third_replay ? replay_killed : record_killed[third_record];

  reg         late_valid;
  reg         late_replay;
  reg         late_tail;
  reg [1:0]   late_record;
  reg         late_go;
  reg         late_token;
  reg         late_headers;
  reg         late_write;
  reg [5:0]   late_shift;
  reg [3:0]   late_base;
  reg [1:0]   late_source;
  reg [31:0]  late_hex;
  reg [127:0] late_nibble;

  wire [9:0]  late_handle = late_replay ? replay_handle : pick10(record_handle, late_record);
  wire [23:0] late_tag = late_replay ? replay_tag : pick24(record_tag, late_record);
  wire [31:0] late_end_next = late_replay ? replay_end_next : pick32(record_end_next, late_record);
  wire        late_killed = late_replay ? replay_killed : record_killed[late_record];

  reg [21:0] frame_state;
  reg [21:0] replay_state;

  // the next segment starts from the newest own write-back that its read
  // cannot have seen, else from the read answer

  wire [9:0]  target_handle = pick10(record_handle, next_record);
  wire [23:0] target_tag = pick24(record_tag, next_record);
  wire [31:0] target_seq = pick32(record_seq, next_record);
  wire        target_known = record_known_valid[next_record];

  wire from_loop = third_valid & !freeze & third_replay & third_tail & !replay_killed & (replay_handle == target_handle);
  wire from_late = late_valid & late_tail & late_go & !late_killed & (late_handle == target_handle);
  wire from_wb = wb_valid & (wb_handle_q == target_handle);

  wire [21:0] late_state = late_replay ? replay_state : frame_state;
  wire [31:0] wb_next = wb_entry_q[ENTRY_NEXT_SEQ +: 32];

  wire [21:0] chosen_state = from_late ? late_state : from_wb ? wb_state : target_known ? pick22(record_known_state, next_record) : answer_state;
  wire        chosen_ok = from_late ? (late_tag == target_tag) : from_wb ? (wb_entry_q[ENTRY_TAG +: 24] == target_tag) : target_known ? record_known_ok[next_record] : answer_entry_ok;
  wire [31:0] chosen_next = from_late ? late_end_next : from_wb ? wb_next : target_known ? pick32(record_known_next, next_record) : answer_next;
  wire        chosen_digits_from_wb = from_late;

  reg         start_loop;
  reg         start_loop_ok;
  reg         start_loop_in_order;
  reg [31:0]  start_loop_next;
  reg [21:0]  start_state;
  reg         start_closed;
  reg         start_ok;
  reg         start_in_order;
  reg [31:0]  start_next;
  reg         start_digits_from_wb;

  always @(posedge clk) begin
    start_loop <= from_loop;
    start_loop_ok <= replay_tag == target_tag;
    start_loop_in_order <= replay_end_next == target_seq;
    start_loop_next <= replay_end_next;
    start_state <= chosen_state[ST_CLOSED] ? 22'd0 : chosen_state;
    start_closed <= chosen_state[ST_CLOSED];
    start_ok <= chosen_ok;
    start_in_order <= chosen_next == target_seq;
    start_next <= chosen_next;
    start_digits_from_wb <= chosen_digits_from_wb;
  end

  // search select

  wire select = third_valid & !freeze;
  wire head_frame = third_head & !third_replay;
  wire use_loop = head_frame & start_loop;
  wire use_start = head_frame & !start_loop;

  // the loop has its own copies of these stage bits because the originals
  // fan out widely
  wire loop_head_frame = loop_head & !loop_replay;
  wire [21:0] context_state = loop_replay ? replay_state : frame_state;
  wire [21:0] state_in = (loop_head_frame & start_loop) ? replay_state : loop_head_frame ? start_state : context_state;

  wire head_ok = start_loop ? start_loop_ok : start_ok;

  // A head on a closed entry is searched from a cleared state as if the
  // entry were opened again at its seq. Whether it lies behind the entry is
  // found beside the select from registers, and when it does not, the head
  // is cancelled at the registers that the select loads.
  wire [31:0] head_next = start_loop ? start_loop_next : start_next;
  wire head_behind = ahead(head_next, pick32(record_seq, third_record));
  wire speculative = use_start & start_closed;
  wire cancel = speculative & !head_behind;

  wire head_in_order = start_loop ? start_loop_in_order : (start_in_order | start_closed);
  // a replay killed by the replacement of its entry holds back no segment
  // of the connection that now owns the handle
  wire replay_waiting = use_loop ? direct_start : ((replay_run & !replay_wait & !replay_killed & (replay_handle == pick10(record_handle, third_record)))
                                                   | record_blocked[third_record]);
  wire record_go = !record_killed[third_record] & (loop_head ? (head_ok & head_in_order & !replay_waiting) : record_taken[third_record]);
  wire enable = loop_replay ? !replay_killed : record_go;

  wire        next_closed;
  wire        next_collect;
  wire [1:0]  next_eoh;
  wire [3:0]  next_count;
  wire [6:0]  next_url;
  wire [6:0]  next_cookie;
  wire        token_end;
  wire        headers_end;
  wire        digit_write;
  wire [5:0]  digit_shift;
  wire [3:0]  digit_base;

  scanner_select u_select (
    .enable             (enable),
    .closed             (state_in[ST_CLOSED]),
    .collect            (state_in[ST_COLLECT]),
    .eoh                (state_in[ST_EOH +: 2]),
    .count              (state_in[ST_COUNT +: 4]),
    .url                (state_in[ST_URL +: 7]),
    .cookie             (state_in[ST_COOKIE +: 7]),
    .span_url           (span_url),
    .span_cookie        (span_cookie),
    .full_found         (full_found),
    .candidate_token    (candidate_token),
    .candidate_continue (candidate_continue),
    .candidate_count    (candidate_count),
    .candidate_eoh      (candidate_eoh),
    .full_next          (full_next),
    .eoh_found          (eoh_found),
    .eoh_progress       (eoh_progress),
    .tail_url           (tail_url),
    .carry_url          (carry_url),
    .tail_cookie        (tail_cookie),
    .carry_cookie       (carry_cookie),
    .carry_shift        (carry_shift),
    .digits_token       (digits_token),
    .digits_continue    (digits_continue),
    .payload_stop       (payload_stop),
    .next_closed        (next_closed),
    .next_collect       (next_collect),
    .next_eoh           (next_eoh),
    .next_count         (next_count),
    .next_url           (next_url),
    .next_cookie        (next_cookie),
    .token_end          (token_end),
    .headers_end        (headers_end),
    .digit_write        (digit_write),
    .digit_shift        (digit_shift),
    .digit_base         (digit_base)
  );

  wire [21:0] state_out = {next_closed, next_collect, next_eoh, next_count, next_cookie, next_url};
  wire take = enable & !state_in[ST_CLOSED];
  wire segment_go = third_head ? take : enable;

  generate
    for (r = 0; r < 3; r = r + 1) begin : select_record
      assign first_select[r] = select & head_frame & (third_record == r);
      assign last_select[r] = select & third_tail & !third_replay & (third_record == r);
    end
  endgenerate

  assign first_take = take & !cancel;

  // successor in the store
  wire [31:0] holder = third_replay ? replay_successor : pick32(record_successor, third_record);
  wire [31:0] replay_onehot = replay_run ? (32'd1 << replay_slot) : 32'd0;
  wire [31:0] committing = commit_valid ? (32'd1 << finishing_slot) : 32'd0;
  wire        commit_follows = (finishing_handle == third_handle) & (finishing_seq == third_end_next);
  wire [31:0] following = (holder & slot_valid & ~replay_onehot) | (commit_follows ? committing : 32'd0);
  wire        following_any = |following;
  wire [4:0]  following_slot = first_set(following);

  wire segment_done = select & third_tail & segment_go & !third_killed & !cancel;

  // the trigger acts a cycle after the select, when the state after the
  // segment sits in its context register, to keep it off the loop
  reg         trigger;
  reg         trigger_replay;
  reg         trigger_chain_end;
  reg [1:0]   trigger_record;
  reg [9:0]   trigger_handle;
  reg [23:0]  trigger_tag;
  reg [31:0]  trigger_end_next;
  reg [4:0]   trigger_slot;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      trigger <= 1'b0;
      trigger_chain_end <= 1'b0;
    end else begin
      trigger <= segment_done & following_any;
      trigger_chain_end <= select & third_tail & third_replay;
    end
  end

  always @(posedge clk) begin
    if (select) begin
      trigger_replay <= third_replay;
      trigger_record <= third_record;
      trigger_handle <= third_handle;
      trigger_tag <= third_tag;
      trigger_end_next <= third_end_next;
      trigger_slot <= following_slot;
    end
  end

  wire trigger_closed = trigger_replay ? replay_state[ST_CLOSED] : frame_state[ST_CLOSED];
  wire replay_handover = replay_wait & (trigger_handle == replay_handle);

  // A gap filled while the replay serves another connection parks its
  // record, which starts the replay once the unit is free, oldest record
  // number first. Parked records go before a new trigger.
  wire any_parked = |record_parked;
  assign direct_start = trigger & !trigger_closed & (trigger_replay | replay_handover | (!replay_busy & !any_parked));
  wire park = trigger & !trigger_closed & !direct_start;
  wire [1:0] parked_pick = record_park_ready[0] ? 2'd0 : record_park_ready[1] ? 2'd1 : 2'd2;
  wire parked_go = !replay_busy & (|record_park_ready);
  wire [31:0] parked_following = pick32(record_successor, parked_pick) & slot_valid;
  wire parked_start = parked_go & (|parked_following) & !record_killed[parked_pick];

  assign record_park = park ? (3'd1 << trigger_record) : 3'd0;
  assign record_unpark = parked_go ? (3'd1 << parked_pick) : 3'd0;

  assign replay_start = direct_start | parked_start;
  wire replay_end = trigger_chain_end & !replay_start;
  wire replay_copy = (direct_start & !trigger_replay) | parked_start;
  wire [1:0] copy_record = parked_start ? parked_pick : trigger_record;

  // a replay may start behind a tail whose connection holds stored segments
  wire [2:0] record_holding;

  generate
    for (r = 0; r < 3; r = r + 1) begin : holding_for
      assign record_holding[r] = |(record_same_handle[r*32 +: 32] & slot_valid);
    end
  endgenerate

  wire [9:0]  open_handle = allocate ? job_handle : pick10(record_handle, current_record);
  wire [23:0] open_tag = allocate ? job_tag : pick24(record_tag, current_record);
  wire [2:0]  record_other;

  generate
    for (r = 0; r < 3; r = r + 1) begin : other_for
      wire tail = (first_valid & first_tail & !first_replay & (first_record == r))
                  | (second_valid & second_tail & !second_replay & (second_record == r))
                  | (third_valid & third_tail & !third_replay & (third_record == r));
      wire source = record_parked[r] | (tail & (record_holding[r] | commit_valid));
      assign record_other[r] = source & (record_handle[r*10 +: 10] == open_handle) & (record_tag[r*24 +: 24] != open_tag);
    end
  endgenerate

  assign replay_other = (|record_other)
                        | (replay_busy & (replay_handle == open_handle) & (replay_tag != open_tag))
                        | (trigger & (trigger_handle == open_handle) & (trigger_tag != open_tag));

  // a segment on the handle of a parked replay counts as early
  wire [2:0] parked_next = (record_parked | record_park) & ~record_unpark;

  generate
    for (r = 0; r < 3; r = r + 1) begin : blocked_for
      wire [2:0] same;
      genvar p;
      for (p = 0; p < 3; p = p + 1) begin : pair
        assign same[p] = record_handle[p*10 +: 10] == record_handle[r*10 +: 10];
      end
      always @(posedge clk) begin
        if (!core_rst_n)
          record_blocked[r] <= 1'b0;
        else
          record_blocked[r] <= |(parked_next & same);
      end
    end
  endgenerate

  // a replay that runs out of stored segments waits while segments of its
  // connection counted as early are still to be committed, so that none is
  // left behind
  wire [2:0] record_same_replay;

  generate
    for (r = 0; r < 3; r = r + 1) begin : same_replay
      assign record_same_replay[r] = record_busy[r] & record_store_wait[r] & !record_killed[r] & (record_handle[r*10 +: 10] == replay_handle);
    end
  endgenerate

  wire replay_held = |record_same_replay;
  wire replay_resume = (replay_wait | replay_end) & !replay_start & commit_valid & (finishing_handle == replay_handle) & (finishing_seq == replay_end_next);
  wire replay_items = (first_valid & first_replay) | (second_valid & second_replay) | (third_valid & third_replay);
  wire replay_kill_done = replay_run & replay_killed & !replay_setup & !replay_sized & !replay_arriving & !replay_items;

  always @(posedge clk) begin
    if (select & loop_replay)
      replay_state <= state_out;
    else if (parked_start)
      replay_state <= pick22(record_known_state, parked_pick);
    else if (replay_copy)
      replay_state <= frame_state;
    if (select & !loop_replay)
      frame_state <= state_out;
  end

  // first-item decision, off the loop
  reg         decide_pending;
  reg [1:0]   decide_index;
  reg         decide_ok;
  reg         decide_closed;
  reg         decide_in_order;
  reg         decide_behind;
  reg         decide_waiting;
  reg [31:0]  decide_next;
  reg [31:0]  decide_seq;

  always @(posedge clk) begin
    if (!core_rst_n)
      decide_pending <= 1'b0;
    else
      decide_pending <= select & head_frame;
  end

  // a closed entry stays closed unless its head was behind it and taken
  always @(posedge clk) begin
    decide_index <= third_record;
    decide_ok <= head_ok;
    decide_closed <= state_in[ST_CLOSED] | (speculative & !(head_behind & take));
    decide_in_order <= head_in_order;
    decide_behind <= head_behind;
    decide_waiting <= replay_waiting;
    decide_next <= head_next;
    decide_seq <= pick32(record_seq, third_record);
  end

  wire decide_ahead = ahead(decide_seq, decide_next);
  wire decide_live = decide_ok & !decide_closed;

  generate
    for (r = 0; r < 3; r = r + 1) begin : decide_for
      assign decide_record[r] = decide_pending & (decide_index == r);
    end
  endgenerate

  assign decide_store = decide_live & decide_ahead & record_slot_valid[decide_index];
  assign decide_early = decide_live & (decide_ahead | (decide_waiting & decide_in_order));

  // a retransmission on a scanning entry is acked with the expected number
  wire decide_behind_ack = decide_pending & decide_live & decide_behind & !decide_in_order & !decide_waiting;

  // token digits

  reg  [63:0] digits_frame;
  reg  [63:0] digits_replay;
  reg  [59:0] start_digits;

  wire item_clk;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      late_valid <= 1'b0;
    else
      late_valid <= select;
  end

  always @(posedge item_clk) begin
    late_replay <= third_replay;
    late_tail <= third_tail;
    late_record <= third_record;
    late_go <= segment_go & !cancel;
    late_token <= token_end;
    late_headers <= headers_end;
    late_write <= digit_write;
    late_shift <= digit_shift;
    late_base <= digit_base;
    late_source <= {use_start, use_loop};
    late_hex <= item_hex;
    late_nibble <= item_nibble;
    start_digits <= start_digits_from_wb ? wb_entry_q[ENTRY_FIELD +: 60] : pick60(record_known_digits, third_record);
  end

  wire [63:0] context_digits = late_replay ? digits_replay : digits_frame;
  wire [63:0] digits_in = late_source[0] ? digits_replay : late_source[1] ? {start_digits, 4'd0} : context_digits;
  wire [63:0] digits_out;

  scanner_digits u_digits (
    .write      (late_write),
    .shift      (late_shift),
    .base       (late_base),
    .hex        (late_hex),
    .nibble     (late_nibble),
    .digits_in  (digits_in),
    .digits_out (digits_out)
  );

  always @(posedge clk) begin
    if (parked_start)
      digits_replay <= {pick60(record_known_digits, parked_pick), 4'd0};
    else if (late_valid & (late_replay | replay_copy))
      digits_replay <= digits_out;
    if (late_valid & !late_replay)
      digits_frame <= digits_out;
  end

  // write-back
  wire [21:0] written_state = late_replay ? replay_state : frame_state;
  wire        written_collect = written_state[ST_COLLECT] & !written_state[ST_CLOSED];
  wire [3:0]  written_count = written_collect ? written_state[ST_COUNT +: 4] : 4'd0;
  wire [2:0]  written_code = written_state[ST_CLOSED] ? STATE_CLOSED : written_collect ? STATE_COLLECTING : STATE_SEARCHING;
  wire [15:0] written_progress = {written_state[ST_EOH +: 2], to_matched(written_state[ST_COOKIE +: 7], cookie_marker_len), to_matched(written_state[ST_URL +: 7], url_marker_len)};
  wire [59:0] written_field = written_state[ST_CLOSED] ? 60'd0 : (written_collect & (written_count != 4'd0)) ? digits_out[63:4] : written_collect ? {44'd0, written_state[ST_EOH +: 2], 14'd0} : {44'd0, written_progress};

  wire wb_load = late_valid & late_tail & late_go;
  wire wb_clk;

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_load),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      wb_pending <= 1'b0;
    else
      wb_pending <= wb_load;
  end

  always @(posedge wb_clk) begin
    wb_replay <= late_replay;
    wb_record <= late_record;
    wb_handle_q <= late_handle;
    wb_state <= written_state;
    wb_entry_q <= {1'b1, written_code, late_tag, late_end_next, 4'd0, written_count, written_field};
  end

  // a segment whose entry was replaced meanwhile writes nothing
  wire wb_killed = wb_replay ? replay_killed : record_killed[wb_record];

  assign wb_valid = wb_pending & !wb_killed;
  assign wb_handle = wb_handle_q;
  assign wb_entry = wb_entry_q;

  // request end, or an ack of a segment taken without ending the request.
  // The decide stage holds the same item as the late stage, and a segment
  // that is behind is never taken, so the three loads never meet.
  reg        dec_pending;
  reg        dec_replay;
  reg [1:0]  dec_record;
  reg        dec_partial_q;
  reg        dec_token_valid_q;
  reg [63:0] dec_token_q;
  reg [31:0] dec_ack_q;

  wire dec_end = late_valid & late_go & (late_token | late_headers);
  wire dec_taken = late_valid & late_tail & late_go & !written_state[ST_CLOSED];
  wire dec_load = dec_end | dec_taken | decide_behind_ack;
  wire dec_clk;

  clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_load),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always @(posedge clk) begin
    if (!core_rst_n)
      dec_pending <= 1'b0;
    else
      dec_pending <= dec_load;
  end

  always @(posedge dec_clk) begin
    dec_replay <= late_replay;
    dec_record <= late_record;
    dec_partial_q <= !dec_end;
    dec_token_valid_q <= late_token;
    dec_token_q <= digits_out;
    dec_ack_q <= decide_behind_ack ? decide_next : late_end_next;
  end

  wire dec_killed = dec_replay ? replay_killed : record_killed[dec_record];

  assign dec_valid = dec_pending & !dec_killed;
  assign dec_partial = dec_partial_q;
  assign dec_token_valid = dec_token_valid_q;
  assign dec_token = dec_token_q;
  assign dec_ack_number = dec_ack_q;
  assign dec_ctx = dec_replay ? replay_ctx : pick_ctx(record_ctx, dec_record);

  // early segment commit

  assign finishing_record = record_finishing[0] ? 2'd0 : record_finishing[1] ? 2'd1 : 2'd2;
  wire finishing_any = |record_finishing;

  // slots held by the connection
  wire [1:0]  closing_record = record_closing[0] ? 2'd0 : record_closing[1] ? 2'd1 : 2'd2;
  wire [31:0] closing_same = pick32(record_same_handle, closing_record) & slot_valid;
  wire [31:0] pair_count;
  wire [23:0] quad_count;
  wire [15:0] octet_count;
  wire [9:0]  half_count;
  wire [5:0]  closing_held;
  reg         room;

  generate
    for (r = 0; r < 16; r = r + 1) begin : count_pairs
      assign pair_count[r*2 +: 2] = {1'b0, closing_same[2*r]} + {1'b0, closing_same[2*r + 1]};
    end
    for (r = 0; r < 8; r = r + 1) begin : count_quads
      assign quad_count[r*3 +: 3] = {1'b0, pair_count[r*4 +: 2]} + {1'b0, pair_count[r*4 + 2 +: 2]};
    end
    for (r = 0; r < 4; r = r + 1) begin : count_octets
      assign octet_count[r*4 +: 4] = {1'b0, quad_count[r*6 +: 3]} + {1'b0, quad_count[r*6 + 3 +: 3]};
    end
    for (r = 0; r < 2; r = r + 1) begin : count_halves
      assign half_count[r*5 +: 5] = {1'b0, octet_count[r*8 +: 4]} + {1'b0, octet_count[r*8 + 4 +: 4]};
    end
  endgenerate

  assign closing_held = {1'b0, half_count[4:0]} + {1'b0, half_count[9:5]};

  always @(posedge clk)
    room <= closing_held < 6'd8;

  // a stored segment holds what its frame held, up to its cut end
  wire [31:0] closing_seq = pick32(record_seq, closing_record);

  always @(posedge clk) begin
    finishing_handle <= pick10(record_handle, closing_record);
    finishing_seq <= closing_seq;
    finishing_len <= pick8(record_end_low, closing_record) - closing_seq[7:0];
    finishing_slot <= pick5(record_slot, closing_record);
  end

  wire finishing_replaced = repl_valid & (repl_handle == finishing_handle);
  wire finishing_live = finishing_any & !record_killed[finishing_record] & !finishing_replaced;
  assign commit_valid = finishing_live & record_early_store[finishing_record] & room;
  wire release_valid = finishing_any & record_slot_valid[finishing_record] & !commit_valid;

  reg stored_pulse;
  reg dropped_pulse;
  reg replayed_pulse;

  // replay of stored rows

  wire replay_taken = replay_arriving & replay_arriving_last;

  scanner_slots u_slots (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .epoch_advance     (epoch_advance),
    .repl_valid        (repl_valid),
    .repl_handle       (repl_handle),
    .replay_active     (replay_run),
    .replay_slot       (replay_slot),
    .reserve           (reserve),
    .free_slot         (slot_free),
    .free_found        (slot_free_found),
    .release_valid     (release_valid),
    .release_slot      (finishing_slot),
    .commit_valid      (commit_valid),
    .commit_slot       (finishing_slot),
    .commit_handle     (finishing_handle),
    .commit_seq        (finishing_seq),
    .commit_len        (finishing_len),
    .taken_valid       (replay_taken),
    .taken_slot        (replay_slot),
    .bank_handle       (bank_handle),
    .bank_seq          (bank_seq),
    .bank_handle_match (bank_handle_match),
    .bank_seq_match    (bank_seq_match),
    .valid             (slot_valid),
    .len_slot          (replay_slot),
    .len_out           (slot_len)
  );

  // successor bank search
  reg [2:0]  bank_pending;
  reg        bank_valid;
  reg        bank_replay;
  reg [1:0]  bank_target;
  reg [9:0]  bank_handle_q;
  reg [31:0] bank_seq_q;

  // a cut record searches again, ahead of the other searches
  wire [1:0] bank_record = bank_pending[0] ? 2'd0 : bank_pending[1] ? 2'd1 : 2'd2;
  wire bank_any_record = |bank_pending;
  wire bank_for_record = !cut_pending & bank_any_record;
  wire bank_for_replay = !cut_pending & !bank_any_record & replay_bank_pending;

  assign bank_handle = bank_handle_q;
  assign bank_seq = bank_seq_q;

  always @(posedge clk) begin
    if (!core_rst_n)
      bank_valid <= 1'b0;
    else
      bank_valid <= cut_pending | bank_for_record | bank_for_replay;
  end

  always @(posedge clk) begin
    bank_replay <= !cut_pending & !bank_any_record;
    bank_target <= cut_pending ? cut_record : bank_record;
    bank_handle_q <= cut_pending ? pick10(record_handle, cut_record)
                     : bank_for_record ? pick10(record_handle, bank_record) : replay_handle;
    bank_seq_q <= cut_pending ? cut_end_next : bank_for_record ? pick32(record_end_next, bank_record) : replay_end_next;
  end

  wire bank_replay_load = bank_valid & bank_replay;

  generate
    for (r = 0; r < 3; r = r + 1) begin : bank_for
      assign bank_grant[r] = bank_valid & !bank_replay & (bank_target == r);
      always @(posedge clk) begin
        if (!core_rst_n)
          bank_pending[r] <= 1'b0;
        else if (settle & (current_record == r))
          bank_pending[r] <= 1'b1;
        else if ((bank_for_record & (bank_record == r)) | (cut_pending & (cut_record == r)))
          bank_pending[r] <= 1'b0;
      end
    end
  endgenerate

  wire replay_commit_same = commit_valid & (finishing_handle == replay_handle) & (finishing_seq == replay_end_next);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      replay_run <= 1'b0;
      replay_wait <= 1'b0;
      replay_setup <= 1'b0;
      replay_sized <= 1'b0;
      replay_killed <= 1'b0;
      replay_drain <= 2'd0;
      replay_arriving <= 1'b0;
      replay_bank_pending <= 1'b0;
    end else begin
      replay_setup <= replay_start | replay_resume;
      if (replay_start | replay_resume) begin
        replay_run <= 1'b1;
        replay_wait <= 1'b0;
        if (replay_copy)
          replay_killed <= 1'b0;
      end else if (replay_end & replay_held & !replay_killed) begin
        replay_wait <= 1'b1;
      end else if (replay_end | replay_kill_done | (replay_wait & !replay_held)) begin
        replay_run <= 1'b0;
        replay_wait <= 1'b0;
        replay_drain <= 2'd2;
      end else if (replay_drain != 2'd0) begin
        replay_drain <= replay_drain - 2'd1;
      end
      replay_sized <= replay_setup;
      if (replay_sized) begin
        replay_bank_pending <= 1'b1;
      end else if (bank_for_replay) begin
        replay_bank_pending <= 1'b0;
      end
      if (repl_valid & replay_run & (repl_handle == replay_handle))
        replay_killed <= 1'b1;
      replay_arriving <= replay_read & read_granted;
    end
  end

  always @(posedge clk) begin
    if (replay_start) begin
      replay_slot <= parked_start ? first_set(parked_following) : trigger_slot;
      replay_seq <= parked_start ? pick32(record_end_next, parked_pick) : trigger_end_next;
      replay_handle <= parked_start ? pick10(record_handle, parked_pick) : trigger_handle;
      replay_tag <= parked_start ? pick24(record_tag, parked_pick) : trigger_tag;
      replay_row <= 3'd0;
      replay_rows <= 3'd0;
    end else if (replay_resume) begin
      replay_slot <= finishing_slot;
      replay_seq <= replay_end_next;
      replay_row <= 3'd0;
      replay_rows <= 3'd0;
    end else if (replay_setup) begin
      replay_len <= slot_len;
      replay_seq_carry <= replay_seq[31:8] + 24'd1;
    end else if (replay_sized) begin
      replay_end_next <= {replay_low[8] ? replay_seq_carry : replay_seq[31:8], replay_low[7:0]};
      replay_rows <= replay_len[7:5] + {2'd0, replay_len[4:0] != 5'd0};
      replay_stop <= replay_len[4:0] - 5'd1;
    end else if (replay_read & read_granted) begin
      replay_row <= replay_row + 3'd1;
    end
    replay_arriving_first <= replay_row == 3'd0;
    replay_arriving_last <= replay_row == replay_rows - 3'd1;
    replay_arriving_stop <= (replay_row == replay_rows - 3'd1) ? replay_stop : 5'd31;
  end

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : replay_match
      always @(posedge clk) begin
        if (replay_start | replay_resume)
          replay_successor[i] <= 1'b0;
        else if (replay_commit_same & (finishing_slot == i))
          replay_successor[i] <= 1'b1;
        else if (bank_replay_load)
          replay_successor[i] <= bank_seq_match[i];
      end
    end
  endgenerate

  wire replay_ctx_clk;

  clock_gate u_replay_ctx_gate (
    .clk         (clk),
    .enable      (replay_copy),
    .test_enable (scan_en),
    .gated_clk   (replay_ctx_clk)
  );

  always @(posedge replay_ctx_clk)
    replay_ctx <= pick_ctx(record_ctx, copy_record);

  // event pulses
  always @(posedge clk) begin
    if (!core_rst_n) begin
      stored_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      replayed_pulse <= 1'b0;
    end else begin
      stored_pulse <= commit_valid;
      dropped_pulse <= finishing_live & record_early_seen[finishing_record] & !commit_valid;
      replayed_pulse <= replay_taken & !replay_killed;
    end
  end

  assign ev_early_stored = stored_pulse;
  assign ev_early_dropped = dropped_pulse;
  assign ev_replayed = replayed_pulse;

endmodule
