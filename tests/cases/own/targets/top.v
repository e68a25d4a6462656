// ======================================================================
// top.v: two blocks, two buffers and a tap cell
// ======================================================================

module top (a, y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 block u_block0 (.a(a), .y(n1));
 block u_block1 (.a(n1), .y(n2));
 BUFx2_ASAP7_75t_R u_buf0 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u_buf1 (.A(n3), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
