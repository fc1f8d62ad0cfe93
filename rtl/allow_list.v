module allow_list (
  input  wire                clk,
  input  wire                core_rst_n,
  input  wire                port_rst_n,  // the core reset, released by a synchronizer near this port's pins
  input  wire                scan_en,

  input  wire [5:0]          allow_max_age,
  input  wire                epoch_advance,

  input  wire                alq_valid,
  input  wire [127:0]        alq_source,
  input  wire [7:0]          alq_tag,
  output wire                alr_valid,
  output wire                alr_hit,
  output wire [7:0]          alr_tag,

  input  wire                lk_valid,
  input  wire [127:0]        lk_source,
  output wire                lk_res_valid,
  output wire                lk_res_hit,

  input  wire                ins_valid,
  input  wire [127:0]        ins_source,
  output wire                ins_ready,

  output wire                al_init_done,
  output wire [5:0]          age_epoch
);

  function [10:0] row;
    input        way;
    input [31:0] fingerprint;
    row = fingerprint[10:0] ^ (way ? fingerprint[21:11] : fingerprint[31:21]);
  endfunction

  // query input register, fed straight from the pins
  reg         query_valid;
  reg [127:0] query_source;
  reg [7:0]   query_tag;

  always @(posedge clk) begin
    if (!core_rst_n)
      query_valid <= 1'b0;
    else
      query_valid <= alq_valid;
  end

  always @(posedge clk) begin
    query_source <= alq_source;
    query_tag <= alq_tag;
  end

  wire [31:0] query_fingerprint;

  allow_list_hash u_query_hash (
    .source      (query_source),
    .fingerprint (query_fingerprint)
  );

  // lookup queue
  wire        lookup_waiting;
  wire [31:0] lookup_fingerprint;
  wire        slot_lookup;

  allow_list_lookup_queue u_lookups (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .push             (lk_valid),
    .source           (lk_source),
    .pop              (slot_lookup),
    .head_valid       (lookup_waiting),
    .head_fingerprint (lookup_fingerprint)
  );

  // insert queue
  wire        insert_ready;
  wire [31:0] insert_fingerprint;
  wire        insert_issue;
  reg  [31:0] read_fingerprint;
  wire        queue_hit;

  allow_list_insert_queue u_inserts (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .push               (ins_valid),
    .source             (ins_source),
    .ready              (ins_ready),
    .issue              (insert_issue),
    .head_ready         (insert_ready),
    .head_fingerprint   (insert_fingerprint),
    .search_fingerprint (read_fingerprint),
    .search_hit         (queue_hit)
  );

  // sweep, scrub and aging epoch
  wire        init_done;
  wire [10:0] scrub_row;
  wire [1:0]  clear_valid;
  wire [10:0] clear_row0;
  wire [10:0] clear_row1;
  wire        rewind;
  wire        advance;
  wire        scrub_go;
  reg         check_scrub;
  reg         check_fresh;
  reg  [31:0] check_fingerprint;
  wire [1:0]  clear_request;
  wire [1:0]  clear_go;
  wire        clear_writing;
  reg  [1:0]  sram_write;
  reg  [10:0] sram_address0;
  reg  [10:0] sram_address1;

  allow_list_scrub u_scrub (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .epoch_advance  (epoch_advance),
    .scrub_issue    (scrub_go),
    .result_valid   (check_scrub),
    .result_fresh   (check_fresh),
    .result_row     (check_fingerprint[10:0]),
    .clear_request  (clear_request),
    .clear_issue    (clear_go),
    .write_enable   (sram_write),
    .write_address0 (sram_address0),
    .write_address1 (sram_address1),
    .clear_writing  (clear_writing),
    .init_done      (init_done),
    .scrub_row      (scrub_row),
    .clear_valid    (clear_valid),
    .clear_row0     (clear_row0),
    .clear_row1     (clear_row1),
    .rewind         (rewind),
    .advance        (advance),
    .age_epoch      (age_epoch)
  );

  assign al_init_done = init_done;

  // slot owner
  // A query always takes both SRAMs. Lookups come next, except that the
  // writers get the slot after 7 slots without one.
  reg  [2:0] writer_wait;
  wire       writer_due = &writer_wait;
  wire       slot_query = query_valid && init_done;
  wire       slot_writer;

  assign slot_lookup = !query_valid && init_done && lookup_waiting && !writer_due;
  assign slot_writer = !query_valid && init_done && !slot_lookup;

  always @(posedge clk) begin
    if (!core_rst_n || !init_done || slot_writer)
      writer_wait <= 3'd0;
    else if (!writer_due)
      writer_wait <= writer_wait + 3'd1;
  end

  // writers, per way
  // A refresh or clear never follows another write to its way directly, so that
  // a write to the same row cancels it before it can issue.
  // An insert reads both of its rows in a slot of its own, after every write
  // that is waiting, and writes once its way has been chosen.
  reg         refresh_valid;
  reg         refresh_way;
  reg  [31:0] refresh_fingerprint;
  reg         insert_open;
  reg         insert_chosen;
  reg         insert_way;
  wire        insert_waiting = init_done && insert_ready && !insert_open;
  wire        insert_fetch;
  wire [1:0]  insert_go;
  wire [1:0]  refresh_go;
  wire [1:0]  write_go;
  wire [1:0]  write_entry;

  assign insert_go[0] = slot_writer && insert_chosen && !insert_way;
  assign insert_go[1] = slot_writer && insert_chosen && insert_way;
  assign clear_go = {2{slot_writer}} & ~insert_go & clear_valid & ~sram_write;
  assign refresh_go[0] = slot_writer && !insert_go[0] && !clear_valid[0] && !sram_write[0] && refresh_valid && !refresh_way;
  assign refresh_go[1] = slot_writer && !insert_go[1] && !clear_valid[1] && !sram_write[1] && refresh_valid && refresh_way;
  assign write_entry = insert_go | refresh_go;
  assign write_go = write_entry | clear_go;
  assign insert_fetch = slot_writer && write_go == 2'b00 && insert_waiting;
  assign scrub_go = slot_writer && write_go == 2'b00 && !insert_waiting;
  assign insert_issue = |insert_go;

  // SRAM inputs
  reg  [1:0]  sram_enable;
  reg  [38:0] sram_data0;
  reg  [38:0] sram_data1;
  wire [31:0] slot_fingerprint;
  wire [31:0] write_fingerprint0;
  wire [31:0] write_fingerprint1;
  wire        slot_read = slot_query || slot_lookup || insert_fetch || scrub_go;

  // scrub and sweep rows go in as fingerprints whose row is the same in both ways
  assign slot_fingerprint = slot_query ? query_fingerprint :
                            slot_lookup ? lookup_fingerprint :
                            insert_waiting ? insert_fingerprint :
                            {21'd0, scrub_row};
  assign write_fingerprint0 = ({32{insert_go[0]}} & insert_fingerprint) | ({32{refresh_go[0]}} & refresh_fingerprint);
  assign write_fingerprint1 = ({32{insert_go[1]}} & insert_fingerprint) | ({32{refresh_go[1]}} & refresh_fingerprint);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      sram_enable <= 2'b00;
      sram_write <= 2'b00;
    end else begin
      sram_enable <= {2{!init_done || slot_read}} | write_go;
      sram_write <= {2{!init_done}} | write_go;
    end
  end

  always @(posedge clk) begin
    if (clear_go[0])
      sram_address0 <= clear_row0;
    else if (write_entry[0])
      sram_address0 <= row(1'b0, write_fingerprint0);
    else
      sram_address0 <= row(1'b0, slot_fingerprint);

    if (clear_go[1])
      sram_address1 <= clear_row1;
    else if (write_entry[1])
      sram_address1 <= row(1'b1, write_fingerprint1);
    else
      sram_address1 <= row(1'b1, slot_fingerprint);

    sram_data0 <= {write_entry[0], {6{write_entry[0]}} & age_epoch, write_fingerprint0};
    sram_data1 <= {write_entry[1], {6{write_entry[1]}} & age_epoch, write_fingerprint1};
  end

  assign clear_writing = |(sram_write & ~{sram_data1[38], sram_data0[38]});

  wire [38:0] way0_data;
  wire [38:0] way1_data;

  sram_2048x39 u_way0 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_address0),
    .wdata (sram_data0),
    .rdata (way0_data)
  );

  sram_2048x39 u_way1 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_address1),
    .wdata (sram_data1),
    .rdata (way1_data)
  );

  // issue stage, alongside the SRAM inputs
  reg        issue_answer;
  reg        issue_query;
  reg        issue_lookup;
  reg        issue_insert;
  reg        issue_scrub;
  reg [31:0] issue_fingerprint;
  reg [7:0]  issue_tag;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      issue_answer <= 1'b0;
      issue_query <= 1'b0;
      issue_lookup <= 1'b0;
      issue_insert <= 1'b0;
      issue_scrub <= 1'b0;
    end else begin
      issue_answer <= query_valid;
      issue_query <= slot_query;
      issue_lookup <= slot_lookup;
      issue_insert <= insert_fetch;
      issue_scrub <= scrub_go && !rewind;
    end
  end

  always @(posedge clk) begin
    issue_fingerprint <= slot_fingerprint;
    issue_tag <= query_tag;
  end

  // access stage, SRAM cycle
  // Each stage notes writes to its rows that the read could not see. Such a
  // row gets no refresh or clear from this read, and an insert reads it again.
  reg        access_answer;
  reg        access_query;
  reg        access_lookup;
  reg        access_insert;
  reg        access_scrub;
  reg [31:0] access_fingerprint;
  reg [7:0]  access_tag;
  wire [1:0] access_overwritten;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      access_answer <= 1'b0;
      access_query <= 1'b0;
      access_lookup <= 1'b0;
      access_insert <= 1'b0;
      access_scrub <= 1'b0;
    end else begin
      access_answer <= issue_answer;
      access_query <= issue_query;
      access_lookup <= issue_lookup;
      access_insert <= issue_insert;
      access_scrub <= issue_scrub && !rewind;
    end
  end

  always @(posedge clk) begin
    access_fingerprint <= issue_fingerprint;
    access_tag <= issue_tag;
  end

  assign access_overwritten[0] = sram_write[0] && sram_address0 == row(1'b0, access_fingerprint);
  assign access_overwritten[1] = sram_write[1] && sram_address1 == row(1'b1, access_fingerprint);

  // read stage, data registers at the SRAM data pins
  reg        read_answer;
  reg        read_query;
  reg        read_lookup;
  reg        read_insert;
  reg        read_scrub;
  reg [7:0]  read_tag;
  reg [1:0]  read_overwritten;
  reg [38:0] read_data0;
  reg [38:0] read_data1;
  wire       read_clk;
  wire [1:0] read_overwritten_now;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      read_answer <= 1'b0;
      read_query <= 1'b0;
      read_lookup <= 1'b0;
      read_insert <= 1'b0;
      read_scrub <= 1'b0;
    end else begin
      read_answer <= access_answer;
      read_query <= access_query;
      read_lookup <= access_lookup;
      read_insert <= access_insert;
      read_scrub <= access_scrub && !rewind;
    end
  end

  always @(posedge clk) begin
    read_fingerprint <= access_fingerprint;
    read_tag <= access_tag;
    read_overwritten <= access_overwritten;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_query || access_lookup || access_insert || access_scrub),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data0 <= way0_data;
    read_data1 <= way1_data;
  end

  assign read_overwritten_now[0] = read_overwritten[0] || (sram_write[0] && sram_address0 == row(1'b0, read_fingerprint));
  assign read_overwritten_now[1] = read_overwritten[1] || (sram_write[1] && sram_address1 == row(1'b1, read_fingerprint));

  // check stage, compare and merge with the insert queue
  reg        check_answer;
  reg        check_query;
  reg        check_lookup;
  reg        check_insert;
  reg [7:0]  check_tag;
  reg [1:0]  check_overwritten;
  reg [1:0]  check_valid;
  reg [1:0]  check_match;
  reg [5:0]  check_age0;
  reg [5:0]  check_age1;
  reg        check_queued;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      check_answer <= 1'b0;
      check_query <= 1'b0;
      check_lookup <= 1'b0;
      check_insert <= 1'b0;
      check_scrub <= 1'b0;
    end else begin
      check_answer <= read_answer;
      check_query <= read_query;
      check_lookup <= read_lookup;
      check_insert <= read_insert;
      check_scrub <= read_scrub && !rewind;
    end
  end

  always @(posedge clk) begin
    check_fresh <= !advance;
    check_fingerprint <= read_fingerprint;
    check_tag <= read_tag;
    check_overwritten <= read_overwritten_now;
    check_valid <= {read_data1[38], read_data0[38]};
    check_match[0] <= read_data0[31:0] == read_fingerprint;
    check_match[1] <= read_data1[31:0] == read_fingerprint;
    check_age0 <= age_epoch - read_data0[37:32];
    check_age1 <= age_epoch - read_data1[37:32];
    check_queued <= queue_hit;
  end

  wire [1:0] check_overwritten_now;

  assign check_overwritten_now[0] = check_overwritten[0] || (sram_write[0] && sram_address0 == row(1'b0, check_fingerprint));
  assign check_overwritten_now[1] = check_overwritten[1] || (sram_write[1] && sram_address1 == row(1'b1, check_fingerprint));

  // result
  wire [1:0] live = {check_age1 < allow_max_age, check_age0 < allow_max_age};
  wire [1:0] holds = check_valid & check_match;
  wire [1:0] hits = holds & live;
  wire [1:0] vacant = ~check_valid | ~live;
  wire       found = check_queued || hits != 2'b00;

  assign clear_request = {2{check_scrub}} & check_valid & ~live & ~check_overwritten_now;

  // refresh
  wire hit_way = !hits[0];
  wire hit_stale = hits[0] ? check_age0 != 6'd0 : check_age1 != 6'd0;
  wire refresh_request = check_lookup && !check_queued && hits != 2'b00 && hit_stale && !check_overwritten_now[hit_way];
  wire refresh_clk;
  wire refresh_cancel;

  clock_gate u_refresh_gate (
    .clk         (clk),
    .enable      (!refresh_valid),
    .test_enable (scan_en),
    .gated_clk   (refresh_clk)
  );

  always @(posedge refresh_clk) begin
    refresh_way <= hit_way;
    refresh_fingerprint <= check_fingerprint;
  end

  assign refresh_cancel = sram_write[refresh_way] && (refresh_way ? sram_address1 : sram_address0) == row(refresh_way, refresh_fingerprint);

  always @(posedge clk) begin
    if (!core_rst_n)
      refresh_valid <= 1'b0;
    else if (refresh_valid)
      refresh_valid <= refresh_go == 2'b00 && !refresh_cancel;
    else
      refresh_valid <= refresh_request;
  end

  // insert way
  // A refresh still waiting for either row also sends the insert back to read
  // again, so that the choice sees every renewal posted before it.
  wire [1:0] renewing;

  assign renewing[0] = refresh_valid && !refresh_way && row(1'b0, refresh_fingerprint) == row(1'b0, check_fingerprint);
  assign renewing[1] = refresh_valid && refresh_way && row(1'b1, refresh_fingerprint) == row(1'b1, check_fingerprint);

  wire insert_retry = check_overwritten_now != 2'b00 || renewing != 2'b00;
  wire insert_choice = hits != 2'b00 ? !hits[0] :
                       holds != 2'b00 ? !holds[0] :
                       vacant != 2'b00 ? !vacant[0] :
                       check_age1 > check_age0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      insert_open <= 1'b0;
      insert_chosen <= 1'b0;
    end else begin
      insert_open <= (insert_open || insert_fetch) && !insert_issue && !(check_insert && insert_retry);
      insert_chosen <= (insert_chosen || (check_insert && !insert_retry)) && !insert_issue;
    end
  end

  always @(posedge clk) begin
    if (check_insert)
      insert_way <= insert_choice;
  end

  // outputs
  reg       answer_valid;
  reg       answer_hit;
  reg [7:0] answer_tag;
  reg       result_valid;
  reg       result_hit;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      answer_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      answer_valid <= check_answer;
      result_valid <= check_lookup;
    end
  end

  always @(posedge clk) begin
    answer_hit <= check_query && found;
    answer_tag <= check_tag;
    result_hit <= found;
  end

  assign alr_valid = answer_valid && port_rst_n;
  assign alr_hit = answer_hit;
  assign alr_tag = answer_tag;
  assign lk_res_valid = result_valid;
  assign lk_res_hit = result_hit;

endmodule
