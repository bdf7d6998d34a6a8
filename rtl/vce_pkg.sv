package vce_pkg;

  // fifo entry types
  typedef enum logic [2:0] {
    ENTRY_DATA     = 3'd0,
    ENTRY_SOF      = 3'd1,
    ENTRY_EOF      = 3'd2,
    ENTRY_CUT      = 3'd3,
    ENTRY_VC_RDY   = 3'd4,
    ENTRY_SEQ      = 3'd5,
    ENTRY_STRAY    = 3'd6,
    ENTRY_CUT_DATA = 3'd7
  } entry_type_t;

  localparam int ENTRY_WIDTH = 35;

  // recognized sequence codes in a SEQ entry
  typedef enum logic [2:0] {
    SEQ_IDLE = 3'd0,
    SEQ_LR   = 3'd1,
    SEQ_LRR  = 3'd2,
    SEQ_NOS  = 3'd3,
    SEQ_OLS  = 3'd4
  } seq_code_t;

  // port states
  typedef enum logic [2:0] {
    PORT_OFFLINE      = 3'd0,
    PORT_LINK_FAILURE = 3'd1,
    PORT_NOS_RECEIVED = 3'd2,
    PORT_LR_TRANSMIT  = 3'd3,
    PORT_LR_RECEIVE   = 3'd4,
    PORT_LRR_RECEIVE  = 3'd5,
    PORT_ACTIVE       = 3'd6
  } port_state_t;

  // eof codes
  localparam logic [1:0] EOF_N  = 2'd0;
  localparam logic [1:0] EOF_T  = 2'd1;
  localparam logic [1:0] EOF_NI = 2'd2;
  localparam logic [1:0] EOF_A  = 2'd3;

  // ordered set bytes
  localparam logic [7:0] K28_5 = 8'hBC;

  localparam logic [31:0] WORD_IDLE = 32'hB5B595BC;
  localparam logic [31:0] WORD_NOS  = 32'h45BF55BC;
  localparam logic [31:0] WORD_OLS  = 32'h558A35BC;
  localparam logic [31:0] WORD_LR   = 32'h49BF49BC;
  localparam logic [31:0] WORD_LRR  = 32'h49BF35BC;

  localparam logic [3:0] CTRL_DATA = 4'b0000;
  localparam logic [3:0] CTRL_SET  = 4'b0001;

  // crc-32, reflected, one word with byte 0 first
  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  localparam int FRAME_WORDS_MIN = 7;
  localparam int FRAME_WORDS_MAX = 535;
  localparam int BUFFER_WORDS    = 8192;
  localparam int CREDIT_MAX      = 32;

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc ^ data;
    for (int i = 0; i < 32; i++) begin
      value = value[0] ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [7:0] sof_char(input logic [2:0] code);
    case (code)
      3'd0:    return 8'h58;
      3'd1:    return 8'h55;
      3'd2:    return 8'h35;
      3'd3:    return 8'h56;
      3'd4:    return 8'h36;
      3'd5:    return 8'h57;
      3'd6:    return 8'h37;
      default: return 8'h17;
    endcase
  endfunction

  function automatic logic [7:0] channel_tag(input logic [2:0] channel);
    return {1'b1, channel, 1'b0, ~channel};
  endfunction

  function automatic logic [31:0] sof_word(input logic [2:0] code, input logic [2:0] channel);
    return {channel_tag(channel), sof_char(code), 8'hB5, K28_5};
  endfunction

  function automatic logic [31:0] eof_word(input logic [1:0] code);
    case (code)
      EOF_N:   return 32'hD5D595BC;
      EOF_T:   return 32'h757595BC;
      EOF_NI:  return 32'hD5D58ABC;
      default: return 32'hF5F595BC;
    endcase
  endfunction

  function automatic logic [31:0] vc_rdy_word(input logic [2:0] channel);
    return {5'd0, channel, 5'd0, channel, 8'hF5, K28_5};
  endfunction

endpackage
