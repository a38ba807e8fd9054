module wsq_pass_select
  import wsq_pkg::*;
#(
  parameter int N_ENGINES = 24
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            chan_rst,
  input  logic                            scan_en_i,
  input  logic [N_ENGINES-1:0]            load_i,
  input  logic [N_ENGINES-1:0]            load_new_i,
  input  logic [N_ENGINES-1:0]            load_valid_i,
  input  logic [N_ENGINES*3-1:0]          load_bank_i,
  input  logic [N_ENGINES*ADDR_WIDTH-1:0] load_addr_i,
  input  logic [N_ENGINES*META_WIDTH-1:0] load_meta_i,
  input  logic [NUM_BANKS-1:0]            claim_next_i,
  input  logic [NUM_CHANNELS-1:0]         credit_return_i,
  input  logic [NUM_CHANNELS-1:0]         chan_active_i,
  input  logic [NUM_CHANNELS-1:0]         reload_busy_i,
  output logic [N_ENGINES-1:0]            grant_o,
  output logic                            grant_valid_o,
  output logic [NUM_BANKS-1:0]            grant_bank_o,
  output logic [1:0]                      grant_chan_o,
  output logic [ADDR_WIDTH-1:0]           grant_addr_o,
  output logic [META_WIDTH-1:0]           grant_meta_o
);

  logic [N_ENGINES-1:0]  req_valid_q;
  logic [2:0]            req_bank_q [N_ENGINES];
  logic [ADDR_WIDTH-1:0] req_addr_q [N_ENGINES];
  logic [META_WIDTH-1:0] req_meta_q [N_ENGINES];

  logic [N_ENGINES-1:0]  older [N_ENGINES];
  logic [N_ENGINES-1:0]  older_q [N_ENGINES];
  logic [N_ENGINES-1:0]  new_pass;

  logic [2:0]            credit_q [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] credit_init_q;
  logic [NUM_CHANNELS-1:0] chan_ok;
  logic [NUM_CHANNELS-1:0] chan_granted;

  logic [NUM_BANKS-1:0]  claim_q;
  logic [N_ENGINES-1:0]  legal;
  logic [N_ENGINES-1:0]  grant;
  logic [N_ENGINES-1:0]  grant_q;
  logic                  grant_valid_q;
  logic [2:0]            grant_bank_q;
  logic [1:0]            grant_chan_q;
  logic [ADDR_WIDTH-1:0] grant_addr_q;
  logic [META_WIDTH-1:0] grant_meta_q;
  logic [2:0]            grant_bank;
  logic [1:0]            grant_chan;
  logic [ADDR_WIDTH-1:0] grant_addr;
  logic [META_WIDTH-1:0] grant_meta;

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        if (load_i[e]) begin
          req_valid_q[e] <= load_valid_i[e];
        end
      end
    end
  end

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_request
    logic request_clk;

    wsq_clk_gate u_gate (
      .clk_i     (clk),
      .en_i      (load_i[e]),
      .test_en_i (scan_en_i),
      .gclk_o    (request_clk)
    );

    logic [2:0]            bank_q;
    logic [ADDR_WIDTH-1:0] addr_q;
    logic [META_WIDTH-1:0] meta_q;

    always_ff @(posedge request_clk) begin
      bank_q <= load_bank_i[e*3 +: 3];
      addr_q <= load_addr_i[e*ADDR_WIDTH +: ADDR_WIDTH];
      meta_q <= load_meta_i[e*META_WIDTH +: META_WIDTH];
    end

    assign req_bank_q[e] = bank_q;
    assign req_addr_q[e] = addr_q;
    assign req_meta_q[e] = meta_q;
  end

  // channel credits
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      chan_ok[c] = ~credit_init_q[c] & chan_active_i[c] & (credit_q[c] != 3'd0);
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      chan_granted[c] = 1'b0;
      for (int e = 0; e < N_ENGINES; e++) begin
        if (engine_channel(e, N_ENGINES) == 2'(c)) begin
          chan_granted[c] |= grant[e];
        end
      end
    end
  end

  // a channel gets its four credits back only when its FIFO is out of clear and no word
  // of it is left between the grant and the FIFO, because reload drops those words
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst | chan_rst) begin
        credit_q[c] <= 3'd0;
        credit_init_q[c] <= 1'b1;
      end else if (credit_init_q[c]) begin
        if (chan_active_i[c] & ~reload_busy_i[c] & ~(grant_valid_q & (grant_chan_q == 2'(c)))) begin
          credit_q[c] <= 3'(FIFO_DEPTH);
          credit_init_q[c] <= 1'b0;
        end
      end else begin
        credit_q[c] <= credit_q[c] - {2'b00, chan_granted[c]} + {2'b00, credit_return_i[c]};
      end
    end
  end

  // the fill write stage claims its bank for the cycle after claim_next_i
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_q <= '0;
    end else begin
      claim_q <= claim_next_i;
    end
  end

  // legality
  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      legal[e] = req_valid_q[e] & ~|(req_bank_q[e] & claim_q) & chan_ok[engine_channel(e, N_ENGINES)] & ~grant_q[e];
    end
  end

  // age matrix, older[i][j] set when i is older than j
  always_comb begin
    for (int i = 0; i < N_ENGINES; i++) begin
      for (int j = 0; j < N_ENGINES; j++) begin
        if (i < j) begin
          older[i][j] = older_q[i][j];
        end else if (i > j) begin
          older[i][j] = ~older_q[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // oldest legal request
  always_comb begin
    for (int i = 0; i < N_ENGINES; i++) begin
      grant[i] = legal[i];
      for (int j = 0; j < N_ENGINES; j++) begin
        if (j != i) begin
          grant[i] &= ~legal[j] | older[i][j];
        end
      end
    end
  end

  // a pass loaded in this cycle becomes the youngest, and of several such passes the one of
  // the lower engine counts as older
  assign new_pass = load_i & load_new_i & load_valid_i;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_ENGINES; i++) begin
      for (int j = 0; j < N_ENGINES; j++) begin
        if (i < j) begin
          if (rst) begin
            older_q[i][j] <= 1'b1;
          end else if (new_pass[i] & new_pass[j]) begin
            older_q[i][j] <= 1'b1;
          end else if (new_pass[i]) begin
            older_q[i][j] <= 1'b0;
          end else if (new_pass[j]) begin
            older_q[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // granted request
  always_comb begin
    grant_bank = '0;
    grant_chan = '0;
    grant_addr = '0;
    grant_meta = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      grant_bank |= req_bank_q[e] & {3{grant[e]}};
      grant_chan |= engine_channel(e, N_ENGINES) & {2{grant[e]}};
      grant_addr |= req_addr_q[e] & {ADDR_WIDTH{grant[e]}};
      grant_meta |= req_meta_q[e] & {META_WIDTH{grant[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | chan_rst) begin
      grant_q <= '0;
      grant_valid_q <= 1'b0;
    end else begin
      grant_q <= grant;
      grant_valid_q <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_bank_q <= grant_bank;
    grant_chan_q <= grant_chan;
    grant_addr_q <= grant_addr;
    grant_meta_q <= grant_meta;
  end

  assign grant_o = grant_q;
  assign grant_valid_o = grant_valid_q;
  assign grant_bank_o = grant_bank_q & {3{grant_valid_q}};
  assign grant_chan_o = grant_chan_q;
  assign grant_addr_o = grant_addr_q;
  assign grant_meta_o = grant_meta_q;

`ifndef SYNTHESIS
  // checked only from the first reset on, because the registers power up in any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen) begin
      assert ($onehot0(grant_q))
      else $error("pass select granted more than one engine in a cycle: grant_o %h", grant_q);
    end
    if (rst) reset_seen <= 1'b1;
  end
`endif

endmodule
