// ============================================================================
// mini_part.v  Partition of two buffers and an unused input
// ============================================================================
module mini_part (a, y, spare);
 input a;
 output y;
 input spare;
 wire n1;

 sg13g2_buf_1 u_in (.A(a), .X(n1));
 sg13g2_buf_1 u_out (.A(n1), .X(y));
endmodule
