`timescale 1ps/1ps

module tb_die_pair;
  import wsq_pkg::*;

  localparam int PAGES = 3;
  localparam int FIRST_DIE = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   strings = 1;
  int   wordlines = 2;
  int   count = 0;
  int   groups = 0;
  int   errors = 0;
  string expect_file;
  logic [15:0] expected [1024];

  logic                    grant = 1'b0;
  logic                    load;
  logic                    load_new;
  logic                    load_valid;
  logic [2:0]              load_bank;
  logic [ADDR_WIDTH-1:0]   load_addr;
  logic [META_WIDTH-1:0]   load_meta;
  logic                    filled = 1'b0;
  logic                    filled_die = 1'b0;
  logic                    filled_first = 1'b0;
  logic                    filled_last = 1'b0;
  logic [SLOT_WIDTH-1:0]   filled_slot = '0;
  logic                    link_req;
  logic [SLOT_WIDTH-1:0]   link_slot;
  logic                    link_valid = 1'b0;
  logic [SLOT_WIDTH-1:0]   link_next = '0;
  logic [1:0]              await_pass;
  logic [3:0]              pass;
  logic [15:0]             group;
  logic [1:0]              delivery;
  logic [2*SLOT_WIDTH-1:0] head_slot;
  logic [1:0]              done = '0;
  logic [1:0]              halted;
  logic [2:0]              reading_bank;

  always #450 clk = ~clk;

  wsq_die_pair #(
    .FIRST_DIE (FIRST_DIE)
  ) u_engine (
    .clk               (clk),
    .rst               (rst),
    .chan_rst          (1'b0),
    .scan_en_i         (1'b0),
    .pages_per_group_i (4'(PAGES)),
    .strings_i         (4'(strings)),
    .wordlines_i       (11'(wordlines)),
    .grant_i           (grant),
    .load_o            (load),
    .load_new_o        (load_new),
    .load_valid_o      (load_valid),
    .load_bank_o       (load_bank),
    .load_addr_o       (load_addr),
    .load_meta_o       (load_meta),
    .filled_i          ({filled & filled_die, filled & ~filled_die}),
    .filled_first_i    (filled_first),
    .filled_last_i     (filled_last),
    .filled_slot_i     (filled_slot),
    .link_req_o        (link_req),
    .link_slot_o       (link_slot),
    .link_ack_i        (link_req),
    .link_valid_i      (link_valid),
    .link_next_i       (link_next),
    .await_o           (await_pass),
    .pass_o            (pass),
    .group_o           (group),
    .delivery_o        (delivery),
    .head_slot_o       (head_slot),
    .done_i            (done),
    .fail_i            (2'b00),
    .resume_i          (2'b00),
    .flush_i           (2'b00),
    .halted_o          (halted),
    .reading_bank_o    (reading_bank)
  );

  // die k keeps group g in slots 24k + 3 (g mod 8) + p
  function automatic logic [SLOT_WIDTH-1:0] slot_of(int die, int g, int p);
    return SLOT_WIDTH'(24 * die + PAGES * (g % 8) + p);
  endfunction

  // descriptor reads answer one cycle after the request
  always @(posedge clk) begin
    link_valid <= link_req;
    link_next <= link_slot + 6'd1;
  end

  // request register model: one word granted in each cycle that allows it
  logic                  pending = 1'b0;
  logic [ADDR_WIDTH-1:0] pending_addr;
  logic [META_WIDTH-1:0] pending_meta;
  logic [2:0]            pending_bank;
  int                    word_count [2] = '{0, 0};

  always @(posedge clk) begin
    if (load) begin
      pending <= load_valid;
      pending_addr <= load_addr;
      pending_meta <= load_meta;
      pending_bank <= load_bank;
    end else if (grant) begin
      pending <= 1'b0;
    end
    grant <= pending & ~grant & ~load & ($urandom_range(3) != 0);
  end

  // every granted word must be the next word of its die's pass, and passes must not interleave
  always @(negedge clk) begin
    if (grant) begin
      int die;
      int page;
      int word;
      int g;
      die = int'(pending_meta[0]);
      g = int'(group[8*die +: 8]);
      page = word_count[die] / 128;
      word = word_count[die] % 128;
      if (pending_meta[2:1] !== 2'(FIRST_DIE % DIES_PER_CHANNEL / 2)
          || pending_addr !== {slot_of(die, g, page)[3:0], 7'(word)}
          || pending_bank !== (3'b001 << slot_of(die, g, page)[5:4])
          || pending_meta[7:5] !== 3'(page)
          || pending_meta[13] !== (word == 0)
          || pending_meta[14] !== (word == 127)
          || pending_meta[4:3] !== pass[2*die +: 2]
          || pending_meta[11:8] !== 4'(g)) begin
        if (errors < 10) begin
          $display("ERROR die %0d group %0d word %0d: addr %h meta %h", die, g, word_count[die], pending_addr,
                   pending_meta);
        end
        errors++;
      end
      if (word_count[1 - die] != 0) begin
        if (errors < 10) begin
          $display("ERROR die %0d sends while the pass of die %0d is open", die, 1 - die);
        end
        errors++;
      end
      word_count[die]++;
    end
  end

  // pages arrive a group at a time, up to S + 2 groups ahead of each die's oldest
  int next_group [2] = '{0, 0};
  int freed [2] = '{0, 0};
  int passes [2] = '{0, 0};
  int starts [2] = '{0, 0};

  task automatic fill_group(int die, int g);
    for (int p = 0; p < PAGES; p++) begin
      @(negedge clk);
      filled = 1'b1;
      filled_die = die[0];
      filled_first = (p == 0);
      filled_last = (p == PAGES - 1);
      filled_slot = slot_of(die, g, p);
      @(negedge clk);
      filled = 1'b0;
    end
  endtask

  initial begin
    @(negedge rst);
    forever begin
      for (int die = 0; die < 2; die++) begin
        if (next_group[die] < groups && next_group[die] - freed[die] < strings + 2 && $urandom_range(1) == 1) begin
          fill_group(die, next_group[die]);
          next_group[die]++;
        end
      end
      repeat ($urandom_range(20)) @(negedge clk);
    end
  end

  // status of each die after a random delay
  for (genvar die = 0; die < 2; die++) begin : g_status
    initial begin
      @(negedge rst);
      forever begin
        @(negedge clk);
        if (await_pass[die]) begin
          if (word_count[die] != 128 * PAGES) begin
            $display("ERROR die %0d pass %0d sent %0d words", die, passes[die], word_count[die]);
            errors++;
          end
          if (passes[die] >= count
              || {pass[2*die +: 2], 6'd0, group[8*die +: 8]} !== {expected[passes[die]][15:14], 6'd0, expected[passes[die]][7:0]}) begin
            $display("ERROR die %0d pass %0d: got %0d/%0d", die, passes[die], pass[2*die +: 2], group[8*die +: 8]);
            errors++;
          end
          if (pass[2*die +: 2] == PASS_FINE) begin
            freed[die]++;
          end
          passes[die]++;
          word_count[die] = 0;
          repeat ($urandom_range(40)) @(negedge clk);
          done[die] = 1'b1;
          @(negedge clk);
          done[die] = 1'b0;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("strings=%d", strings));
    void'($value$plusargs("wordlines=%d", wordlines));
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("ERROR no +expect file");
      $fatal(1);
    end
    for (int i = 0; i < 1024; i++) expected[i] = 16'hFFFF;
    $readmemh(expect_file, expected);
    while (count < 1024 && expected[count] !== 16'hFFFF && expected[count] !== 16'hxxxx) begin
      groups = (int'(expected[count][13:0]) >= groups) ? int'(expected[count][13:0]) + 1 : groups;
      count++;
    end
    if (count == 0) begin
      $display("ERROR nothing read from %s", expect_file);
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    while (passes[0] < count || passes[1] < count) begin
      @(negedge clk);
    end

    $display("%0d passes of each die checked, strings %0d, word lines %0d", count, strings, wordlines);
    if (errors == 0) begin
      $display("PASS die pair order");
    end else begin
      $display("FAIL die pair order, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL die pair order: timeout after %0d and %0d passes", passes[0], passes[1]);
    $fatal(1);
  end

endmodule
