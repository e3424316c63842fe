`timescale 1ns/1ps

module swf_tb;

    import swf_ref_model::*;

    // CLOCKS AND RESETS
    logic   clk;
    logic   lite_clk;
    logic   rst_n;
    logic   lite_rst_n;
    real    period_ns;
    longint cycle;

    // BLOCK REQUESTS
    logic        req_valid;
    wire         req_ready;
    logic [47:0] req_data;

    // REGISTER ACCESS
    logic        s_axil_awvalid;
    wire         s_axil_awready;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_wvalid;
    wire         s_axil_wready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    wire         s_axil_bvalid;
    logic        s_axil_bready;
    wire  [1:0]  s_axil_bresp;
    logic        s_axil_arvalid;
    wire         s_axil_arready;
    logic [11:0] s_axil_araddr;
    wire         s_axil_rvalid;
    logic        s_axil_rready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;

    // TILE READS
    wire         m_axi_arvalid;
    wire         m_axi_arready;
    wire  [3:0]  m_axi_arid;
    wire  [39:0] m_axi_araddr;
    wire  [7:0]  m_axi_arlen;
    wire  [2:0]  m_axi_arsize;
    wire  [1:0]  m_axi_arburst;
    wire         m_axi_rvalid;
    wire         m_axi_rready;
    wire  [3:0]  m_axi_rid;
    wire [127:0] m_axi_rdata;
    wire  [1:0]  m_axi_rresp;
    wire         m_axi_rlast;

    // SEARCH WINDOWS
    wire         win_valid;
    logic        win_ready;
    wire [255:0] win_data;
    wire         win_last;

    // SCAN
    logic        scan_en;
    logic        scan_mode;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;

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
        .m_axi_arready  (m_axi_arready),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .win_valid      (win_valid),
        .win_ready      (win_ready),
        .win_data       (win_data),
        .win_last       (win_last),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // MEMORY SYSTEM
    int unsigned round_trip;
    int unsigned round_trips [$];      // round trips of the reads taken, in the order first used
    logic [7:0]  arready_gap_percent;
    logic [7:0]  rvalid_gap_percent;
    logic        out_of_order;
    logic        interleave;
    logic [9:0]  error_per_mille;
    logic [9:0]  rlast_error_per_mille;
    logic [9:0]  stray_per_mille;
    logic        stray_request;
    logic        stray_at_address;
    logic [31:0] dram_seed;
    int unsigned reads_total;
    int unsigned reads_outstanding;
    int unsigned peak_outstanding;
    int unsigned error_beats;
    int unsigned stray_beats;
    int unsigned address_strays;
    int unsigned reordered_reads;
    int unsigned arready_gaps;
    int unsigned rvalid_gaps;
    int unsigned dram_protocol_errors;

    swf_dram_model u_dram (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .round_trip            (round_trip),
        .arready_gap_percent   (arready_gap_percent),
        .rvalid_gap_percent    (rvalid_gap_percent),
        .out_of_order          (out_of_order),
        .interleave            (interleave),
        .error_per_mille       (error_per_mille),
        .rlast_error_per_mille (rlast_error_per_mille),
        .stray_per_mille       (stray_per_mille),
        .stray_request         (stray_request),
        .stray_at_address      (stray_at_address),
        .seed                  (dram_seed),
        .arvalid               (m_axi_arvalid),
        .arready               (m_axi_arready),
        .arid                  (m_axi_arid),
        .araddr                (m_axi_araddr),
        .arlen                 (m_axi_arlen),
        .arsize                (m_axi_arsize),
        .arburst               (m_axi_arburst),
        .rvalid                (m_axi_rvalid),
        .rready                (m_axi_rready),
        .rid                   (m_axi_rid),
        .rdata                 (m_axi_rdata),
        .rresp                 (m_axi_rresp),
        .rlast                 (m_axi_rlast),
        .reads_total           (reads_total),
        .reads_outstanding     (reads_outstanding),
        .peak_outstanding      (peak_outstanding),
        .error_beats           (error_beats),
        .stray_beats           (stray_beats),
        .address_strays        (address_strays),
        .reordered_reads       (reordered_reads),
        .arready_gaps          (arready_gaps),
        .rvalid_gaps           (rvalid_gaps),
        .protocol_errors       (dram_protocol_errors)
    );

    // RUN SETTINGS
    string       test_name;
    int          seed;
    int          win_ready_percent;    // chance that win_ready is high in a cycle
    bit          win_ready_hold_low;
    bit          hold_after_window;    // hold win_ready low from the next last beat
    int          request_gap_percent;
    int          lite_stall_percent;   // chance that bready or rready is low in a cycle
    int          write_order;          // AW and W order of reg_write, -1 for a random one
    longint      cycle_limit;
    bit          long_run;             // +long: the round trips and register pace of make sim

    // ROUND TRIP AND WINDOW BUDGET
    // Both are times, so their cycle counts follow the period that the run applies.
    localparam longint ROUND_TRIP_PS = 250_000;
    localparam longint CAMERA_WINDOWS_PER_SECOND = 1_958_400;

    function automatic longint clock_period_ps();
        real period;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 0.909;
        end
        return longint'(period * 1000.0 + 0.5);
    endfunction

    function automatic int unsigned round_trip_cycles();
        return int'((ROUND_TRIP_PS + clock_period_ps() / 2) / clock_period_ps());
    endfunction

    function automatic longint window_budget_cycles();
        return 64'd1_000_000_000_000 / (CAMERA_WINDOWS_PER_SECOND * clock_period_ps());
    endfunction

    // PARAMETER SETS
    localparam int SET_COUNT = 12;
    logic [31:0] homography_words [0:8*SET_COUNT+7];

    // RANDOM NUMBERS
    logic [31:0] random_state;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % 32'(limit));
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    // ERRORS AND END OF RUN
    int          errors;
    int          windows_checked;
    int unsigned total_error_beats;
    int unsigned total_stray_beats;

    function automatic string round_trip_text();
        string text;
        if (round_trips.size() < 2) begin
            return $sformatf("round trip %0d cycles", (round_trips.size() == 0) ? round_trip : round_trips[0]);
        end
        text = "round trips";
        foreach (round_trips[i]) begin
            text = {text, (i == 0) ? " " : (i == round_trips.size() - 1) ? " and " : ", ",
                    $sformatf("%0d", round_trips[i])};
        end
        return {text, " cycles"};
    endfunction

    task automatic finish_run();
        errors += int'(dram_protocol_errors);

        // memory behaviour that the run asked for
        if (out_of_order && reordered_reads == 0) begin
            errors++;
            $display("BENCH ERROR: bench setup: no read returned ahead of an older one");
        end
        if (arready_gap_percent != 0 && arready_gaps == 0 || rvalid_gap_percent != 0 && rvalid_gaps == 0) begin
            errors++;
            $display("BENCH ERROR: bench setup: no gap on arready or rvalid");
        end

        $display("%s: %0d windows checked, %0d reads, %0d beats with a bad response or rlast, %0d stray beats, %0d cycles",
                 test_name, windows_checked, reads_total, total_error_beats, total_stray_beats, cycle);
        $display("%s: %s, %0d reads out of order, %0d arready gaps, %0d rvalid gaps with data waiting",
                 test_name, round_trip_text(), reordered_reads, arready_gaps, rvalid_gaps);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors in %s", errors, test_name);
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("BENCH ERROR at cycle %0d: %s", cycle, message);
        if (errors >= 20) begin
            finish_run();
        end
    endtask

    // CLOCKS
    // Both clocks change in one process, so that lite_clk rises in the same
    // time step as clk and neither domain sees the other's update early.
    initial begin
        int unsigned period_ps;
        int unsigned high_ps;
        clk = 1'b0;
        lite_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        period_ps = int'(period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        #1;
        forever begin
            clk = 1'b1;
            lite_clk = !lite_clk;
            #(real'(high_ps) / 1000.0);
            clk = 1'b0;
            #(real'(period_ps - high_ps) / 1000.0);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // RESET TRACKING
    // Mirrors of the two-flop synchronizers: a domain's outputs show the reset
    // from the second edge after its port falls until the second after it rises.
    // With scan_mode high the synchronizers are bypassed, so the gated ready and
    // valid outputs fall with the port itself, and the reset ends at the first
    // edge after the port rises. scan_mode only changes while both resets are
    // high.
    logic core_sync1;
    logic core_sync2;
    logic core_sync3;
    logic core_sync4;
    logic core_armed;
    int   core_release_edges;
    logic lite_sync1;
    logic lite_sync2;
    logic lite_sync3;
    logic lite_armed;
    wire  core_live = scan_mode ? rst_n && core_sync1 : core_sync2 && core_sync3;
    wire  core_live_before = scan_mode ? core_sync1 && core_sync2 : core_sync3 && core_sync4;
    wire  lite_live = scan_mode ? lite_rst_n && lite_sync1 : lite_sync2 && lite_sync3;

    always @(posedge clk) begin
        core_sync1 <= rst_n;
        core_sync2 <= core_sync1;
        core_sync3 <= core_sync2;
        core_sync4 <= core_sync3;
        if (!core_live) begin
            core_armed <= 1'b1;
        end
        if (!rst_n) begin
            core_release_edges <= 0;
        end else if (core_release_edges < 1000) begin
            core_release_edges <= core_release_edges + 1;
        end
    end

    always @(posedge lite_clk) begin
        lite_sync1 <= lite_rst_n;
        lite_sync2 <= lite_sync1;
        lite_sync3 <= lite_sync2;
        if (!lite_live) begin
            lite_armed <= 1'b1;
        end
    end

    // REFERENCE STATE
    swf_model    model;
    window_t     expected [$];
    request_t    request_queue [$];
    request_t    presented;
    int          beat_index;
    int          windows_started;
    int          requests_accepted;
    int          accepted_since_reset;
    longint      window_first_beat [int];
    longint      window_last_beat [int];
    longint      last_progress;
    int          last_frame_start [4];  // window number of each camera's latest frame start
    int unsigned seen_error_beats;
    int unsigned seen_stray_beats;

    // CACHE LINES
    // Where the victim rule puts each line while every miss still finds an
    // invalid way. Only stimulus is chosen from this, nothing is checked.
    logic [15:0] cache_line [64][8];   // {valid, tag}
    bit          cache_known;

    function automatic void clear_cache_lines();
        for (int set = 0; set < 64; set++) begin
            for (int way = 0; way < 8; way++) begin
                cache_line[set][way] = '0;
            end
        end
        cache_known = 1'b1;
    endfunction

    function automatic void place_lines(window_t window, bit frame_start);
        logic [14:0] tag;
        int          set;
        int          found;
        if (frame_start) begin
            for (set = 0; set < 64; set++) begin
                for (int way = 0; way < 8; way++) begin
                    if (cache_line[set][way][14:13] == window.ref_index[2:1]) begin
                        cache_line[set][way][15] = 1'b0;
                    end
                end
            end
        end
        for (int ty = first_tile_y(window); ty <= last_tile_y(window); ty++) begin
            for (int tx = first_tile_x(window); tx <= last_tile_x(window); tx++) begin
                set = int'(set_index(window.ref_index, 9'(tx), 9'(ty)));
                tag = tile_tag(window.ref_index, 9'(tx), 9'(ty));
                found = -1;
                for (int way = 0; way < 8; way++) begin
                    if (found < 0 && cache_line[set][way] == {1'b1, tag}) begin
                        found = way;
                    end
                end
                for (int way = 0; way < 8; way++) begin
                    if (found < 0 && !cache_line[set][way][15]) begin
                        found = way;
                        cache_line[set][way] = {1'b1, tag};
                    end
                end
                if (found < 0) begin
                    cache_known = 1'b0;
                end
            end
        end
    endfunction

    // REQUEST DRIVER
    always @(posedge clk) begin
        window_t window;
        logic [31:0] reserved;
        if (req_valid && req_ready && core_armed && core_live) begin
            window = model.accept(presented);
            place_lines(window, presented.frame_start);
            expected.push_back(window);
            requests_accepted++;
            accepted_since_reset++;
            last_progress = cycle;
            if (presented.frame_start) begin
                last_frame_start[presented.ref_index >> 1] = int'(window.number);
            end
        end
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else if (!req_valid || req_ready) begin
            if (request_queue.size() > 0 && !chance(request_gap_percent)) begin
                presented = request_queue.pop_front();
                reserved = random32();
                req_valid <= 1'b1;
                req_data <= {reserved[27:0], presented.frame_start, presented.ref_index,
                             presented.block_y, presented.block_x};
            end else begin
                req_valid <= 1'b0;
            end
        end
    end

    // WINDOW READY
    always @(posedge clk) begin
        if (hold_after_window && win_valid && win_ready && win_last) begin
            win_ready_hold_low = 1'b1;
            hold_after_window = 1'b0;
        end
        win_ready <= !win_ready_hold_low && chance(win_ready_percent);
    end

    // SCOREBOARD
    always @(posedge clk) begin
        logic [255:0] expected_data;
        if (win_valid && win_ready && core_armed && core_live) begin
            last_progress = cycle;
            if (expected.size() == 0) begin
                fail("window beat with no request outstanding");
            end else begin
                expected_data = window_beat(expected[0], beat_index);
                if (beat_index == 0) begin
                    window_first_beat[int'(expected[0].number)] = cycle;
                    windows_started++;
                end
                if (win_data !== expected_data) begin
                    fail($sformatf("window %0d (ref %0d, px %0d, py %0d) beat %0d: data %h, expected %h",
                                   expected[0].number, expected[0].ref_index, expected[0].px, expected[0].py,
                                   beat_index, win_data, expected_data));
                end
                if (win_last !== (beat_index == WINDOW_BEATS - 1)) begin
                    fail($sformatf("window %0d beat %0d: win_last %b", expected[0].number, beat_index, win_last));
                end
                beat_index++;
                if (beat_index == WINDOW_BEATS) begin
                    window_last_beat[int'(expected[0].number)] = cycle;
                    void'(expected.pop_front());
                    beat_index = 0;
                    windows_checked++;
                    model.count_window();
                end
            end
        end
    end

    // READ EVENTS
    always @(posedge clk) begin
        int unsigned outstanding_before;
        bit          read_finished;
        if (error_beats < seen_error_beats) begin
            seen_error_beats = 0;
        end
        while (seen_error_beats < error_beats) begin
            model.count_error();
            seen_error_beats++;
            total_error_beats++;
        end
        if (stray_beats < seen_stray_beats) begin
            seen_stray_beats = 0;
        end
        while (seen_stray_beats < stray_beats) begin
            model.count_stray();
            seen_stray_beats++;
            total_stray_beats++;
        end
        if (m_axi_arvalid && m_axi_arready && (round_trips.size() == 0 || round_trips[$] != round_trip)) begin
            round_trips.push_back(round_trip);
        end

        // The memory sends stray beats whether the block works or not, so only
        // a read taken or finished counts as progress.
        read_finished = reads_outstanding < outstanding_before;
        outstanding_before = reads_outstanding;
        if (m_axi_arvalid && m_axi_arready || read_finished) begin
            last_progress = cycle;
        end
    end

    // PORT PROTOCOL
    logic         last_win_valid;
    logic         last_win_ready;
    logic [255:0] last_win_data;
    logic         last_win_last;
    logic         last_arvalid;
    logic         last_arready;
    logic [58:0]  last_ar;
    logic         last_bvalid;
    logic         last_bready;
    logic [1:0]   last_bresp;
    logic         last_rvalid;
    logic         last_rready;
    logic [33:0]  last_r;

    always @(posedge clk) begin
        if (core_armed) begin
            if (!core_live) begin
                if (req_ready !== 1'b0 || win_valid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0) begin
                    fail($sformatf("core port active in reset: req_ready %b win_valid %b arvalid %b rready %b",
                                   req_ready, win_valid, m_axi_arvalid, m_axi_rready));
                end
            end else begin
                if (!core_live_before && win_valid !== 1'b0) begin
                    fail("win_valid high in the first cycle after the core reset");
                end
                // Until the falling port reaches the flops req_ready may still be high.
                if (rst_n && core_release_edges < 64 && req_ready !== 1'b0) begin
                    fail($sformatf("req_ready high %0d cycles after rst_n rose", core_release_edges));
                end
                if (m_axi_rready !== 1'b1) begin
                    fail("m_axi_rready low out of reset");
                end
                if (^{req_ready, win_valid, m_axi_arvalid} === 1'bx) begin
                    fail("unknown value on a core valid or ready output");
                end
                if (core_live_before && last_win_valid && !last_win_ready) begin
                    if (win_valid !== 1'b1 || win_data !== last_win_data || win_last !== last_win_last) begin
                        fail("window beat changed while win_ready was low");
                    end
                end
                if (core_live_before && last_arvalid && !last_arready) begin
                    if (m_axi_arvalid !== 1'b1
                        || {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst} !== last_ar) begin
                        fail("read address changed while m_axi_arready was low");
                    end
                end
            end
        end
        last_win_valid <= win_valid;
        last_win_ready <= win_ready;
        last_win_data <= win_data;
        last_win_last <= win_last;
        last_arvalid <= m_axi_arvalid;
        last_arready <= m_axi_arready;
        last_ar <= {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    end

    always @(posedge lite_clk) begin
        if (lite_armed) begin
            if (!lite_live) begin
                if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
                    fail("AXI4-Lite slave output active in reset");
                end
            end else begin
                if (^{s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} === 1'bx) begin
                    fail("unknown value on an AXI4-Lite valid or ready output");
                end
                if (last_bvalid && !last_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== last_bresp)) begin
                    fail("write response changed while s_axil_bready was low");
                end
                if (last_rvalid && !last_rready && (s_axil_rvalid !== 1'b1 || {s_axil_rdata, s_axil_rresp} !== last_r)) begin
                    fail("read data changed while s_axil_rready was low");
                end
            end
        end
        last_bvalid <= s_axil_bvalid && lite_live;
        last_bready <= s_axil_bready;
        last_bresp <= s_axil_bresp;
        last_rvalid <= s_axil_rvalid && lite_live;
        last_rready <= s_axil_rready;
        last_r <= {s_axil_rdata, s_axil_rresp};
    end

    // WATCHDOG
    // A held win_ready stops the windows on purpose, so it counts as progress,
    // but a hold whose reads never settle must still end the run.
    longint      hold_start;

    always @(posedge clk) begin
        if (cycle > cycle_limit) begin
            fail($sformatf("time out after %0d cycles", cycle));
            finish_run();
        end
        if (!win_ready_hold_low) begin
            hold_start = cycle;
        end else if (cycle - hold_start > 20000) begin
            fail($sformatf("win_ready held low for 20000 cycles with %0d reads outstanding and %0d taken",
                           reads_outstanding, reads_total));
            finish_run();
        end
        if (win_ready_hold_low || request_queue.size() == 0 && !req_valid && expected.size() == 0) begin
            last_progress = cycle;
        end
        if (cycle - last_progress > 20000) begin
            fail($sformatf("no progress for 20000 cycles with %0d windows and %0d requests waiting",
                           expected.size(), request_queue.size()));
            finish_run();
        end
    end

    // AXI4-LITE MASTER
    function automatic bit lite_ready_now();
        return !chance(lite_stall_percent);
    endfunction

    // order: 0 AW and W together, 1 AW ahead of W, 2 W ahead of AW
    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, output logic [1:0] response);
        int  aw_delay;
        int  w_delay;
        int  waited;
        bit  aw_done;
        bit  w_done;
        aw_delay = (order == 2) ? 2 + random_below(4) : 0;
        w_delay = (order == 1) ? 2 + random_below(4) : 0;
        aw_done = 1'b0;
        w_done = 1'b0;
        waited = 0;
        @(negedge clk);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_awvalid = (aw_delay == 0);
        s_axil_wvalid = (w_delay == 0);
        s_axil_bready = lite_ready_now();
        forever begin
            @(posedge lite_clk);
            waited++;
            if (s_axil_awvalid && s_axil_awready) begin
                aw_done = 1'b1;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                w_done = 1'b1;
            end
            if (s_axil_bvalid && s_axil_bready) begin
                if (!aw_done || !w_done) begin
                    fail($sformatf("write response at %h before AW and W were taken", address));
                end
                response = s_axil_bresp;
                break;
            end
            if (waited > 200) begin
                fail($sformatf("no write response at %h", address));
                response = 2'bxx;
                break;
            end
            @(negedge clk);
            s_axil_awvalid = !aw_done && waited >= aw_delay;
            s_axil_wvalid = !w_done && waited >= w_delay;
            s_axil_bready = lite_ready_now();
        end
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
    endtask

    task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited;
        bit ar_done;
        ar_done = 1'b0;
        waited = 0;
        @(negedge clk);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = lite_ready_now();
        forever begin
            @(posedge lite_clk);
            waited++;
            if (s_axil_arvalid && s_axil_arready) begin
                ar_done = 1'b1;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                if (!ar_done) begin
                    fail($sformatf("read data at %h before its address was taken", address));
                end
                data = s_axil_rdata;
                response = s_axil_rresp;
                break;
            end
            if (waited > 200) begin
                fail($sformatf("no read data at %h", address));
                data = 'x;
                response = 2'bxx;
                break;
            end
            @(negedge clk);
            s_axil_arvalid = !ar_done;
            s_axil_rready = lite_ready_now();
        end
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
    endtask

    // REGISTER ACCESS WITH CHECKS
    function automatic int slot_of(logic [11:0] address);
        if (address >= 12'h100 && address < 12'h300) begin
            return int'(address - 12'h100) / 64;
        end
        return -1;
    endfunction

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        logic [1:0] response;
        logic [1:0] expected_response;
        int slot;
        slot = slot_of(address);
        if (slot >= 0 && model.is_listed(address)) begin
            if (model.committed[slot]) begin
                fail($sformatf("bench sequence writes slot %0d while it is committed", slot));
            end
            wait_swap_done(slot >> 1);
        end
        lite_write(address, data, strobe, (write_order < 0) ? random_below(3) : write_order, response);
        expected_response = model.write(address, data, strobe);
        if (response !== expected_response) begin
            fail($sformatf("write %h to %h strobe %b: response %b, expected %b", data, address, strobe,
                           response, expected_response));
        end
    endtask

    task automatic reg_check(input logic [11:0] address);
        logic [31:0] data;
        logic [1:0]  response;
        logic [31:0] expected_data;
        logic [1:0]  expected_response;
        lite_read(address, data, response);
        model.read(address, expected_data, expected_response);
        if (address == ADDR_LOOK_PEAK) begin
            if (response !== RESP_OKAY || data[31:5] !== '0 || data[4:0] > 5'd24
                || (accepted_since_reset > 0) != (data[4:0] != 5'd0)) begin
                fail($sformatf("LOOK_PEAK reads %h response %b", data, response));
            end
        end else if (data !== expected_data || response !== expected_response) begin
            fail($sformatf("read %h: %h response %b, expected %h response %b", address, data, response,
                           expected_data, expected_response));
        end
    endtask

    task automatic read_look_peak(output int peak);
        logic [31:0] data;
        logic [1:0]  response;
        lite_read(ADDR_LOOK_PEAK, data, response);
        peak = int'(data[4:0]);
    endtask

    task automatic check_core_registers();
        reg_check(ADDR_COMMIT);
        reg_check(ADDR_STATUS);
        reg_check(ADDR_STRAY_COUNT);
        reg_check(ADDR_ERROR_COUNT);
        reg_check(ADDR_WINDOW_COUNT);
        reg_check(ADDR_LOOK_PEAK);
    endtask

    task automatic check_all_registers();
        for (int address = 0; address <= int'(ADDR_LOOK_PEAK); address += 4) begin
            reg_check(12'(address));
        end
        for (int slot = 0; slot < 8; slot++) begin
            for (int offset = 0; offset <= 'h30; offset += 4) begin
                reg_check(slot_address(slot, offset));
            end
        end
    endtask

    // SLOTS
    function automatic slot_t make_slot(int parameter_set, logic [39:0] base, int width, int height);
        slot_t slot;
        for (int i = 0; i < 8; i++) begin
            slot.h[i] = homography_words[8 * parameter_set + i];
        end
        slot.base = base[39:6];
        slot.width = 9'(width / 8);
        slot.height = 9'(height / 8);
        slot.pitch = 14'((width + 128) / 8);
        return slot;
    endfunction

    // Identity with a shift in pixels. A shift of (-16, -40) puts the window
    // of block (bx, by) at px = 32 bx, py = 32 by, on the tile grid.
    function automatic slot_t shift_slot(logic [39:0] base, int shift_x, int shift_y);
        slot_t slot;
        slot.h = '0;
        slot.h[0] = 32'h0001_0000;
        slot.h[4] = 32'h0001_0000;
        slot.h[2] = 32'(shift_x * 65536);
        slot.h[5] = 32'(shift_y * 65536);
        slot.base = base[39:6];
        slot.width = 9'(3840 / 8);
        slot.height = 9'(2160 / 8);
        slot.pitch = 14'((3840 + 128) / 8);
        return slot;
    endfunction

    // The bases sit 64-byte aligned but off the 4 KB grid, so that pairs of
    // tiles meet 4 KB boundaries at varying places.
    function automatic logic [39:0] slot_base(int slot);
        return 40'h01_2340_0000 + 40'(slot) * 40'h0100_0000 + 40'(64 * (3 + 7 * slot));
    endfunction

    task automatic write_slot(input int slot, input slot_t value);
        int order [13];
        int pick;
        int swap;
        logic [31:0] word;
        for (int i = 0; i < 13; i++) begin
            order[i] = i;
        end
        for (int i = 12; i > 0; i--) begin
            pick = random_below(i + 1);
            swap = order[i];
            order[i] = order[pick];
            order[pick] = swap;
        end
        for (int i = 0; i < 13; i++) begin
            case (order[i])
                8:  word = {value.base[31:6], 6'b0};
                9:  word = {24'b0, value.base[39:32]};
                10: word = {20'b0, value.width, 3'b0};
                11: word = {20'b0, value.height, 3'b0};
                12: word = {12'b0, value.pitch, 6'b0};
                default: word = value.h[order[i]];
            endcase
            reg_write(slot_address(slot, 4 * order[i]), word);
        end
    endtask

    // A base of 0 stands for the slot's own default base.
    task automatic configure_slot(input int slot, input int parameter_set, input int width = 3840,
                                  input int height = 2160, input logic [39:0] base = 40'h0);
        write_slot(slot, make_slot(parameter_set, (base == 40'h0) ? slot_base(slot) : base, width, height));
    endtask

    // A commit is kept clear of every frame start of its cameras: the earlier
    // one has been evaluated, and the next is presented 8 cycles after B.
    task automatic commit(input logic [7:0] mask);
        for (int camera = 0; camera < 4; camera++) begin
            if (mask[2 * camera +: 2] != 2'b00) begin
                foreach (request_queue[i]) begin
                    if (request_queue[i].frame_start && request_queue[i].ref_index[2:1] == 2'(camera)) begin
                        fail("bench sequence commits while a frame start of the camera waits");
                    end
                end
                wait_swap_done(camera);
            end
        end
        reg_write(ADDR_COMMIT, {24'b0, mask});
        wait_cycles(8);
    endtask

    task automatic wait_swap_done(input int camera);
        longint start;
        start = cycle;
        while (last_frame_start[camera] >= 0 && !window_first_beat.exists(last_frame_start[camera])
               || req_valid && presented.frame_start && presented.ref_index[2:1] == 2'(camera)) begin
            @(posedge clk);
            if (cycle - start > 100000) begin
                fail("frame start never streamed");
                break;
            end
        end
    endtask

    // REQUESTS
    task automatic push_request(input int slot, input int block_x, input int block_y, input bit frame_start = 1'b0);
        request_t request;
        request.block_x = 8'(block_x);
        request.block_y = 8'(block_y);
        request.ref_index = 3'(slot);
        request.frame_start = frame_start;
        request_queue.push_back(request);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_windows();
        while (request_queue.size() > 0 || req_valid || expected.size() > 0) begin
            @(posedge clk);
        end
    endtask

    // The reads have settled when none was issued or outstanding for a round
    // trip and 125 cycles more. A limit above zero ends the wait earlier.
    task automatic wait_reads_settle(input int limit = 0);
        int unsigned reads;
        int          still;
        longint      start;
        still = 0;
        start = cycle;
        while (still < int'(round_trip) + 125 && (limit == 0 || cycle - start < limit)) begin
            reads = reads_total;
            @(posedge clk);
            still = (reads == reads_total && reads_outstanding == 0) ? still + 1 : 0;
        end
    endtask

    // READS BEHIND A HELD WIN_READY
    // At the short round trip a held window must still see the full 16 reads
    // in flight, because the pins and fills behind it are what the case tests.
    int unsigned held_peak;

    always @(posedge clk) begin
        if (win_ready_hold_low && reads_outstanding > held_peak) begin
            held_peak = reads_outstanding;
        end
    end

    task automatic check_held_reads(input string phase);
        $display("%s: %0d reads outstanding at most while win_ready was held low", phase, held_peak);
        if (held_peak < 16) begin
            fail($sformatf("bench setup: %s reached only %0d reads outstanding behind a low win_ready", phase,
                           held_peak));
        end
        held_peak = 0;
    endtask

    task automatic wait_quiet();
        wait_windows();
        while (reads_outstanding != 0) begin
            @(posedge clk);
        end
        wait_cycles(32);
    endtask

    // RESETS
    task automatic core_reset_pulse(input int length);
        core_reset_fall();
        repeat (length) @(posedge clk);
        core_reset_rise();
    endtask

    task automatic core_reset_fall();
        @(negedge clk);
        rst_n = 1'b0;
        request_queue.delete();
    endtask

    task automatic core_reset_rise();
        @(negedge clk);
        rst_n = 1'b1;
        expected.delete();
        beat_index = 0;
        accepted_since_reset = 0;
        model.core_reset();
        clear_cache_lines();
        for (int camera = 0; camera < 4; camera++) begin
            last_frame_start[camera] = -1;
        end
    endtask

    task automatic lite_reset_pulse(input int length);
        @(negedge clk);
        lite_rst_n = 1'b0;
        model.lite_reset();
        repeat (length) @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b1;
    endtask

    // Every ready output of a domain is low from the second edge after its
    // reset port falls, so a request, or an AXI4-Lite access, presented in
    // the cycle after that edge is not taken.
    task automatic core_reset_with_request(input int length);
        fork
            core_reset_pulse(length);
            begin
                wait (rst_n === 1'b0);
                repeat (2) @(posedge clk);
                @(negedge clk);
                req_data = {28'b0, 1'b1, 3'd0, 8'd30, 8'd50};
                req_valid = 1'b1;
                if (req_ready !== 1'b0) begin
                    fail("request taken in the cycle after the second edge of the core reset");
                end
            end
        join
    endtask

    task automatic lite_reset_with_access(input int length);
        fork
            lite_reset_pulse(length);
            begin
                wait (lite_rst_n === 1'b0);
                repeat (2) @(posedge lite_clk);
                @(negedge clk);
                s_axil_awaddr = slot_address(0, 0);
                s_axil_wdata = 32'hFFFF_FFFF;
                s_axil_wstrb = 4'hF;
                s_axil_araddr = ADDR_ID;
                s_axil_awvalid = 1'b1;
                s_axil_wvalid = 1'b1;
                s_axil_arvalid = 1'b1;
                s_axil_bready = 1'b1;
                s_axil_rready = 1'b1;
                if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
                    fail($sformatf("AXI4-Lite access taken in the cycle after the second edge of its reset: %s",
                                   $sformatf("awready %b wready %b arready %b", s_axil_awready, s_axil_wready,
                                             s_axil_arready)));
                end
                @(posedge lite_clk);
                @(negedge clk);
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                s_axil_arvalid = 1'b0;
                s_axil_bready = 1'b0;
                s_axil_rready = 1'b0;
            end
        join
    endtask

    task automatic send_stray_beat();
        @(negedge clk);
        stray_request = 1'b1;
        @(negedge clk);
        stray_request = 1'b0;
    endtask

    // The beat must be dropped, and the read that starts at the same edge
    // must fill its tiles from its own beats.
    task automatic send_address_stray();
        int unsigned strays;
        longint      start;
        strays = address_strays;
        @(negedge clk);
        stray_at_address = 1'b1;
        start = cycle;
        while (address_strays == strays && cycle - start < 2000) begin
            @(negedge clk);
        end
        stray_at_address = 1'b0;
        if (address_strays == strays) begin
            fail("bench setup: no stray beat at the address handshake of a read");
        end
    endtask

    // FIGURES
    function automatic string cycles_text(longint cycles, int windows);
        if (cycles % windows == 0) begin
            return $sformatf("%0d", cycles / windows);
        end
        return $sformatf("%0.2f", real'(cycles) / real'(windows));
    endfunction

    // TEST: SUSTAINED HIT WORKLOAD
    // The four windows below use at most 8 lines of any set, so after the
    // first pass every lookup hits and nothing is evicted.
    task automatic test_workload();
        request_t group [4];
        int       peak;
        int       passes;
        int       first;
        int       last;
        longint   cycles;

        configure_slot(0, 1);
        configure_slot(1, 0);
        configure_slot(2, 2);
        configure_slot(3, 3);
        configure_slot(4, 8);
        configure_slot(5, 2);
        configure_slot(6, 0);
        configure_slot(7, 3);
        commit(8'hFF);

        group[0] = '{block_x: 8'd77, block_y: 8'd32, ref_index: 3'd0, frame_start: 1'b1};
        group[1] = '{block_x: 8'd78, block_y: 8'd32, ref_index: 3'd0, frame_start: 1'b0};
        group[2] = '{block_x: 8'd21, block_y: 8'd27, ref_index: 3'd3, frame_start: 1'b1};
        group[3] = '{block_x: 8'd22, block_y: 8'd27, ref_index: 3'd3, frame_start: 1'b0};
        check_group_fits(group);

        // The first pass waits on a low win_ready until its fills are done, so
        // that all four records are open at once.
        win_ready_hold_low = 1'b1;
        for (int i = 0; i < 4; i++) begin
            push_request(group[i].ref_index, group[i].block_x, group[i].block_y, group[i].frame_start);
        end
        wait_reads_settle();
        read_look_peak(peak);
        if (peak < 3 || peak > 4) begin
            fail($sformatf("LOOK_PEAK reads %0d with four windows waiting", peak));
        end
        win_ready_hold_low = 1'b0;

        passes = 6;
        for (int pass = 1; pass < passes; pass++) begin
            for (int i = 0; i < 4; i++) begin
                push_request(group[i].ref_index, group[i].block_x, group[i].block_y);
            end
        end
        wait_quiet();

        first = 8;
        last = 4 * passes - 1;
        cycles = window_first_beat[last] - window_first_beat[first];
        $display("FIGURE cycles_per_window %s", cycles_text(cycles, last - first));
        if (cycles > longint'(320 * (last - first))) begin
            fail($sformatf("hit windows took %0d cycles for %0d windows", cycles, last - first));
        end
        check_core_registers();
    endtask

    task automatic check_group_fits(input request_t group [4]);
        logic [14:0] tags [64][$];
        window_t  window;
        slot_t    slot;
        int       set;
        bit       known;
        for (int i = 0; i < 4; i++) begin
            slot = model.shadow[group[i].ref_index];
            window = place(slot, group[i], 0);
            for (int ty = first_tile_y(window); ty <= last_tile_y(window); ty++) begin
                for (int tx = first_tile_x(window); tx <= last_tile_x(window); tx++) begin
                    set = int'(set_index(group[i].ref_index, 9'(tx), 9'(ty)));
                    known = 1'b0;
                    for (int k = 0; k < tags[set].size(); k++) begin
                        if (tags[set][k] == tile_tag(group[i].ref_index, 9'(tx), 9'(ty))) begin
                            known = 1'b1;
                        end
                    end
                    if (!known) begin
                        tags[set].push_back(tile_tag(group[i].ref_index, 9'(tx), 9'(ty)));
                    end
                end
            end
        end
        for (int set_number = 0; set_number < 64; set_number++) begin
            if (tags[set_number].size() > 8) begin
                fail($sformatf("bench setup: hit group needs %0d lines of set %0d", tags[set_number].size(), set_number));
            end
        end
    endtask

    // TEST: FOUR CAMERAS AT THE ASSUMED ROUND TRIP
    // Each kind of traffic runs and is timed on its own, after the windows
    // and reads of the kind before it have ended, so that a slow kind cannot
    // hide behind a fast one. The figure is that of the worst kind.
    longint camera_worst_cycles;
    int     camera_worst_windows;

    // Runs of 24 blocks, cameras in turn, each block as reference 0 and then
    // reference 1. The first run of a camera starts with its frame start.
    task automatic camera_runs(input string kind, input int first_block [$], input int block_row [$]);
        int     first;
        int     count;
        int     camera;
        longint cycles;

        first = model.accepted;
        foreach (first_block[run]) begin
            camera = run % 4;
            for (int block = 0; block < 24; block++) begin
                push_request(2 * camera, first_block[run] + block, block_row[run], run < 4 && block == 0);
                push_request(2 * camera + 1, first_block[run] + block, block_row[run]);
            end
        end
        wait_quiet();

        count = 48 * first_block.size();
        cycles = window_last_beat[first + count - 1] - window_last_beat[first];
        $display("cameras: %s, %0d runs of 24 blocks, %s cycles a window", kind, first_block.size(),
                 cycles_text(cycles, count - 1));
        if (cycles > window_budget_cycles() * (count - 1)) begin
            fail($sformatf("four cameras, %s, took %0d cycles for %0d windows, over %0d a window", kind, cycles,
                           count - 1, window_budget_cycles()));
        end
        if (camera_worst_windows == 0 || cycles * camera_worst_windows > camera_worst_cycles * (count - 1)) begin
            camera_worst_cycles = cycles;
            camera_worst_windows = count - 1;
        end
    endtask

    // Parameters in the formats of the specification: 2^-16 for h0 to h5
    // and 2^-32 for h6 and h7.
    function automatic slot_t motion_slot(input int slot, input real h [6], input int h6);
        slot_t value;
        value = shift_slot(slot_base(slot), 0, 0);
        for (int i = 0; i < 6; i++) begin
            value.h[i] = 32'(longint'(h[i] * 65536.0));
        end
        value.h[6] = 32'(h6);
        value.h[7] = '0;
        return value;
    endfunction

    task automatic test_cameras();
        int  peak;
        int  reference_set [8];
        int  first_block [$];
        int  block_row [$];
        real shift [4][2];
        real gyro [8][6];

        camera_worst_cycles = 0;
        camera_worst_windows = 0;

        // runs spread over the picture
        reference_set = '{1, 0, 2, 3, 0, 1, 3, 2};
        for (int slot = 0; slot < 8; slot++) begin
            configure_slot(slot, reference_set[slot]);
        end
        commit(8'hFF);
        first_block = '{16, 21, 26, 31};
        block_row = '{8, 22, 36, 50};
        camera_runs("spread runs", first_block, block_row);

        // equal motion: one shift for both references of a camera, a quarter
        // pixel off the whole, so that every window has 17 x 11 tiles
        shift = '{'{4.25, -28.75}, '{-6.75, -1.75}, '{-57.75, 39.25}, '{-27.75, -18.75}};
        for (int slot = 0; slot < 8; slot++) begin
            write_slot(slot, motion_slot(slot, '{1.0, 0.0, shift[slot / 2][0], 0.0, 1.0, shift[slot / 2][1]}, 0));
        end
        commit(8'hFF);
        first_block = '{9, 46, 15, 75};
        block_row = '{5, 28, 58, 22};
        camera_runs("equal motion", first_block, block_row);

        // gyro motion: each reference with its own rotation and zoom
        gyro = '{'{1.0052, 0.0079, 7.11, -0.0079, 1.0052, -9.08},
                 '{1.0049, -0.0094, -5.09, 0.0094, 1.0049, -4.11},
                 '{1.0084, 0.0016, -14.96, -0.0016, 1.0084, -8.24},
                 '{1.0007, 0.0104, 8.41, -0.0104, 1.0007, 10.51},
                 '{1.0007, -0.0138, 7.19, 0.0138, 1.0007, -8.60},
                 '{0.9910, -0.0028, -7.52, 0.0028, 0.9910, -1.47},
                 '{1.0062, -0.0038, 11.51, 0.0038, 1.0062, 11.94},
                 '{1.0014, -0.0130, -14.28, 0.0130, 1.0014, -3.91}};
        for (int slot = 0; slot < 8; slot++) begin
            write_slot(slot, motion_slot(slot, gyro[slot], 1696));
        end
        commit(8'hFF);
        first_block = '{9, 95, 69, 81};
        block_row = '{9, 29, 61, 22};
        camera_runs("gyro motion", first_block, block_row);

        read_look_peak(peak);
        $display("FIGURE camera_cycles_per_window %s", cycles_text(camera_worst_cycles, camera_worst_windows));
        $display("FIGURE camera_round_trip_cycles %0d", round_trip);
        $display("FIGURE lookahead_occupancy %0d", peak);
        $display("reads %0d, peak outstanding %0d", reads_total, peak_outstanding);
        check_core_registers();
    endtask

    // TEST: OUT-OF-ORDER, INTERLEAVED AND FAULTY READ DATA
    task automatic test_dram();
        if (!long_run) begin
            round_trip = 48;
        end
        out_of_order = 1'b1;
        interleave = 1'b1;
        arready_gap_percent = 8'd20;
        rvalid_gap_percent = 8'd20;
        error_per_mille = 10'd15;
        rlast_error_per_mille = 10'd15;
        stray_per_mille = 10'd4;

        configure_slot(0, 1);
        configure_slot(1, 2);
        configure_slot(2, 3);
        configure_slot(3, 0);
        commit(8'h0F);
        for (int block = 0; block < 8; block++) begin
            push_request(0, 40 + block, 20, block == 0);
            push_request(1, 40 + block, 20);
        end
        push_request(2, 40, 29, 1'b1);

        // stray beats at the address handshake of a read on their ID
        for (int i = 0; i < 3; i++) begin
            wait_cycles(400);
            send_address_stray();
        end
        wait_quiet();
        error_per_mille = 10'd0;
        rlast_error_per_mille = 10'd0;
        stray_per_mille = 10'd0;

        // stray beats after the traffic
        for (int i = 0; i < 3; i++) begin
            send_stray_beat();
            wait_cycles(10);
        end
        wait_cycles(20);
        if (total_error_beats == 0 || total_stray_beats < 3) begin
            fail("bench setup: no error or stray beats were sent");
        end
        $display("dram: %0d stray beats at the address handshake of a read on their ID", address_strays);
        if (peak_outstanding < 16) begin
            fail($sformatf("bench setup: only %0d reads outstanding with faulty data", peak_outstanding));
        end
        check_core_registers();

        reg_write(ADDR_STATUS, 32'h0001_0000, 4'b0100);
        wait_cycles(8);
        check_core_registers();
        reg_write(ADDR_STATUS, 32'h0003_0000, 4'b0011);
        wait_cycles(8);
        check_core_registers();
        reg_write(ADDR_STATUS, 32'h0003_0000, 4'b0100);
        wait_cycles(8);
        check_core_registers();

        // faults again after the clear
        error_per_mille = 10'd30;
        for (int block = 0; block < 2; block++) begin
            push_request(2, 60 + block, 50);
        end
        wait_quiet();
        check_core_registers();
    endtask

    // TEST: RANDOM STALLS ON EVERY READY INPUT
    task automatic test_stalls();
        logic [31:0] data;
        logic [1:0]  response;
        round_trip = 48;
        win_ready_percent = 55;
        arready_gap_percent = 8'd35;
        rvalid_gap_percent = 8'd35;
        request_gap_percent = 30;
        lite_stall_percent = 50;
        out_of_order = 1'b1;
        interleave = seed[0];

        configure_slot(0, 1);
        configure_slot(1, 0);
        configure_slot(4, 3);
        configure_slot(5, 2);
        configure_slot(7, 0, 1920, 1080);
        commit(8'h33);
        for (int block = 0; block < 4; block++) begin
            push_request(0, 30 + block, 12, block == 0);
            push_request(1, 30 + block, 12);
        end
        for (int block = 0; block < 4; block++) begin
            push_request(4, 70 + block, 40, block == 0);
            push_request(5, 70 + block, 40);
        end

        // register traffic while the windows stream
        while (request_queue.size() > 0 || expected.size() > 0) begin
            case (random_below(3))
                0: reg_check(ADDR_ID);
                1: reg_check(slot_address(random_below(8), 4 * random_below(13)));
                default: reg_write(slot_address(7, 4 * random_below(8)), random32(), 4'(random32()));
            endcase
        end
        wait_quiet();
        win_ready_percent = 100;
        check_core_registers();
        check_all_registers();
    endtask

    // TEST: FRAME STARTS AND SWAPS
    task automatic find_last_tile_in_set(input int slot, input int target, input int row, output int block_x,
                                         output int block_y);
        request_t request;
        window_t  window;
        block_x = -1;
        block_y = -1;
        for (int by = row; by < row + 8 && block_x < 0; by++) begin
            for (int bx = 40; bx < 110 && block_x < 0; bx++) begin
                request = '{block_x: 8'(bx), block_y: 8'(by), ref_index: 3'(slot), frame_start: 1'b0};
                window = place(model.active[slot], request, 0);
                if (int'(set_index(3'(slot), 9'(last_tile_x(window)), 9'(last_tile_y(window)))) == target) begin
                    block_x = bx;
                    block_y = by;
                end
            end
        end
        if (block_x < 0) begin
            fail($sformatf("bench setup: no block ends in set %0d", target));
            block_x = 4;
            block_y = row;
        end
    endtask

    task automatic test_swaps();
        int targets [3];
        int block_x;
        int block_y;

        round_trip = long_run ? 128 : 48;
        for (int slot = 0; slot < 8; slot++) begin
            configure_slot(slot, slot % 4);
        end
        commit(8'hFF);
        for (int camera = 0; camera < 4; camera++) begin
            push_request(2 * camera + camera % 2, 20 + camera, 10, 1'b1);
        end
        wait_windows();

        // swap with older windows of the camera still in flight
        configure_slot(0, 1, 3840, 2160, slot_base(0) + 40'h80_0000);
        configure_slot(1, 0, 3840, 2160, slot_base(1) + 40'h80_0000);
        commit(8'h03);
        win_ready_hold_low = 1'b1;
        for (int block = 0; block < 2; block++) begin
            push_request(0, 30 + block, 10);
            push_request(1, 30 + block, 10);
        end
        push_request(0, 32, 10, 1'b1);
        push_request(1, 32, 10);
        push_request(0, 31, 10);
        wait_reads_settle(2500);
        win_ready_hold_low = 1'b0;
        check_held_reads("swaps");
        wait_windows();

        // missed swap of one slot
        configure_slot(2, 3, 1920, 1080);
        commit(8'h04);
        push_request(2, 12, 12, 1'b1);
        push_request(3, 12, 12);
        wait_windows();
        check_core_registers();

        // shadow written but not committed
        configure_slot(4, 2, 2560, 1440);
        push_request(4, 40, 30, 1'b1);
        push_request(5, 40, 30);
        wait_windows();
        commit(8'h10);
        push_request(4, 41, 30, 1'b1);
        push_request(5, 41, 30);
        wait_windows();

        // frame start right behind a window whose last lookup misses
        // A fill of the last miss must still land after the frame-start sweep.
        round_trip = 128;
        targets = '{0, 1, 63};
        for (int i = 0; i < 3; i++) begin
            find_last_tile_in_set(6, targets[i], 4 + 12 * i, block_x, block_y);
            configure_slot(6, 2, 3840, 2160, slot_base(6) + 40'(i + 1) * 40'h40_0000);
            commit(8'h40);
            push_request(6, block_x, block_y);
            push_request(6, block_x, block_y, 1'b1);
            wait_windows();
        end
        wait_quiet();
        check_core_registers();

        // clear the status bits a byte at a time
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b0001);
        wait_cycles(8);
        check_core_registers();
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
        wait_cycles(8);
        check_core_registers();
    endtask

    // TEST: REGISTER ACCESS
    // A read and a write of one register in the same cycle. The read must return
    // the old value when it is taken no later than the write.
    task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        logic [1:0]  dummy;
        longint      aw_edge;
        longint      w_edge;
        longint      ar_edge;
        longint      b_edge;
        int          edge_count;
        bit          read_done;
        bit          write_done;

        model.read(address, old_value, dummy);
        @(negedge clk);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_araddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_arvalid = 1'b1;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        aw_edge = -1;
        w_edge = -1;
        ar_edge = -1;
        b_edge = -1;
        read_done = 1'b0;
        write_done = 1'b0;
        edge_count = 0;
        while (!(read_done && write_done) && edge_count < 100) begin
            @(posedge lite_clk);
            edge_count++;
            if (s_axil_awvalid && s_axil_awready) begin
                aw_edge = edge_count;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                w_edge = edge_count;
            end
            if (s_axil_arvalid && s_axil_arready) begin
                ar_edge = edge_count;
            end
            if (s_axil_bvalid && s_axil_bready) begin
                b_edge = edge_count;
                write_response = s_axil_bresp;
                write_done = 1'b1;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                read_data = s_axil_rdata;
                read_response = s_axil_rresp;
                read_done = 1'b1;
            end
            @(negedge clk);
            s_axil_awvalid = s_axil_awvalid && aw_edge < 0;
            s_axil_wvalid = s_axil_wvalid && w_edge < 0;
            s_axil_arvalid = s_axil_arvalid && ar_edge < 0;
            s_axil_bready = !write_done;
            s_axil_rready = !read_done;
        end
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        if (!(read_done && write_done)) begin
            fail($sformatf("write and read of %h together did not complete", address));
            return;
        end
        void'(model.write(address, data, 4'hF));
        model.read(address, new_value, dummy);
        $display("write and read of %h together: AW at %0d, W at %0d, AR at %0d, B at %0d", address, aw_edge,
                 w_edge, ar_edge, b_edge);
        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
            fail($sformatf("write and read of %h together: responses %b and %b", address, write_response,
                           read_response));
        end
        if (ar_edge <= (aw_edge > w_edge ? aw_edge : w_edge)) begin
            if (read_data !== old_value) begin
                fail($sformatf("read of %h taken with its write returned %h, expected the old %h", address,
                               read_data, old_value));
            end
        end else if (ar_edge > b_edge) begin
            if (read_data !== new_value) begin
                fail($sformatf("read of %h after its write returned %h, expected %h", address, read_data, new_value));
            end
        end else if (read_data !== old_value && read_data !== new_value) begin
            fail($sformatf("read of %h during its write returned %h", address, read_data));
        end
    endtask

    // The sweeps check values, so without +long they write AW and W together and
    // never stall B or R. The orders and the stalls have their own steps and runs.
    task automatic sweep_pace(input bit quick);
        write_order = (quick && !long_run) ? 0 : -1;
        lite_stall_percent = (quick && !long_run) ? 0 : 25;
    endtask

    task automatic test_registers();
        logic [11:0] unlisted [14];
        logic [11:0] misaligned [8];
        logic [11:0] read_only [5];
        logic [31:0] data;
        logic [1:0]  response;
        logic [11:0] address;

        round_trip = 48;
        sweep_pace(1'b1);
        check_all_registers();

        // every slot register, full words and then single bytes
        for (int slot = 0; slot < 8; slot++) begin
            for (int offset = 0; offset <= 'h30; offset += 4) begin
                reg_write(slot_address(slot, offset), random32());
            end
        end
        check_all_registers();
        for (int i = 0; i < 40; i++) begin
            reg_write(slot_address(random_below(8), 4 * random_below(13)), random32(), 4'(random_below(16)));
        end
        check_all_registers();

        // unlisted addresses and read-only registers
        unlisted = '{12'h01C, 12'h020, 12'h040, 12'h0FC, 12'h134, 12'h138, 12'h13C, 12'h174,
                     12'h2F8, 12'h2FC, 12'h300, 12'h504, 12'h800, 12'hFFC};
        foreach (unlisted[i]) begin
            reg_check(unlisted[i]);
            reg_write(unlisted[i], random32());
        end
        read_only = '{ADDR_ID, ADDR_STRAY_COUNT, ADDR_ERROR_COUNT, ADDR_WINDOW_COUNT, ADDR_LOOK_PEAK};
        foreach (read_only[i]) begin
            reg_write(read_only[i], 32'hFFFF_FFFF);
        end
        check_all_registers();

        // each write channel order, with and without strobes
        sweep_pace(1'b0);
        for (int order = 0; order < 3; order++) begin
            address = slot_address(order + 2, 4 * random_below(13));
            data = random32();
            lite_write(address, data, 4'b0101, order, response);
            void'(model.write(address, data, 4'b0101));
            if (response !== RESP_OKAY) begin
                fail($sformatf("write order %0d: response %b", order, response));
            end
            reg_check(address);
        end

        // every byte lane of every slot register alone
        // Each write inverts the whole word, so a lane that takes data without
        // its strobe shows up in the read that follows.
        sweep_pace(1'b1);
        for (int slot = 0; slot < 8; slot++) begin
            for (int offset = 0; offset <= 'h30; offset += 4) begin
                address = slot_address(slot, offset);
                for (int lane = 0; lane < 4; lane++) begin
                    model.read(address, data, response);
                    reg_write(address, ~data, 4'(1 << lane));
                    reg_check(address);
                end
            end
        end

        // addresses with bits [1:0] set, next to listed registers
        misaligned = '{12'h001, 12'h006, 12'h00B, 12'h015, 12'h103, 12'h1A2, 12'h261, 12'h2F2};
        foreach (misaligned[i]) begin
            reg_check(misaligned[i]);
            reg_write(misaligned[i], 32'hFFFF_FFFF);
        end
        check_all_registers();
        sweep_pace(1'b0);

        // a read and a write of one register in the same cycle
        write_and_read_together(slot_address(1, 0), 32'h1234_5678);
        write_and_read_together(slot_address(1, 0), 32'h8765_4321);
        write_and_read_together(slot_address(6, 'h30), 32'h000F_FFC0);
        reg_check(slot_address(1, 0));

        // commit flags: ones set, zeros and unstrobed bytes do nothing
        for (int slot = 0; slot < 8; slot++) begin
            configure_slot(slot, slot % 4, 640 + 128 * slot, 480);
        end
        reg_write(ADDR_COMMIT, 32'h0000_0005);
        wait_cycles(8);
        reg_check(ADDR_COMMIT);
        reg_write(ADDR_COMMIT, 32'h0000_0000);
        reg_write(ADDR_COMMIT, 32'h0000_00FA, 4'b1110);
        wait_cycles(8);
        reg_check(ADDR_COMMIT);
        reg_write(ADDR_COMMIT, 32'h0000_00F0);
        wait_cycles(8);
        reg_check(ADDR_COMMIT);

        // swaps, missed swaps and a degenerate slot through the status bits
        push_request(0, 3, 3, 1'b1);
        push_request(1, 3, 3);
        push_request(2, 5, 4, 1'b1);
        push_request(4, 6, 2, 1'b1);
        push_request(6, 1, 1, 1'b1);
        push_request(7, 2, 1);
        wait_quiet();
        check_core_registers();
        configure_slot(3, 5, 3840, 2160);
        commit(8'h08);
        push_request(3, 40, 5, 1'b1);
        wait_quiet();
        check_core_registers();
        reg_write(ADDR_STATUS, 32'h0000_0800, 4'b0001);
        wait_cycles(8);
        check_core_registers();
        reg_write(ADDR_STATUS, 32'h0000_0800, 4'b0010);
        wait_cycles(8);
        check_core_registers();
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111);
        wait_cycles(8);
        check_all_registers();
    endtask

    // TEST: CORE RESET ALONE IN MID-TRAFFIC
    task automatic test_core_reset();
        int     started;
        longint release_cycle;
        longint start;
        logic [31:0] data;
        logic [1:0]  response;

        if (!long_run) begin
            round_trip = 48;
        end
        out_of_order = 1'b1;
        rvalid_gap_percent = 8'd30;
        configure_slot(0, 1);
        configure_slot(1, 0);
        configure_slot(2, 2);
        configure_slot(3, 3);
        commit(8'h0F);

        // reads outstanding, windows waiting on a low win_ready
        win_ready_hold_low = 1'b1;
        for (int block = 0; block < 8; block++) begin
            push_request(0, 50 + block, 30, block == 0);
            push_request(1, 50 + block, 30);
        end
        // The reset waits for all 16 reads, which come a few cycles after the
        // 12 that the case needs, so that the check below keeps some margin.
        start = cycle;
        while (reads_outstanding < 16 && cycle - start < 5000) begin
            @(posedge clk);
        end
        if (reads_outstanding < 12) begin
            fail($sformatf("bench setup: only %0d reads outstanding before the reset", reads_outstanding));
        end
        $display("core reset with %0d reads outstanding and %0d windows waiting", reads_outstanding, expected.size());
        core_reset_pulse(10);
        release_cycle = cycle;

        // request and register read in the first cycle after the reset ends
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        push_request(0, 52, 30, 1'b1);
        lite_read(ADDR_WINDOW_COUNT, data, response);
        if (data !== 32'h0 || response !== RESP_OKAY) begin
            fail($sformatf("WINDOW_COUNT after the core reset reads %h response %b", data, response));
        end
        reg_check(ADDR_COMMIT);
        reg_check(ADDR_STATUS);
        send_stray_beat();
        while (requests_accepted == 0 || request_queue.size() > 0 || req_valid) begin
            @(posedge clk);
            if (cycle - release_cycle > 64 + 40) begin
                fail("request after the core reset not taken");
                break;
            end
        end
        $display("request after the core reset taken %0d cycles after rst_n rose", cycle - release_cycle);
        win_ready_hold_low = 1'b0;
        wait_quiet();
        check_core_registers();
        check_all_registers();

        // the shadow slots survived, so a commit brings them back
        commit(8'h0F);
        for (int block = 0; block < 4; block++) begin
            push_request(2, 10 + block, 40, block == 0);
            push_request(3, 10 + block, 40);
        end
        push_request(0, 60, 30, 1'b1);
        push_request(1, 60, 30);

        // second reset while a window streams
        started = windows_started;
        while (windows_started < started + 3) begin
            @(posedge clk);
        end
        wait_cycles(100);
        core_reset_pulse(8);
        wait_cycles(2);
        push_request(2, 10, 40);
        wait_quiet();
        check_core_registers();
        commit(8'h0F);
        for (int block = 0; block < 4; block++) begin
            push_request(2, 20 + block, 40, block == 0);
            push_request(3, 20 + block, 40);
        end
        wait_quiet();
        check_core_registers();

        scan_mode_resets();
        commit_in_core_reset();
    endtask

    // RESETS WITH THE SYNCHRONIZERS BYPASSED
    // scan_mode high and scan_en low: the block works as usual, and each
    // reset port reaches its domain without the two synchronizer stages.
    task automatic scan_mode_resets();
        longint start;

        @(negedge clk);
        scan_mode = 1'b1;
        wait_cycles(4);
        commit(8'h03);
        push_request(0, 70, 30, 1'b1);
        push_request(1, 70, 30);
        wait_quiet();
        check_core_registers();

        // read data waiting on a low rready when lite_rst_n falls
        @(negedge clk);
        s_axil_araddr = ADDR_ID;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b0;
        start = cycle;
        forever begin
            @(posedge lite_clk);
            if (s_axil_arvalid && s_axil_arready || cycle - start > 200) begin
                break;
            end
        end
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1 && cycle - start < 200) begin
            @(negedge clk);
        end
        if (s_axil_rvalid !== 1'b1) begin
            fail("bench setup: no read data waiting before the AXI4-Lite reset in scan mode");
        end
        fork
            lite_reset_pulse(4);
            begin
                wait (lite_rst_n === 1'b0);
                @(posedge lite_clk);
                @(negedge clk);
                if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
                    fail("AXI4-Lite slave active in the cycle after lite_rst_n fell in scan mode");
                end
            end
        join
        repeat (2) @(posedge lite_clk);
        check_all_registers();

        // a window waiting on a low win_ready when rst_n falls
        configure_slot(0, 1);
        configure_slot(1, 0);
        commit(8'h03);
        win_ready_hold_low = 1'b1;
        push_request(0, 71, 30, 1'b1);
        push_request(1, 71, 30);
        start = cycle;
        while (win_valid !== 1'b1 && cycle - start < 20000) begin
            @(negedge clk);
        end
        if (win_valid !== 1'b1) begin
            fail("bench setup: no window waiting before the core reset in scan mode");
        end
        fork
            core_reset_pulse(8);
            begin
                wait (rst_n === 1'b0);
                @(posedge clk);
                @(negedge clk);
                if ({req_ready, win_valid, m_axi_arvalid, m_axi_rready} !== 4'b0) begin
                    fail("core port active in the cycle after rst_n fell in scan mode");
                end
            end
        join
        win_ready_hold_low = 1'b0;
        commit(8'h03);
        push_request(0, 72, 30, 1'b1);
        push_request(1, 72, 30);
        wait_quiet();
        check_core_registers();
        check_all_registers();

        // back to functional mode through both resets, the core idle
        @(negedge clk);
        scan_mode = 1'b0;
        wait_cycles(4);
        lite_reset_pulse(4);
        core_reset_with_request(8);
        repeat (4) @(posedge lite_clk);
        check_all_registers();
        configure_slot(0, 1);
        commit(8'h01);
        push_request(0, 73, 30, 1'b1);
        wait_quiet();
        check_core_registers();
    endtask

    // COMMIT WHILE THE CORE IS IN RESET
    // A commit whose B response comes while the core is held in reset takes
    // effect when the reset ends, so COMMIT reads 1 and the next frame start
    // copies the slot. The first B comes with rst_n low, the second at the
    // first edge after rst_n rises, while the synchronizer still holds the core.
    task automatic commit_in_core_reset();
        int          delay;
        logic [1:0]  response;
        logic [39:0] base;
        longint      start;

        for (int step = 0; step < 2; step++) begin
            start = cycle;
            while (req_ready !== 1'b1 && cycle - start < 1000) begin
                @(posedge clk);
            end
            base = slot_base(0) + 40'(step + 1) * 40'h0040_0000;
            configure_slot(0, 1 + step, 1280, 720, base);
            measure_write_response(delay);
            core_reset_fall();
            if (step == 0) begin
                repeat (4) @(posedge clk);
                lite_write(ADDR_COMMIT, 32'h0000_0001, 4'hF, 0, response);
                repeat (4) @(posedge clk);
                core_reset_rise();
            end else begin
                repeat (8) @(posedge clk);
                commit_at_core_release(delay, response);
            end
            void'(model.write(ADDR_COMMIT, 32'h0000_0001, 4'hF));
            if (response !== RESP_OKAY) begin
                fail($sformatf("COMMIT written in the core reset: response %b", response));
            end

            start = cycle;
            while (req_ready !== 1'b1 && cycle - start < 64 + 40) begin
                @(posedge clk);
            end
            reg_check(ADDR_COMMIT);
            push_request(0, 12 + step, 8, 1'b1);
            wait_quiet();
            check_core_registers();
        end
    endtask

    // Lite edges from the edge that takes AW and W together to the edge that
    // presents B (0 when it is the same edge), on a COMMIT write of 0.
    task automatic measure_write_response(output int delay);
        logic [1:0] response;
        @(posedge lite_clk);
        @(negedge clk);
        s_axil_awaddr = ADDR_COMMIT;
        s_axil_wdata = '0;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b0;
        if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
            fail("bench setup: AW or W not ready for the timed write");
        end
        @(posedge lite_clk);
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        delay = 0;
        while (s_axil_bvalid !== 1'b1 && delay < 8) begin
            @(posedge lite_clk);
            @(negedge clk);
            delay++;
        end
        s_axil_bready = 1'b1;
        @(posedge lite_clk);
        response = s_axil_bresp;
        @(negedge clk);
        s_axil_bready = 1'b0;
        if (response !== model.write(ADDR_COMMIT, '0, 4'hF) || delay == 8) begin
            fail($sformatf("COMMIT write of 0: response %b after %0d lite_clk edges", response, delay));
        end
    endtask

    // AW and W of a COMMIT write of 1 go together, and rst_n rises in the
    // cycle before the edge that presents B.
    task automatic commit_at_core_release(input int delay, output logic [1:0] response);
        @(posedge lite_clk);
        @(negedge clk);
        s_axil_awaddr = ADDR_COMMIT;
        s_axil_wdata = 32'h0000_0001;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
            fail("bench setup: AW or W not ready for the write at the core release");
        end
        fork
            begin
                @(posedge lite_clk);
                @(negedge clk);
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
            end
            begin
                repeat (1 + 2 * delay) @(posedge clk);
                core_reset_rise();
                if (s_axil_bvalid !== 1'b0) begin
                    fail("bench setup: B presented before rst_n rose");
                end
                @(negedge clk);
                if (s_axil_bvalid !== 1'b1) begin
                    fail("bench setup: B not presented at the first edge after rst_n rose");
                end
            end
        join
        response = 2'bxx;
        for (int waited = 0; waited < 200; waited++) begin
            @(posedge lite_clk);
            if (s_axil_bvalid && s_axil_bready) begin
                response = s_axil_bresp;
                break;
            end
        end
        @(negedge clk);
        s_axil_bready = 1'b0;
    endtask

    // TEST: AXI4-LITE RESET ALONE IN MID-TRAFFIC
    task automatic test_lite_reset();
        int          started;
        logic [31:0] data;
        logic [1:0]  response;

        round_trip = 48;
        configure_slot(0, 1);
        configure_slot(1, 0);
        configure_slot(2, 2);
        configure_slot(3, 3);
        commit(8'h0F);
        push_request(0, 30, 20, 1'b1);
        push_request(1, 30, 20);
        push_request(2, 30, 40, 1'b1);
        push_request(3, 30, 40);
        wait_windows();
        send_stray_beat();

        // new slots committed, no frame start yet
        configure_slot(0, 3, 3840, 2160, slot_base(0) + 40'h80_0000);
        configure_slot(1, 2, 3840, 2160, slot_base(1) + 40'h80_0000);
        commit(8'h03);
        for (int block = 1; block < 4; block++) begin
            push_request(0, 30 + block, 20);
            push_request(1, 30 + block, 20);
            push_request(2, 30 + block, 40);
        end
        started = windows_started;
        while (windows_started < started + 5) begin
            @(posedge clk);
        end

        lite_reset_with_access(6);

        // access in the first cycle after the reset ends
        repeat (3) @(posedge lite_clk);
        lite_read(ADDR_COMMIT, data, response);
        if (data !== 32'h0 || response !== RESP_OKAY) begin
            fail($sformatf("COMMIT after the AXI4-Lite reset reads %h response %b", data, response));
        end
        reg_check(slot_address(0, 'h20));
        reg_check(ADDR_ID);

        push_request(0, 36, 20, 1'b1);
        push_request(1, 36, 20);
        push_request(0, 37, 20);
        wait_quiet();
        check_core_registers();
        check_all_registers();

        configure_slot(0, 3, 3840, 2160, slot_base(0) + 40'h80_0000);
        configure_slot(1, 2, 3840, 2160, slot_base(1) + 40'h80_0000);
        commit(8'h03);
        push_request(0, 38, 20, 1'b1);
        push_request(1, 38, 20);
        wait_quiet();
        check_core_registers();
    endtask

    // TEST: PICTURE EDGES, DEGENERATE DENOMINATORS AND SATURATION
    task automatic test_edges();
        int sizes [8][2];
        int sets [8];
        int last_x;
        int last_y;

        round_trip = 48;
        sets = '{0, 11, 4, 10, 5, 6, 7, 9};
        sizes = '{'{128, 80}, '{640, 480}, '{3840, 2160}, '{1920, 1080},
                  '{3840, 2160}, '{3840, 2160}, '{3840, 2160}, '{1280, 720}};
        for (int slot = 0; slot < 8; slot++) begin
            configure_slot(slot, sets[slot], sizes[slot][0], sizes[slot][1],
                           (slot == 5) ? 40'hF0_1234_5FC0 : slot_base(slot));
        end
        commit(8'hFF);

        for (int slot = 0; slot < 8; slot++) begin
            last_x = sizes[slot][0] / 32 - 1;
            last_y = sizes[slot][1] / 32 - 1;
            push_request(slot, 0, 0, slot % 2 == 0);
            push_request(slot, last_x, last_y);
            if (slot % 2 == 0) begin
                push_request(slot, last_x, 0);
            end else begin
                push_request(slot, 0, last_y);
            end
        end
        wait_quiet();
        check_core_registers();
    endtask

    // TEST: DIRECTED CACHE PROTOCOL CASES
    task automatic test_protocol();
        int first_x;
        int second_x;

        if (!long_run) begin
            round_trip = 48;
        end
        configure_slot(0, 0);
        configure_slot(1, 0);
        configure_slot(2, 1);
        configure_slot(3, 1);
        configure_slot(4, 2);
        configure_slot(5, 2);
        commit(8'h3F);

        // one window leaves its lines, then a long hit run wraps the pin numbers
        push_request(0, 10, 10, 1'b1);
        push_request(1, 10, 10);
        push_request(2, 60, 40, 1'b1);
        wait_windows();
        for (int i = 0; i < 33; i++) begin
            push_request(2, 60, 40);
            push_request(2, 61, 40);
        end
        wait_windows();

        // new windows over the same sets, held back so that their pins pile up
        win_ready_hold_low = 1'b1;
        for (int block = 9; block < 13; block++) begin
            push_request(0, block, 10);
            push_request(1, block, 10);
        end
        wait_reads_settle(3000);
        win_ready_hold_low = 1'b0;
        check_held_reads("protocol pins");
        wait_windows();

        // win_ready low for many windows while their misses go on
        win_ready_hold_low = 1'b1;
        for (int block = 0; block < 8; block++) begin
            push_request(4, 20 + block, 50, block == 0);
            push_request(5, 20 + block, 50);
        end
        wait_reads_settle(6000);
        win_ready_hold_low = 1'b0;
        check_held_reads("protocol misses");
        wait_windows();

        // the first tile of a window shares a set with the last of the one before;
        // it hits a line left unpinned by an earlier window, or misses beside the new pin
        for (int i = 0; i < 2; i++) begin
            find_pair_sharing_set(2, 4 + 8 * i, first_x, second_x);
            push_request(2, second_x, 4 + 8 * i);
            wait_windows();
            wait_cycles(200);
            win_ready_hold_low = (i % 2 == 1);
            push_request(2, first_x, 4 + 8 * i);
            push_request(2, second_x, 4 + 8 * i);
            wait_reads_settle(2000);
            if (win_ready_hold_low) begin
                check_held_reads("protocol pair");
            end
            win_ready_hold_low = 1'b0;
            wait_windows();
        end
        wait_quiet();
        check_core_registers();
    endtask

    // Two windows of one row, far enough apart not to overlap, where the last
    // tile of the first and the first tile of the second share a set.
    task automatic find_pair_sharing_set(input int slot, input int row, output int first_x, output int second_x);
        request_t request;
        window_t  first;
        window_t  second;
        first_x = -1;
        second_x = -1;
        for (int bx = 10; bx < 60 && first_x < 0; bx++) begin
            request = '{block_x: 8'(bx), block_y: 8'(row), ref_index: 3'(slot), frame_start: 1'b0};
            first = place(model.active[slot], request, 0);
            for (int other = bx + 5; other < bx + 40 && first_x < 0; other++) begin
                request.block_x = 8'(other);
                second = place(model.active[slot], request, 0);
                if (set_index(3'(slot), 9'(last_tile_x(first)), 9'(last_tile_y(first)))
                    == set_index(3'(slot), 9'(first_tile_x(second)), 9'(first_tile_y(second)))) begin
                    first_x = bx;
                    second_x = other;
                end
            end
        end
        if (first_x < 0) begin
            fail($sformatf("bench setup: no pair of windows in row %0d shares a set", row));
            first_x = 10;
            second_x = 20;
        end
    endtask

    // TEST: EVERY LINE OF THE CACHE IN USE
    // On the tile grid a window covers 16 x 10 tiles. Three windows of one
    // column stacked one block apart (18 tile rows) put 4 or 5 lines in every
    // set, and two stacked windows (14 rows) 3 or 4. With the two patterns
    // offset by two set rows every set holds exactly 8 lines.
    function automatic void full_group(input int first_slot, input int first_x, input int first_y,
                                       input int second_slot, input int second_x, input int second_y,
                                       output request_t group [5]);
        for (int i = 0; i < 3; i++) begin
            group[i] = '{block_x: 8'(first_x), block_y: 8'(first_y + i), ref_index: 3'(first_slot),
                         frame_start: 1'b0};
        end
        for (int i = 0; i < 2; i++) begin
            group[3 + i] = '{block_x: 8'(second_x), block_y: 8'(second_y + i), ref_index: 3'(second_slot),
                             frame_start: 1'b0};
        end
    endfunction

    task automatic check_group_fills_cache(input request_t group [5]);
        logic [14:0] tags [64][$];
        window_t  window;
        int       set;
        bit       known;
        for (int i = 0; i < 5; i++) begin
            window = place(model.shadow[group[i].ref_index], group[i], 0);
            for (int ty = first_tile_y(window); ty <= last_tile_y(window); ty++) begin
                for (int tx = first_tile_x(window); tx <= last_tile_x(window); tx++) begin
                    set = int'(set_index(group[i].ref_index, 9'(tx), 9'(ty)));
                    known = 1'b0;
                    for (int k = 0; k < tags[set].size(); k++) begin
                        known |= (tags[set][k] == tile_tag(group[i].ref_index, 9'(tx), 9'(ty)));
                    end
                    if (!known) begin
                        tags[set].push_back(tile_tag(group[i].ref_index, 9'(tx), 9'(ty)));
                    end
                end
            end
        end
        for (int set_number = 0; set_number < 64; set_number++) begin
            if (tags[set_number].size() != 8) begin
                fail($sformatf("bench setup: group puts %0d lines in set %0d", tags[set_number].size(), set_number));
            end
        end
    endtask

    // The first pass runs with win_ready low, so that every line stays pinned
    // until the whole group has been walked and only older lines are victims.
    task automatic run_group(input request_t group [5], input bit frame_start, input bit hold);
        int camera_started [4];
        camera_started = '{0, 0, 0, 0};
        win_ready_hold_low = hold;
        for (int i = 0; i < 5; i++) begin
            push_request(group[i].ref_index, group[i].block_x, group[i].block_y,
                         frame_start && !camera_started[group[i].ref_index >> 1]);
            camera_started[group[i].ref_index >> 1] = 1;
        end
        if (hold) begin
            wait_reads_settle();
            win_ready_hold_low = 1'b0;
        end
        wait_quiet();
    endtask

    task automatic repeat_without_reads(input request_t group [5], input int first, input int last);
        int unsigned reads;
        reads = reads_total;
        for (int i = first; i <= last; i++) begin
            push_request(group[i].ref_index, group[i].block_x, group[i].block_y);
        end
        wait_quiet();
        if (reads_total != reads) begin
            fail($sformatf("%0d reads for windows %0d to %0d of a resident group", reads_total - reads, first, last));
        end
    endtask

    // Walked again in their first order after the frame start, the camera's
    // windows put every line back into a way that the sweep cleared. A retired
    // pin that the scrubber missed forces an eviction, which the repeat reads.
    task automatic walk_again(input request_t group [5], input int first, input int last);
        for (int i = first; i <= last; i++) begin
            push_request(group[i].ref_index, group[i].block_x, group[i].block_y, i == first);
        end
        wait_quiet();
        repeat_without_reads(group, 0, 4);
    endtask

    task automatic test_capacity();
        request_t first_group [5];
        request_t second_group [5];
        int       frame;
        int       way;
        bit [7:0] ways_done;

        round_trip = 48;
        for (int slot = 0; slot < 8; slot += 2) begin
            write_slot(slot, shift_slot(slot_base(slot), -16, -40));
        end
        commit(8'h05);
        full_group(0, 40, 10, 2, 52, 20, first_group);
        full_group(4, 60, 30, 6, 24, 40, second_group);
        check_group_fills_cache(first_group);
        check_group_fills_cache(second_group);

        // from a cleared cache, then a repeat that must hit everywhere
        run_group(first_group, 1'b1, 1'b1);
        repeat_without_reads(first_group, 0, 4);

        // a frame start of one camera leaves the lines of the other valid
        commit(8'h01);
        walk_again(first_group, 0, 2);
        commit(8'h04);
        walk_again(first_group, 3, 4);
        check_core_registers();

        // frame starts whose first tile was valid in the last set of the sweep
        frame = 0;
        ways_done = '0;
        for (int count = 0; count < 8; count++) begin
            way = next_way_of_last_set(ways_done);
            ways_done[way] = 1'b1;
            frame_start_on_last_set(way, first_group, frame);
        end
        check_core_registers();

        // a second full group of two other cameras evicts every older line
        core_reset_pulse(8);
        write_slot(0, shift_slot(slot_base(0), -16, -40));
        write_slot(2, shift_slot(slot_base(2), -16, -40));
        commit(8'h55);
        run_group(first_group, 1'b1, 1'b0);
        run_group(second_group, 1'b1, 1'b1);
        repeat_without_reads(second_group, 0, 4);
        check_core_registers();
    endtask

    // Ways that still hold a line go first, highest first, because a way
    // without one costs a core reset and a new walk of the group.
    function automatic int next_way_of_last_set(bit [7:0] ways_done);
        for (int way = 7; way >= 0; way--) begin
            if (!ways_done[way] && cache_known && cache_line[63][way][15]) begin
                return way;
            end
        end
        for (int way = 0; way < 8; way++) begin
            if (!ways_done[way]) begin
                return way;
            end
        end
        return 0;
    endfunction

    // The sweep ends on set 63 and the walk of the window behind it starts two
    // places later, so this lookup needs the bypass of the clear that landed
    // as its read began. The tile is given a new picture, which a stale hit
    // would miss.
    task automatic frame_start_on_last_set(input int way, input request_t group [5], inout int frame);
        logic [14:0] tag;
        logic [2:0]  slot;
        logic [8:0]  tile_x;
        logic [8:0]  tile_y;

        if (!cache_known || !cache_line[63][way][15]) begin
            core_reset_pulse(8);
            write_slot(0, shift_slot(slot_base(0), -16, -40));
            write_slot(2, shift_slot(slot_base(2), -16, -40));
            commit(8'h05);
            for (int i = 0; i < 5 && !cache_line[63][way][15]; i++) begin
                push_request(group[i].ref_index, group[i].block_x, group[i].block_y, i == 0 || i == 3);
                while (request_queue.size() > 0 || req_valid) begin
                    @(posedge clk);
                end
            end
            wait_quiet();
        end
        if (!cache_known || !cache_line[63][way][15]) begin
            fail($sformatf("bench setup: way %0d of set 63 not filled", way));
            return;
        end

        tag = cache_line[63][way][14:0];
        slot = tag[14:12];
        tile_x = {tag[11:6], 3'(7 - 2 * slot[0])};
        tile_y = {tag[5:0], 3'(7 - 3 * tile_x[5:3])};
        if (set_index(slot, tile_x, tile_y) != 6'd63) begin
            fail("bench setup: tile of set 63 not found");
        end
        frame++;
        write_slot(slot, shift_slot(slot_base(slot) + 40'(frame) * 40'h10_0000, 8 * int'(tile_x[1:0]) - 16,
                                    8 * int'(tile_y[1:0]) - 40));
        commit(8'(1 << slot));
        push_request(slot, tile_x >> 2, tile_y >> 2, 1'b1);
        wait_quiet();
    endtask

    // TEST: VICTIM CHOICE
    // Slot 0 windows of block column 40 at rows 12, 11 and 10 (A0, A1, A2)
    // and slot 2 windows at (52, 20) and (52, 21) (B0, B1) are the full group
    // of the capacity run, so every set holds exactly 8 lines. The new window
    // (41, 10) of slot 0 misses in columns 176 to 179, whose sets are those of
    // columns 160 to 163 and 168 to 171. The counted tiles are these columns of
    // rows 40 to 57.
    bit          victim_counting;
    window_t     victim_window;
    int unsigned victim_reads [2][4][18];  // [column group][bank column][row - 40]
    longint      victim_first_miss;        // first read of the new window's tile (176, 40)

    always @(posedge clk) begin
        logic [39:0] address;
        if (victim_counting && m_axi_arvalid && m_axi_arready) begin
            if (victim_first_miss < 0 && m_axi_araddr == pixel_address(victim_window, 8 * 176, 8 * 40)) begin
                victim_first_miss = cycle;
            end
            for (int group = 0; group < 2; group++) begin
                for (int column = 0; column < 4; column++) begin
                    for (int row = 0; row < 18; row++) begin
                        address = pixel_address(victim_window, 8 * (160 + 8 * group + column), 8 * (40 + row));
                        if (address >= m_axi_araddr && address < m_axi_araddr + 40'(16 * (int'(m_axi_arlen) + 1))) begin
                            victim_reads[group][column][row]++;
                        end
                    end
                end
            end
        end
    end

    // Reads of each counted tile over the whole run, or -1 where the rule
    // leaves the victim free. Rows 54 to 57 are lines of A0 alone and rows 50
    // to 53 lines last pinned by A1.
    function automatic int victim_expected_reads(int group, int row);
        if (group == 0) begin
            return (row >= 45 && row <= 47) ? -1 : (row < 53) ? 1 : 2;
        end
        return (row < 50 || row == 53) ? 1 : (row == 50) ? -1 : 2;
    endfunction

    // win_ready goes high until the last beat of the head window, and low from
    // the next cycle, so that exactly one window retires.
    task automatic release_one_window();
        hold_after_window = 1'b1;
        win_ready_hold_low = 1'b0;
        while (!win_ready_hold_low) begin
            @(posedge clk);
        end
    endtask

    task automatic test_victim();
        request_t request;
        int       expected_reads;
        int       kept;
        int       counted;
        longint   first_retired;

        round_trip = 48;
        write_slot(0, shift_slot(slot_base(0), -16, -40));
        write_slot(2, shift_slot(slot_base(2), -16, -40));
        commit(8'h05);
        request = '{block_x: 8'd40, block_y: 8'd10, ref_index: 3'd0, frame_start: 1'b1};
        victim_window = place(model.shadow[0], request, 0);
        foreach (victim_reads[group, column, row]) begin
            victim_reads[group][column][row] = 0;
        end
        victim_first_miss = -1;
        victim_counting = 1'b1;

        // A2 alone, retired and cleared long before the group
        push_request(0, 40, 10, 1'b1);
        wait_quiet();
        wait_cycles(300);

        // The walker takes A0 to the second repeat of B1 behind the low
        // win_ready. The third and fourth repeats wait for records.
        win_ready_hold_low = 1'b1;
        push_request(0, 40, 12);
        push_request(0, 40, 11);
        push_request(0, 40, 10);
        push_request(2, 52, 20, 1'b1);
        for (int i = 0; i < 5; i++) begin
            push_request(2, 52, 21);
        end
        wait_reads_settle();

        // A0 and then A1 retire alone, and each clear writes the number of the
        // repeat taken into the released record
        release_one_window();
        wait_cycles(300);
        push_request(0, 41, 10);
        wait_cycles(200);
        release_one_window();
        first_retired = cycle;
        wait_reads_settle();

        // The new window is walked from the release of A2's record, while
        // A2's lines are scrubbed and long after A1's were.
        win_ready_hold_low = 1'b0;
        wait_quiet();
        wait_cycles(300);
        if (victim_first_miss < first_retired + 128) begin
            fail($sformatf("bench setup: first read of the new window %0d cycles after the last beat of A1",
                           victim_first_miss - first_retired));
        end

        // A1 and A0 again, each alone
        push_request(0, 40, 11);
        wait_quiet();
        wait_cycles(300);
        push_request(0, 40, 12);
        wait_quiet();
        victim_counting = 1'b0;

        kept = 0;
        counted = 0;
        for (int group = 0; group < 2; group++) begin
            for (int column = 0; column < 4; column++) begin
                for (int row = 0; row < 18; row++) begin
                    expected_reads = victim_expected_reads(group, 40 + row);
                    if (expected_reads >= 0) begin
                        counted++;
                        kept += (row >= 10 && expected_reads == 1);
                        if (victim_reads[group][column][row] != expected_reads) begin
                            fail($sformatf("victim: tile (%0d, %0d) of slot 0 read %0d times, expected %0d",
                                           160 + 8 * group + column, 40 + row, victim_reads[group][column][row],
                                           expected_reads));
                        end
                    end
                end
            end
        end
        $display("victim: %0d tiles counted, %0d lines of A1 kept against lines of A0", counted, kept);
        check_core_registers();
    endtask

    // TEST: RANDOM TRAFFIC
    task automatic test_random();
        int camera;
        int length;
        int block_x [4];
        int block_y [4];

        round_trip = 48;
        out_of_order = 1'b1;
        interleave = seed[0];
        win_ready_percent = 80;
        arready_gap_percent = 8'd10;
        rvalid_gap_percent = 8'd10;
        request_gap_percent = 10;
        lite_stall_percent = 20;
        error_per_mille = 10'd3;

        for (int slot = 0; slot < 8; slot++) begin
            configure_slot(slot, random_below(4));
        end
        commit(8'hFF);
        for (int i = 0; i < 4; i++) begin
            block_x[i] = 10 + random_below(80);
            block_y[i] = 5 + random_below(50);
            push_request(2 * i, block_x[i], block_y[i], 1'b1);
        end
        for (int run = 0; run < 4; run++) begin
            camera = random_below(4);
            length = 1 + random_below(4);
            for (int block = 0; block < length; block++) begin
                block_x[camera] = (block_x[camera] + 1) % 110;
                push_request(2 * camera, block_x[camera], block_y[camera]);
                push_request(2 * camera + 1, block_x[camera], block_y[camera]);
            end
            if (random_below(3) == 0) begin
                wait_windows();
                configure_slot(2 * camera, random_below(SET_COUNT), 3840, 2160,
                               slot_base(2 * camera) + 40'(random_below(16)) * 40'h1_0000);
                commit(8'(1 << (2 * camera)));
                push_request(2 * camera, block_x[camera], block_y[camera], 1'b1);
            end
        end
        wait_quiet();
        check_core_registers();
    endtask

    // CYCLE LIMITS
    // A run ends with an error at its limit, half as long again as its longest passing
    // run, so that a design that keeps reading but never finishes is ended by the bench.
    function automatic longint case_cycle_limit(input string name);
        case (name)
            "workload":   return 21000;
            "cameras":    return 463000;
            "dram":       return 27000;
            "stalls":     return 23000;
            "swaps":      return 41000;
            "registers":  return 34000;
            "core_reset": return 65000;
            "lite_reset": return 25000;
            "edges":      return 38000;
            "protocol":   return 91000;
            "random":     return 26000;
            "capacity":   return 53000;
            "victim":     return 13000;
            "capacity,victim": return 66000;
            default: begin
                $display("BENCH ERROR: no cycle limit for run %s", name);
                return 0;
            end
        endcase
    endfunction

    // RUN
    // Sign-off takes twelve runs at most, so one run can chain tests, each with
    // its own seed (+test=capacity,victim +seed=12,14). A later test starts
    // from a core reset and the default settings.
    string seed_list;

    function automatic string list_item(input string list, input int index);
        int start;
        int count;
        start = 0;
        count = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list.getc(i) == 8'h2C) begin
                if (count == index) begin
                    return list.substr(start, i - 1);
                end
                count++;
                start = i + 1;
            end
        end
        return "";
    endfunction

    function automatic int list_number(input string list, input int index, input int fallback);
        string item;
        item = list_item(list, index);
        return (item == "") ? fallback : item.atoi();
    endfunction

    function automatic void seed_random(input int value);
        random_state = 32'h2545_F491 ^ (32'(value) * 32'h9E37_79B9);
        if (random_state == 0) begin
            random_state = 32'h1;
        end
    endfunction

    task automatic default_settings();
        win_ready_percent = 100;
        win_ready_hold_low = 1'b0;
        hold_after_window = 1'b0;
        request_gap_percent = 0;
        lite_stall_percent = 25;
        write_order = -1;
        arready_gap_percent = 8'd0;
        rvalid_gap_percent = 8'd0;
        out_of_order = 1'b0;
        interleave = 1'b0;
        error_per_mille = 10'd0;
        rlast_error_per_mille = 10'd0;
        stray_per_mille = 10'd0;
        stray_request = 1'b0;
        stray_at_address = 1'b0;
        round_trip = round_trip_cycles();
    endtask

    task automatic run_test(input string name);
        case (name)
            "workload":    test_workload();
            "cameras":     test_cameras();
            "dram":        test_dram();
            "stalls":      test_stalls();
            "swaps":       test_swaps();
            "registers":   test_registers();
            "core_reset":  test_core_reset();
            "lite_reset":  test_lite_reset();
            "edges":       test_edges();
            "protocol":    test_protocol();
            "random":      test_random();
            "capacity":    test_capacity();
            "victim":      test_victim();
            default:       fail($sformatf("unknown test %s", name));
        endcase
        wait_quiet();
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        void'($value$plusargs("seed=%s", seed_list));
        seed = list_number(seed_list, 0, 1);
        long_run = $test$plusargs("long");
        seed_random(seed);

        errors = 0;
        cycle = 0;
        cycle_limit = case_cycle_limit(test_name);
        rst_n = 1'b0;
        lite_rst_n = 1'b0;
        req_valid = 1'b0;
        req_data = '0;
        win_ready = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = '0;
        s_axil_rready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        default_settings();
        dram_seed = 32'(seed) * 32'h0001_0DCD + 32'd7;
        core_sync1 = 1'b1;
        core_sync2 = 1'b1;
        core_sync3 = 1'b1;
        core_sync4 = 1'b1;
        core_armed = 1'b0;
        core_release_edges = 0;
        lite_sync1 = 1'b1;
        lite_sync2 = 1'b1;
        lite_sync3 = 1'b1;
        lite_armed = 1'b0;
        last_win_valid = 1'b0;
        last_win_ready = 1'b0;
        last_win_data = '0;
        last_win_last = 1'b0;
        last_arvalid = 1'b0;
        last_arready = 1'b0;
        last_ar = '0;
        last_bvalid = 1'b0;
        last_bready = 1'b0;
        last_bresp = '0;
        last_rvalid = 1'b0;
        last_rready = 1'b0;
        last_r = '0;
        beat_index = 0;
        windows_checked = 0;
        windows_started = 0;
        requests_accepted = 0;
        accepted_since_reset = 0;
        last_progress = 0;
        seen_error_beats = 0;
        seen_stray_beats = 0;
        total_error_beats = 0;
        total_stray_beats = 0;
        presented = '0;
        held_peak = 0;
        clear_cache_lines();
        for (int camera = 0; camera < 4; camera++) begin
            last_frame_start[camera] = -1;
        end
        model = new();

        for (int i = 0; i < 8 * SET_COUNT + 8; i++) begin
            homography_words[i] = '0;
        end
        $readmemh("tests/cases/swf_homographies.hex", homography_words);
        if (homography_words[8 * SET_COUNT] !== 32'h5357_F00D) begin
            fail("parameter sets not read from tests/cases/swf_homographies.hex");
            finish_run();
        end

        // both resets for 8 cycles of lite_clk
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
        repeat (4) @(posedge lite_clk);

        run_test(list_item(test_name, 0));
        for (int index = 1; list_item(test_name, index) != ""; index++) begin
            core_reset_pulse(8);
            default_settings();
            seed = list_number(seed_list, index, seed);
            seed_random(seed);
            run_test(list_item(test_name, index));
        end
        finish_run();
    end

endmodule
