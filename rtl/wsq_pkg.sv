package wsq_pkg;

  // dies and channels
  localparam int NUM_DIES = 24;
  localparam int NUM_CHANNELS = 4;
  localparam int DIES_PER_CHANNEL = 6;
  localparam int MAX_HOLDING_DIES = 8;

  // page buffer
  localparam int NUM_BANKS = 3;
  localparam int NUM_LANES = 8;
  localparam int LANE_WIDTH = 39;
  localparam int NUM_SLOTS = 48;
  localparam int SLOT_WIDTH = 6;
  localparam int WORD_WIDTH = 7;
  localparam int ADDR_WIDTH = 11;
  localparam int DATA_WIDTH = 256;
  localparam int CODE_WIDTH = 312;
  localparam int DESC_WIDTH = 28;
  localparam int GROUP_RING = 16;

  // channel tag without the uncorrectable bit, which reload adds
  localparam int META_WIDTH = 15;
  localparam int TAG_WIDTH = 16;
  localparam int FIFO_DEPTH = 4;

  // passes
  localparam logic [1:0] PASS_COARSE = 2'd0;
  localparam logic [1:0] PASS_MIDDLE = 2'd1;
  localparam logic [1:0] PASS_FINE = 2'd2;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_GEOMETRY = 16'h0004;
  localparam logic [15:0] REG_WINDOW = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_LOST_PAGES = 16'h0010;
  localparam logic [15:0] REG_CORRECTED = 16'h0014;
  localparam logic [15:0] REG_UNCORRECTABLE = 16'h0018;
  localparam logic [15:0] REG_UNMATCHED = 16'h001C;
  localparam logic [15:0] REG_TAG_ERRORS = 16'h0020;
  localparam logic [15:0] REG_ERR_INJECT = 16'h0024;
  localparam logic [15:0] REG_HALTED = 16'h0028;
  localparam logic [15:0] REG_DIE_CMD = 16'h002C;
  localparam logic [15:0] REG_OCCUPANCY = 16'h0030;
  localparam logic [15:0] REG_DIE_STATE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h5753_0100;

  // STATUS bits
  localparam int STATUS_CONFIG_REFUSED = 0;
  localparam int STATUS_PAGE_LOST = 1;
  localparam int STATUS_TAG_ERROR = 2;
  localparam int STATUS_COMMAND_REFUSED = 3;
  localparam int STATUS_UNMATCHED = 4;
  localparam int STATUS_UNCORRECTABLE = 5;

  // DIE_CMD commands
  localparam logic [1:0] CMD_RESUME = 2'd1;
  localparam logic [1:0] CMD_FLUSH = 2'd2;

  // configuration at reset
  localparam logic [2:0] RESET_BITS = 3'd3;
  localparam logic [1:0] RESET_PLANES = 2'd1;
  localparam logic [3:0] RESET_STRINGS = 4'd1;
  localparam logic [10:0] RESET_WORDLINES = 11'd64;
  localparam logic [4:0] RESET_WINDOW = 5'd2;
  localparam logic [3:0] RESET_PAGES_PER_GROUP = 4'd3;
  localparam logic [5:0] RESET_RESERVE = 6'd6;

  function automatic logic [2:0] bank_onehot(input logic [1:0] bank);
    return 3'b001 << bank;
  endfunction

  // engines below 24 - n_engines serve the die pair (2e, 2e+1), the rest one die each
  function automatic int engine_first_die(input int engine, input int n_engines);
    return (engine < NUM_DIES - n_engines) ? 2 * engine : engine + NUM_DIES - n_engines;
  endfunction

  function automatic logic [1:0] engine_channel(input int engine, input int n_engines);
    return 2'(engine_first_die(engine, n_engines) / DIES_PER_CHANNEL);
  endfunction

endpackage
