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
    assign rst_n_out = scan_mode ? rst_n_in : synced_rst_n;

endmodule
