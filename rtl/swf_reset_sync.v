// Reset synchronizer with synchronous assertion and release.
module swf_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    wire synced_rst_n;

    // Assertion is synchronized too, so that every flop of the domain enters
    // reset at the same edge and no half-cleared state is ever visible.
    swf_sync u_sync (
        .clk      (clk),
        .data_in  (rst_n_in),
        .data_out (synced_rst_n)
    );

    // SCAN BYPASS
    // The bypass is built from kit cells, so that synthesis cannot fold the
    // raw reset into the reset logic behind it. With scan_mode at 0 the raw
    // reset then stops at this gate, and reaches only the synchronizer.
    wire functional_mode;

    INVx1_ASAP7_75t_L u_mode (
        .A (scan_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_L u_bypass (
        .A1 (scan_mode),
        .A2 (rst_n_in),
        .B1 (functional_mode),
        .B2 (synced_rst_n),
        .Y  (rst_n_out)
    );

endmodule
