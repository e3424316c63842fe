`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chains::*;

    localparam real PERIOD_NS = 10.0;
    localparam int PATTERN = 160;

    // CLOCKS
    // In shift mode both clock ports run at 100 MHz, in phase.
    reg clk = 1'b0;
    reg lite_clk = 1'b0;
    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) lite_clk = ~lite_clk;

    // DESIGN
    reg  [15:0]  scan_in = '0;
    wire [15:0]  scan_out;
    wire         req_ready;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_arready;
    wire         s_axil_rvalid;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         m_axi_arvalid;
    wire [3:0]   m_axi_arid;
    wire [39:0]  m_axi_araddr;
    wire [7:0]   m_axi_arlen;
    wire [2:0]   m_axi_arsize;
    wire [1:0]   m_axi_arburst;
    wire         m_axi_rready;
    wire         win_valid;
    wire [255:0] win_data;
    wire         win_last;

    swf_top dut (
        .clk            (clk),
        .lite_clk       (lite_clk),
        .rst_n          (1'b1),
        .lite_rst_n     (1'b1),
        .req_valid      (1'b0),
        .req_ready      (req_ready),
        .req_data       (48'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (12'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (12'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b0),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rid      (4'd0),
        .m_axi_rdata    (128'd0),
        .m_axi_rresp    (2'd0),
        .m_axi_rlast    (1'b0),
        .win_valid      (win_valid),
        .win_ready      (1'b0),
        .win_data       (win_data),
        .win_last       (win_last),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // PATTERN
    // Alternating bits, then a walking one and a walking zero. Their place depends on
    // the chain, so that two chains swapped or shorted do not match.
    function automatic bit pattern_bit(int chain, int index);
        if (index < 32) begin
            return index % 2 == 0;
        end
        if (index < 96) begin
            return index == 40 + chain;
        end
        return index != 104 + chain;
    endfunction

    // SHIFT AND COMPARE
    // At the falling edge of cycle n, scan_out shows the bit that entered the chain at
    // cycle n - LENGTH, inverted when the chain has an odd number of inversions.
    int longest = 0;
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_error [CHAINS];
    bit failed = 1'b0;

    initial begin
        if (CHAINS != $bits(scan_out)) begin
            $error("%0d chains traced, but scan_out has %0d bits", CHAINS, $bits(scan_out));
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_error[chain] = -1;
        end

        for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                bit expected;
                index = cycle - LENGTH[chain];
                if (index >= 0 && index < PATTERN) begin
                    expected = pattern_bit(chain, index) ^ INVERT[chain];
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                    end else if (scan_out[chain] != expected) begin
                        mismatches[chain]++;
                    end
                    if (first_error[chain] < 0 && scan_out[chain] !== expected) begin
                        first_error[chain] = index;
                    end
                end
                scan_in[chain] = (cycle < PATTERN) ? pattern_bit(chain, cycle) : 1'b0;
            end
        end

        // REPORT
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] == 0 || mismatches[chain] > 0 || unknowns[chain] > 0) begin
                failed = 1'b1;
                $display("chain %2d  %5d flops  %0d mismatches  %0d unknown  first at bit %0d  FAIL",
                         chain, LENGTH[chain], mismatches[chain], unknowns[chain], first_error[chain]);
            end else begin
                $display("chain %2d  %5d flops  %0d bits as expected  PASS", chain, LENGTH[chain], PATTERN);
            end
        end
        if (failed) begin
            $error("scan shift FAIL");
        end else begin
            $display("scan shift PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, longest + PATTERN, PERIOD_NS);
        end
        $finish;
    end

endmodule
