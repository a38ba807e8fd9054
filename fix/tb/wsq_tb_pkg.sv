`timescale 1ns/1ps

package wsq_tb_pkg;

  localparam int DIES = 24;
  localparam int CHANNELS = 4;
  localparam int DIES_PER_CHANNEL = 6;
  localparam int SLOTS = 48;
  localparam int MAX_HOLDING = 8;
  localparam int WORDS = 128;
  localparam int ORDER_DEPTH = 1024;
  localparam int INJECTIONS = 16;

  localparam logic [1:0] COARSE = 2'd0;
  localparam logic [1:0] MIDDLE = 2'd1;
  localparam logic [1:0] FINE = 2'd2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_GEOMETRY = 16'h0004;
  localparam logic [15:0] ADDR_WINDOW = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_LOST_PAGES = 16'h0010;
  localparam logic [15:0] ADDR_CORRECTED = 16'h0014;
  localparam logic [15:0] ADDR_UNCORRECTABLE = 16'h0018;
  localparam logic [15:0] ADDR_UNMATCHED = 16'h001C;
  localparam logic [15:0] ADDR_TAG_ERRORS = 16'h0020;
  localparam logic [15:0] ADDR_ERR_INJECT = 16'h0024;
  localparam logic [15:0] ADDR_HALTED = 16'h0028;
  localparam logic [15:0] ADDR_DIE_CMD = 16'h002C;
  localparam logic [15:0] ADDR_OCCUPANCY = 16'h0030;
  localparam logic [15:0] ADDR_CHAN_HOLD = 16'h0034;
  localparam logic [15:0] ADDR_DIE_STATE = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h5753_0102;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0001_002B;
  localparam logic [31:0] GEOMETRY_MASK = 32'h001F_FDFF;
  localparam logic [31:0] WINDOW_MASK = 32'h0000_001F;
  localparam logic [31:0] STATUS_MASK = 32'h0000_003F;
  localparam logic [31:0] COUNTER_MASK = 32'h0000_FFFF;
  localparam logic [31:0] OCCUPANCY_MASK = 32'h0000_0F3F;
  localparam logic [31:0] DIE_STATE_MASK = 32'h0001_FFFF;
  localparam logic [31:0] CHAN_HOLD_MASK = 32'h0000_0F0F;

  localparam int STATUS_CONFIG_REFUSED = 0;
  localparam int STATUS_PAGE_LOST = 1;
  localparam int STATUS_TAG_ERROR = 2;
  localparam int STATUS_COMMAND_REFUSED = 3;
  localparam int STATUS_UNMATCHED = 4;
  localparam int STATUS_UNCORRECTABLE = 5;

  localparam logic [1:0] CMD_RESUME = 2'd1;
  localparam logic [1:0] CMD_FLUSH = 2'd2;

  typedef struct packed {
    logic [7:0] bits;
    logic [7:0] planes;
    logic [7:0] strings;
    logic [15:0] wordlines;
    logic [7:0] window;
  } geometry_t;

  localparam geometry_t GEOMETRY_DEFAULT = '{bits: 8'd3, planes: 8'd1, strings: 8'd1,
                                              wordlines: 16'd64, window: 8'd2};

  int errors = 0;
  int max_errors = 1;
  bit verbose = 0;
  // the case now running, where +test= names several
  string case_name = "";

  function automatic void note(string message);
    if (verbose) $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    if (case_name == "") $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    else $display("BENCH FAIL %0.3f ns in case %s: %s", $realtime, case_name, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int pages_per_group(geometry_t g);
    return int'(g.bits) * int'(g.planes);
  endfunction

  function automatic int reserve(geometry_t g);
    return (int'(g.strings) + 1) * pages_per_group(g);
  endfunction

  function automatic bit legal(geometry_t g);
    return (g.bits == 3 || g.bits == 4)
        && (g.planes == 1 || g.planes == 2)
        && g.strings >= 1 && g.strings <= 8
        && g.wordlines >= 1 && g.wordlines <= 2047
        && int'(g.window) >= int'(g.strings) + 1 && g.window <= 16
        && reserve(g) <= SLOTS
        && int'(g.window) * pages_per_group(g) <= SLOTS;
  endfunction

  function automatic logic [31:0] geometry_word(geometry_t g);
    return {11'd0, g.wordlines[10:0], 1'b0, g.strings[3:0], g.planes[1:0], g.bits[2:0]};
  endfunction

  function automatic geometry_t with_geometry_word(geometry_t g, logic [31:0] word);
    geometry_t result = g;
    result.bits = {5'd0, word[2:0]};
    result.planes = {6'd0, word[4:3]};
    result.strings = {4'd0, word[8:5]};
    result.wordlines = {5'd0, word[20:10]};
    return result;
  endfunction

  function automatic geometry_t with_window_word(geometry_t g, logic [31:0] word);
    geometry_t result = g;
    result.window = {3'd0, word[4:0]};
    return result;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] page_lane(int die, int epoch, int group, int page, int word,
                                            int lane);
    logic [31:0] seed;
    seed = 32'(die) * 32'h0100_0193 + 32'(epoch) * 32'h85EB_CA6B + 32'(group) * 32'hC2B2_AE35
         + 32'(page) * 32'h27D4_EB2F + 32'(word) * 32'h1656_67B1 + 32'(lane) * 32'h9E37_79B9;
    return mix32(seed);
  endfunction

  function automatic logic [255:0] page_word(int die, int epoch, int group, int page, int word);
    logic [255:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[32*lane +: 32] = page_lane(die, epoch, group, page, word, lane);
    end
    return result;
  endfunction

  // held pages and halted flags of a quiet state give every die's admission bit
  function automatic logic [DIES-1:0] admission(int held[DIES], bit halted[DIES], geometry_t g);
    logic [DIES-1:0] admit;
    int holding = 0;
    int free = SLOTS;
    int spare;
    for (int d = 0; d < DIES; d++) begin
      free -= held[d];
      if (held[d] > 0) holding++;
    end
    spare = free;
    for (int d = 0; d < DIES; d++) begin
      if (held[d] > 0 && held[d] < reserve(g)) spare -= reserve(g) - held[d];
    end
    for (int d = 0; d < DIES; d++) begin
      if (held[d] > 0) begin
        admit[d] = !halted[d] && (held[d] / pages_per_group(g) + 1 <= int'(g.window))
                && (held[d] < reserve(g) || spare > 0);
      end else begin
        admit[d] = holding < MAX_HOLDING && spare >= reserve(g);
      end
    end
    return admit;
  endfunction

  function automatic string pass_name(logic [1:0] kind, int group);
    string letter;
    case (kind)
      COARSE: letter = "C";
      MIDDLE: letter = "M";
      FINE: letter = "F";
      default: letter = "?";
    endcase
    return $sformatf("%s%0d", letter, group);
  endfunction

endpackage
