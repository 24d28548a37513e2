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

 wire fire;
 wire gclk;
 wire hold;
 wire hold_n;
 wire holdn;
 wire issue;
 wire mix;
 wire q0;
 wire q0n;
 wire q1n;
 wire q2;
 wire q2n;
 wire q3n;
 wire rd;
 wire rd_old_n;
 wire \regs.r[1]_q ;
 wire tie_high;
 wire tie_low;
 wire wide;
 wire wide_copy_n;

 XOR2x2_ASAP7_75t_R _10_ (.A(a[0]),
    .B(a[1]),
    .Y(mix));
 AND2x2_ASAP7_75t_R _11_ (.A(a[0]),
    .B(b),
    .Y(fire));
 AND2x2_ASAP7_75t_R _21_ (.A(fire),
    .B(holdn),
    .Y(issue));
 INVx1_ASAP7_75t_R _12_ (.A(q0n),
    .Y(q0));
 INVx1_ASAP7_75t_R _13_ (.A(q1n),
    .Y(\regs.r[1]_q ));
 INVx1_ASAP7_75t_R _22_ (.A(holdn),
    .Y(hold));
 NAND2x1_ASAP7_75t_R _23_ (.A(b),
    .B(hold),
    .Y(hold_n));
 AOI22x1_ASAP7_75t_R _14_ (.A1(a[0]),
    .A2(q0),
    .B1(a[1]),
    .B2(\regs.r[1]_q ),
    .Y(rd_old_n));
 NAND2x1_ASAP7_75t_R _24_ (.A(rd_old_n),
    .B(hold_n),
    .Y(rd));
 INVx1_ASAP7_75t_R _15_ (.A(q1n),
    .Y(y));
 INVx1_ASAP7_75t_R _16_ (.A(q2n),
    .Y(q2));
 AND2x2_ASAP7_75t_R _26_ (.A(b),
    .B(q2),
    .Y(z));
 TIEHIx1_ASAP7_75t_R _17_ (.H(tie_high));
 AND3x1_ASAP7_75t_R _18_ (.A(b),
    .B(a[1]),
    .C(tie_high),
    .Y(wide));
 TIELOx1_ASAP7_75t_R _19_ (.L(tie_low));
 BUFx2_ASAP7_75t_R _20_ (.A(tie_low),
    .Y(scan_out));
 ICGx1_ASAP7_75t_R gate_0 (.ENA(b),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \regs.r[0]  (.CLK(clk),
    .D(mix),
    .SE(scan_en),
    .QN(q0n));
 SDFHx1_ASAP7_75t_R \regs.r[1]  (.CLK(clk),
    .D(issue),
    .SE(scan_en),
    .QN(q1n));
 SDFHx1_ASAP7_75t_R holding  (.CLK(clk),
    .D(issue),
    .SE(scan_en),
    .QN(holdn));
 SDFHx1_ASAP7_75t_R read_q (.CLK(clk),
    .D(rd),
    .SE(scan_en),
    .QN(q2n));
 SDFHx1_ASAP7_75t_R wide_q (.CLK(gclk),
    .D(wide),
    .SE(scan_en),
    .QN(q3n));
 SDFHx1_ASAP7_75t_R wide_copy (.CLK(gclk),
    .D(a[0]),
    .SE(scan_en),
    .QN(wide_copy_n));
endmodule
