# lbp_bank_tier.sv: the slot parity register of every tier resets to the odd parity
s/      slot_odd <= 1'b0;/      slot_odd <= 1'b1;/
