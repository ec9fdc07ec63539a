// ============================================================================
// reset_x_tb.sv  No unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int PRE_RESET    = 3;
  localparam int RESET_CYCLES = 2;
  localparam int FIRST_EDGE   = 2;
  localparam int CHECKED      = 50;

  real   period_ns = 0.0;
  string level;

  // ==========================================================================
  // Inputs
  // ==========================================================================
  // Every input but the clock is unknown until reset is asserted, and idle
  // from then on.
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic in_valid;
  logic out_ready;
  logic data_bit;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

`ifdef RESET_LEVEL_NETLIST
  // ==========================================================================
  // Partition netlist
  // ==========================================================================
  localparam int CONTROLS = 11;

  wire        beat_credit;
  wire        beat_backlog;
  wire  [4:0] acc_valid;
  wire        claim_valid;
  wire        release_valid;
  wire        config_error;
  wire        out_valid;

  initial level = "stripe_pipeline netlist";

  stripe_pipeline dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({8{data_bit}}),
    .scan_out      (),
    .stripe_index  ({2{data_bit}}),
    .beat_valid    (in_valid),
    .beat_kind     ({2{data_bit}}),
    .beat_data     ({12{data_bit}}),
    .beat_sync     ({4{data_bit}}),
    .beat_drop     (in_valid),
    .beat_credit   (beat_credit),
    .beat_backlog  (beat_backlog),
    .acc_valid     (acc_valid),
    .acc_bank      (),
    .acc_addr      (),
    .wr_data       (),
    .acc_grant     ({5{in_valid}}),
    .rd_valid      ({4{in_valid}}),
    .rd_data       ({192{data_bit}}),
    .claim_valid   (claim_valid),
    .claim_mask    (),
    .claim_grant   (in_valid),
    .release_valid (release_valid),
    .config_error  (config_error),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_pixel     (),
    .out_sync      ()
  );

  wire [CONTROLS-1:0] control = {beat_credit, beat_backlog, acc_valid, claim_valid,
                                 release_valid, out_valid, config_error};

  function automatic string control_name(int index);
    string names [CONTROLS] = '{"config_error", "out_valid", "release_valid", "claim_valid",
                                "acc_valid[0]", "acc_valid[1]", "acc_valid[2]", "acc_valid[3]",
                                "acc_valid[4]", "beat_backlog", "beat_credit"};
    return names[index];
  endfunction
`else
  // ==========================================================================
  // Top level, RTL or netlist
  // ==========================================================================
  localparam int CONTROLS = 12;

  wire [3:0] in_ready;
  wire [3:0] out_valid;
  wire [3:0] config_error;

`ifdef RESET_LEVEL_TOP_NETLIST
  initial level = "lbp_top netlist";
`else
  initial level = "lbp_top RTL";
`endif

  lbp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({8{data_bit}}),
    .scan_out     (),
    .config_error (config_error),
    .in0_valid    (in_valid),
    .in0_ready    (in_ready[0]),
    .in0_pixel    ({12{data_bit}}),
    .in0_sync     ({4{data_bit}}),
    .out0_valid   (out_valid[0]),
    .out0_ready   (out_ready),
    .out0_pixel   (),
    .out0_sync    (),
    .in1_valid    (in_valid),
    .in1_ready    (in_ready[1]),
    .in1_pixel    ({12{data_bit}}),
    .in1_sync     ({4{data_bit}}),
    .out1_valid   (out_valid[1]),
    .out1_ready   (out_ready),
    .out1_pixel   (),
    .out1_sync    (),
    .in2_valid    (in_valid),
    .in2_ready    (in_ready[2]),
    .in2_pixel    ({12{data_bit}}),
    .in2_sync     ({4{data_bit}}),
    .out2_valid   (out_valid[2]),
    .out2_ready   (out_ready),
    .out2_pixel   (),
    .out2_sync    (),
    .in3_valid    (in_valid),
    .in3_ready    (in_ready[3]),
    .in3_pixel    ({12{data_bit}}),
    .in3_sync     ({4{data_bit}}),
    .out3_valid   (out_valid[3]),
    .out3_ready   (out_ready),
    .out3_pixel   (),
    .out3_sync    ()
  );

  wire [CONTROLS-1:0] control = {config_error, out_valid, in_ready};

  function automatic string control_name(int index);
    string kind [3] = '{"in%0d_ready", "out%0d_valid", "config_error[%0d]"};
    return $sformatf(kind[index / 4], index % 4);
  endfunction
`endif

  // ==========================================================================
  // Reset and check
  // ==========================================================================
  int unknown_before;
  int unknown;
  int failures;
  int first_known;

  function automatic int count_unknown(logic [CONTROLS-1:0] value);
    int count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    rst_n     = 1'bx;
    scan_en   = 1'bx;
    test_mode = 1'bx;
    in_valid  = 1'bx;
    out_ready = 1'bx;
    data_bit  = 1'bx;
    failures  = 0;

    // The design's assertions judge nothing until reset has acted.
    $assertoff;
    wait (period_ns > 0.0);
    $display("reset_x: %s, %0d control outputs, clock %0.3f ns, reset low for %0d cycles",
             level, CONTROLS, period_ns, RESET_CYCLES);

    repeat (PRE_RESET) @(negedge clk);
    unknown_before = count_unknown(control);
    $display("reset_x: before reset, %0d of %0d control outputs unknown", unknown_before, CONTROLS);

    // Reset asserted at a falling edge, covering exactly two rising edges
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    in_valid  = 1'b0;
    out_ready = 1'b1;
    data_bit  = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    $display("reset_x: at the end of reset, %0d of %0d control outputs unknown", count_unknown(control), CONTROLS);
    rst_n = 1'b1;
    $asserton;

    // Release: the value after rising edge n is sampled at the falling edge
    // that follows it.
    first_known = -1;
    for (int edge_count = 1; edge_count < FIRST_EDGE + CHECKED; edge_count++) begin
      @(negedge clk);
      unknown = count_unknown(control);
      if (unknown == 0 && first_known < 0) begin
        first_known = edge_count;
      end
      if (edge_count >= FIRST_EDGE) begin
        for (int i = 0; i < CONTROLS; i++) begin
          if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
            if (failures < 20) begin
              $display("reset_x: edge %0d after release: %s is %b", edge_count, control_name(i), control[i]);
            end
            failures++;
          end
        end
      end
    end

    // Summary
    if (unknown_before == 0) begin
      $error("reset_x: every control output was known before reset, so the run did not start from X");
    end
    if (failures != 0) begin
      $error("reset_x: %0d unknown control output samples in edges %0d to %0d after release",
             failures, FIRST_EDGE, FIRST_EDGE + CHECKED - 1);
    end
    if (first_known < 0) begin
      $display("reset_x: some control output unknown at every edge after release");
    end else begin
      $display("reset_x: first edge after release with every control output known: %0d", first_known);
    end
    $display("reset_x: %0d samples checked, %0d unknown", CONTROLS * CHECKED, failures);
    if (failures == 0 && unknown_before != 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
