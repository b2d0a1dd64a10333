// Input pad

module pad_in (
  input  wire  pad,
  output logic core
);

  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad(pad),
    .p2c(core)
  );

  (* keep *)
  bondpad_70x70 u_bond (
    .pad(pad)
  );

endmodule
