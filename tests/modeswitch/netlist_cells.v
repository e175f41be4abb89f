// Scan registers with plain clock-to-output paths, for SDF annotation in Icarus
// The kit's models give these arcs only as ifnone edge paths, which Icarus drops, so a register
// outside shift would switch with no delay at all. Each wrapper keeps the kit's model and carries
// the arcs that the SDF writes for the cell.
//
// Start values: a register without reset starts unknown, and where its next state reads its own
// output twice (Q | !Q after synthesis), four-state simulation keeps it unknown for good, where
// the chip loads a value. In the final netlists of r09 and r23 such a register (a port's active
// row bit) put an unknown bit on an SRAM read address, and the read answered unknown data. While
// a register's output is unknown and it would load an unknown D outside shift, it loads a start
// value of its own instead, drawn once per register as the RTL bench draws its start values. A
// register that holds a known value loads unknown data as it is.
`timescale 1ns / 1ps

module modeswitch_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;
  reg    start_value;
  wire   start_load = q_cell === 1'bx && D === 1'bx && SCE === 1'b0;
  wire   d_cell = start_load ? start_value : D;

  initial start_value = $random;

  sg13g2_sdfrbp_1 register (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(d_cell), .RESET_B(RESET_B),
                            .SCD(SCD), .SCE(SCE));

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
  reg    start_value;
  wire   start_load = q_cell === 1'bx && D === 1'bx && SCE === 1'b0;
  wire   d_cell = start_load ? start_value : D;

  initial start_value = $random;

  sg13g2_sdfrbp_2 register (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(d_cell), .RESET_B(RESET_B),
                            .SCD(SCD), .SCE(SCE));

  buf (Q, q_cell);
  buf (Q_N, q_n_cell);

  specify
    (posedge CLK => (Q : D)) = (0.0, 0.0);
    (posedge CLK => (Q_N : D)) = (0.0, 0.0);
    (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
    (negedge RESET_B => (Q_N : 1'b0)) = (0.0, 0.0);
  endspecify

endmodule
