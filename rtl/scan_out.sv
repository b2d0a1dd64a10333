// Scan output select

module scan_out (
  input  logic data,
  input  logic test_mode,
  output logic pad_data
);

  logic chain_end;

  // Tie the chain end low until the chains are stitched after placement
  (* keep *)
  sg13g2_tielo u_tie (
    .L_LO(chain_end)
  );

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0(data),
    .A1(chain_end),
    .S(test_mode),
    .X(pad_data)
  );

endmodule
