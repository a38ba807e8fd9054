module wsq
  import wsq_pkg::*;
#(
  parameter int N_ENGINES = 24
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         chan_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_chan_n,
  input  logic         rst_reg_n,
  input  logic         scan_mode_i,
  input  logic         scan_en_i,
  input  logic [11:0]  scan_in_i,
  output logic [11:0]  scan_out_o,
  input  logic         fill_valid_i,
  output logic         fill_ready_o,
  input  logic [255:0] fill_data_i,
  input  logic [15:0]  fill_tag_i,
  input  logic         fill_first_i,
  input  logic         fill_last_i,
  output logic [23:0]  fill_admit_o,
  output logic [3:0]   chan_valid_o,
  input  logic [3:0]   chan_ready_i,
  output logic [255:0] chan_data_o,
  output logic [63:0]  chan_tag_o,
  input  logic [3:0]   stat_valid_i,
  output logic [3:0]   stat_ready_o,
  input  logic [63:0]  stat_data_i,
  input  logic         reg_req_i,
  output logic         reg_ack_o,
  input  logic         reg_write_i,
  input  logic [15:0]  reg_addr_i,
  input  logic [31:0]  reg_wdata_i,
  output logic [31:0]  reg_rdata_o
);

  if ((N_ENGINES < NUM_DIES / 2) || (N_ENGINES > NUM_DIES)) begin : g_engine_count_check
    $error("wsq: N_ENGINES = %0d is outside 12 to 24", N_ENGINES);
  end

  // engines below PAIRS serve two dies each, the rest one die
  localparam int PAIRS = NUM_DIES - N_ENGINES;

  // root clocks
  logic core_clk_root;
  logic fab_clk_root;
  logic chan_clk_root;
  logic reg_clk_root;

  // core and fab muxes take scan_clk from the same net, so that their trees stay matched in shift
  wsq_clk_mux u_clk_mux_core (
    .func_clk_i  (core_clk),
    .scan_clk_i  (scan_clk),
    .scan_mode_i (scan_mode_i),
    .clk_o       (core_clk_root)
  );

  wsq_clk_mux u_clk_mux_fab (
    .func_clk_i  (fab_clk),
    .scan_clk_i  (scan_clk),
    .scan_mode_i (scan_mode_i),
    .clk_o       (fab_clk_root)
  );

  wsq_clk_mux u_clk_mux_chan (
    .func_clk_i  (chan_clk),
    .scan_clk_i  (scan_clk),
    .scan_mode_i (scan_mode_i),
    .clk_o       (chan_clk_root)
  );

  wsq_clk_mux u_clk_mux_reg (
    .func_clk_i  (reg_clk),
    .scan_clk_i  (scan_clk),
    .scan_mode_i (scan_mode_i),
    .clk_o       (reg_clk_root)
  );

  // scan outputs, joined to the chains when they are stitched
  for (genvar chain = 0; chain < 12; chain++) begin : g_scan_out
    wsq_scan_out u_scan_out (
      .chain_i     (1'b0),
      .scan_mode_i (scan_mode_i),
      .scan_out_o  (scan_out_o[chain])
    );
  end

  // reset synchronizers, own reset and views of the others in each domain
  logic rst_core;
  logic rst_fab_core;
  logic rst_chan_core;
  logic rst_reg_core;
  logic rst_fab;
  logic rst_core_fab;
  logic rst_chan;
  logic rst_core_chan;
  logic rst_reg;
  logic rst_core_reg;

  wsq_rst_sync u_rst_core (
    .clk_i  (core_clk_root),
    .rst_ni (rst_core_n),
    .rst_o  (rst_core)
  );

  wsq_rst_sync u_rst_fab_core (
    .clk_i  (core_clk_root),
    .rst_ni (rst_fab_n),
    .rst_o  (rst_fab_core)
  );

  wsq_rst_sync u_rst_chan_core (
    .clk_i  (core_clk_root),
    .rst_ni (rst_chan_n),
    .rst_o  (rst_chan_core)
  );

  wsq_rst_sync u_rst_reg_core (
    .clk_i  (core_clk_root),
    .rst_ni (rst_reg_n),
    .rst_o  (rst_reg_core)
  );

  wsq_rst_sync u_rst_fab (
    .clk_i  (fab_clk_root),
    .rst_ni (rst_fab_n),
    .rst_o  (rst_fab)
  );

  wsq_rst_sync u_rst_core_fab (
    .clk_i  (fab_clk_root),
    .rst_ni (rst_core_n),
    .rst_o  (rst_core_fab)
  );

  wsq_rst_sync u_rst_chan (
    .clk_i  (chan_clk_root),
    .rst_ni (rst_chan_n),
    .rst_o  (rst_chan)
  );

  wsq_rst_sync u_rst_core_chan (
    .clk_i  (chan_clk_root),
    .rst_ni (rst_core_n),
    .rst_o  (rst_core_chan)
  );

  wsq_rst_sync u_rst_reg (
    .clk_i  (reg_clk_root),
    .rst_ni (rst_reg_n),
    .rst_o  (rst_reg)
  );

  wsq_rst_sync u_rst_core_reg (
    .clk_i  (reg_clk_root),
    .rst_ni (rst_core_n),
    .rst_o  (rst_core_reg)
  );

  // configuration
  logic [3:0]  strings;
  logic [10:0] wordlines;
  logic [4:0]  window;
  logic [3:0]  pages_per_group;
  logic [5:0]  reserve;

  // fill path
  logic                  fab_beat_valid;
  logic [CODE_WIDTH-1:0] fab_beat_code;
  logic [TAG_WIDTH-1:0]  fab_beat_tag;
  logic                  fab_beat_first;
  logic                  fab_beat_last;
  logic [NUM_DIES-1:0]   fab_admit;
  logic                  beat_valid;
  logic [CODE_WIDTH-1:0] beat_code;
  logic [TAG_WIDTH-1:0]  beat_tag;
  logic                  beat_first;
  logic                  beat_last;
  logic [NUM_DIES-1:0]   admit;

  // slot allocation and bank writes
  logic                  inject_arm;
  logic [8:0]            inject_a;
  logic [8:0]            inject_b;
  logic                  inject_flip_a;
  logic                  inject_flip_b;
  logic                  inject_done;
  logic [NUM_BANKS-1:0]  claim_next;
  logic [NUM_BANKS-1:0]  write_bank;
  logic [ADDR_WIDTH-1:0] write_addr;
  logic [CODE_WIDTH-1:0] write_code;
  logic                  desc_write;
  logic [SLOT_WIDTH-1:0] desc_addr;
  logic [DESC_WIDTH-1:0] desc_data;
  logic                  filled;
  logic [4:0]            filled_die;
  logic                  filled_first;
  logic                  filled_last;
  logic [SLOT_WIDTH-1:0] filled_slot;
  logic                  lost;
  logic                  tag_error;
  logic                  fill_busy;
  logic [4:0]            fill_die;
  logic [NUM_DIES*6-1:0] held;
  logic [5:0]            free_count;
  logic [3:0]            holding_count;
  logic                  any_holding;

  // engines
  logic [N_ENGINES-1:0]            load;
  logic [N_ENGINES-1:0]            load_new;
  logic [N_ENGINES-1:0]            load_valid;
  logic [N_ENGINES*3-1:0]          load_bank;
  logic [N_ENGINES*ADDR_WIDTH-1:0] load_addr;
  logic [N_ENGINES*META_WIDTH-1:0] load_meta;
  logic [N_ENGINES-1:0]            link_req;
  logic [N_ENGINES*SLOT_WIDTH-1:0] link_slot;
  logic [N_ENGINES-1:0]            link_ack;
  logic [N_ENGINES-1:0]            link_valid;
  logic [DESC_WIDTH-1:0]           link_data;
  logic [N_ENGINES*3-1:0]          reading_bank;
  logic [NUM_BANKS-1:0]            reading;
  logic [NUM_DIES-1:0]             await;
  logic [NUM_DIES*2-1:0]           pass;
  logic [NUM_DIES*8-1:0]           group;
  logic [NUM_DIES-1:0]             delivery;
  logic [NUM_DIES*SLOT_WIDTH-1:0]  head_slot;
  logic [NUM_DIES-1:0]             halted;
  logic [NUM_DIES-1:0]             done;
  logic [NUM_DIES-1:0]             fail;
  logic                            resume;
  logic                            flush;
  logic [4:0]                      command_die;

  // pass select and reload
  logic [N_ENGINES-1:0]            grant;
  logic                            grant_valid;
  logic [NUM_BANKS-1:0]            grant_bank;
  logic [1:0]                      grant_chan;
  logic [ADDR_WIDTH-1:0]           grant_addr;
  logic [META_WIDTH-1:0]           grant_meta;
  logic [NUM_BANKS*CODE_WIDTH-1:0] bank_code;
  logic [NUM_CHANNELS-1:0]         fifo_write;
  logic [DATA_WIDTH-1:0]           fifo_data;
  logic [TAG_WIDTH-1:0]            fifo_meta;
  logic [NUM_CHANNELS-1:0]         reload_busy;
  logic [NUM_CHANNELS-1:0]         chan_hold;
  logic [NUM_CHANNELS-1:0]         chan_drained;
  logic [NUM_CHANNELS-1:0]         credit_return;
  logic [NUM_CHANNELS-1:0]         chan_active;
  logic                            corrected;
  logic                            uncorrectable;

  // status and release
  logic [NUM_CHANNELS-1:0]         stat_valid;
  logic [NUM_CHANNELS*16-1:0]      stat_data;
  logic [NUM_CHANNELS-1:0]         stat_pop;
  logic                            release_desc_req;
  logic [SLOT_WIDTH-1:0]           release_desc_addr;
  logic                            release_desc_ack;
  logic                            release_desc_valid;
  logic [DESC_WIDTH-1:0]           release_desc_data;
  logic                            free;
  logic [SLOT_WIDTH-1:0]           free_slot;
  logic                            unmatched;

  // fill interface and transfer to core
  // rst_fab_n alone closes the port and lets every beat that it took drain to the core, where the page
  // in progress is abandoned at the release; only rst_core_n clears the beat path
  wsq_fill_if u_fill_if (
    .clk          (fab_clk_root),
    .rst          (rst_fab | rst_core_fab),
    .clear        (rst_core_fab),
    .scan_en_i    (scan_en_i),
    .fill_valid_i (fill_valid_i),
    .fill_ready_o (fill_ready_o),
    .fill_data_i  (fill_data_i),
    .fill_tag_i   (fill_tag_i),
    .fill_first_i (fill_first_i),
    .fill_last_i  (fill_last_i),
    .fill_admit_o (fill_admit_o),
    .admit_i      (fab_admit),
    .beat_valid_o (fab_beat_valid),
    .beat_code_o  (fab_beat_code),
    .beat_tag_o   (fab_beat_tag),
    .beat_first_o (fab_beat_first),
    .beat_last_o  (fab_beat_last)
  );

  wsq_fill_xfer u_fill_xfer (
    .core_clk          (core_clk_root),
    .fab_clk           (fab_clk_root),
    .core_rst          (rst_core | rst_fab_core),
    .fab_rst           (rst_fab | rst_core_fab),
    .core_clear        (rst_core),
    .fab_clear         (rst_core_fab),
    .scan_en_i         (scan_en_i),
    .beat_valid_i      (fab_beat_valid),
    .beat_code_i       (fab_beat_code),
    .beat_tag_i        (fab_beat_tag),
    .beat_first_i      (fab_beat_first),
    .beat_last_i       (fab_beat_last),
    .core_beat_valid_o (beat_valid),
    .core_beat_code_o  (beat_code),
    .core_beat_tag_o   (beat_tag),
    .core_beat_first_o (beat_first),
    .core_beat_last_o  (beat_last),
    .admit_core_i      (admit),
    .admit_fab_o       (fab_admit)
  );

  // slot allocation, fill write stage and admission
  always_comb begin
    reading = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      reading |= reading_bank[e*3 +: 3];
    end
  end

  wsq_slot_alloc u_slot_alloc (
    .clk               (core_clk_root),
    .rst               (rst_core),
    .fab_rst           (rst_fab_core),
    .scan_en_i         (scan_en_i),
    .beat_valid_i      (beat_valid),
    .beat_code_i       (beat_code),
    .beat_tag_i        (beat_tag),
    .beat_first_i      (beat_first),
    .beat_last_i       (beat_last),
    .pages_per_group_i (pages_per_group),
    .reserve_i         (reserve),
    .window_i          (window),
    .inject_arm_i      (inject_arm),
    .inject_a_i        (inject_a),
    .inject_b_i        (inject_b),
    .inject_flip_a_i   (inject_flip_a),
    .inject_flip_b_i   (inject_flip_b),
    .inject_done_o     (inject_done),
    .claim_next_o      (claim_next),
    .write_bank_o      (write_bank),
    .write_addr_o      (write_addr),
    .write_code_o      (write_code),
    .desc_write_o      (desc_write),
    .desc_addr_o       (desc_addr),
    .desc_data_o       (desc_data),
    .filled_o          (filled),
    .filled_die_o      (filled_die),
    .filled_first_o    (filled_first),
    .filled_last_o     (filled_last),
    .filled_slot_o     (filled_slot),
    .reading_bank_i    (reading),
    .free_i            (free),
    .free_slot_i       (free_slot),
    .flush_i           (flush),
    .flush_die_i       (command_die),
    .halted_i          (halted),
    .hold_i            (chan_hold),
    .admit_o           (admit),
    .lost_o            (lost),
    .tag_error_o       (tag_error),
    .fill_busy_o       (fill_busy),
    .fill_die_o        (fill_die),
    .held_o            (held),
    .free_count_o      (free_count),
    .holding_count_o   (holding_count),
    .any_holding_o     (any_holding)
  );

  // die engines serving two dies of one channel
  for (genvar e = 0; e < PAIRS; e++) begin : g_pair
    localparam int FIRST = engine_first_die(e, N_ENGINES);

    wsq_die_pair #(
      .FIRST_DIE (FIRST)
    ) u_engine (
      .clk               (core_clk_root),
      .rst               (rst_core),
      .chan_rst          (rst_chan_core),
      .scan_en_i         (scan_en_i),
      .pages_per_group_i (pages_per_group),
      .strings_i         (strings),
      .wordlines_i       (wordlines),
      .grant_i           (grant[e]),
      .load_o            (load[e]),
      .load_new_o        (load_new[e]),
      .load_valid_o      (load_valid[e]),
      .load_bank_o       (load_bank[e*3 +: 3]),
      .load_addr_o       (load_addr[e*ADDR_WIDTH +: ADDR_WIDTH]),
      .load_meta_o       (load_meta[e*META_WIDTH +: META_WIDTH]),
      .filled_i          ({filled & (filled_die == 5'(FIRST + 1)), filled & (filled_die == 5'(FIRST))}),
      .filled_first_i    (filled_first),
      .filled_last_i     (filled_last),
      .filled_slot_i     (filled_slot),
      .link_req_o        (link_req[e]),
      .link_slot_o       (link_slot[e*SLOT_WIDTH +: SLOT_WIDTH]),
      .link_ack_i        (link_ack[e]),
      .link_valid_i      (link_valid[e]),
      .link_next_i       (link_data[SLOT_WIDTH-1:0]),
      .await_o           (await[FIRST +: 2]),
      .pass_o            (pass[FIRST*2 +: 4]),
      .group_o           (group[FIRST*8 +: 16]),
      .delivery_o        (delivery[FIRST +: 2]),
      .head_slot_o       (head_slot[FIRST*SLOT_WIDTH +: 2*SLOT_WIDTH]),
      .done_i            (done[FIRST +: 2]),
      .fail_i            (fail[FIRST +: 2]),
      .resume_i          ({resume & (command_die == 5'(FIRST + 1)), resume & (command_die == 5'(FIRST))}),
      .flush_i           ({flush & (command_die == 5'(FIRST + 1)), flush & (command_die == 5'(FIRST))}),
      .halted_o          (halted[FIRST +: 2]),
      .reading_bank_o    (reading_bank[e*3 +: 3])
    );
  end

  // die engines serving one die
  for (genvar e = PAIRS; e < N_ENGINES; e++) begin : g_engine
    localparam int DIE = engine_first_die(e, N_ENGINES);

    wsq_die_engine #(
      .DIE (DIE)
    ) u_engine (
      .clk               (core_clk_root),
      .rst               (rst_core),
      .chan_rst          (rst_chan_core),
      .scan_en_i         (scan_en_i),
      .pages_per_group_i (pages_per_group),
      .strings_i         (strings),
      .wordlines_i       (wordlines),
      .grant_i           (grant[e]),
      .load_o            (load[e]),
      .load_new_o        (load_new[e]),
      .load_valid_o      (load_valid[e]),
      .load_bank_o       (load_bank[e*3 +: 3]),
      .load_addr_o       (load_addr[e*ADDR_WIDTH +: ADDR_WIDTH]),
      .load_meta_o       (load_meta[e*META_WIDTH +: META_WIDTH]),
      .filled_i          (filled & (filled_die == 5'(DIE))),
      .filled_first_i    (filled_first),
      .filled_last_i     (filled_last),
      .filled_slot_i     (filled_slot),
      .link_req_o        (link_req[e]),
      .link_slot_o       (link_slot[e*SLOT_WIDTH +: SLOT_WIDTH]),
      .link_ack_i        (link_ack[e]),
      .link_valid_i      (link_valid[e]),
      .link_next_i       (link_data[SLOT_WIDTH-1:0]),
      .await_o           (await[DIE]),
      .pass_o            (pass[DIE*2 +: 2]),
      .group_o           (group[DIE*8 +: 8]),
      .delivery_o        (delivery[DIE]),
      .head_slot_o       (head_slot[DIE*SLOT_WIDTH +: SLOT_WIDTH]),
      .done_i            (done[DIE]),
      .fail_i            (fail[DIE]),
      .resume_i          (resume & (command_die == 5'(DIE))),
      .flush_i           (flush & (command_die == 5'(DIE))),
      .halted_o          (halted[DIE]),
      .reading_bank_o    (reading_bank[e*3 +: 3])
    );
  end

  // descriptor table
  wsq_desc_table #(
    .N_ENGINES (N_ENGINES)
  ) u_desc (
    .clk             (core_clk_root),
    .rst             (rst_core),
    .scan_en_i       (scan_en_i),
    .scan_mode_i     (scan_mode_i),
    .write_i         (desc_write),
    .write_addr_i    (desc_addr),
    .write_data_i    (desc_data),
    .issue_req_i     (link_req),
    .issue_addr_i    (link_slot),
    .issue_ack_o     (link_ack),
    .issue_valid_o   (link_valid),
    .issue_data_o    (link_data),
    .release_req_i   (release_desc_req),
    .release_addr_i  (release_desc_addr),
    .release_ack_o   (release_desc_ack),
    .release_valid_o (release_desc_valid),
    .release_data_o  (release_desc_data)
  );

  // pass select
  wsq_pass_select #(
    .N_ENGINES (N_ENGINES)
  ) u_pass_select (
    .clk             (core_clk_root),
    .rst             (rst_core),
    .chan_rst        (rst_chan_core),
    .scan_en_i       (scan_en_i),
    .load_i          (load),
    .load_new_i      (load_new),
    .load_valid_i    (load_valid),
    .load_bank_i     (load_bank),
    .load_addr_i     (load_addr),
    .load_meta_i     (load_meta),
    .claim_next_i    (claim_next),
    .credit_return_i (credit_return),
    .chan_active_i   (chan_active),
    .reload_busy_i   (reload_busy),
    .hold_i          (chan_hold),
    .drained_o       (chan_drained),
    .grant_o         (grant),
    .grant_valid_o   (grant_valid),
    .grant_bank_o    (grant_bank),
    .grant_chan_o    (grant_chan),
    .grant_addr_o    (grant_addr),
    .grant_meta_o    (grant_meta)
  );

  // page banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    wsq_page_bank u_bank (
      .clk          (core_clk_root),
      .rst          (rst_core),
      .scan_en_i    (scan_en_i),
      .scan_mode_i  (scan_mode_i),
      .read_i       (grant_bank[b]),
      .read_addr_i  (grant_addr),
      .write_i      (write_bank[b]),
      .write_addr_i (write_addr),
      .write_code_i (write_code),
      .read_code_o  (bank_code[CODE_WIDTH*b +: CODE_WIDTH])
    );
  end

  // reload drops every word in flight while the channels are in reset
  wsq_reload u_reload (
    .clk             (core_clk_root),
    .rst             (rst_core | rst_chan_core),
    .scan_en_i       (scan_en_i),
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

  // channel and status FIFOs
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    wsq_chan_fifo u_chan_fifo (
      .core_clk     (core_clk_root),
      .core_clear   (rst_core | rst_chan_core),
      .wr_en_i      (fifo_write[c]),
      .wr_data_i    (fifo_data),
      .wr_meta_i    (fifo_meta),
      .credit_o     (credit_return[c]),
      .active_o     (chan_active[c]),
      .chan_clk     (chan_clk_root),
      .chan_clear   (rst_chan | rst_core_chan),
      .chan_valid_o (chan_valid_o[c]),
      .chan_ready_i (chan_ready_i[c]),
      .chan_data_o  (chan_data_o[64*c +: 64]),
      .chan_tag_o   (chan_tag_o[16*c +: 16]),
      .scan_en_i    (scan_en_i)
    );

    wsq_stat_fifo u_stat_fifo (
      .chan_clk     (chan_clk_root),
      .chan_clear   (rst_chan | rst_core_chan),
      .stat_valid_i (stat_valid_i[c]),
      .stat_ready_o (stat_ready_o[c]),
      .stat_data_i  (stat_data_i[16*c +: 16]),
      .core_clk     (core_clk_root),
      .core_clear   (rst_core | rst_chan_core),
      .rd_valid_o   (stat_valid[c]),
      .rd_data_o    (stat_data[16*c +: 16]),
      .rd_pop_i     (stat_pop[c]),
      .scan_en_i    (scan_en_i)
    );
  end

  // status matching and slot release
  wsq_release u_release (
    .clk               (core_clk_root),
    .rst               (rst_core),
    .stat_valid_i      (stat_valid),
    .stat_data_i       (stat_data),
    .stat_pop_o        (stat_pop),
    .pages_per_group_i (pages_per_group),
    .await_i           (await),
    .pass_i            (pass),
    .group_i           (group),
    .delivery_i        (delivery),
    .head_slot_i       (head_slot),
    .done_o            (done),
    .fail_o            (fail),
    .desc_req_o        (release_desc_req),
    .desc_addr_o       (release_desc_addr),
    .desc_ack_i        (release_desc_ack),
    .desc_valid_i      (release_desc_valid),
    .desc_next_i       (release_desc_data[SLOT_WIDTH-1:0]),
    .free_o            (free),
    .free_slot_o       (free_slot),
    .unmatched_o       (unmatched)
  );

  // register interface
  wsq_reg_if u_reg_if (
    .reg_clk           (reg_clk_root),
    .reg_rst           (rst_reg | rst_core_reg),
    .core_clk          (core_clk_root),
    .core_rst          (rst_core),
    .core_reg_rst      (rst_reg_core),
    .scan_en_i         (scan_en_i),
    .reg_req_i         (reg_req_i),
    .reg_ack_o         (reg_ack_o),
    .reg_write_i       (reg_write_i),
    .reg_addr_i        (reg_addr_i),
    .reg_wdata_i       (reg_wdata_i),
    .reg_rdata_o       (reg_rdata_o),
    .strings_o         (strings),
    .wordlines_o       (wordlines),
    .window_o          (window),
    .pages_per_group_o (pages_per_group),
    .reserve_o         (reserve),
    .inject_arm_o      (inject_arm),
    .inject_a_o        (inject_a),
    .inject_b_o        (inject_b),
    .inject_flip_a_o   (inject_flip_a),
    .inject_flip_b_o   (inject_flip_b),
    .inject_done_i     (inject_done),
    .resume_o          (resume),
    .flush_o           (flush),
    .command_die_o     (command_die),
    .hold_o            (chan_hold),
    .drained_i         (chan_drained),
    .any_holding_i     (any_holding),
    .free_count_i      (free_count),
    .holding_count_i   (holding_count),
    .held_i            (held),
    .halted_i          (halted),
    .pass_i            (pass),
    .group_i           (group),
    .fill_busy_i       (fill_busy),
    .fill_die_i        (fill_die),
    .lost_i            (lost),
    .tag_error_i       (tag_error),
    .unmatched_i       (unmatched),
    .corrected_i       (corrected),
    .uncorrectable_i   (uncorrectable)
  );

  // spare cells for changes in the via and metal layers; the layout stands the groups on a grid
  // over the logic strip, in the order of their index
  localparam int SPARE_GROUPS = 112;
  for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
    wsq_spare_group u_group (
      .clk_i (core_clk_root)
    );
  end

endmodule
