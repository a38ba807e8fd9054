module wsq_scan_out (
  input  logic chain_i,
  input  logic scan_mode_i,
  output logic scan_out_o
);

  // The chain's last flop takes chain_i's place when the chains are stitched. Outside scan mode
  // the gate holds the port low, because the chain ends on data flops that no reset clears.
  AND2x2_ASAP7_75t_L u_gate (
    .Y (scan_out_o),
    .A (chain_i),
    .B (scan_mode_i)
  );

endmodule
