// context of a segment
localparam CTX_W          = 531;
localparam CTX_SRC_MAC    = 0;
localparam CTX_DST_MAC    = 48;
localparam CTX_VLANS      = 96;
localparam CTX_TAGS       = 98;
localparam CTX_IPV6       = 162;
localparam CTX_SRC_IP     = 163;
localparam CTX_DST_IP     = 291;
localparam CTX_SPORT      = 419;
localparam CTX_DPORT      = 435;
localparam CTX_SEQ        = 451;
localparam CTX_ACK        = 483;
localparam CTX_LEN        = 515;

// connection entry
localparam ENTRY_W        = 128;
localparam ENTRY_VALID    = 127;
localparam ENTRY_STATE    = 124;
localparam ENTRY_TAG      = 100;
localparam ENTRY_NEXT_SEQ = 68;
localparam ENTRY_AGE      = 64;
localparam ENTRY_DIGITS   = 60;
localparam ENTRY_FIELD    = 0;

localparam STATE_SEARCHING  = 3'd1;
localparam STATE_COLLECTING = 3'd2;
localparam STATE_CLOSED     = 3'd3;
