// ============================================================================
// lbp_grant_wait_check.sv  Grant turns of one round-robin arbiter
// ============================================================================

`timescale 1ns / 1ps

module lbp_grant_wait_check #(
  parameter int REQUESTS = 20
) (
  input logic                clk,
  input logic                rst_n,
  input logic [REQUESTS-1:0] request,
  input logic [REQUESTS-1:0] grant
);

  // Bit j of passed[i] is set once j has been granted while i waits. A cycle
  // without any request leaves the waits as they are, because each parity's
  // arbiter sees no request in the other parity's cycles.
  logic [REQUESTS-1:0][REQUESTS-1:0] passed;
  string                             arbiter;

  initial
    arbiter = $sformatf("%m");

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= '0;
    end else if (|request) begin
      if (!$onehot(grant) || (grant & ~request) != '0)
        $error("%s: grant %b for request %b", arbiter, grant, request);

      for (int i = 0; i < REQUESTS; i++) begin
        if (!request[i] || grant[i]) begin
          passed[i] <= '0;
        end else begin
          for (int j = 0; j < REQUESTS; j++)
            if (grant[j] && passed[i][j])
              $error("%s: requester %0d granted twice while requester %0d waits", arbiter, j, i);
          passed[i] <= passed[i] | grant;
        end
      end
    end else if (grant != '0) begin
      $error("%s: grant %b without a request", arbiter, grant);
    end
  end

endmodule

// The sign-off bench may not reach inside the design, so this file is built
// with the testbench only in the arbiter check, never in the sign-off lists
bind lbp_round_robin lbp_grant_wait_check #(
  .REQUESTS (REQUESTS)
) u_grant_wait_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (request),
  .grant   (grant)
);
