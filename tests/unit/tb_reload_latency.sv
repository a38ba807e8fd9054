`timescale 1ps/1ps

module tb_reload_latency;
  import wsq_pkg::*;

  localparam int N_ENGINES = 24;
  localparam int ENGINE = 7;
  localparam logic [1:0] CHANNEL = 2'd1;
  localparam logic [2:0] BANK = 3'b010;
  localparam logic [ADDR_WIDTH-1:0] ADDR = 11'h2A5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   limit = 7;
  int   errors = 0;

  // pass select inputs
  logic [N_ENGINES-1:0]            load = '0;
  logic [N_ENGINES-1:0]            load_new = '0;
  logic [N_ENGINES-1:0]            load_valid = '0;
  logic [N_ENGINES*3-1:0]          load_bank = '0;
  logic [N_ENGINES*ADDR_WIDTH-1:0] load_addr = '0;
  logic [N_ENGINES*META_WIDTH-1:0] load_meta = '0;
  logic [NUM_BANKS-1:0]            claim = '0;
  int   claimed_cycles = 0;

  // pass select outputs
  logic [N_ENGINES-1:0]            grant;
  logic                            grant_valid;
  logic [NUM_BANKS-1:0]            grant_bank;
  logic [1:0]                      grant_chan;
  logic [ADDR_WIDTH-1:0]           grant_addr;
  logic [META_WIDTH-1:0]           grant_meta;

  // banks and reload
  logic                            write = 1'b0;
  logic [CODE_WIDTH-1:0]           write_code;
  logic [DATA_WIDTH-1:0]           word;
  logic [NUM_BANKS*CODE_WIDTH-1:0] bank_code;
  logic [NUM_CHANNELS-1:0]         fifo_write;
  logic [DATA_WIDTH-1:0]           fifo_data;
  logic [TAG_WIDTH-1:0]            fifo_meta;
  logic [NUM_CHANNELS-1:0]         reload_busy;
  logic                            corrected;
  logic                            uncorrectable;

  always #450 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  wsq_secded_enc u_enc (
    .data_i (word),
    .code_o (write_code)
  );

  wsq_pass_select #(
    .N_ENGINES (N_ENGINES)
  ) u_pass_select (
    .clk             (clk),
    .rst             (rst),
    .chan_rst        (1'b0),
    .scan_en_i       (1'b0),
    .load_i          (load),
    .load_new_i      (load_new),
    .load_valid_i    (load_valid),
    .load_bank_i     (load_bank),
    .load_addr_i     (load_addr),
    .load_meta_i     (load_meta),
    .claim_next_i    (claim),
    .credit_return_i (4'd0),
    .chan_active_i   (4'hF),
    .reload_busy_i   (reload_busy),
    .grant_o         (grant),
    .grant_valid_o   (grant_valid),
    .grant_bank_o    (grant_bank),
    .grant_chan_o    (grant_chan),
    .grant_addr_o    (grant_addr),
    .grant_meta_o    (grant_meta)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    wsq_page_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en_i    (1'b0),
      .scan_mode_i  (1'b0),
      .read_i       (grant_bank[b]),
      .read_addr_i  (grant_addr),
      .write_i      (write & BANK[b]),
      .write_addr_i (ADDR),
      .write_code_i (write_code ^ (312'd1 << 45)),
      .read_code_o  (bank_code[CODE_WIDTH*b +: CODE_WIDTH])
    );
  end

  wsq_reload u_reload (
    .clk             (clk),
    .rst             (rst),
    .scan_en_i       (1'b0),
    .grant_valid_i   (grant_valid),
    .grant_bank_i    (grant_bank),
    .grant_chan_i    (grant_chan),
    .grant_meta_i    (grant_meta),
    .bank_code_i     (bank_code),
    .fifo_write_o    (fifo_write),
    .fifo_data_o     (fifo_data),
    .fifo_meta_o     (fifo_meta),
    .busy_o          (reload_busy),
    .corrected_o     (corrected),
    .uncorrectable_o (uncorrectable)
  );

  // cycle of the arbitration is the one before the registered grant
  int grant_cycle = -1;
  int write_cycle = -1;
  int claimed_grants = 0;
  logic corrected_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst && (u_pass_select.grant != '0) && grant_cycle < 0) begin
      grant_cycle = cycle;
    end
    if (!rst && fifo_write[CHANNEL] && write_cycle < 0) begin
      write_cycle = cycle;
      if (fifo_data !== word) begin
        $display("ERROR word %h, expected %h", fifo_data, word);
        errors++;
      end
      if (fifo_meta[META_WIDTH-1:0] !== 15'h2A1B || fifo_meta[15]) begin
        $display("ERROR tag %h", fifo_meta);
        errors++;
      end
    end
    if (!rst && (u_pass_select.grant != '0) && (u_pass_select.claim_q & BANK) != '0) begin
      claimed_grants++;
    end
    if (!rst && (u_pass_select.claim_q & BANK) != '0) begin
      claimed_cycles++;
    end
    if (!rst && corrected) begin
      corrected_seen = 1'b1;
    end
  end

  initial begin
    if ($value$plusargs("limit=%d", limit)) begin
      $display("limit %0d cycles", limit);
    end
    word = {8{32'hC0DE_0000}} ^ {64{4'hA}};
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // store the word with one flipped bit, then wait for the credits
    write = 1'b1;
    @(negedge clk);
    write = 1'b0;
    repeat (4) @(negedge clk);

    // load the request and hold a fill claim on its bank for its first legal cycle
    @(negedge clk);
    load[ENGINE] = 1'b1;
    load_new[ENGINE] = 1'b1;
    load_valid[ENGINE] = 1'b1;
    load_bank[ENGINE*3 +: 3] = BANK;
    load_addr[ENGINE*ADDR_WIDTH +: ADDR_WIDTH] = ADDR;
    load_meta[ENGINE*META_WIDTH +: META_WIDTH] = 15'h2A1B;
    claim = BANK;
    @(negedge clk);
    load[ENGINE] = 1'b0;
    @(negedge clk);
    claim = '0;

    // the engine empties its request in the masked cycle after the grant
    while (grant[ENGINE] !== 1'b1) begin
      @(negedge clk);
    end
    load[ENGINE] = 1'b1;
    load_new[ENGINE] = 1'b0;
    load_valid[ENGINE] = 1'b0;
    @(negedge clk);
    load[ENGINE] = 1'b0;

    repeat (12) @(negedge clk);

    if (grant_cycle < 0 || write_cycle < 0) begin
      $display("ERROR no grant (%0d) or no FIFO write (%0d)", grant_cycle, write_cycle);
      errors++;
    end else begin
      $display("FIGURE grant_to_fifo_cycles %0d", write_cycle - grant_cycle + 1);
      if (write_cycle - grant_cycle + 1 > limit) begin
        $display("ERROR latency over %0d cycles", limit);
        errors++;
      end
    end
    if (claimed_cycles == 0) begin
      $display("ERROR the claim never reached pass select");
      errors++;
    end
    if (claimed_grants != 0) begin
      $display("ERROR %0d grants of a claimed bank", claimed_grants);
      errors++;
    end
    if (!corrected_seen) begin
      $display("ERROR the flipped bit was not counted as corrected");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS reload latency");
    end else begin
      $display("FAIL reload latency, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
