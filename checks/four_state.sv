`timescale 1ns/1ps

module four_state_tb;

    localparam real CLK_PERIOD_NS = 0.909;
    localparam int IDLE_CYCLES = 300;
    localparam int BUSY_CYCLES = 1500;
    localparam int READ_LATENCY = 40;    // cycles from address to first beat

    // CLOCKS AND RESETS
    // lite_clk rises with every second rising edge of clk.
    reg clk = 1'b0;
    reg lite_clk = 1'b0;
    always begin
        #(CLK_PERIOD_NS / 2) clk = 1'b1;
        lite_clk = ~lite_clk;
        #(CLK_PERIOD_NS / 2) clk = 1'b0;
    end

    reg rst_n = 1'b0;
    reg lite_rst_n = 1'b0;

    // DESIGN
    reg          req_valid = 1'b0;
    reg  [47:0]  req_data = '0;
    reg          s_axil_awvalid = 1'b0;
    reg  [11:0]  s_axil_awaddr = '0;
    reg          s_axil_wvalid = 1'b0;
    reg  [31:0]  s_axil_wdata = '0;
    reg  [3:0]   s_axil_wstrb = '0;
    reg          s_axil_bready = 1'b0;
    reg          s_axil_arvalid = 1'b0;
    reg  [11:0]  s_axil_araddr = '0;
    reg          s_axil_rready = 1'b0;
    reg          m_axi_rvalid = 1'b0;
    reg  [3:0]   m_axi_rid = '0;
    reg  [127:0] m_axi_rdata = '0;
    reg          m_axi_rlast = 1'b0;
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
    wire [15:0]  scan_out;

    swf_top dut (
        .clk            (clk),
        .lite_clk       (lite_clk),
        .rst_n          (rst_n),
        .lite_rst_n     (lite_rst_n),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b1),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (2'b00),
        .m_axi_rlast    (m_axi_rlast),
        .win_valid      (win_valid),
        .win_ready      (1'b1),
        .win_data       (win_data),
        .win_last       (win_last),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // READ RESPONDER
    // Reads are answered in order after a fixed latency, with data made from the address.
    longint unsigned cycle = 0;
    longint unsigned due [$];
    logic [3:0]  pending_id [$];
    logic [7:0]  pending_length [$];
    logic [39:0] pending_address [$];
    int          beat = 0;
    int          reads = 0;
    int          beats = 0;
    int          window_beats = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            due.delete();
            pending_id.delete();
            pending_length.delete();
            pending_address.delete();
            m_axi_rvalid <= 1'b0;
            m_axi_rlast <= 1'b0;
        end else begin
            if (m_axi_arvalid) begin
                due.push_back(cycle + READ_LATENCY);
                pending_id.push_back(m_axi_arid);
                pending_length.push_back(m_axi_arlen);
                pending_address.push_back(m_axi_araddr);
                reads <= reads + 1;
            end
            if (m_axi_rvalid && m_axi_rready) begin
                beats <= beats + 1;
                if (m_axi_rlast) begin
                    due.pop_front();
                    pending_id.pop_front();
                    pending_length.pop_front();
                    pending_address.pop_front();
                    m_axi_rvalid <= 1'b0;
                    m_axi_rlast <= 1'b0;
                end else begin
                    beat <= beat + 1;
                    m_axi_rdata <= {4{pending_address[0][31:0] + 32'(16 * (beat + 1))}};
                    m_axi_rlast <= (beat + 1 == pending_length[0]);
                end
            end else if (!m_axi_rvalid && due.size() > 0 && due[0] <= cycle) begin
                beat <= 0;
                m_axi_rvalid <= 1'b1;
                m_axi_rid <= pending_id[0];
                m_axi_rdata <= {4{pending_address[0][31:0]}};
                m_axi_rlast <= (pending_length[0] == 8'd0);
            end
        end
        if (win_valid) begin
            window_beats <= window_beats + 1;
        end
    end

    // CONTROL OUTPUTS
    // Checked at every falling edge of clk once both resets have been released. The read
    // address fields count only while m_axi_arvalid is high.
    bit checking = 1'b0;
    int checked = 0;
    int unknown [string];
    int first_unknown [string];
    int last_unknown [string];

    task automatic flag(input string name);
        if (!unknown.exists(name)) begin
            unknown[name] = 0;
            first_unknown[name] = checked;
        end
        unknown[name]++;
        last_unknown[name] = checked;
    endtask

    always @(negedge clk) begin
        if (checking) begin
            checked++;
            if ($isunknown(req_ready))      flag("req_ready");
            if ($isunknown(win_valid))      flag("win_valid");
            if ($isunknown(win_last))       flag("win_last");
            if ($isunknown(m_axi_arvalid))  flag("m_axi_arvalid");
            if ($isunknown(m_axi_rready))   flag("m_axi_rready");
            if ($isunknown(s_axil_awready)) flag("s_axil_awready");
            if ($isunknown(s_axil_wready))  flag("s_axil_wready");
            if ($isunknown(s_axil_bvalid))  flag("s_axil_bvalid");
            if ($isunknown(s_axil_arready)) flag("s_axil_arready");
            if ($isunknown(s_axil_rvalid))  flag("s_axil_rvalid");
            if ($isunknown(scan_out))       flag("scan_out");
            if (m_axi_arvalid === 1'b1) begin
                if ($isunknown(m_axi_arlen))   flag("m_axi_arlen");
                if ($isunknown(m_axi_arsize))  flag("m_axi_arsize");
                if ($isunknown(m_axi_arburst)) flag("m_axi_arburst");
            end
        end
    end

    // AXI4-LITE WRITE
    task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(negedge lite_clk);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        waited = 0;
        forever begin
            @(posedge lite_clk);
            if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
            if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
            if (s_axil_bvalid === 1'b1) break;
            if (++waited > 100) begin
                $error("no write response at %h", address);
                break;
            end
        end
        @(negedge lite_clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
    endtask

    // REQUESTS
    // {reserved, frame start, reference, block y, block x}
    task automatic request(input bit frame_start, input logic [7:0] block_x, input logic [7:0] block_y);
        int waited;
        @(negedge clk);
        req_data = {28'd0, frame_start, 3'd0, block_y, block_x};
        req_valid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            if (++waited > 2000) begin
                $error("request not taken");
                break;
            end
        end while (req_ready !== 1'b1);
        @(negedge clk);
        req_valid = 1'b0;
    endtask

    // SEQUENCE
    // Slot 0 gets an identity warp over a 1920 x 1080 picture and is committed, then a
    // frame start and a second block of that reference are requested.
    localparam logic [11:0] ADDR_COMMIT = 12'h004;
    localparam logic [11:0] SLOT_0 = 12'h100;

    initial begin
        repeat (16) @(negedge lite_clk);
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
        checking = 1'b1;

        repeat (IDLE_CYCLES) @(negedge clk);

        for (int word = 0; word < 8; word++) begin
            lite_write(SLOT_0 + 12'(4 * word), (word == 0 || word == 4) ? 32'h0001_0000 : 32'h0);
        end
        lite_write(SLOT_0 + 12'd32, 32'h2340_00C0);          // base, bits 31:6
        lite_write(SLOT_0 + 12'd36, 32'h0000_0001);          // base, bits 39:32
        lite_write(SLOT_0 + 12'd40, 32'(1920));              // width
        lite_write(SLOT_0 + 12'd44, 32'(1080));              // height
        lite_write(SLOT_0 + 12'd48, 32'(256 << 6));          // pitch, one padded tile row
        lite_write(ADDR_COMMIT, 32'h0000_0001);

        request(1'b1, 8'd4, 8'd3);
        request(1'b0, 8'd5, 8'd3);
        repeat (BUSY_CYCLES) @(negedge clk);
        checking = 1'b0;

        $display("four state: %0d cycles checked, %0d reads, %0d read beats, %0d window beats",
                 checked, reads, beats, window_beats);
        foreach (unknown[name]) begin
            $display("four state: %s unknown in %0d cycles, from cycle %0d to %0d after reset",
                     name, unknown[name], first_unknown[name], last_unknown[name]);
        end
        if (reads == 0) begin
            $error("four state FAIL: no read was issued, so no request was in flight");
        end else if (unknown.size() > 0) begin
            $error("four state FAIL: %0d control outputs were unknown", unknown.size());
        end else begin
            $display("four state PASS");
        end
        $finish;
    end

endmodule
