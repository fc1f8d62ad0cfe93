module egress (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         port_rst_n,  // the core reset, released by a synchronizer near this port's pins
  input  wire         scan_en,

  input  wire         egress_valid,
  input  wire [255:0] egress_data,
  input  wire [31:0]  egress_keep,
  input  wire [15:0]  egress_user,
  input  wire         egress_last,
  output reg          egress_room,

  output wire [255:0] egr_tdata,
  output wire [31:0]  egr_tkeep,
  output wire [15:0]  egr_tuser,
  output wire         egr_tlast,
  output wire         egr_tvalid,
  input  wire         egr_tready
);

  localparam WIDTH = 305;

  wire [WIDTH-1:0] beat = {egress_last, egress_user, egress_keep, egress_data};

  reg  [WIDTH-1:0] head;
  reg              head_valid;
  reg  [WIDTH-1:0] entry0;
  reg  [WIDTH-1:0] entry1;
  reg  [1:0]       count;
  reg              write_pointer;
  reg              read_pointer;

  assign egr_tdata = head[255:0];
  assign egr_tkeep = head[287:256];
  assign egr_tuser = head[303:288];
  assign egr_tlast = head[304] && head_valid;
  assign egr_tvalid = head_valid && port_rst_n;

  // egr_tready reaches only the enables below
  wire skid_any = count != 2'd0;
  wire head_free = !head_valid || egr_tready;
  wire head_load = head_free && (skid_any || egress_valid);
  wire skid_push = egress_valid && (skid_any || !head_free);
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
      egress_room <= 1'b1;
    end else begin
      head_valid <= skid_any || egress_valid || (head_valid && !egr_tready);
      count <= count + {1'b0, skid_push} - {1'b0, skid_pop};
      write_pointer <= write_pointer ^ skid_push;
      read_pointer <= read_pointer ^ skid_pop;
      egress_room <= !occupancy[1] || (occupancy == 2'd2 && !egress_valid);
    end
  end

endmodule
