module DFFHQNx1_ASAP7_75t_L (
  output reg QN,
  input D,
  input CLK
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
