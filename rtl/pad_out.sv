// Output pad, 16 mA

module pad_out (
  input  logic core,
  output wire  pad
);

  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .c2p(core),
    .pad(pad)
  );

  (* keep *)
  bondpad_70x70 u_bond (
    .pad(pad)
  );

endmodule
