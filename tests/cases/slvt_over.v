// ============================================================================
// slvt_over.v : SLVT share over the limit once fill is left out
// ============================================================================

module slvt_over (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 FILLER_ASAP7_75t_R fill_0 ();
 DECAPx1_ASAP7_75t_R decap_0 ();
 DECAPx2_ASAP7_75t_R decap_1 ();
 DECAPx4_ASAP7_75t_R decap_2 ();
 INVx1_ASAP7_75t_SL u_0 (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_1 (.A(n1),
    .B(a),
    .Y(n2));
 BUFx2_ASAP7_75t_SL \u_2[0]  (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_R u_3 (.A(n3),
    .Y(n4));
 NAND2xp5_ASAP7_75t_R u_4 (.A(n4),
    .B(n1),
    .Y(n5));
 NOR2xp33_ASAP7_75t_R u_5 (.A(n5),
    .B(n2),
    .Y(n6));
 AND2x2_ASAP7_75t_L u_6 (.A(n6),
    .B(n3),
    .Y());
 BUFx2_ASAP7_75t_L u_7 (.A(n6),
    .Y());
 DFFHQNx1_ASAP7_75t_R u_8 (.CLK(clk),
    .D(n5),
    .QN(y));
 SDFHx1_ASAP7_75t_R u_9 (.CLK(clk),
    .D(n4),
    .SE(1'b0),
    .SI(a),
    .QN());
endmodule
