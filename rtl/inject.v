module inject (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         port_rst_n,  // the core reset, released by a synchronizer near this port's pins
  input  wire         scan_en,

  input  wire         rsp_valid,
  input  wire [255:0] rsp_data,
  input  wire [31:0]  rsp_keep,
  input  wire [2:0]   rsp_kind,
  input  wire         rsp_last,
  output reg          rsp_ready,

  output wire [255:0] inj_tdata,
  output wire [31:0]  inj_tkeep,
  output wire [7:0]   inj_tuser,
  output wire         inj_tlast,
  output wire         inj_tvalid,
  input  wire         inj_tready
);

  localparam WIDTH = 297;

  wire push = rsp_valid && rsp_ready;

  // first-beat flag, which a reset also sets for the beat after a cut frame
  reg in_frame;

  always @(posedge clk) begin
    if (!core_rst_n)
      in_frame <= 1'b0;
    else if (push)
      in_frame <= !rsp_last;
  end

  wire [7:0] user = {!in_frame, 4'd0, rsp_kind};
  wire [WIDTH-1:0] beat = {rsp_last, user, rsp_keep, rsp_data};

  reg  [WIDTH-1:0] head;
  reg              head_valid;
  reg  [WIDTH-1:0] entry0;
  reg  [WIDTH-1:0] entry1;
  reg  [1:0]       count;
  reg              write_pointer;
  reg              read_pointer;

  assign inj_tdata = head[255:0];
  assign inj_tkeep = head[287:256];
  assign inj_tuser = head[295:288];
  assign inj_tlast = head[296] && head_valid;
  assign inj_tvalid = head_valid && port_rst_n;

  // inj_tready reaches only the enables below
  wire skid_any = count != 2'd0;
  wire head_free = !head_valid || inj_tready;
  wire head_load = head_free && (skid_any || push);
  wire skid_push = push && (skid_any || !head_free);
  wire skid_pop = head_free && skid_any;

  // output register
  wire head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (!skid_any)
      head <= beat;
    else if (read_pointer)
      head <= entry1;
    else
      head <= entry0;
  end

  // skid entries
  wire entry0_clk;
  wire entry1_clk;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (skid_push && !write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (skid_push && write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk)
    entry0 <= beat;

  always @(posedge entry1_clk)
    entry1 <= beat;

  // Room is granted a cycle ahead without counting this cycle's pop, so a
  // beat in every cycle needs the two skid entries.
  wire [1:0] occupancy = count + {1'b0, head_valid};

  always @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      rsp_ready <= 1'b1;
    end else begin
      head_valid <= skid_any || push || (head_valid && !inj_tready);
      count <= count + {1'b0, skid_push} - {1'b0, skid_pop};
      write_pointer <= write_pointer ^ skid_push;
      read_pointer <= read_pointer ^ skid_pop;
      rsp_ready <= !occupancy[1] || (occupancy == 2'd2 && !push);
    end
  end

endmodule
