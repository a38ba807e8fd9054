module fakeram7_64x28 (
  output [27:0] rd_out,
  input  [5:0]  addr_in,
  input         we_in,
  input  [27:0] wd_in,
  input         clk,
  input         ce_in
);

  // The contexts take the read data from a free input of their own, so this stand-in reads
  // nothing and keeps the memory out of the proof.
  assign rd_out = 28'd0;

endmodule
