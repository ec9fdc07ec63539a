// ============================================================================
// lbp_bank.sv  Line-buffer bank with input and capture registers
// ============================================================================

module lbp_bank
  import lbp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [ADDRESS_BITS-1:0] access_address,
  input  logic [WORD_WIDTH-1:0]   access_data,

  output logic [WORD_WIDTH-1:0]   read_data
);

  // ==========================================================================
  // Bank input register
  // ==========================================================================

  logic                    memory_enable;
  logic                    write_enable;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] address;
  logic [WORD_WIDTH-1:0]   write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= access_valid;
      write_enable  <= access_valid && access_write;
      read_enable   <= access_valid && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    address    <= access_address;
    write_data <= access_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [WORD_WIDTH-1:0] macro_data;

  // Whole-word writes, BIST port unused, long read delay selected
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({WORD_WIDTH{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
    .A_BIST_DIN  ({WORD_WIDTH{1'b0}}),
    .A_BIST_BM   ({WORD_WIDTH{1'b0}})
  );

  // ==========================================================================
  // Capture register
  // ==========================================================================

  logic reading;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= read_enable;
    end
  end

  // The macro's clock to output leaves no room for logic before this register
  lbp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
