module wsq_fill_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en_i,
  input  logic         fill_valid_i,
  output logic         fill_ready_o,
  input  logic [255:0] fill_data_i,
  input  logic [15:0]  fill_tag_i,
  input  logic         fill_first_i,
  input  logic         fill_last_i,
  output logic [23:0]  fill_admit_o,
  input  logic [23:0]  admit_i,
  output logic         beat_valid_o,
  output logic [311:0] beat_code_o,
  output logic [15:0]  beat_tag_o,
  output logic         beat_first_o,
  output logic         beat_last_o
);

  logic         fill_ready_q;
  logic         aligned_q;
  logic [23:0]  fill_admit_q;

  logic         head_valid_q;
  logic [255:0] head_data_q;
  logic [15:0]  head_tag_q;
  logic         head_first_q;
  logic         head_last_q;
  logic         head_wait_q;

  logic         skid_valid_q;
  logic [255:0] skid_data_q;
  logic [15:0]  skid_tag_q;
  logic         skid_first_q;
  logic         skid_last_q;
  logic         skid_wait_q;

  logic         beat_valid_q;
  logic [311:0] beat_code_q;
  logic [15:0]  beat_tag_q;
  logic         beat_first_q;
  logic         beat_last_q;

  logic         accept;
  logic         keep;
  logic [31:0]  port_admitted;
  logic [31:0]  die_admitted;
  logic         fill_wait;
  logic         hold;
  logic         drop;
  logic         pop;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic [311:0] head_code;
  logic         head_clk;
  logic         skid_clk;
  logic         beat_clk;

  // port handshake
  assign fill_ready_o = fill_ready_q & ~rst;
  assign accept = fill_valid_i & fill_ready_o;

  // beats before the first beat of a page are taken and dropped
  assign keep = accept & (aligned_q | fill_first_i);

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
    end else if (accept & fill_first_i) begin
      aligned_q <= 1'b1;
    end
  end

  // admission hold on a first beat; dies 24 to 31 pass so that the core can count them
  // a first beat whose bit was high at the port goes on whatever the bit does later, and only one
  // that the bridge sent against a low bit waits for the live bit
  assign port_admitted = {8'hff, fill_admit_q};
  assign die_admitted = {8'hff, admit_i};
  assign fill_wait = fill_first_i & ~port_admitted[fill_tag_i[4:0]];
  assign hold = head_valid_q & head_wait_q & ~die_admitted[head_tag_q[4:0]];
  assign pop = head_valid_q & ~hold;

  // a fab reset drops a waiting first beat and the beat behind it, and lets every other beat drain
  assign drop = rst & hold;

  // skid buffer control
  assign head_load = (pop & skid_valid_q) | (keep & (~head_valid_q | pop));
  assign skid_load = keep & head_valid_q & ~pop;
  assign skid_valid_next = skid_load | (skid_valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (clear | drop) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_load | (head_valid_q & ~pop);
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= ~skid_valid_next;
    end
  end

  // head and skid registers
  wsq_clk_gate u_head_gate (
    .clk_i     (clk),
    .en_i      (head_load),
    .test_en_i (scan_en_i),
    .gclk_o    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid_q) begin
      head_data_q <= skid_data_q;
      head_tag_q <= skid_tag_q;
      head_first_q <= skid_first_q;
      head_last_q <= skid_last_q;
      head_wait_q <= skid_wait_q;
    end else begin
      head_data_q <= fill_data_i;
      head_tag_q <= fill_tag_i;
      head_first_q <= fill_first_i;
      head_last_q <= fill_last_i;
      head_wait_q <= fill_wait;
    end
  end

  wsq_clk_gate u_skid_gate (
    .clk_i     (clk),
    .en_i      (skid_load),
    .test_en_i (scan_en_i),
    .gclk_o    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= fill_data_i;
    skid_tag_q <= fill_tag_i;
    skid_first_q <= fill_first_i;
    skid_last_q <= fill_last_i;
    skid_wait_q <= fill_wait;
  end

  // encoder register
  wsq_secded_enc u_enc (
    .data_i (head_data_q),
    .code_o (head_code)
  );

  wsq_clk_gate u_beat_gate (
    .clk_i     (clk),
    .en_i      (pop),
    .test_en_i (scan_en_i),
    .gclk_o    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_code_q <= head_code;
    beat_tag_q <= head_tag_q;
    beat_first_q <= head_first_q;
    beat_last_q <= head_last_q;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= pop;
    end
  end

  assign beat_valid_o = beat_valid_q;
  assign beat_code_o = beat_code_q;
  assign beat_tag_o = beat_tag_q;
  assign beat_first_o = beat_first_q;
  assign beat_last_o = beat_last_q;

  // admission vector to the port
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_admit_q <= '0;
    end else begin
      fill_admit_q <= admit_i;
    end
  end

  assign fill_admit_o = fill_admit_q;

endmodule
