// Test input for flow/top/order_insbuf.py: pass-through buffers in an arbitrary order
module t(a, y, p, q);
  input a;
  output y;
  output p;
  output q;
  wire \k.w[0] ;
  wire \k.w[1] ;
  wire _1_;
  sg13g2_inv_1 _10_ (
    .A(a),
    .Y(y)
  );
  sg13g2_tielo _11_ (
    .L_LO(_1_)
  );
  sg13g2_buf_1 _12_ (
    .A(_1_),
    .X(\k.w[0] )
  );
  sg13g2_buf_1 _13_ (
    .A(y),
    .X(p)
  );
  sg13g2_buf_1 _14_ (
    .A(_1_),
    .X(\k.w[1] )
  );
  sg13g2_buf_1 _15_ (
    .A(_1_),
    .X(q)
  );
endmodule
