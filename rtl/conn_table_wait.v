module conn_table_wait (
  input  wire          clk,
  input  wire          core_rst_n,
  input  wire          scan_en,

  input  wire          ticket_take,
  output reg  [2:0]    ticket,
  output wire          ticket_ok,
  input  wire          s1_valid,
  input  wire          s2_valid,
  output wire          room_ok,

  input  wire          lk_res_valid,
  input  wire          lk_res_hit,
  output reg           allow_valid,
  output reg  [2:0]    allow_ticket,
  output reg           allow_hit,

  input  wire          kill_valid,
  input  wire [2:0]    kill_check,
  input  wire          kill_gen,

  input  wire          s2_challenge,
  input  wire          s2_connection,
  input  wire [2:0]    s2_ticket,
  input  wire          s2_syn_action,
  input  wire          s2_ack_action,
  input  wire          s2_payload,
  input  wire [6:0]    s2_record,
  input  wire          s2_live,
  input  wire          s2_open,
  input  wire          s2_resend,
  input  wire          s2_pend,
  input  wire [2:0]    s2_pend_check,
  input  wire          s2_pend_gen,
  input  wire [9:0]    s2_handle,
  input  wire [23:0]   s2_tag,
  input  wire [10:0]   s2_offset,

  input  wire          verdict_full,
  input  wire          job_full,
  output wire          decide,
  output wire [7:0]    verdict_word,
  output wire [47:0]   job_word,

  output reg           ev_frame_admitted,
  output reg           ev_frame_dropped
);

  localparam W_CHALLENGE = 0;
  localparam W_CONNECTION = 1;
  localparam W_TICKET = 2;
  localparam W_SYN = 5;
  localparam W_ACK = 6;
  localparam W_PAYLOAD = 7;
  localparam W_RECORD = 8;
  localparam W_LIVE = 15;
  localparam W_PEND_CHECK = 16;
  localparam W_PEND_GEN = 19;
  localparam W_HANDLE = 20;
  localparam W_TAG = 30;
  localparam W_OFFSET = 54;
  localparam W_OPEN = 65;
  localparam W_RESEND = 66;
  localparam W_WIDTH = 67;

  genvar  k;

  // allow-list tickets
  reg [2:0] arrival_ticket;
  reg [3:0] open_tickets;
  reg [7:0] result_valid;
  reg [7:0] result_hit;

  assign ticket_ok = !open_tickets[3];

  // waiting frames
  reg  [2:0]         write_index;
  reg  [2:0]         read_index;
  reg  [3:0]         count;
  reg  [7:0]         pend;
  wire [W_WIDTH*8-1:0] words;
  wire [W_WIDTH-1:0] push_word = {s2_resend, s2_open, s2_offset, s2_tag, s2_handle, s2_pend_gen, s2_pend_check, s2_live, s2_record, s2_payload, s2_ack_action, s2_syn_action, s2_ticket, s2_connection, s2_challenge};
  wire [W_WIDTH-1:0] head = words[read_index*W_WIDTH +: W_WIDTH];

  assign room_ok = (count + {3'd0, s1_valid} + {3'd0, s2_valid}) < 4'd8;

  generate
    for (k = 0; k < 8; k = k + 1) begin : slot
      localparam [2:0] NUMBER = k;
      wire               load_clk;
      reg  [W_WIDTH-1:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (s2_valid && write_index == NUMBER),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always @(posedge load_clk)
        word <= push_word;

      assign words[k*W_WIDTH +: W_WIDTH] = word;
    end
  endgenerate

  // An allow-list hit cancels the allocation that a waiting frame saw as
  // pending, and the frame then counts as having no entry.
  generate
    for (k = 0; k < 8; k = k + 1) begin : pend_bit
      localparam [2:0] NUMBER = k;
      wire killed = kill_valid && words[k*W_WIDTH + W_PEND_CHECK +: 3] == kill_check && words[k*W_WIDTH + W_PEND_GEN] == kill_gen;

      always @(posedge clk) begin
        if (s2_valid && write_index == NUMBER)
          pend[k] <= s2_pend;
        else if (killed)
          pend[k] <= 1'b0;
      end
    end
  endgenerate

  // decision
  wire       head_challenge = head[W_CHALLENGE];
  wire       head_connection = head[W_CONNECTION];
  wire [2:0] head_ticket = head[W_TICKET +: 3];
  wire       head_killed = kill_valid && head[W_PEND_CHECK +: 3] == kill_check && head[W_PEND_GEN] == kill_gen;
  wire       head_pend = pend[read_index] && !head_killed;
  wire       head_entry = head[W_LIVE] || head_pend;
  wire       head_open = head[W_OPEN] || head_pend;
  wire       stored = result_valid[head_ticket];
  wire       arriving = lk_res_valid && arrival_ticket == head_ticket;
  wire       allowed = stored ? result_hit[head_ticket] : lk_res_hit;

  assign decide = (count != 4'd0) && (!head_challenge || stored || arriving) && !verdict_full && !job_full;

  // An allowed source is held back only by an open entry, a pending
  // allocation, or a segment with payload behind its closed entry, which is
  // a request sent again and reopens the entry as for any other source.
  wire admit = !head_challenge || (allowed && !(head_connection && (head_open || head[W_RESEND])));
  wire scan = head_connection && head[W_ACK] && head[W_PAYLOAD] && head_entry && !admit;
  wire syn = head_connection && head[W_SYN] && !admit;

  assign verdict_word = {admit, head[W_RECORD +: 7]};
  assign job_word = {scan, head[W_HANDLE +: 10], head[W_TAG +: 24], head[W_OFFSET +: 11], head_connection, syn};

  wire consume = decide && head_challenge;

  // pointers and counters
  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      ticket <= 3'd0;
      arrival_ticket <= 3'd0;
      open_tickets <= 4'd0;
      allow_valid <= 1'b0;
      ev_frame_admitted <= 1'b0;
      ev_frame_dropped <= 1'b0;
    end else begin
      if (s2_valid)
        write_index <= write_index + 3'd1;
      if (decide)
        read_index <= read_index + 3'd1;
      count <= count + {3'd0, s2_valid} - {3'd0, decide};
      if (ticket_take)
        ticket <= ticket + 3'd1;
      if (lk_res_valid)
        arrival_ticket <= arrival_ticket + 3'd1;
      open_tickets <= open_tickets + {3'd0, ticket_take} - {3'd0, consume};
      allow_valid <= lk_res_valid;
      ev_frame_admitted <= decide && admit;
      ev_frame_dropped <= decide && !admit;
    end
  end

  // allow-list results by ticket
  generate
    for (k = 0; k < 8; k = k + 1) begin : result
      localparam [2:0] NUMBER = k;

      always @(posedge clk) begin
        if (!core_rst_n)
          result_valid[k] <= 1'b0;
        else if (consume && head_ticket == NUMBER)
          result_valid[k] <= 1'b0;
        else if (lk_res_valid && arrival_ticket == NUMBER)
          result_valid[k] <= 1'b1;
      end

      always @(posedge clk) begin
        if (lk_res_valid && arrival_ticket == NUMBER) begin
          result_hit[k] <= lk_res_hit;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    allow_ticket <= arrival_ticket;
    allow_hit <= lk_res_hit;
  end

endmodule
