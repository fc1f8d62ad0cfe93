module ingress (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         port_rst_n,  // the core reset, released by a synchronizer near this port's pins
  input  wire         scan_en,

  input  wire [255:0] ing_tdata,
  input  wire [31:0]  ing_tkeep,
  input  wire [7:0]   ing_tuser,
  input  wire         ing_tlast,
  input  wire         ing_tvalid,
  output wire         ing_tready,

  input  wire         ingress_hold,
  input  wire         config_release,

  output reg          ingress_valid,
  output reg  [255:0] ingress_data,
  output reg  [31:0]  ingress_keep,
  output reg  [7:0]   ingress_user,
  output reg          ingress_last,
  output reg  [3:0]   ingress_tags,
  output reg          ingress_config,
  input  wire         ingress_pop
);

  reg         ready;
  reg         expect_first;
  reg         in_config;
  reg         config_block;
  reg         skid_valid;
  reg [255:0] skid_data;
  reg [31:0]  skid_keep;
  reg [7:0]   skid_user;
  reg         skid_last;
  reg [3:0]   skid_tags;
  reg         skid_config;

  // The port sees the register only while the core is out of reset, so no
  // beat is taken once rst_n falls.
  assign ing_tready = ready && port_rst_n;

  wire fire = ing_tvalid && ing_tready;
  wire head_free = !ingress_valid || ingress_pop;
  wire head_load = head_free && (skid_valid || fire);
  wire skid_load = fire && !head_free;

  wire skid_valid_next = skid_valid ? !ingress_pop : skid_load;
  wire head_valid_next = skid_valid || fire || (ingress_valid && !ingress_pop);

  // header marks
  // The VLAN tags and the configuration EtherType are checked on the way in,
  // for use by the front end if the beat starts a frame. The tag count is one
  // hot (none, one, two), with a third tag flagged above it.
  wire [15:0] word12 = {ing_tdata[103:96], ing_tdata[111:104]};
  wire [15:0] word16 = {ing_tdata[135:128], ing_tdata[143:136]};
  wire [15:0] word20 = {ing_tdata[167:160], ing_tdata[175:168]};
  wire        tpid12 = word12 == 16'h8100 || word12 == 16'h88A8;
  wire        tpid16 = word16 == 16'h8100 || word16 == 16'h88A8;
  wire        tpid20 = word20 == 16'h8100 || word20 == 16'h88A8;
  wire [3:0]  tags = {tpid12 && tpid16 && tpid20, tpid12 && tpid16, tpid12 && !tpid16, !tpid12};
  wire        config_sign = ing_tuser[0] && word12 == 16'h88B5;

  // configuration frames
  // Nothing behind a configuration frame is taken until its commands are
  // done, so the wait for the pipe to empty never counts against a later
  // frame. Frame starts are tracked here as in the front end, which skips the
  // frame cut by a core reset.
  wire config_start = expect_first && config_sign;
  wire config_beat = expect_first ? config_start : in_config;
  wire config_block_next = (config_block && !config_release) || (fire && config_beat && ing_tlast);

  // head register
  wire head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (skid_valid) begin
      ingress_data <= skid_data;
      ingress_keep <= skid_keep;
      ingress_user <= skid_user;
      ingress_last <= skid_last;
      ingress_tags <= skid_tags;
      ingress_config <= skid_config;
    end else begin
      ingress_data <= ing_tdata;
      ingress_keep <= ing_tkeep;
      ingress_user <= ing_tuser;
      ingress_last <= ing_tlast;
      ingress_tags <= tags;
      ingress_config <= config_sign;
    end
  end

  // skid register
  wire skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= ing_tdata;
    skid_keep <= ing_tkeep;
    skid_user <= ing_tuser;
    skid_last <= ing_tlast;
    skid_tags <= tags;
    skid_config <= config_sign;
  end

  // A beat may arrive in any cycle that ready is high, so ready is only given
  // while the skid register will be empty.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      ingress_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      expect_first <= 1'b0;
      in_config <= 1'b0;
      config_block <= 1'b0;
    end else begin
      ingress_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next && !ingress_hold && !config_block_next;
      config_block <= config_block_next;
      if (fire) begin
        expect_first <= ing_tlast;
        in_config <= config_beat;
      end
    end
  end

endmodule
