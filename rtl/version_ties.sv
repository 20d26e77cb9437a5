// Version field of the ID register, one kit tie cell a bit
//
// The field is drawn in cells rather than left to synthesis, so that a
// metal-only change can set a new version: a bit is moved to a tie cell of
// the other polarity, and the wrapper holds both kinds. The field reads
// 0x03.
module version_ties (
  output logic [7:0] version
);

  TIEHIx1_ASAP7_75t_L u_tie_0 (.H (version[0]));
  TIEHIx1_ASAP7_75t_L u_tie_1 (.H (version[1]));
  TIELOx1_ASAP7_75t_L u_tie_2 (.L (version[2]));
  TIELOx1_ASAP7_75t_L u_tie_3 (.L (version[3]));
  TIELOx1_ASAP7_75t_L u_tie_4 (.L (version[4]));
  TIELOx1_ASAP7_75t_L u_tie_5 (.L (version[5]));
  TIELOx1_ASAP7_75t_L u_tie_6 (.L (version[6]));
  TIELOx1_ASAP7_75t_L u_tie_7 (.L (version[7]));

endmodule
