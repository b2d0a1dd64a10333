// I/O ground pad

module pad_iovss;

  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

  // Bond the supply, which the floorplan connects to the pad cell's own net
  (* keep *)
  bondpad_70x70 u_bond ();

endmodule
