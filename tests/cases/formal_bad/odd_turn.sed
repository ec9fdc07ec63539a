# lbp_bank_allocator.sv: the slot parity register resets to the odd parity
s/      slot_odd <= 1'b0;/      slot_odd <= 1'b1;/
