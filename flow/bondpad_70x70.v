// Bond pad

module bondpad_70x70 (
  inout wire pad
);

endmodule
