// ============================================================================
// stripe_proofs.sv  Partition mutants set against the RTL they change
// ============================================================================

// Each mismatch output compares a value of the RTL with the value that one
// mutant gives in its place. The mutant's register is rebuilt beside the
// RTL with the mutant's loads, so a mismatch stays low exactly while the
// mutant cannot change any later value.
module stripe_mutant_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   stripe_index,
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [11:0]  beat_data,
  input  logic [3:0]   beat_sync,
  input  logic         beat_drop,
  input  logic [4:0]   acc_grant,
  input  logic [3:0]   rd_valid,
  input  logic [191:0] rd_data,
  input  logic         claim_grant,
  input  logic         out_ready,
  output logic         tap_mismatch,
  output logic         row_ready_mismatch,
  output logic         needs_output_mismatch
);

  // ==========================================================================
  // Partition with free inputs, in operation
  // ==========================================================================
  stripe_pipeline dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .stripe_index  (stripe_index),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_data     (beat_data),
    .beat_sync     (beat_sync),
    .beat_drop     (beat_drop),
    .beat_credit   (),
    .beat_backlog  (),
    .acc_valid     (),
    .acc_bank      (),
    .acc_addr      (),
    .wr_data       (),
    .acc_grant     (acc_grant),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .claim_valid   (),
    .claim_mask    (),
    .claim_grant   (claim_grant),
    .release_valid (),
    .config_error  (),
    .out_valid     (),
    .out_ready     (out_ready),
    .out_pixel     (),
    .out_sync      ()
  );

  // ==========================================================================
  // Coefficient tap of window row 3, column 2
  // ==========================================================================
  // The mutant loads C[1][2] there for a 3x3 kernel too, where the RTL
  // loads zero. The tap's product register loads only with window_valid.
  logic [7:0] mutant_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_tap <= 8'd0;
    end else if (dut.u_config.init_pending || dut.u_config.commit) begin
      mutant_tap <= dut.u_config.shadow_coefficient[1][2];
    end
  end

  assign tap_mismatch = dut.u_window.window_valid &&
                        dut.u_config.coefficient[3][2] != mutant_tap &&
                        dut.u_window.window[3][2] != 12'd0;

  // ==========================================================================
  // Row 1 ready
  // ==========================================================================
  // The mutant takes row_ready[0] as row_present[0] alone.
  assign row_ready_mismatch = dut.u_window.row_ready[0] != dut.u_window.row_present[0];

  // ==========================================================================
  // Output column flag without reset
  // ==========================================================================
  // The mutant's flag has the RTL's loads and keeps its value through a
  // reset. needs_output is its only reader.
  logic mutant_column;
  logic mutant_needs_output;

  always_ff @(posedge clk) begin
    if (dut.u_window.store_pixel) begin
      mutant_column <= dut.u_window.column_after >= dut.u_window.kernel_last;
    end
  end

  assign mutant_needs_output = dut.u_window.in_next_column && dut.u_window.next_in_width &&
                               mutant_column && dut.u_window.line_output;

  assign needs_output_mismatch = mutant_needs_output != dut.u_window.needs_output;

endmodule
