`timescale 1ps/1ps

module tb_die_engine;
  import wsq_pkg::*;

  localparam int PAGES = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   strings = 1;
  int   wordlines = 2;
  int   passes = 0;
  int   errors = 0;
  string expect_file;
  logic [15:0] expected [1024];

  logic                  grant = 1'b0;
  logic                  load;
  logic                  load_new;
  logic                  load_valid;
  logic [2:0]            load_bank;
  logic [ADDR_WIDTH-1:0] load_addr;
  logic [META_WIDTH-1:0] load_meta;
  logic                  filled = 1'b0;
  logic                  filled_first = 1'b0;
  logic                  filled_last = 1'b0;
  logic [SLOT_WIDTH-1:0] filled_slot = '0;
  logic                  link_req;
  logic [SLOT_WIDTH-1:0] link_slot;
  logic                  link_valid = 1'b0;
  logic [SLOT_WIDTH-1:0] link_next = '0;
  logic                  await_pass;
  logic [1:0]            pass;
  logic [7:0]            group;
  logic                  delivery;
  logic [SLOT_WIDTH-1:0] head_slot;
  logic                  done = 1'b0;
  logic                  halted;
  logic [2:0]            reading_bank;

  always #450 clk = ~clk;

  wsq_die_engine #(
    .DIE (9)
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
    .filled_i          (filled),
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
    .fail_i            (1'b0),
    .resume_i          (1'b0),
    .flush_i           (1'b0),
    .halted_o          (halted),
    .reading_bank_o    (reading_bank)
  );

  // group g keeps its pages in slots 3 (g mod 16) + p
  function automatic logic [SLOT_WIDTH-1:0] slot_of(int g, int p);
    return SLOT_WIDTH'(PAGES * (g % 16) + p);
  endfunction

  // descriptor reads answer one cycle after the request
  always @(posedge clk) begin
    link_valid <= link_req;
    link_next <= link_slot + 6'd1;
  end

  // request register model: one word granted in each cycle that allows it
  logic         pending = 1'b0;
  logic [ADDR_WIDTH-1:0] pending_addr;
  logic [META_WIDTH-1:0] pending_meta;
  logic [2:0]   pending_bank;
  int           word_count = 0;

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

  // every granted word must be the next word of the pass
  always @(negedge clk) begin
    if (grant) begin
      int page;
      int word;
      page = word_count / 128;
      word = word_count % 128;
      if (pending_addr !== {slot_of(int'(group), page)[3:0], 7'(word)}
          || pending_bank !== (3'b001 << slot_of(int'(group), page)[5:4])
          || pending_meta[7:5] !== 3'(page)
          || pending_meta[13] !== (word == 0)
          || pending_meta[14] !== (word == 127)
          || pending_meta[4:3] !== pass
          || pending_meta[11:8] !== group[3:0]
          || pending_meta[2:0] !== 3'd3) begin
        if (errors < 10) begin
          $display("ERROR pass %0d group %0d word %0d: addr %h meta %h", pass, group, word_count, pending_addr, pending_meta);
        end
        errors++;
      end
      word_count++;
    end
  end

  // pages arrive a group at a time, up to S + 2 groups ahead of the oldest
  task automatic fill_group(int g);
    for (int p = 0; p < PAGES; p++) begin
      @(negedge clk);
      filled = 1'b1;
      filled_first = (p == 0);
      filled_last = (p == PAGES - 1);
      filled_slot = slot_of(g, p);
      @(negedge clk);
      filled = 1'b0;
    end
  endtask

  int next_group = 0;
  int freed = 0;

  initial begin
    int count;
    void'($value$plusargs("strings=%d", strings));
    void'($value$plusargs("wordlines=%d", wordlines));
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("ERROR no +expect file");
      $fatal(1);
    end
    for (int i = 0; i < 1024; i++) expected[i] = 16'hFFFF;
    $readmemh(expect_file, expected);
    count = 0;
    while (count < 1024 && expected[count] !== 16'hFFFF && expected[count] !== 16'hxxxx) count++;
    if (count == 0) begin
      $display("ERROR nothing read from %s", expect_file);
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    while (passes < count) begin
      while (next_group - freed < strings + 2) begin
        fill_group(next_group);
        next_group++;
      end
      @(negedge clk);
      if (await_pass) begin
        if (word_count != 128 * PAGES) begin
          $display("ERROR pass %0d group %0d sent %0d words", pass, group, word_count);
          errors++;
        end
        if ({pass, 6'd0, group} !== {expected[passes][15:14], 6'd0, expected[passes][7:0]}) begin
          $display("ERROR pass %0d: got %0d/%0d, expected %0d/%0d", passes, pass, group,
                   expected[passes][15:14], expected[passes][7:0]);
          errors++;
        end
        if (pass == PASS_FINE) begin
          freed++;
        end
        passes++;
        word_count = 0;
        done = 1'b1;
        @(negedge clk);
        done = 1'b0;
      end
    end

    $display("%0d passes checked, strings %0d, word lines %0d", passes, strings, wordlines);
    if (errors == 0) begin
      $display("PASS die engine order");
    end else begin
      $display("FAIL die engine order, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #400000000;
    $display("FAIL die engine order: timeout after %0d passes", passes);
    $fatal(1);
  end

endmodule
