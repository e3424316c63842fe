// Search window fetcher: warps block requests, caches reference tiles and streams search windows.
module swf_top #(
    parameter LOOKAHEAD = 8
) (
    // CLOCKS AND RESETS
    input  wire         clk,
    input  wire         lite_clk,
    input  wire         rst_n,
    input  wire         lite_rst_n,

    // BLOCK REQUESTS
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [47:0]  req_data,

    // REGISTER ACCESS
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,

    // TILE READS
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [3:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [3:0]   m_axi_rid,
    input  wire [127:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    // SEARCH WINDOWS
    output wire         win_valid,
    input  wire         win_ready,
    output wire [255:0] win_data,
    output wire         win_last,

    // SCAN
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // RESETS
    wire core_rst_n;
    wire lite_reset_n;

    swf_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    swf_reset_sync u_lite_reset (
        .clk       (lite_clk),
        .rst_n_in  (lite_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (lite_reset_n)
    );

    // REGISTER FILE TO CORE
    wire [2575:0] shadow_slots;
    wire [7:0]    commit_toggle;
    wire          lite_in_reset;
    wire          status_clear_toggle;
    wire [17:0]   status_clear_mask;
    wire [17:0]   status_clear;
    wire [7:0]    committed;
    wire [15:0]   slot_status;
    wire          read_error;
    wire          stray_beat;
    wire [15:0]   stray_count;
    wire [15:0]   error_count;
    wire [31:0]   window_count;
    wire [4:0]    look_peak;
    wire [17:0]   status = {stray_beat, read_error, slot_status};

    // EVALUATOR AND ACTIVE SET
    wire          swap_valid;
    wire [1:0]    swap_camera;
    wire [2:0]    select_slot;
    wire [321:0]  selected_slot;
    wire          degenerate_valid;
    wire [2:0]    degenerate_slot;
    wire          init_done;

    // PLACED WINDOW
    wire          window_valid;
    wire          window_ready;
    wire          window_frame_start;
    wire [2:0]    window_ref;
    wire [11:0]   window_px;
    wire [11:0]   window_py;
    wire [39:6]   window_base;
    wire [19:6]   window_pitch;
    wire [11:3]   window_width;
    wire [11:3]   window_height;

    // WINDOW RECORDS
    wire          record_free;
    wire          record_open;
    wire [11:0]   record_px;
    wire [11:0]   record_py;
    wire [2:0]    record_ref;
    wire          way_write;
    wire [3:0]    way_row;
    wire [4:0]    way_column;
    wire [2:0]    way_value;
    wire          record_close;
    wire [13:0]   record_fill_count;
    wire          head_valid;
    wire [11:0]   head_px;
    wire [11:0]   head_py;
    wire [2:0]    head_ref;
    wire [13:0]   head_fill_count;
    wire [50:0]   map_ways;
    wire          head_pop;
    wire [3:0]    map_row;
    wire          retire;

    // FILLS
    wire          fill_valid;
    wire          fill_ready;
    wire [39:6]   fill_address;
    wire          fill_pair;
    wire [2:0]    fill_column;
    wire [5:0]    fill_line0;
    wire [5:0]    fill_line1;
    wire [13:0]   done_count;
    wire [1:0]    drain_valid;
    wire [5:0]    drain_column;
    wire [15:0]   drain_address;
    wire [127:0]  drain_data;
    wire [1:0]    drain_accept;

    // BANK READS
    wire          read_valid;
    wire          read_parity;
    wire [7:0]    read_columns;
    wire [63:0]   read_address;

    // UNITS
    swf_regs u_regs (
        .lite_clk            (lite_clk),
        .lite_rst_n          (lite_reset_n),
        .scan_en             (scan_en),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .shadow_slots        (shadow_slots),
        .commit_toggle       (commit_toggle),
        .lite_in_reset       (lite_in_reset),
        .status_clear_toggle (status_clear_toggle),
        .status_clear_mask   (status_clear_mask),
        .committed           (committed),
        .status              (status),
        .stray_count         (stray_count),
        .error_count         (error_count),
        .window_count        (window_count),
        .look_peak           (look_peak)
    );

    swf_hset u_hset (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .shadow_slots        (shadow_slots),
        .commit_toggle       (commit_toggle),
        .lite_in_reset       (lite_in_reset),
        .status_clear_toggle (status_clear_toggle),
        .status_clear_mask   (status_clear_mask),
        .status_clear        (status_clear),
        .swap_valid          (swap_valid),
        .swap_camera         (swap_camera),
        .select_slot         (select_slot),
        .selected_slot       (selected_slot),
        .degenerate_valid    (degenerate_valid),
        .degenerate_slot     (degenerate_slot),
        .committed           (committed),
        .status              (slot_status)
    );

    swf_xform u_xform (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .req_valid           (req_valid),
        .req_ready           (req_ready),
        .req_data            (req_data),
        .init_done           (init_done),
        .swap_valid          (swap_valid),
        .swap_camera         (swap_camera),
        .select_slot         (select_slot),
        .selected_slot       (selected_slot),
        .degenerate_valid    (degenerate_valid),
        .degenerate_slot     (degenerate_slot),
        .window_valid        (window_valid),
        .window_ready        (window_ready),
        .window_frame_start  (window_frame_start),
        .window_ref          (window_ref),
        .window_px           (window_px),
        .window_py           (window_py),
        .window_base         (window_base),
        .window_pitch        (window_pitch),
        .window_width        (window_width),
        .window_height       (window_height)
    );

    swf_pred u_pred (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .init_done           (init_done),
        .window_valid        (window_valid),
        .window_ready        (window_ready),
        .window_frame_start  (window_frame_start),
        .window_ref          (window_ref),
        .window_px           (window_px),
        .window_py           (window_py),
        .window_base         (window_base),
        .window_pitch        (window_pitch),
        .window_width        (window_width),
        .window_height       (window_height),
        .record_free         (record_free),
        .record_open         (record_open),
        .record_px           (record_px),
        .record_py           (record_py),
        .record_ref          (record_ref),
        .way_write           (way_write),
        .way_row             (way_row),
        .way_column          (way_column),
        .way_value           (way_value),
        .record_close        (record_close),
        .record_fill_count   (record_fill_count),
        .retire              (retire),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_address        (fill_address),
        .fill_pair           (fill_pair),
        .fill_column         (fill_column),
        .fill_line0          (fill_line0),
        .fill_line1          (fill_line1)
    );

    swf_look #(
        .LOOKAHEAD (LOOKAHEAD)
    ) u_look (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .record_free         (record_free),
        .record_open         (record_open),
        .record_px           (record_px),
        .record_py           (record_py),
        .record_ref          (record_ref),
        .way_write           (way_write),
        .way_row             (way_row),
        .way_column          (way_column),
        .way_value           (way_value),
        .record_close        (record_close),
        .record_fill_count   (record_fill_count),
        .head_valid          (head_valid),
        .head_px             (head_px),
        .head_py             (head_py),
        .head_ref            (head_ref),
        .head_fill_count     (head_fill_count),
        .map_row             (map_row),
        .map_ways            (map_ways),
        .head_pop            (head_pop),
        .look_peak           (look_peak)
    );

    swf_refill u_refill (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_address        (fill_address),
        .fill_pair           (fill_pair),
        .fill_column         (fill_column),
        .fill_line0          (fill_line0),
        .fill_line1          (fill_line1),
        .done_count          (done_count),
        .drain_valid         (drain_valid),
        .drain_column        (drain_column),
        .drain_address       (drain_address),
        .drain_data          (drain_data),
        .drain_accept        (drain_accept),
        .m_axi_arvalid       (m_axi_arvalid),
        .m_axi_arready       (m_axi_arready),
        .m_axi_arid          (m_axi_arid),
        .m_axi_araddr        (m_axi_araddr),
        .m_axi_arlen         (m_axi_arlen),
        .m_axi_arsize        (m_axi_arsize),
        .m_axi_arburst       (m_axi_arburst),
        .m_axi_rvalid        (m_axi_rvalid),
        .m_axi_rready        (m_axi_rready),
        .m_axi_rid           (m_axi_rid),
        .m_axi_rdata         (m_axi_rdata),
        .m_axi_rresp         (m_axi_rresp),
        .m_axi_rlast         (m_axi_rlast),
        .status_clear        (status_clear),
        .read_error          (read_error),
        .stray_beat          (stray_beat),
        .stray_count         (stray_count),
        .error_count         (error_count)
    );

    // ROW READ
    wire [7:0]    read_first_column;
    wire [2:0]    read_byte_shift;
    wire          read_last;
    wire          capture_valid;
    wire [511:0]  capture_data;
    wire [7:0]    capture_first_column;
    wire [2:0]    capture_byte_shift;
    wire          capture_last;
    wire          credit_return;

    swf_seq u_seq (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .head_valid           (head_valid),
        .head_px              (head_px),
        .head_py              (head_py),
        .head_ref             (head_ref),
        .head_fill_count      (head_fill_count),
        .map_ways             (map_ways),
        .head_pop             (head_pop),
        .map_row              (map_row),
        .retire               (retire),
        .done_count           (done_count),
        .read_valid           (read_valid),
        .read_parity          (read_parity),
        .read_columns         (read_columns),
        .read_address         (read_address),
        .read_first_column    (read_first_column),
        .read_byte_shift      (read_byte_shift),
        .read_last            (read_last),
        .credit_return        (credit_return)
    );

    swf_banks u_banks (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .read_valid           (read_valid),
        .read_parity          (read_parity),
        .read_columns         (read_columns),
        .read_address         (read_address),
        .read_first_column    (read_first_column),
        .read_byte_shift      (read_byte_shift),
        .read_last            (read_last),
        .drain_valid          (drain_valid),
        .drain_column         (drain_column),
        .drain_address        (drain_address),
        .drain_data           (drain_data),
        .drain_accept         (drain_accept),
        .capture_valid        (capture_valid),
        .capture_data         (capture_data),
        .capture_first_column (capture_first_column),
        .capture_byte_shift   (capture_byte_shift),
        .capture_last         (capture_last)
    );

    swf_align u_align (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .capture_valid        (capture_valid),
        .capture_data         (capture_data),
        .capture_first_column (capture_first_column),
        .capture_byte_shift   (capture_byte_shift),
        .capture_last         (capture_last),
        .credit_return        (credit_return),
        .win_valid            (win_valid),
        .win_ready            (win_ready),
        .win_data             (win_data),
        .win_last             (win_last),
        .window_count         (window_count)
    );

    // SCAN OUTPUTS
    // The chains are stitched after placement and drive these ports then.
    assign scan_out = 16'b0;

endmodule
