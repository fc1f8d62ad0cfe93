module scanner_marker (
  input  wire [255:0] data,
  input  wire [4:0]   stop,
  input  wire [63:0]  marker,
  input  wire [3:0]   marker_len,
  output wire [31:0]  full,
  output wire [6:0]   span,
  output wire [6:0]   tail
);

  // positions are offset by 8, and the 8 bytes before the item count as
  // matching, so that a carried partial match decides them
  wire [319:0] byte_match;
  wire [279:0] pair_match;
  wire [199:0] quad_match;
  wire [255:0] prefix_match;
  wire [31:0]  ends;

  genvar q;
  genvar i;
  generate
    for (q = 0; q < 40; q = q + 1) begin : position
      if (q < 8) begin : before_item
        assign byte_match[q*8 +: 8] = 8'hFF;
      end else begin : in_item
        for (i = 0; i < 8; i = i + 1) begin : compare
          assign byte_match[q*8 + i] = data[(q-8)*8 +: 8] == marker[63-8*i -: 8];
        end
      end

      // pairs and quads ending here
      if (q < 1) begin : no_pair
        assign pair_match[q*7 +: 7] = 7'h7F;
      end else begin : pair
        for (i = 0; i < 7; i = i + 1) begin : pair_bit
          assign pair_match[q*7 + i] = byte_match[(q-1)*8 + i] & byte_match[q*8 + i + 1];
        end
      end

      if (q < 2) begin : no_quad
        assign quad_match[q*5 +: 5] = 5'h1F;
      end else begin : quad
        for (i = 0; i < 5; i = i + 1) begin : quad_bit
          assign quad_match[q*5 + i] = pair_match[(q-2)*7 + i] & pair_match[q*7 + i + 2];
        end
      end

      // first L marker bytes end here
      if (q >= 8) begin : prefix
        assign prefix_match[(q-8)*8 + 0] = byte_match[q*8];
        assign prefix_match[(q-8)*8 + 1] = pair_match[q*7];
        assign prefix_match[(q-8)*8 + 2] = byte_match[(q-2)*8] & pair_match[q*7 + 1];
        assign prefix_match[(q-8)*8 + 3] = quad_match[q*5];
        assign prefix_match[(q-8)*8 + 4] = byte_match[(q-4)*8] & quad_match[q*5 + 1];
        assign prefix_match[(q-8)*8 + 5] = pair_match[(q-4)*7] & quad_match[q*5 + 2];
        assign prefix_match[(q-8)*8 + 6] = byte_match[(q-6)*8] & pair_match[(q-4)*7 + 1] & quad_match[q*5 + 3];
        assign prefix_match[(q-8)*8 + 7] = quad_match[(q-4)*5] & quad_match[q*5 + 4];
      end
    end
  endgenerate

  // whole markers, spans and tails
  wire [7:0] length_onehot;

  generate
    for (i = 0; i < 8; i = i + 1) begin : length_select
      assign length_onehot[i] = marker_len == i + 1;
    end

    for (q = 0; q < 32; q = q + 1) begin : end_byte
      assign ends[q] = |(prefix_match[q*8 +: 8] & length_onehot);
      assign full[q] = ends[q] & ({1'b0, marker_len} <= q + 1) & (q <= stop);
    end

    for (i = 0; i < 7; i = i + 1) begin : carried
      wire [31:0] at_stop;
      for (q = 0; q < 32; q = q + 1) begin : stop_select
        assign at_stop[q] = prefix_match[q*8 + i] & (stop == q);
      end
      if (i == 0) begin : first_span
        assign span[i] = ends[i] & (marker_len >= i + 2);
      end else begin : later_span
        assign span[i] = ends[i] & (marker_len >= i + 2) & (stop >= i);
      end
      assign tail[i] = (|at_stop) & (marker_len >= i + 2);
    end
  endgenerate

endmodule
