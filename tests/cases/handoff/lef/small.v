module small (a,
    b,
    c);
 input a;
 output b;
 input [1:0] c;

 BUFx2_ASAP7_75t_R repeater (.A(a),
    .Y(b));
endmodule
