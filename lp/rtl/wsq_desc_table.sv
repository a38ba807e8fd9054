module wsq_desc_table
  import wsq_pkg::*;
#(
  parameter int N_ENGINES = 24
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en_i,
  input  logic                             scan_mode_i,
  input  logic                             write_i,
  input  logic [SLOT_WIDTH-1:0]            write_addr_i,
  input  logic [DESC_WIDTH-1:0]            write_data_i,
  input  logic [N_ENGINES-1:0]             issue_req_i,
  input  logic [N_ENGINES*SLOT_WIDTH-1:0]  issue_addr_i,
  output logic [N_ENGINES-1:0]             issue_ack_o,
  output logic [N_ENGINES-1:0]             issue_valid_o,
  output logic [DESC_WIDTH-1:0]            issue_data_o,
  input  logic                             release_req_i,
  input  logic [SLOT_WIDTH-1:0]            release_addr_i,
  output logic                             release_ack_o,
  output logic                             release_valid_o,
  output logic [DESC_WIDTH-1:0]            release_data_o
);

  logic [N_ENGINES-1:0]  issue_pick;
  logic [SLOT_WIDTH-1:0] issue_addr;
  logic [N_ENGINES-1:0]  issue_valid_q;
  logic                  release_valid_q;

  // lowest requesting engine; each engine asks once a page, so none waits long
  always_comb begin
    issue_pick = '0;
    issue_addr = '0;
    for (int e = N_ENGINES - 1; e >= 0; e--) begin
      if (issue_req_i[e]) begin
        issue_pick = '0;
        issue_pick[e] = 1'b1;
        issue_addr = issue_addr_i[e*SLOT_WIDTH +: SLOT_WIDTH];
      end
    end
  end

  // a write takes both SRAMs, and the reads that lose ask again in the next cycle
  assign issue_ack_o = write_i ? '0 : issue_pick;
  assign release_ack_o = ~write_i & release_req_i;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= '0;
      release_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_ack_o;
      release_valid_q <= release_ack_o;
    end
  end

  wsq_sram_64x28 u_issue_sram (
    .clk_i       (clk),
    .ce_i        (write_i | (|issue_req_i)),
    .we_i        (write_i),
    .addr_i      (write_i ? write_addr_i : issue_addr),
    .wdata_i     (write_data_i),
    .rdata_o     (issue_data_o),
    .scan_en_i   (scan_en_i),
    .scan_mode_i (scan_mode_i)
  );

  wsq_sram_64x28 u_release_sram (
    .clk_i       (clk),
    .ce_i        (write_i | release_req_i),
    .we_i        (write_i),
    .addr_i      (write_i ? write_addr_i : release_addr_i),
    .wdata_i     (write_data_i),
    .rdata_o     (release_data_o),
    .scan_en_i   (scan_en_i),
    .scan_mode_i (scan_mode_i)
  );

  assign issue_valid_o = issue_valid_q;
  assign release_valid_o = release_valid_q;

endmodule
