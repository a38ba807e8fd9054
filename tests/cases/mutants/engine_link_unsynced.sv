module engine_link_context
  import wsq_pkg::*;
#(
  parameter int ENGINE = 23
) (
  input  logic                  core_clk,
  input  logic                  rst_core_n,
  input  logic                  rst_chan_n,
  input  logic                  scan_en_i,
  input  logic [3:0]            pages_per_group_i,
  input  logic [3:0]            strings_i,
  input  logic [10:0]           wordlines_i,
  input  logic                  grant_i,
  input  logic                  filled_i,
  input  logic                  filled_first_i,
  input  logic                  filled_last_i,
  input  logic [SLOT_WIDTH-1:0] filled_slot_i,
  input  logic                  done_i,
  input  logic                  fail_i,
  input  logic                  resume_i,
  input  logic                  flush_i,
  input  logic                  desc_write_i,
  input  logic [SLOT_WIDTH-1:0] desc_addr_i,
  input  logic [22:0]           other_req_i,
  input  logic [SLOT_WIDTH-1:0] link_next_i,
  output logic [60:0]           engine_o,
  output logic                  quiet_o
);

  logic                  rst_core;
  logic                  rst_chan_core;
  logic [23:0]           link_req;
  logic [23:0]           link_ack;
  logic [23:0]           link_valid;
  logic                  load;
  logic                  load_new;
  logic                  load_valid;
  logic [2:0]            load_bank;
  logic [ADDR_WIDTH-1:0] load_addr;
  logic [META_WIDTH-1:0] load_meta;
  logic [SLOT_WIDTH-1:0] link_slot;
  logic                  await_q;
  logic [1:0]            pass;
  logic [7:0]            group;
  logic                  delivery;
  logic [SLOT_WIDTH-1:0] head_slot;
  logic                  halted;
  logic [2:0]            reading_bank;

  // reset synchronizers as in the top
  wsq_rst_sync u_rst_core (
    .clk_i  (core_clk),
    .rst_ni (rst_core_n),
    .rst_o  (rst_core)
  );

  // chan_rst straight from the port, without its synchronizer
  assign rst_chan_core = ~rst_chan_n;

  // one engine of 24, which serves die ENGINE
  wsq_die_engine #(
    .DIE (ENGINE)
  ) u_engine (
    .clk               (core_clk),
    .rst               (rst_core),
    .chan_rst          (rst_chan_core),
    .scan_en_i         (scan_en_i),
    .pages_per_group_i (pages_per_group_i),
    .strings_i         (strings_i),
    .wordlines_i       (wordlines_i),
    .grant_i           (grant_i),
    .load_o            (load),
    .load_new_o        (load_new),
    .load_valid_o      (load_valid),
    .load_bank_o       (load_bank),
    .load_addr_o       (load_addr),
    .load_meta_o       (load_meta),
    .filled_i          (filled_i),
    .filled_first_i    (filled_first_i),
    .filled_last_i     (filled_last_i),
    .filled_slot_i     (filled_slot_i),
    .link_req_o        (link_req[ENGINE]),
    .link_slot_o       (link_slot),
    .link_ack_i        (link_ack[ENGINE]),
    .link_valid_i      (link_valid[ENGINE]),
    .link_next_i       (link_next_i),
    .await_o           (await_q),
    .pass_o            (pass),
    .group_o           (group),
    .delivery_o        (delivery),
    .head_slot_o       (head_slot),
    .done_i            (done_i),
    .fail_i            (fail_i),
    .resume_i          (resume_i),
    .flush_i           (flush_i),
    .halted_o          (halted),
    .reading_bank_o    (reading_bank)
  );

  // the other engines ask at will
  for (genvar e = 0; e < 24; e++) begin : g_other
    if (e < ENGINE) begin : g_below
      assign link_req[e] = other_req_i[e];
    end else if (e > ENGINE) begin : g_above
      assign link_req[e] = other_req_i[e-1];
    end
  end

  // the descriptor table gives the acknowledge and the valid of the link read
  wsq_desc_table #(
    .N_ENGINES (24)
  ) u_desc (
    .clk             (core_clk),
    .rst             (rst_core),
    .scan_mode_i     (1'b0),
    .write_i         (desc_write_i),
    .write_addr_i    (desc_addr_i),
    .write_data_i    ('0),
    .issue_req_i     (link_req),
    .issue_addr_i    ({24{link_slot}}),
    .issue_ack_o     (link_ack),
    .issue_valid_o   (link_valid),
    .issue_data_o    (),
    .release_req_i   (1'b0),
    .release_addr_i  ('0),
    .release_ack_o   (),
    .release_valid_o (),
    .release_data_o  ()
  );

  assign engine_o = {load, load_new, load_valid, load_bank, load_addr, load_meta, link_req[ENGINE], link_slot,
                     await_q, pass, group, delivery, head_slot, halted, reading_bank};

  // link_wait_q is never read as 1
  assign quiet_o = ~((u_engine.state_q == 3'd5) & ~rst_chan_core & u_engine.link_wait_q);

endmodule
