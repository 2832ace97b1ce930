// Scan flops with a clock-to-Q delay
// The kit's models switch Q in zero time, so in Icarus a flop behind a deeper
// clock tree samples its neighbour's new value and the chain loses a bit.
// The run script renames the netlist's scan flops to these wrappers, which
// hold every output back by 100 ps.
`timescale 1ns/1ps

module acu_scan_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule

module acu_scan_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule

module acu_scan_sdfrbp_1 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule

module acu_scan_sdfrbp_2 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule

module acu_scan_sdfbbp_1 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE, SET_B);
  wire q, q_n;
  sg13g2_sdfbbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule
