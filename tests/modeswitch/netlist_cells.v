// Scan registers with plain clock-to-output paths, for SDF annotation in Icarus
// The kit's models give these arcs only as ifnone edge paths, which Icarus drops, so a register
// outside shift would switch with no delay at all. Each wrapper keeps the kit's model and carries
// the arcs that the SDF writes for the cell.
`timescale 1ns / 1ps

module modeswitch_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_1 register (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                            .SCE(SCE));

  buf (Q, q_cell);
  buf (Q_N, q_n_cell);

  specify
    (posedge CLK => (Q : D)) = (0.0, 0.0);
    (posedge CLK => (Q_N : D)) = (0.0, 0.0);
    (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
    (negedge RESET_B => (Q_N : 1'b0)) = (0.0, 0.0);
  endspecify

endmodule

module modeswitch_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;

  sg13g2_sdfrbp_2 register (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                            .SCE(SCE));

  buf (Q, q_cell);
  buf (Q_N, q_n_cell);

  specify
    (posedge CLK => (Q : D)) = (0.0, 0.0);
    (posedge CLK => (Q_N : D)) = (0.0, 0.0);
    (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
    (negedge RESET_B => (Q_N : 1'b0)) = (0.0, 0.0);
  endspecify

endmodule
