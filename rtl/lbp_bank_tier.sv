// ============================================================================
// lbp_bank_tier.sv  Arbiters, selects and read selects of one bank tier
// ============================================================================

module lbp_bank_tier
  import lbp_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int BANKS = TIER_SIZE,
  parameter int LINES = 2
) (
  input  logic                                           clk,
  input  logic                                           rst_n,

  input  logic [REQUESTER_COUNT-1:0]                     access_valid,
  input  logic [REQUESTER_COUNT-1:0][BANK_BITS-1:0]      access_bank,
  input  logic [REQUESTER_COUNT-1:0][ADDRESS_BITS-1:0]   access_address,
  input  logic [STRIPE_COUNT/2-1:0][WORD_WIDTH-1:0]      write_line,
  input  logic [HALF_BANK_COUNT-1:0][STRIPE_COUNT-1:0]   half_owned,
  output logic [REQUESTER_COUNT-1:0]                     tier_grant,
  output logic                                           slot_odd,

  output logic [BANKS-1:0]                               bank_valid,
  output logic [BANKS-1:0]                               bank_write,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]             bank_address,
  output logic [BANKS-1:0][WORD_WIDTH-1:0]               bank_data,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0]               bank_read_data,

  input  logic [STRIPE_COUNT*LINES-1:0][WORD_WIDTH-1:0]  line_in,
  output logic [STRIPE_COUNT*LINES-1:0][WORD_WIDTH-1:0]  line_out,
  output logic [STRIPE_COUNT*READ_COUNT-1:0]             tier_captured
);

  localparam int CHANNELS   = STRIPE_COUNT * READ_COUNT;
  localparam int LINE_COUNT = STRIPE_COUNT * LINES;
  localparam int INDEX_BITS = $clog2(BANKS);

  // ==========================================================================
  // Slot parity
  // ==========================================================================

  function automatic logic slot_of(input int requester);
    if (requester % CHANNEL_COUNT == 0) begin
      return logic'((requester / CHANNEL_COUNT + 1) % 2);
    end
    return logic'(requester % CHANNEL_COUNT >= 3) ^ logic'((requester / CHANNEL_COUNT) % 2);
  endfunction

  // Rows 1 and 2 of a stripe take one parity and rows 3 and 4 the other, and
  // grant to read-line register is a fixed pipeline, so the two rows that
  // share a read line never return in the same cycle. Stripes 0 and 2 read
  // rows 1 and 2 in even cycles, stripes 1 and 3 in odd ones. A stripe writes
  // in the parity of its rows 3 and 4, so stripes 2p and 2p + 1 can share one
  // write line. Row 1 follows the write of the line before closely, and in
  // one parity with it a stripe whose adjacent slots share a bank fell behind
  // its rate. Each tier and each write-line select keeps its own copy of the
  // parity on the ungated clock, and all copies leave reset in one cycle.
  logic [REQUESTER_COUNT-1:0] slot_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= !slot_odd;
    end
  end

  always_comb begin
    for (int i = 0; i < REQUESTER_COUNT; i++) begin
      slot_allowed[i] = slot_odd == slot_of(i);
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  logic [BANKS-1:0][REQUESTER_COUNT-1:0] bank_grant;
  logic [REQUESTER_COUNT-1:0]            granted;
  logic [REQUESTER_COUNT-1:0]            access_grant;

  // A channel asks for one bank at a time, so only this tier can have granted
  // it in the last cycle, and this tier's register alone masks its old request
  for (genvar b = FIRST; b < FIRST + BANKS; b++) begin : g_bank
    logic [REQUESTER_COUNT-1:0] bank_request;
    logic [REQUESTER_COUNT-1:0] even_request;
    logic [REQUESTER_COUNT-1:0] odd_request;
    logic [REQUESTER_COUNT-1:0] even_grant;
    logic [REQUESTER_COUNT-1:0] odd_grant;

    always_comb begin
      for (int i = 0; i < REQUESTER_COUNT; i++) begin
        bank_request[i] = access_valid[i] && access_bank[i] == BANK_BITS'(b) && !access_grant[i] && slot_allowed[i];
      end
    end

    assign even_request = slot_odd ? '0 : bank_request;
    assign odd_request  = slot_odd ? bank_request : '0;

    // Each parity keeps its own round-robin state. With one shared state a
    // grant in an odd cycle can move the priority past an even-only requester
    // every time, and that requester could starve.
    lbp_round_robin #(
      .REQUESTS (REQUESTER_COUNT)
    ) u_even_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (even_request),
      .grant   (even_grant)
    );

    lbp_round_robin #(
      .REQUESTS (REQUESTER_COUNT)
    ) u_odd_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (odd_request),
      .grant   (odd_grant)
    );

    assign bank_grant[b-FIRST] = even_grant | odd_grant;

    // Every granted access lies in a half bank that its stripe owns. Address
    // bit 7 names the half, and a whole slot owns both halves. The owner
    // table is read here by this check alone.
    for (genvar i = 0; i < REQUESTER_COUNT; i++) begin : g_owner_check
      owner_of_granted_half : assert property (@(posedge clk) disable iff (!rst_n)
        bank_grant[b-FIRST][i] |-> half_owned[2*b + int'(access_address[i][ADDRESS_BITS-1])][i / CHANNEL_COUNT]);
    end
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | bank_grant[b];
    end
  end

  // Every channel only in its own parity
  for (genvar i = 0; i < REQUESTER_COUNT; i++) begin : g_requester
    assert property (@(posedge clk) disable iff (!rst_n) granted[i] |-> slot_odd == slot_of(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_grant <= '0;
    end else begin
      access_grant <= granted;
    end
  end

  assign tier_grant = access_grant;

  // ==========================================================================
  // Bank selects
  // ==========================================================================

  // Requester 5s + c is channel c of stripe s: channel 0 writes, 1 to 4 read
  // rows 1 to 4. Write line p carries the word of stripes 2p and 2p + 1.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b]   = |bank_grant[b];
      bank_write[b]   = 1'b0;
      bank_address[b] = '0;
      bank_data[b]    = '0;
      for (int s = 0; s < STRIPE_COUNT; s++) begin
        for (int c = 0; c < CHANNEL_COUNT; c++) begin
          if (bank_grant[b][CHANNEL_COUNT*s+c]) begin
            bank_address[b] = bank_address[b] | access_address[CHANNEL_COUNT*s+c];
            if (c == 0) begin
              bank_write[b] = 1'b1;
              bank_data[b]  = bank_data[b] | write_line[s/2];
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Read select pipeline
  // ==========================================================================

  // Channel 4s + r is row r + 1 of stripe s, which is requester 5s + r + 1, and
  // it returns on line 2s + r mod 2. The bank's index in this tier follows the
  // grant through the bank input register, the macro access and the capture
  // register, so the select is ready in a register.
  logic [CHANNELS-1:0]                   channel_granted;
  logic [LINE_COUNT-1:0][INDEX_BITS-1:0] granted_bank;

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      for (int r = 0; r < READ_COUNT; r++) begin
        channel_granted[READ_COUNT*s+r] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_grant[b][CHANNEL_COUNT*s+r+1]) begin
            channel_granted[READ_COUNT*s+r] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      for (int a = 0; a < LINES; a++) begin
        granted_bank[LINES*s+a] = '0;
        for (int r = a; r < READ_COUNT; r += LINES) begin
          for (int b = 0; b < BANKS; b++) begin
            if (bank_grant[b][CHANNEL_COUNT*s+r+1]) begin
              granted_bank[LINES*s+a] = granted_bank[LINES*s+a] | INDEX_BITS'(b);
            end
          end
        end
      end
    end
  end

  logic [CHANNELS-1:0]                   channel_accessing;
  logic [CHANNELS-1:0]                   channel_reading;
  logic [CHANNELS-1:0]                   channel_captured;
  logic [LINE_COUNT-1:0]                 reading;
  logic [LINE_COUNT-1:0]                 captured;
  logic [LINE_COUNT-1:0][INDEX_BITS-1:0] accessing_bank;
  logic [LINE_COUNT-1:0][INDEX_BITS-1:0] reading_bank;
  logic [LINE_COUNT-1:0][BANKS-1:0]      reading_select;
  logic [LINE_COUNT-1:0][BANKS-1:0]      captured_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_accessing <= '0;
      channel_reading   <= '0;
      channel_captured  <= '0;
    end else begin
      channel_accessing <= channel_granted;
      channel_reading   <= channel_accessing;
      channel_captured  <= channel_reading;
    end
  end

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      for (int a = 0; a < LINES; a++) begin
        reading[LINES*s+a]  = 1'b0;
        captured[LINES*s+a] = 1'b0;
        for (int r = a; r < READ_COUNT; r += LINES) begin
          reading[LINES*s+a]  = reading[LINES*s+a] | channel_reading[READ_COUNT*s+r];
          captured[LINES*s+a] = captured[LINES*s+a] | channel_captured[READ_COUNT*s+r];
        end
      end
    end
  end

  // The bank index is decoded a cycle ahead, so that the select's enables
  // come straight from registers. Their nets reach every bit of the line,
  // and a decoder in front of them left the path 0.19 ns short at the slow
  // corner. The decode is qualified by this tier's own read, because the
  // three tiers' words are ORed and a tier that did not read the line must
  // select nothing.
  always_comb begin
    for (int l = 0; l < LINE_COUNT; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        reading_select[l][b] = reading[l] && reading_bank[l] == INDEX_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    accessing_bank  <= granted_bank;
    reading_bank    <= accessing_bank;
    captured_select <= reading_select;
  end

  assign tier_captured = channel_captured;

  // ==========================================================================
  // Line words
  // ==========================================================================

  // Each line's word passes through the tiers toward its stripe. The OR with
  // the word of the tier before is kept inside this tier, so that synthesis
  // can neither merge the tiers' selects into one tree nor move a step of
  // the chain out of the tier's placement group.
  for (genvar l = 0; l < LINE_COUNT; l++) begin : g_line
    logic [WORD_WIDTH-1:0]            selected;
    (* keep *) logic [WORD_WIDTH-1:0] line_word;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (captured_select[l][b]) begin
          selected = selected | bank_read_data[b];
        end
      end
    end

    assign line_word   = line_in[l] | selected;
    assign line_out[l] = line_word;

    assert property (@(posedge clk) disable iff (!rst_n) captured[l] |-> $onehot(captured_select[l]));
    assert property (@(posedge clk) disable iff (!rst_n) !captured[l] |-> captured_select[l] == '0);
  end

endmodule
