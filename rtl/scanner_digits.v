module scanner_digits (
  input  wire         write,
  input  wire [5:0]   shift,
  input  wire [3:0]   base,
  input  wire [31:0]  hex,
  input  wire [127:0] nibble,
  input  wire [63:0]  digits_in,
  output wire [63:0]  digits_out
);

  // hex flag and nibble lanes
  wire [314:0] lanes;

  genvar m;
  generate
    for (m = 0; m < 63; m = m + 1) begin : lane
      if (m >= 15 && m < 47) begin : byte_lane
        assign lanes[m*5 +: 5] = {hex[m-15], nibble[(m-15)*4 +: 4]};
      end else begin : empty_lane
        assign lanes[m*5 +: 5] = 5'd0;
      end
    end
  endgenerate

  // lane i + shift to slot i
  wire [314:0] stage0 = lanes;
  wire [309:0] stage1;
  wire [299:0] stage2;
  wire [279:0] stage3;
  wire [239:0] stage4;
  wire [79:0]  picked;

  assign stage1 = shift[0] ? stage0[314:5] : stage0[309:0];
  assign stage2 = shift[1] ? stage1[309:10] : stage1[299:0];
  assign stage3 = shift[2] ? stage2[299:20] : stage2[279:0];
  assign stage4 = shift[3] ? stage3[279:40] : stage3[239:0];
  assign picked = shift[5] ? stage4[239:160] : shift[4] ? stage4[159:80] : stage4[79:0];

  wire [15:0] slot_ok;
  wire [15:0] slot_run;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : slot
      wire [4:0] slot_lane = picked[i*5 +: 5];
      assign slot_ok[i] = slot_lane[4] | (i < base);
      assign slot_run[i] = &slot_ok[i:0];
      assign digits_out[63-4*i -: 4] = (write & slot_run[i] & (i >= base)) ? slot_lane[3:0] : digits_in[63-4*i -: 4];
    end
  endgenerate

endmodule
