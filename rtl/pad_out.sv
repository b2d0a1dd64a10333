// Output pad, 16 mA

module pad_out (
  input  logic core,
  output logic pad
);

  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .c2p(core),
    .pad(pad)
  );

endmodule
