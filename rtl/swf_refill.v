// Refill engine that reads missing tiles over AXI4 and drains them into the banks in fill order.
module swf_refill (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // REFILL REQUESTS
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [39:6]  fill_address,
    input  wire         fill_pair,
    input  wire [2:0]   fill_column,
    input  wire [5:0]   fill_line0,
    input  wire [5:0]   fill_line1,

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

    // FILLS DONE
    output wire [13:0]  done_count,

    // BANK DRAIN
    output wire [1:0]   drain_valid,
    output wire [5:0]   drain_column,
    output wire [15:0]  drain_address,
    output wire [127:0] drain_data,
    input  wire [1:0]   drain_accept,

    // STATUS
    output wire         read_error,
    output wire         stray_beat,
    output wire [15:0]  stray_count,
    output wire [15:0]  error_count,
    input  wire [17:0]  status_clear
);

    localparam QUEUE_DEPTH = 4;

    // Lowest clear bit of the ID busy flags.
    function [3:0] lowest_free;
        input [15:0] busy;
        integer index;
        begin
            lowest_free = 4'd0;
            for (index = 15; index >= 0; index = index - 1) begin
                if (!busy[index]) begin
                    lowest_free = index[3:0];
                end
            end
        end
    endfunction

    // REQUEST QUEUE
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    wire [49:0] queue_entry [0:QUEUE_DEPTH-1];
    wire        issue;
    wire        push = fill_valid & fill_ready;

    assign fill_ready = (queue_count != 3'd4);

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_queue
            localparam [1:0] ENTRY_INDEX = entry;

            wire        entry_clock;
            reg  [49:0] request;

            swf_clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & (queue_write == ENTRY_INDEX)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                request <= {fill_line1, fill_line0, fill_column, fill_pair, fill_address};
            end

            assign queue_entry[entry] = request;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (issue) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, push} - {2'd0, issue};
        end
    end

    wire [49:0] head = queue_entry[queue_read];
    wire [39:6] head_address = head[33:0];
    wire        head_pair = head[34];
    wire [2:0]  head_column = head[37:35];
    wire [5:0]  head_line0 = head[43:38];
    wire [5:0]  head_line1 = head[49:44];

    // READ ISSUE
    // A read needs a free ID and a tile slot for each of its tiles. Slot
    // f mod 32 holds fill f and frees when the done count passes it.
    reg  [13:0] next_fill;
    reg  [13:0] done;
    wire [15:0] id_busy;
    reg         arvalid;
    reg  [3:0]  arid;
    reg  [39:6] araddr;
    reg         arlong;
    reg  [4:0]  arslot;
    wire [15:0] id_taken = id_busy | (arvalid ? (16'd1 << arid) : 16'd0);
    wire [13:0] in_flight = next_fill - done;
    wire [13:0] slots_needed = in_flight + (head_pair ? 14'd2 : 14'd1);
    wire        can_issue = (queue_count != 3'd0) & ~(&id_taken) & (slots_needed <= 14'd32);
    wire [3:0]  free_id = lowest_free(id_taken);
    wire [4:0]  first_slot = next_fill[4:0];
    wire [4:0]  second_slot = next_fill[4:0] + 5'd1;
    wire        ar_load = ~arvalid | m_axi_arready;
    wire        ar_accepted = arvalid & m_axi_arready;
    wire        ar_clock;

    assign issue = ar_load & can_issue;

    swf_clock_gate u_ar_gate (
        .clk         (clk),
        .enable      (ar_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (ar_clock)
    );

    always @(posedge ar_clock) begin
        if (!rst_n) begin
            arvalid <= 1'b0;
        end else begin
            arvalid <= can_issue;
        end
        arid <= free_id;
        araddr <= head_address;
        arlong <= head_pair;
        arslot <= first_slot;
    end

    // The valid and ready outputs are gated by the reset, so that they are
    // low from the edge at which the reset takes effect.
    assign m_axi_arvalid = arvalid & rst_n;
    assign m_axi_arid = arid;
    assign m_axi_araddr = {araddr, 6'd0};
    assign m_axi_arlen = arlong ? 8'd7 : 8'd3;
    assign m_axi_arsize = 3'd4;
    assign m_axi_arburst = 2'd1;

    wire        issue_clock;

    swf_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (issue_clock)
    );

    always @(posedge issue_clock) begin
        if (!rst_n) begin
            next_fill <= 14'd0;
        end else begin
            next_fill <= next_fill + (head_pair ? 14'd2 : 14'd1);
        end
    end

    // READ DATA PORT
    reg          rready;
    reg          r_valid;
    reg  [3:0]   r_id;
    reg  [127:0] r_data;
    reg  [1:0]   r_resp;
    reg          r_last;
    wire         r_clock;

    always @(posedge clk) begin
        if (!rst_n) begin
            rready <= 1'b0;
            r_valid <= 1'b0;
        end else begin
            rready <= 1'b1;
            r_valid <= m_axi_rvalid & rready;
        end
    end

    assign m_axi_rready = rready & rst_n;

    swf_clock_gate u_r_gate (
        .clk         (clk),
        .enable      (m_axi_rvalid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (r_clock)
    );

    // The address handshake at the beat's own edge, which the beat cannot
    // answer.
    reg          r_issue_valid;
    reg  [3:0]   r_issue_id;

    always @(posedge r_clock) begin
        r_issue_valid <= ar_accepted;
        r_issue_id <= arid;
        r_id <= m_axi_rid;
        r_data <= m_axi_rdata;
        r_resp <= m_axi_rresp;
        r_last <= m_axi_rlast;
    end

    // ID TABLE
    // An ID counts as outstanding from the edge after its address handshake,
    // so that a stray beat on an ID still waiting in the address register, or
    // taken at the handshake's own edge, is dropped.
    wire [4:0]  id_first_slot [0:15];
    wire [15:0] id_pair;
    wire [2:0]  id_beats [0:15];
    wire        beat_busy = id_busy[r_id] & ~(r_issue_valid & (r_issue_id == r_id));
    wire        beat_valid = r_valid & beat_busy;
    wire        beat_stray = r_valid & ~beat_busy;
    wire [2:0]  beat_index = id_beats[r_id];
    wire        beat_last = id_pair[r_id] ? (beat_index == 3'd7) : (beat_index == 3'd3);
    wire [4:0]  beat_slot = id_first_slot[r_id] + {4'd0, beat_index[2]};
    wire [1:0]  beat_row = beat_index[1:0];
    wire        beat_error = beat_valid & ((r_resp != 2'b00) | (r_last != beat_last));

    genvar id;
    generate
        for (id = 0; id < 16; id = id + 1) begin : g_id
            localparam [3:0] ID_INDEX = id;

            wire       issuing = ar_accepted & (arid == ID_INDEX);
            wire       receiving = beat_valid & (r_id == ID_INDEX);
            wire       id_clock;
            reg        busy;
            reg  [4:0] slot;
            reg        pair;
            reg  [2:0] beats;

            swf_clock_gate u_gate (
                .clk         (clk),
                .enable      (issuing | receiving | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (id_clock)
            );

            // The read ends after its own number of beats, whatever rlast says.
            always @(posedge id_clock) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                end else begin
                    busy <= issuing | ~beat_last;
                end
                if (issuing) begin
                    slot <= arslot;
                    pair <= arlong;
                    beats <= 3'd0;
                end else begin
                    beats <= beats + 3'd1;
                end
            end

            assign id_busy[id] = busy;
            assign id_first_slot[id] = slot;
            assign id_pair[id] = pair;
            assign id_beats[id] = beats;
        end
    endgenerate

    // TILE SLOTS
    // Each slot keeps the bank line of its tile and how many of its four
    // beats have been written into the refill buffers.
    wire [8:0]  slot_target [0:31];
    wire [2:0]  slot_arrived [0:31];

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
            localparam [4:0] SLOT_INDEX = slot;

            wire       first = issue & (first_slot == SLOT_INDEX);
            wire       second = issue & head_pair & (second_slot == SLOT_INDEX);
            wire       arriving = beat_valid & (beat_slot == SLOT_INDEX);
            wire       target_clock;
            wire       arrived_clock;
            reg  [8:0] target;
            reg  [2:0] arrived;

            swf_clock_gate u_target_gate (
                .clk         (clk),
                .enable      (first | second | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (target_clock)
            );

            always @(posedge target_clock) begin
                if (first) begin
                    target <= {head_column, head_line0};
                end else begin
                    target <= {head_column + 3'd1, head_line1};
                end
            end

            swf_clock_gate u_arrived_gate (
                .clk         (clk),
                .enable      (first | second | arriving | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (arrived_clock)
            );

            always @(posedge arrived_clock) begin
                if (!rst_n | first | second) begin
                    arrived <= 3'd0;
                end else begin
                    arrived <= {1'b0, beat_row} + 3'd1;
                end
            end

            assign slot_target[slot] = target;
            assign slot_arrived[slot] = arrived;
        end
    endgenerate

    // REFILL BUFFERS
    wire [6:0]  buffer_write_address = {beat_slot, beat_row};
    wire [6:0]  buffer_read_address [0:1];
    wire [1:0]  buffer_read_enable;
    wire [63:0] buffer_data [0:1];

    swf_rf_128x64 u_rbuf0 (
        .clk           (clk),
        .read_enable   (buffer_read_enable[0]),
        .read_address  (buffer_read_address[0]),
        .read_data     (buffer_data[0]),
        .write_enable  (beat_valid),
        .write_address (buffer_write_address),
        .write_mask    ({64{1'b1}}),
        .write_data    (r_data[63:0])
    );

    swf_rf_128x64 u_rbuf1 (
        .clk           (clk),
        .read_enable   (buffer_read_enable[1]),
        .read_address  (buffer_read_address[1]),
        .read_data     (buffer_data[1]),
        .write_enable  (beat_valid),
        .write_address (buffer_write_address),
        .write_mask    ({64{1'b1}}),
        .write_data    (r_data[127:64])
    );

    // DRAINS
    // Each parity reads its rows in fill order. A row that the banks have not
    // taken is read again, so the buffer output always belongs to the row
    // offered.
    wire [13:0] drained [0:1];

    genvar parity;
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : g_drain
            reg  [13:0] read_fill;
            reg  [1:0]  read_row;
            reg  [13:0] drained_fills;
            reg         offer_valid;
            reg  [4:0]  offer_slot;
            reg  [1:0]  offer_row;
            reg  [8:0]  offer_target;

            wire [4:0]  read_slot = read_fill[4:0];
            wire        row_ready = (read_fill != next_fill) & (slot_arrived[read_slot] > {1'b0, read_row});
            wire        accepted = offer_valid & drain_accept[parity];
            wire        take = (~offer_valid | accepted) & row_ready;
            wire        drained_last = accepted & (offer_row == 2'd3);
            wire        offer_clock;
            wire        drained_clock;

            assign buffer_read_enable[parity] = take | (offer_valid & ~accepted);
            assign buffer_read_address[parity] = take ? {read_slot, read_row} : {offer_slot, offer_row};

            always @(posedge clk) begin
                if (!rst_n) begin
                    offer_valid <= 1'b0;
                end else begin
                    offer_valid <= take | (offer_valid & ~accepted);
                end
            end

            swf_clock_gate u_offer_gate (
                .clk         (clk),
                .enable      (take | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (offer_clock)
            );

            always @(posedge offer_clock) begin
                if (!rst_n) begin
                    read_fill <= 14'd0;
                    read_row <= 2'd0;
                end else begin
                    read_fill <= read_fill + {13'd0, read_row == 2'd3};
                    read_row <= read_row + 2'd1;
                end
                offer_slot <= read_slot;
                offer_row <= read_row;
                offer_target <= slot_target[read_slot];
            end

            swf_clock_gate u_drained_gate (
                .clk         (clk),
                .enable      (drained_last | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (drained_clock)
            );

            always @(posedge drained_clock) begin
                if (!rst_n) begin
                    drained_fills <= 14'd0;
                end else begin
                    drained_fills <= drained_fills + 14'd1;
                end
            end

            assign drain_valid[parity] = offer_valid;
            assign drain_column[3 * parity +: 3] = offer_target[8:6];
            assign drain_address[8 * parity +: 8] = {offer_target[5:0], offer_row};
            assign drain_data[64 * parity +: 64] = buffer_data[parity];
            assign drained[parity] = drained_fills;
        end
    endgenerate

    // DONE COUNT
    // A fill is done once both parities have drained it, so the count is the
    // smaller of the two drained counts, compared across the wrap.
    wire        first_behind = (drained[0] - drained[1]) >= 14'h2000;

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 14'd0;
        end else begin
            done <= first_behind ? drained[0] : drained[1];
        end
    end

    assign done_count = done;

    // STATUS
    reg         read_error_flag;
    reg         stray_beat_flag;
    reg  [15:0] strays;
    reg  [15:0] errors;
    wire        count_clock;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_error_flag <= 1'b0;
            stray_beat_flag <= 1'b0;
        end else begin
            read_error_flag <= beat_error | (read_error_flag & ~status_clear[16]);
            stray_beat_flag <= beat_stray | (stray_beat_flag & ~status_clear[17]);
        end
    end

    swf_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (beat_error | beat_stray | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
    );

    always @(posedge count_clock) begin
        if (!rst_n) begin
            strays <= 16'd0;
            errors <= 16'd0;
        end else begin
            if (beat_stray & (strays != 16'hffff)) begin
                strays <= strays + 16'd1;
            end
            if (beat_error & (errors != 16'hffff)) begin
                errors <= errors + 16'd1;
            end
        end
    end

    assign read_error = read_error_flag;
    assign stray_beat = stray_beat_flag;
    assign stray_count = strays;
    assign error_count = errors;

endmodule
