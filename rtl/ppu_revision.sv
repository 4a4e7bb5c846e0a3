// Metal revision of the register map. Each bit has a tie-low and a tie-high
// cell side by side, and is wired to one of them, so that a change of the
// metal layers alone can give it either value. The cells are instantiated
// here, and not written as constants, so that synthesis keeps the read path
// as logic that reads them. Revision A wires every bit to its tie-low cell.
module ppu_revision (
  output logic [7:0] revision
);

  (* keep *) logic [7:0] low;
  (* keep *) logic [7:0] high;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    (* keep *) sg13g2_tielo u_low (
      .L_LO (low[i])
    );
    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high[i])
    );
  end

  assign revision = low;

endmodule
