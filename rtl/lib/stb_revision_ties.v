// ============================================================================
// stb_revision_ties.v    Revision field of the ID register
// ============================================================================

module stb_revision_ties #(
    parameter [7:0] VALUE = 8'h01
) (
    output wire [7:0] revision
);

    // One kept tie pair per bit. Each bit reads one cell of its pair and the
    // other stays open, so that a metal-only change can move the bit to the
    // other cell without new cells.
    (* keep *) wire [7:0] high;
    (* keep *) wire [7:0] low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high_0 (.H (high[0]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_0  (.L (low[0]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high_1 (.H (high[1]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_1  (.L (low[1]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high_2 (.H (high[2]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_2  (.L (low[2]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high_3 (.H (high[3]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_3  (.L (low[3]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high_4 (.H (high[4]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_4  (.L (low[4]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high_5 (.H (high[5]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_5  (.L (low[5]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high_6 (.H (high[6]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_6  (.L (low[6]));
    (* keep *) TIEHIx1_ASAP7_75t_L u_high_7 (.H (high[7]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low_7  (.L (low[7]));

    assign revision = (high & VALUE) | (low & ~VALUE);

endmodule
