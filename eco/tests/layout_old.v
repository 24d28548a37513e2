module toy (clk,
    scan_en,
    scan_in,
    b,
    a,
    y,
    z,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input b;
 input [1:0] a;
 output y;
 output z;
 output scan_out;

 wire clk_leaf;
 wire fire;
 wire gclk;
 wire gclk_leaf;
 wire fire_hold;
 wire lock_q;
 wire mix;
 wire q0;
 wire q0n;
 wire q1n;
 wire q2n;
 wire q3n;
 wire rd;
 wire \regs.r[1]_q ;
 wire se_leaf;
 wire tie_high;
 wire wide;

 TAPCELL_ASAP7_75t_R PHY_0 ();
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(se_leaf));
 ICGx1_ASAP7_75t_R gate_0 (.ENA(b),
    .SE(se_leaf),
    .CLK(clk_leaf),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_1_gclk (.A(gclk),
    .Y(gclk_leaf));
 XOR2x2_ASAP7_75t_SL _10_ (.A(a[0]),
    .B(a[1]),
    .Y(mix));
 AND2x4_ASAP7_75t_R _11_ (.A(a[0]),
    .B(b),
    .Y(fire));
 BUFx2_ASAP7_75t_R hold1 (.A(fire),
    .Y(fire_hold));
 INVx2_ASAP7_75t_R _12_ (.A(q0n),
    .Y(q0));
 INVx1_ASAP7_75t_R _13_ (.A(q1n),
    .Y(\regs.r[1]_q ));
 AO22x2_ASAP7_75t_R _14_ (.A1(a[0]),
    .A2(q0),
    .B1(a[1]),
    .B2(\regs.r[1]_q ),
    .Y(rd));
 INVx1_ASAP7_75t_R _15_ (.A(q1n),
    .Y(y));
 INVx1_ASAP7_75t_R _16_ (.A(q2n),
    .Y(z));
 TIEHIx1_ASAP7_75t_R _17_ (.H(tie_high));
 AND3x1_ASAP7_75t_R _18_ (.A(b),
    .B(a[1]),
    .C(tie_high),
    .Y(wide));
 SDFHx2_ASAP7_75t_R \regs.r[0]  (.CLK(clk_leaf),
    .D(mix),
    .SE(se_leaf),
    .SI(scan_in),
    .QN(q0n));
 SDFHx1_ASAP7_75t_R \regs.r[1]  (.CLK(clk_leaf),
    .D(fire_hold),
    .SE(se_leaf),
    .SI(q0n),
    .QN(q1n));
 DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk_leaf),
    .D(q1n),
    .Q(lock_q));
 SDFHx1_ASAP7_75t_R read_q (.CLK(clk_leaf),
    .D(rd),
    .SE(se_leaf),
    .SI(lock_q),
    .QN(q2n));
 SDFHx1_ASAP7_75t_R wide_q (.CLK(gclk_leaf),
    .D(wide),
    .SE(se_leaf),
    .SI(q2n),
    .QN(q3n));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(q3n),
    .Y(scan_out));
endmodule
