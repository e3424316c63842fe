package swf_ref_model;

    // TYPES

    // Same packing as the active set: {pitch, height, width, base, h7 .. h0}.
    typedef struct packed {
        logic [19:6]       pitch;
        logic [11:3]       height;
        logic [11:3]       width;
        logic [39:6]       base;
        logic [7:0][31:0]  h;
    } slot_t;

    typedef struct packed {
        logic [7:0]  block_x;
        logic [7:0]  block_y;
        logic [2:0]  ref_index;
        logic        frame_start;
    } request_t;

    typedef struct packed {
        logic [31:0]        number;
        logic [2:0]         ref_index;
        logic signed [15:0] xw;
        logic signed [15:0] yw;
        logic               degenerate;
        logic [11:0]        px;
        logic [11:0]        py;
        logic [39:0]        base;
        logic [19:0]        pitch;
    } window_t;

    localparam int WINDOW_BEATS = 320;
    localparam longint ONE_32 = 64'sh1_0000_0000;
    localparam longint DEGENERATE_LIMIT = 64'sh1000_0000;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_COMMIT       = 12'h004;
    localparam logic [11:0] ADDR_STATUS       = 12'h008;
    localparam logic [11:0] ADDR_STRAY_COUNT  = 12'h00C;
    localparam logic [11:0] ADDR_ERROR_COUNT  = 12'h010;
    localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h014;
    localparam logic [11:0] ADDR_LOOK_PEAK    = 12'h018;
    localparam logic [31:0] ID_VALUE          = 32'h5357_0100;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    function automatic logic [11:0] slot_address(int slot, int offset);
        return 12'h100 + 12'(slot * 64) + 12'(offset);
    endfunction

    // CONTENT-ADDRESSED MEMORY

    function automatic logic [7:0] memory_byte(logic [39:0] address);
        logic [63:0] mixed;
        mixed = {24'b0, address} * 64'h9E37_79B9_7F4A_7C15;
        mixed = mixed ^ (mixed >> 29);
        mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
        return mixed[63:56] ^ mixed[39:32];
    endfunction

    function automatic logic [127:0] memory_beat(logic [39:0] address);
        logic [127:0] beat;
        for (int i = 0; i < 16; i++) begin
            beat[8*i +: 8] = memory_byte(address + 40'(i));
        end
        return beat;
    endfunction

    // HOMOGRAPHY

    function automatic logic signed [15:0] round_saturate(longint numerator, longint denominator);
        longint unsigned magnitude;
        longint unsigned quotient;
        magnitude = (numerator < 0) ? longint'(-numerator) : longint'(numerator);
        quotient = ((magnitude << 17) + longint'(denominator)) / (longint'(denominator) << 1);
        if (quotient > 32767) begin
            quotient = 32767;
        end
        return (numerator < 0) ? -16'(quotient) : 16'(quotient);
    endfunction

    // The centre is 12 bits wide, so bits of the block position above 6 drop out.
    function automatic void warp(input slot_t slot, input logic [7:0] block_x, input logic [7:0] block_y,
                                 output logic signed [15:0] xw, output logic signed [15:0] yw,
                                 output logic degenerate);
        logic [11:0] centre_x;
        logic [11:0] centre_y;
        longint xc;
        longint yc;
        longint h [8];
        longint nx;
        longint ny;
        longint d;

        centre_x = 12'({block_x, 5'd16});
        centre_y = 12'({block_y, 5'd16});
        xc = longint'(centre_x);
        yc = longint'(centre_y);
        for (int i = 0; i < 8; i++) begin
            h[i] = longint'(signed'(slot.h[i]));
        end

        nx = h[0] * xc + h[1] * yc + h[2];
        ny = h[3] * xc + h[4] * yc + h[5];
        d = h[6] * xc + h[7] * yc + ONE_32;

        degenerate = (d < DEGENERATE_LIMIT);
        if (degenerate) begin
            d = DEGENERATE_LIMIT;
        end
        xw = round_saturate(nx, d);
        yw = round_saturate(ny, d);
    endfunction

    // WINDOW PLACEMENT

    function automatic logic [11:0] clamp(longint value, longint high);
        if (value < 0) begin
            return 12'd0;
        end
        if (value > high) begin
            return 12'(high);
        end
        return 12'(value);
    endfunction

    function automatic window_t place(input slot_t slot, input request_t request, input int number);
        window_t window;
        logic signed [15:0] xw;
        logic signed [15:0] yw;
        logic degenerate;
        longint width;
        longint height;

        warp(slot, request.block_x, request.block_y, xw, yw, degenerate);
        width = longint'(slot.width) * 8;
        height = longint'(slot.height) * 8;

        window.number = 32'(number);
        window.ref_index = request.ref_index;
        window.xw = xw;
        window.yw = yw;
        window.degenerate = degenerate;
        window.px = clamp(longint'(xw), width);
        window.py = clamp(longint'(yw) + 24, height + 48);
        window.base = {slot.base, 6'b0};
        window.pitch = {slot.pitch, 6'b0};
        return window;
    endfunction

    // TILES AND SETS

    function automatic logic [5:0] set_index(logic [2:0] ref_index, logic [8:0] tx, logic [8:0] ty);
        logic [2:0] column;
        logic [2:0] row;
        column = tx[2:0] + {ref_index[0], 1'b0};
        row = ty[2:0] + 3'(3 * tx[5:3]);
        return {column, row};
    endfunction

    // Tag without the valid bit: {ref_index, tx[8:3], ty[8:3]}.
    function automatic logic [14:0] tile_tag(logic [2:0] ref_index, logic [8:0] tx, logic [8:0] ty);
        return {ref_index, tx[8:3], ty[8:3]};
    endfunction

    function automatic int first_tile_x(window_t window);
        return int'(window.px) >> 3;
    endfunction

    function automatic int last_tile_x(window_t window);
        return (int'(window.px) + 127) >> 3;
    endfunction

    function automatic int first_tile_y(window_t window);
        return int'(window.py) >> 3;
    endfunction

    function automatic int last_tile_y(window_t window);
        return (int'(window.py) + 79) >> 3;
    endfunction

    // WINDOW CONTENT

    function automatic logic [39:0] pixel_address(window_t window, int x, int y);
        return window.base
             + 40'(y >> 3) * 40'(window.pitch)
             + 40'(64 * (x >> 3))
             + 40'(8 * (y & 7))
             + 40'(x & 7);
    endfunction

    function automatic logic [255:0] window_beat(window_t window, int beat);
        logic [255:0] data;
        int row;
        int column;
        row = int'(window.py) + beat / 4;
        column = int'(window.px) + 32 * (beat % 4);
        for (int i = 0; i < 32; i++) begin
            data[8*i +: 8] = memory_byte(pixel_address(window, column + i, row));
        end
        return data;
    endfunction

    // REGISTERS, SLOTS AND STATUS

    class swf_model;
        slot_t       shadow [8];
        slot_t       active [8];
        logic [7:0]  committed;
        logic [7:0]  missed_swap;
        logic [7:0]  degenerate;
        logic        read_error;
        logic        stray_beat;
        int unsigned stray_count;
        int unsigned error_count;
        int unsigned window_count;
        int          accepted;

        function new();
            for (int n = 0; n < 8; n++) begin
                shadow[n] = '0;
            end
            core_reset();
        endfunction

        function void core_reset();
            for (int n = 0; n < 8; n++) begin
                active[n] = '0;
            end
            committed = '0;
            missed_swap = '0;
            degenerate = '0;
            read_error = 1'b0;
            stray_beat = 1'b0;
            stray_count = 0;
            error_count = 0;
            window_count = 0;
        endfunction

        function void lite_reset();
            for (int n = 0; n < 8; n++) begin
                shadow[n] = '0;
            end
            committed = '0;
        endfunction

        function logic [17:0] status();
            return {stray_beat, read_error, degenerate, missed_swap};
        endfunction

        function void count_stray();
            stray_beat = 1'b1;
            if (stray_count < 16'hFFFF) begin
                stray_count++;
            end
        endfunction

        function void count_error();
            read_error = 1'b1;
            if (error_count < 16'hFFFF) begin
                error_count++;
            end
        endfunction

        function void count_window();
            window_count++;
        endfunction

        // Frame start, then warp with the active copy of the request's slot.
        function window_t accept(request_t request);
            window_t window;
            int camera;
            camera = int'(request.ref_index) >> 1;
            if (request.frame_start) begin
                for (int n = 2 * camera; n < 2 * camera + 2; n++) begin
                    if (committed[n]) begin
                        active[n] = shadow[n];
                        committed[n] = 1'b0;
                    end else begin
                        missed_swap[n] = 1'b1;
                    end
                end
            end
            window = place(active[request.ref_index], request, accepted);
            if (window.degenerate) begin
                degenerate[request.ref_index] = 1'b1;
            end
            accepted++;
            return window;
        endfunction

        function bit is_listed(logic [11:0] address);
            int offset;
            if (address <= ADDR_LOOK_PEAK) begin
                return address[1:0] == 2'b00;
            end
            if (address < 12'h100 || address >= 12'h300 || address[1:0] != 2'b00) begin
                return 1'b0;
            end
            offset = int'(address - 12'h100) % 64;
            return offset <= 'h30;
        endfunction

        function logic [31:0] shadow_word(int slot, int offset);
            slot_t value;
            value = shadow[slot];
            case (offset)
                'h20: return {value.base[31:6], 6'b0};
                'h24: return {24'b0, value.base[39:32]};
                'h28: return {20'b0, value.width, 3'b0};
                'h2C: return {20'b0, value.height, 3'b0};
                'h30: return {12'b0, value.pitch, 6'b0};
                default: return value.h[offset / 4];
            endcase
        endfunction

        function void set_shadow_word(int slot, int offset, logic [31:0] word);
            case (offset)
                'h20: shadow[slot].base[31:6] = word[31:6];
                'h24: shadow[slot].base[39:32] = word[7:0];
                'h28: shadow[slot].width = word[11:3];
                'h2C: shadow[slot].height = word[11:3];
                'h30: shadow[slot].pitch = word[19:6];
                default: shadow[slot].h[offset / 4] = word;
            endcase
        endfunction

        // Value that a read returns at a quiet moment. LOOK_PEAK is not
        // predicted, so the caller checks it on its own.
        function void read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
            int slot;
            int offset;
            data = '0;
            response = RESP_OKAY;
            if (!is_listed(address)) begin
                response = RESP_SLVERR;
                return;
            end
            case (address)
                ADDR_ID:           data = ID_VALUE;
                ADDR_COMMIT:       data = {24'b0, committed};
                ADDR_STATUS:       data = {14'b0, status()};
                ADDR_STRAY_COUNT:  data = {16'b0, 16'(stray_count)};
                ADDR_ERROR_COUNT:  data = {16'b0, 16'(error_count)};
                ADDR_WINDOW_COUNT: data = window_count;
                ADDR_LOOK_PEAK:    data = '0;
                default: begin
                    slot = int'(address - 12'h100) / 64;
                    offset = int'(address - 12'h100) % 64;
                    data = shadow_word(slot, offset);
                end
            endcase
        endfunction

        function logic [1:0] write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
            logic [31:0] byte_mask;
            logic [31:0] word;
            int slot;
            int offset;
            if (!is_listed(address)) begin
                return RESP_SLVERR;
            end
            for (int i = 0; i < 4; i++) begin
                byte_mask[8*i +: 8] = {8{strobe[i]}};
            end
            case (address)
                ADDR_COMMIT: committed = committed | (data[7:0] & byte_mask[7:0]);
                ADDR_STATUS: begin
                    missed_swap = missed_swap & ~(data[7:0] & byte_mask[7:0]);
                    degenerate = degenerate & ~(data[15:8] & byte_mask[15:8]);
                    if (data[16] && strobe[2]) begin
                        read_error = 1'b0;
                    end
                    if (data[17] && strobe[2]) begin
                        stray_beat = 1'b0;
                    end
                end
                ADDR_ID, ADDR_STRAY_COUNT, ADDR_ERROR_COUNT, ADDR_WINDOW_COUNT, ADDR_LOOK_PEAK: ;
                default: begin
                    slot = int'(address - 12'h100) / 64;
                    offset = int'(address - 12'h100) % 64;
                    word = shadow_word(slot, offset);
                    word = (word & ~byte_mask) | (data & byte_mask);
                    set_shadow_word(slot, offset, word);
                end
            endcase
            return RESP_OKAY;
        endfunction
    endclass

endpackage
