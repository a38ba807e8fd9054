module wsq_rev_ties (
  output logic [7:0] rev_o
);

  // The revision byte of the identifier (0x02), one pair of tie cells a bit. Each bit's net is on
  // the cell of its value; a change in the metal layers moves it to the other cell of its pair.
  // Every instance is dont_touch, so that synthesis keeps the unused cell of each pair and cannot
  // fold the value into the read logic.
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit0_hi (.H ());
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit0_lo (.L (rev_o[0]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit1_hi (.H (rev_o[1]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit1_lo (.L ());
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit2_hi (.H ());
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit2_lo (.L (rev_o[2]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit3_hi (.H ());
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit3_lo (.L (rev_o[3]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit4_hi (.H ());
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit4_lo (.L (rev_o[4]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit5_hi (.H ());
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit5_lo (.L (rev_o[5]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit6_hi (.H ());
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit6_lo (.L (rev_o[6]));
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit7_hi (.H ());
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit7_lo (.L (rev_o[7]));

endmodule
