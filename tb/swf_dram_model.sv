`timescale 1ns/1ps

module swf_dram_model (
    input  wire          clk,
    input  wire          rst_n,

    // BEHAVIOUR
    input  int unsigned  round_trip,           // cycles from the address handshake to the first beat
    input  wire [7:0]    arready_gap_percent,
    input  wire [7:0]    rvalid_gap_percent,
    input  wire          out_of_order,
    input  wire          interleave,
    input  wire [9:0]    error_per_mille,
    input  wire [9:0]    rlast_error_per_mille,
    input  wire [9:0]    stray_per_mille,
    input  wire          stray_request,       // send one stray beat as soon as the channel is free
    input  wire          stray_at_address,    // while high, put a stray beat on the ID of a waiting read address
    input  wire [31:0]   seed,

    // READ ADDRESS
    input  wire          arvalid,
    output wire          arready,
    input  wire [3:0]    arid,
    input  wire [39:0]   araddr,
    input  wire [7:0]    arlen,
    input  wire [2:0]    arsize,
    input  wire [1:0]    arburst,

    // READ DATA
    output wire          rvalid,
    input  wire          rready,
    output logic [3:0]   rid,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,

    // EVENTS
    output int unsigned  reads_total,
    output int unsigned  reads_outstanding,
    output int unsigned  peak_outstanding,
    output int unsigned  error_beats,          // beats taken with a bad rresp or a wrong rlast
    output int unsigned  stray_beats,          // beats taken on an ID with no read outstanding
    output int unsigned  address_strays,       // stray beats taken at the address handshake of their ID
    output int unsigned  reordered_reads,      // reads started ahead of an older one
    output int unsigned  arready_gaps,
    output int unsigned  rvalid_gaps,
    output int unsigned  protocol_errors
);

    import swf_ref_model::*;

    // READ TABLE
    logic         busy [16];
    logic [39:0]  address [16];
    int unsigned  beats [16];
    int unsigned  sent [16];
    longint       first_cycle [16];
    longint       issue_order [16];
    longint       cycle;
    longint       issued;
    int           current;                     // read being returned when beats do not interleave
    logic [31:0]  random_state;
    int unsigned  outstanding;
    logic         arready_q;
    logic         rvalid_q;
    logic         stray_pending;
    logic         stray_on_channel;
    logic         address_stray_on_channel;
    logic         error_on_channel;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance_percent(int percent);
        return (next_random() % 100) < percent;
    endfunction

    function automatic bit chance_per_mille(int per_mille);
        return (next_random() % 1000) < per_mille;
    endfunction

    task automatic protocol_error(input string message);
        $display("BENCH ERROR in the memory model: %s", message);
        protocol_errors++;
    endtask

    function automatic int pick_read();
        int choice;
        int count;
        longint oldest;
        choice = -1;
        if (!interleave && current >= 0 && busy[current] && sent[current] > 0) begin
            return current;
        end
        if (!out_of_order) begin
            oldest = -1;
            for (int i = 0; i < 16; i++) begin
                if (busy[i] && (oldest < 0 || issue_order[i] < oldest)) begin
                    oldest = issue_order[i];
                    choice = i;
                end
            end
            if (choice >= 0 && cycle < first_cycle[choice]) begin
                choice = -1;
            end
            return choice;
        end
        count = 0;
        for (int i = 0; i < 16; i++) begin
            if (busy[i] && cycle >= first_cycle[i]) begin
                count++;
                if (next_random() % count == 0) begin
                    choice = i;
                end
            end
        end
        return choice;
    endfunction

    function automatic bit read_waiting();
        for (int i = 0; i < 16; i++) begin
            if (busy[i] && cycle >= first_cycle[i]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit older_waiting(int choice);
        for (int i = 0; i < 16; i++) begin
            if (busy[i] && sent[i] == 0 && issue_order[i] < issue_order[choice]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Valid and ready fall with the reset port itself, as AXI asks of a slave.
    assign arready = arready_q & rst_n;
    assign rvalid = rvalid_q & rst_n;

    always @(posedge clk) begin
        int choice;
        int id;
        int unsigned beat;
        logic last;
        logic next_arready;
        logic stray_now;
        logic address_stray_now;

        if (cycle == 0) begin
            random_state = (seed == 0) ? 32'h1 : seed;
        end
        cycle++;

        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                busy[i] = 1'b0;
                sent[i] = 0;
            end
            current = -1;
            outstanding = 0;
            stray_pending = 1'b0;
            stray_on_channel = 1'b0;
            address_stray_on_channel = 1'b0;
            error_on_channel = 1'b0;
            arready_q <= 1'b0;
            rvalid_q <= 1'b0;
            rlast <= 1'b0;
            rresp <= RESP_OKAY;
            reads_outstanding <= 0;
            error_beats <= 0;
            stray_beats <= 0;
        end else begin

            // READ ADDRESS
            if (arvalid && arready) begin
                if (arlen != 8'd3 && arlen != 8'd7) begin
                    protocol_error($sformatf("arlen %0d", arlen));
                end
                if (arsize != 3'd4) begin
                    protocol_error($sformatf("arsize %0d", arsize));
                end
                if (arburst != 2'd1) begin
                    protocol_error($sformatf("arburst %0d", arburst));
                end
                if (araddr[5:0] != 6'd0) begin
                    protocol_error($sformatf("araddr %h is not 64-byte aligned", araddr));
                end
                if ({1'b0, araddr[11:0]} + 13'(16 * (int'(arlen) + 1)) > 13'h1000) begin
                    protocol_error($sformatf("read at %h of %0d beats crosses 4 KB", araddr, arlen + 1));
                end
                if (busy[arid]) begin
                    protocol_error($sformatf("ID %0d reused while its read is outstanding", arid));
                end else begin
                    busy[arid] = 1'b1;
                    address[arid] = araddr;
                    beats[arid] = int'(arlen) + 1;
                    sent[arid] = 0;
                    first_cycle[arid] = cycle + longint'(round_trip) - 1;
                    issue_order[arid] = issued;
                    issued++;
                    outstanding++;
                    reads_total <= reads_total + 1;
                    if (outstanding > 16) begin
                        protocol_error("more than 16 reads outstanding");
                    end
                end
            end

            // READ DATA TAKEN
            if (rvalid && rready) begin
                if (stray_on_channel) begin
                    stray_beats <= stray_beats + 1;
                    if (address_stray_on_channel && arvalid && arready && arid == rid) begin
                        address_strays <= address_strays + 1;
                    end
                end else begin
                    id = int'(rid);
                    if (error_on_channel) begin
                        error_beats <= error_beats + 1;
                    end
                    sent[id]++;
                    if (sent[id] == beats[id]) begin
                        busy[id] = 1'b0;
                        outstanding--;
                        if (current == id) begin
                            current = -1;
                        end
                    end
                end
            end
            reads_outstanding <= outstanding;
            if (outstanding > peak_outstanding) begin
                peak_outstanding <= outstanding;
            end

            // NEXT BEAT
            next_arready = !chance_percent(int'(arready_gap_percent));
            if (!next_arready) begin
                arready_gaps++;
            end
            if (stray_request) begin
                stray_pending = 1'b1;
            end

            // A read address held by arready low is taken at the next edge,
            // together with a stray beat on its ID, which has no read yet.
            address_stray_now = stray_at_address && arvalid && !arready && !(rvalid && !rready);
            if (stray_at_address) begin
                next_arready = address_stray_now;
            end

            if (!(rvalid && !rready)) begin
                rvalid_q <= 1'b0;
                stray_on_channel = 1'b0;
                address_stray_on_channel = 1'b0;
                error_on_channel = 1'b0;
                stray_now = !address_stray_now && (stray_pending || chance_per_mille(int'(stray_per_mille)));
                choice = -1;

                if (address_stray_now) begin
                    choice = int'(arid);
                    rvalid_q <= 1'b1;
                    rid <= arid;
                    rdata <= {next_random(), next_random(), next_random(), next_random()};
                    rresp <= RESP_SLVERR;
                    rlast <= 1'b0;
                    stray_on_channel = 1'b1;
                    address_stray_on_channel = 1'b1;
                end

                // A stray beat goes on an ID that is idle here, with arready low, so
                // that no read can start on that ID at the edge that takes the beat.
                if (stray_now) begin
                    id = int'(next_random() % 16);
                    for (int i = 0; i < 16 && choice < 0; i++) begin
                        if (!busy[(id + i) % 16]) begin
                            choice = (id + i) % 16;
                        end
                    end
                    if (choice >= 0) begin
                        rvalid_q <= 1'b1;
                        rid <= 4'(choice);
                        rdata <= {next_random(), next_random(), next_random(), next_random()};
                        rresp <= RESP_OKAY;
                        rlast <= 1'b1;
                        stray_on_channel = 1'b1;
                        stray_pending = 1'b0;
                        next_arready = 1'b0;
                    end
                end

                if (choice < 0 && chance_percent(int'(rvalid_gap_percent))) begin
                    if (read_waiting()) begin
                        rvalid_gaps++;
                    end
                end else if (choice < 0) begin
                    choice = pick_read();
                    if (choice >= 0) begin
                        beat = sent[choice];
                        if (beat == 0 && older_waiting(choice)) begin
                            reordered_reads++;
                        end
                        last = (beat + 1 == beats[choice]);
                        rvalid_q <= 1'b1;
                        rid <= 4'(choice);
                        rdata <= memory_beat(address[choice] + 40'(16 * beat));
                        rresp <= RESP_OKAY;
                        rlast <= last;
                        current = choice;
                        if (chance_per_mille(int'(error_per_mille))) begin
                            rresp <= (next_random() % 2 == 0) ? 2'b10 : 2'b11;
                            error_on_channel = 1'b1;
                        end else if (chance_per_mille(int'(rlast_error_per_mille))) begin
                            rlast <= !last;
                            error_on_channel = 1'b1;
                        end
                    end
                end
            end
            arready_q <= next_arready;
        end
    end

    initial begin
        random_state = 32'h1;
        cycle = 0;
        issued = 0;
        current = -1;
        outstanding = 0;
        reads_total = 0;
        reads_outstanding = 0;
        peak_outstanding = 0;
        error_beats = 0;
        stray_beats = 0;
        address_strays = 0;
        reordered_reads = 0;
        arready_gaps = 0;
        rvalid_gaps = 0;
        protocol_errors = 0;
        arready_q = 1'b0;
        rvalid_q = 1'b0;
        rid = '0;
        rdata = '0;
        rresp = '0;
        rlast = 1'b0;
        stray_pending = 1'b0;
        stray_on_channel = 1'b0;
        address_stray_on_channel = 1'b0;
        error_on_channel = 1'b0;
        for (int i = 0; i < 16; i++) begin
            busy[i] = 1'b0;
            address[i] = '0;
            beats[i] = 0;
            sent[i] = 0;
            first_cycle[i] = 0;
            issue_order[i] = 0;
        end
    end

endmodule
