// ======================================================================
// block.v: ten buffers in a row, 3 of them SLVT
// ======================================================================

module block (a, y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 BUFx2_ASAP7_75t_SL u_buf0 (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_SL u_buf1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R u_buf3 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R u_buf4 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_R u_buf5 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_R u_buf6 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_R u_buf7 (.A(n7), .Y(n8));
 BUFx2_ASAP7_75t_R u_buf8 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_R u_buf9 (.A(n9), .Y(y));
 FILLER_ASAP7_75t_SL u_fill ();
endmodule
