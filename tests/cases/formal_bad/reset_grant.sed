# row_buffer.sv: a row request is valid during reset
/if (!rst_n) begin/,/end else if (issue)/s/acc_valid   <= 1'b0;/acc_valid   <= 1'b1;/
