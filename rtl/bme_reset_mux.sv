// Scan bypass multiplexer of a reset synchronizer, built from kit cells
// Synthesis merged a behavioural mux with the synchronizer into an OA222 that kept the raw reset live into
// the functional path, so the mux stays as these two kit cells: out = select ? bypass : sync. The AND-OR
// cell drives the root of the reset tree and lies on the reset-to-ready output paths, hence the x2 SLVT cells.
module bme_reset_mux (
  input  logic select,
  input  logic bypass,
  input  logic sync,
  output logic out
);

  logic select_n;

  INVx2_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (select),
    .A2 (bypass),
    .B1 (select_n),
    .B2 (sync),
    .Y  (out)
  );

endmodule
