// Test-mode bypass of a reset synchronizer, as one kit cell that synthesis
// keeps, so that the pin's path ends at a gate that test_mode blocks.
module occ_reset_bypass (
  input  logic test_mode,
  input  logic pin_reset_n,
  input  logic sync_reset_n,
  output logic reset
);

  logic functional_mode;

  assign functional_mode = !test_mode;

  AOI22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(pin_reset_n),
    .B1(functional_mode),
    .B2(sync_reset_n),
    .Y(reset)
  );

endmodule
