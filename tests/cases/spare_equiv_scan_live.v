// The good case with f1 enabled by the inverse of scan_en, so its SI is live.
module occ_spare (clk, scan_en, scan_in, d_in, q_out, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input d_in;
 output q_out;
 output scan_out;

 wire clk_leaf, se_leaf, se_live, q0, q1;
 wire spare_000_low, spare_000_chain_a, spare_000_chain_b;

 BUFx2_ASAP7_75t_R clkbuf (.A(clk), .Y(clk_leaf));
 BUFx2_ASAP7_75t_R sebuf (.A(scan_en), .Y(se_leaf));
 INVx1_ASAP7_75t_R seinv (.A(scan_en), .Y(se_live));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk_leaf), .D(d_in), .SE(se_leaf), .SI(scan_in), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk_leaf), .D(q0), .SE(se_live), .SI(spare_000_chain_b), .QN(q1));
 INVx2_ASAP7_75t_R outinv (.A(q1), .Y(q_out));
 BUFx2_ASAP7_75t_R scanbuf (.A(q1), .Y(scan_out));

 TIELOx1_ASAP7_75t_L spare_000_tie (.L(spare_000_low));
 INVx2_ASAP7_75t_L spare_000_inv_a (.A(spare_000_low));
 NAND2x1_ASAP7_75t_L spare_000_nand2 (.A(spare_000_low), .B(spare_000_low));
 SDFHx1_ASAP7_75t_L spare_000_flop_a (.CLK(clk_leaf), .D(spare_000_low), .SE(se_leaf), .SI(q0), .QN(spare_000_chain_a));
 SDFHx1_ASAP7_75t_L spare_000_flop_b (.CLK(clk_leaf), .D(spare_000_low), .SE(se_leaf), .SI(spare_000_chain_a), .QN(spare_000_chain_b));
endmodule
