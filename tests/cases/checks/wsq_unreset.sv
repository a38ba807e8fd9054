module wsq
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

  assign scan_out_o = '0;
  assign fill_admit_o = '0;
  assign chan_data_o = '0;
  assign chan_tag_o = '0;
  assign reg_rdata_o = '0;

  always_ff @(posedge fab_clk) begin
    fill_ready_o <= rst_fab_n;
  end

  always_ff @(posedge chan_clk) begin
    chan_valid_o <= '0;
    stat_ready_o <= {4{rst_chan_n}};
  end

  // the acknowledge has no reset, so it stays unknown
  always_ff @(posedge reg_clk) begin
    reg_ack_o <= reg_ack_o | reg_req_i;
  end

endmodule
