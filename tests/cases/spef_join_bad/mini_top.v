// ============================================================================
// mini_top.v  Two partition copies in series, with a tied spare pin
// ============================================================================
module mini_top (din, dout);
 input din;
 output dout;
 wire to_part;
 wire from_part;
 wire out_net;
 wire tie_low;

 sg13g2_buf_1 u_drive (.A(din), .X(to_part));
 mini_part u_part0 (.a(to_part), .y(from_part), .spare(tie_low));
 mini_part u_part1 (.a(from_part), .y(out_net), .spare(tie_low));
 sg13g2_buf_1 u_load (.A(out_net), .X(dout));
 sg13g2_tielo u_tie (.L_LO(tie_low));
endmodule
