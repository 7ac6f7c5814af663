// ============================================================================
// stb_reset_bypass.v    Test-mode reset bypass wrapper
// ============================================================================

module stb_reset_bypass (
    input  wire test_mode,
    input  wire pin_n,
    input  wire sync_n,
    output wire reset_n
);

    // Library cells, so that synthesis keeps the select as written and the
    // raw pin reaches reset_n only through the test_mode term.
    wire test_mode_n;

    INVx1_ASAP7_75t_L u_invert (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (test_mode),
        .A2 (pin_n),
        .B1 (test_mode_n),
        .B2 (sync_n),
        .Y  (reset_n)
    );

endmodule
