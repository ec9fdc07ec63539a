// ============================================================================
// top_proofs.sv  Top-level mutants set against the RTL they change
// ============================================================================

// Each mismatch compares a register of the RTL with a copy that has one
// mutant's change and loads. The banks' read data is cut free, so every
// word a bank returns is possible.
module top_mutant_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [47:0] in_pixel,
  input  logic [15:0] in_sync,
  input  logic [3:0]  out_ready,
  output logic        sync_reset,
  output logic        accessing_mismatch,
  output logic        turn_mismatch
);

  // ==========================================================================
  // Top in operation, with free stream inputs
  // ==========================================================================
  lbp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (),
    .config_error (),
    .in0_valid    (in_valid[0]),
    .in0_ready    (),
    .in0_pixel    (in_pixel[11:0]),
    .in0_sync     (in_sync[3:0]),
    .out0_valid   (),
    .out0_ready   (out_ready[0]),
    .out0_pixel   (),
    .out0_sync    (),
    .in1_valid    (in_valid[1]),
    .in1_ready    (),
    .in1_pixel    (in_pixel[23:12]),
    .in1_sync     (in_sync[7:4]),
    .out1_valid   (),
    .out1_ready   (out_ready[1]),
    .out1_pixel   (),
    .out1_sync    (),
    .in2_valid    (in_valid[2]),
    .in2_ready    (),
    .in2_pixel    (in_pixel[35:24]),
    .in2_sync     (in_sync[11:8]),
    .out2_valid   (),
    .out2_ready   (out_ready[2]),
    .out2_pixel   (),
    .out2_sync    (),
    .in3_valid    (in_valid[3]),
    .in3_ready    (),
    .in3_pixel    (in_pixel[47:36]),
    .in3_sync     (in_sync[15:12]),
    .out3_valid   (),
    .out3_ready   (out_ready[3]),
    .out3_pixel   (),
    .out3_sync    ()
  );

  // ==========================================================================
  // Read select registers without reset
  // ==========================================================================
  // In each tier, channel_reading is the register's only reader, and it loads
  // only while the internal reset is released.
  logic [15:0] mutant_accessing0;
  logic [15:0] mutant_accessing1;
  logic [15:0] mutant_accessing2;

  always_ff @(posedge clk) begin
    mutant_accessing0 <= dut.u_tier0.channel_granted;
    mutant_accessing1 <= dut.u_tier1.channel_granted;
    mutant_accessing2 <= dut.u_tier2.channel_granted;
  end

  assign sync_reset         = !dut.sync_rst_n;
  assign accessing_mismatch = dut.sync_rst_n && (mutant_accessing0 != dut.u_tier0.channel_accessing
                                              || mutant_accessing1 != dut.u_tier1.channel_accessing
                                              || mutant_accessing2 != dut.u_tier2.channel_accessing);

  // ==========================================================================
  // Odd-cycle turn of bank 3 with bit 0 of its mask inverted
  // ==========================================================================
  // The mutant inverts the register's output, which the search and the
  // register's own hold path both read. In a cycle with a request the copy
  // loads the RTL's next mask, which is its own as long as the masks read
  // agree, and that is what is asserted whenever a requester asks.
  logic [19:0] mutant_mask;
  logic [19:0] mutant_mask_read;
  logic [19:0] odd_request;

  assign odd_request      = dut.u_tier0.g_bank[3].u_odd_arbiter.request;
  assign mutant_mask_read = mutant_mask ^ 20'd1;

  always_ff @(posedge clk or negedge dut.sync_rst_n) begin
    if (!dut.sync_rst_n) begin
      mutant_mask <= '0;
    end else if (|odd_request) begin
      mutant_mask <= dut.u_tier0.g_bank[3].u_odd_arbiter.masked_any
                   ? dut.u_tier0.g_bank[3].u_odd_arbiter.masked_below
                   : dut.u_tier0.g_bank[3].u_odd_arbiter.request_below;
    end else begin
      mutant_mask <= mutant_mask_read;
    end
  end

  assign turn_mismatch = |odd_request && mutant_mask_read != dut.u_tier0.g_bank[3].u_odd_arbiter.priority_mask;

endmodule
