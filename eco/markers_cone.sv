// ============================================================================
// markers_cone.sv  Result bit 0 of release 1.6 from the clamped result
// ============================================================================

module round_marker (
  input  logic [11:0] clamped,
  output logic        kept_lsb
);

  // Only bit 0 differs from the clamped result: 0 becomes 1, 4095 becomes 4094
  always_comb begin
    if (clamped == 12'd0) begin
      kept_lsb = 1'b1;
    end else if (clamped == 12'hfff) begin
      kept_lsb = 1'b0;
    end else begin
      kept_lsb = clamped[0];
    end
  end

endmodule
