// Scan registers with a small clock-to-output delay
// Icarus runs the zero-delay clock tree of a netlist in delta cycles, so a register late in the
// tree would take its neighbour's new value. Each scan register of the netlist is renamed to
// one of these wrappers, which keep the kit's model and delay its outputs by 100 ps.
`timescale 1ns / 10ps

module scan_shift_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_1 register (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                            .SCE(SCE));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;

endmodule

module scan_shift_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_2 register (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                            .SCE(SCE));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;

endmodule
