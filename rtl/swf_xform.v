// Transform evaluator: warps each block centre and places its search window.
module swf_xform (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // BLOCK REQUESTS
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [47:0]  req_data,

    // ACTIVE SET
    output wire         swap_valid,
    output wire [1:0]   swap_camera,
    output wire [2:0]   select_slot,
    output wire         degenerate_valid,
    output wire [2:0]   degenerate_slot,
    input  wire [321:0] selected_slot,

    // PREDICTOR
    input  wire         init_done,
    output reg          window_valid,
    input  wire         window_ready,
    output reg          window_frame_start,
    output reg  [2:0]   window_ref,
    output reg  [11:0]  window_px,
    output reg  [11:0]  window_py,
    output reg  [39:6]  window_base,
    output reg  [19:6]  window_pitch,
    output reg  [11:3]  window_width,
    output reg  [11:3]  window_height
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] SETTLE = 3'd1;
    localparam [2:0] MULTIPLY = 3'd2;
    localparam [2:0] PREPARE = 3'd3;
    localparam [2:0] ROUND = 3'd4;
    localparam [2:0] DIVIDE_LOW = 3'd5;
    localparam [2:0] DIVIDE_HIGH = 3'd6;
    localparam [2:0] PLACE = 3'd7;

    reg [2:0] state;
    reg [3:0] step;
    reg       second_axis;              // placing y

    function [45:0] sum3;
        input [45:0] a;
        input [45:0] b;
        input [45:0] c;
        begin
            sum3 = a ^ b ^ c;
        end
    endfunction

    // The carry out of bit 45 is dropped.
    function [45:0] carry3;
        input [44:0] a;
        input [44:0] b;
        input [44:0] c;
        begin
            carry3 = {(a & b) | (a & c) | (b & c), 1'b0};
        end
    endfunction

    // REQUEST PORT
    reg       request_full;
    reg [6:0] block_x;
    reg [6:0] block_y;
    reg [2:0] request_ref;
    reg       request_frame_start;

    // The ready output is gated by the reset, so that it is low from the
    // edge at which the reset takes effect.
    reg request_ready;

    assign req_ready = request_ready & rst_n;

    wire window_load = (state == PLACE) & second_axis & (~window_valid | window_ready);
    wire request_take = req_valid & req_ready;
    wire request_full_next = request_take | (request_full & ~window_load);

    always @(posedge clk) begin
        if (!rst_n) begin
            request_full <= 1'b0;
            request_ready <= 1'b0;
        end else begin
            request_full <= request_full_next;
            request_ready <= init_done & ~request_full_next;
        end
    end

    wire request_clk;

    swf_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (request_take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (!rst_n) begin
            block_x <= 7'd0;
            block_y <= 7'd0;
            request_ref <= 3'd0;
            request_frame_start <= 1'b0;
        end else begin
            block_x <= req_data[6:0];
            block_y <= req_data[14:8];
            request_ref <= req_data[18:16];
            request_frame_start <= req_data[19];
        end
    end

    assign swap_valid = (state == IDLE) & request_full & request_frame_start;
    assign swap_camera = request_ref[2:1];
    assign select_slot = request_ref;
    assign degenerate_slot = request_ref;

    // SLOT FIELDS
    wire [31:0] h0 = selected_slot[31:0];
    wire [31:0] h1 = selected_slot[63:32];
    wire [31:0] h2 = selected_slot[95:64];
    wire [31:0] h3 = selected_slot[127:96];
    wire [31:0] h4 = selected_slot[159:128];
    wire [31:0] h5 = selected_slot[191:160];
    wire [31:0] h6 = selected_slot[223:192];
    wire [31:0] h7 = selected_slot[255:224];
    wire [39:6] slot_base = selected_slot[289:256];
    wire [11:3] slot_width = selected_slot[298:290];
    wire [11:3] slot_height = selected_slot[307:299];
    wire [19:6] slot_pitch = selected_slot[321:308];

    // OPERAND SELECT
    // Steps 0 to 3 pick the terms of d, steps 4 to 7 those of nx or ny, and
    // the accumulation takes each one a cycle later. A centre is 16 {block, 1},
    // so a term is the coefficient times one 4-bit digit of {block, 1},
    // shifted left by 4 or 8.
    wire load_operand = (state == MULTIPLY) & ~step[3];
    wire select_d = ~step[2];
    wire select_second_coordinate = step[1];
    wire select_upper = step[0];

    reg [31:0] coefficient;

    always @* begin
        if (select_d) begin
            coefficient = select_second_coordinate ? h7 : h6;
        end else if (second_axis) begin
            coefficient = select_second_coordinate ? h4 : h3;
        end else begin
            coefficient = select_second_coordinate ? h1 : h0;
        end
    end

    wire [7:0] centre = select_second_coordinate ? {block_y, 1'b1} : {block_x, 1'b1};

    reg        operand_valid;
    reg [31:0] operand;
    reg [3:0]  operand_digit;
    reg        operand_upper;
    reg        operand_first;
    reg        operand_d;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= load_operand;
        end
    end

    wire operand_clk;

    swf_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (load_operand | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        if (!rst_n) begin
            operand <= 32'd0;
            operand_digit <= 4'd0;
            operand_upper <= 1'b0;
            operand_first <= 1'b0;
            operand_d <= 1'b0;
        end else begin
            operand <= coefficient;
            operand_digit <= select_upper ? centre[7:4] : centre[3:0];
            operand_upper <= select_upper;
            operand_first <= (step[1:0] == 2'd0);
            operand_d <= select_d;
        end
    end

    // PARTIAL PRODUCTS
    wire [45:0] multiplicand = {{14{operand[31]}}, operand};
    wire [45:0] aligned = operand_upper ? (multiplicand << 8) : (multiplicand << 4);
    wire [45:0] row0 = operand_digit[0] ? aligned : 46'd0;
    wire [45:0] row1 = operand_digit[1] ? (aligned << 1) : 46'd0;
    wire [45:0] row2 = operand_digit[2] ? (aligned << 2) : 46'd0;
    wire [45:0] row3 = operand_digit[3] ? (aligned << 3) : 46'd0;

    reg [45:0] constant_term;

    always @* begin
        if (operand_d) begin
            constant_term = 46'h1_0000_0000;
        end else if (second_axis) begin
            constant_term = {{14{h5[31]}}, h5};
        end else begin
            constant_term = {{14{h2[31]}}, h2};
        end
    end

    // CARRY-SAVE ACCUMULATION
    // Sums wrap modulo 2^46, which is exact because every value fits.
    reg  [45:0] partial_sum;
    reg  [45:0] partial_carry;

    wire [45:0] sum_in = operand_first ? constant_term : partial_sum;
    wire [45:0] carry_in = operand_first ? 46'd0 : partial_carry;

    wire [45:0] level1_sum_a = sum3(sum_in, carry_in, row0);
    wire [45:0] level1_carry_a = carry3(sum_in[44:0], carry_in[44:0], row0[44:0]);
    wire [45:0] level1_sum_b = sum3(row1, row2, row3);
    wire [45:0] level1_carry_b = carry3(row1[44:0], row2[44:0], row3[44:0]);
    wire [45:0] level2_sum = sum3(level1_sum_a, level1_carry_a, level1_sum_b);
    wire [45:0] level2_carry = carry3(level1_sum_a[44:0], level1_carry_a[44:0], level1_sum_b[44:0]);
    wire [45:0] level3_sum = sum3(level2_sum, level2_carry, level1_carry_b);
    wire [45:0] level3_carry = carry3(level2_sum[44:0], level2_carry[44:0], level1_carry_b[44:0]);

    wire accumulate_clk;

    swf_clock_gate u_gate_accumulate (
        .clk         (clk),
        .enable      (operand_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        if (!rst_n) begin
            partial_sum <= 46'd0;
            partial_carry <= 46'd0;
        end else begin
            partial_sum <= level3_sum;
            partial_carry <= level3_carry;
        end
    end

    // CARRY-PROPAGATE ADD
    wire [45:0] total = partial_sum + partial_carry;

    // DENOMINATOR
    reg  [45:0] denominator;

    wire capture_denominator = (state == MULTIPLY) & ~second_axis & (step == 4'd5);
    wire check_denominator = (state == MULTIPLY) & ~second_axis & (step == 4'd6);
    wire denominator_low = denominator[45] | ~|denominator[44:28];
    wire denominator_clk;

    assign degenerate_valid = check_denominator & denominator_low;

    swf_clock_gate u_gate_denominator (
        .clk         (clk),
        .enable      (capture_denominator | degenerate_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (denominator_clk)
    );

    always @(posedge denominator_clk) begin
        if (!rst_n) begin
            denominator <= 46'd0;
        end else if (capture_denominator) begin
            denominator <= total;
        end else begin
            // degenerate, 1/16
            denominator <= 46'h1000_0000;
        end
    end

    // NUMERATOR
    reg  [45:0] numerator;

    wire capture_numerator = (state == MULTIPLY) & (step == 4'd9);
    wire numerator_clk;

    swf_clock_gate u_gate_numerator (
        .clk         (clk),
        .enable      (capture_numerator | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (numerator_clk)
    );

    always @(posedge numerator_clk) begin
        if (!rst_n) begin
            numerator <= 46'd0;
        end else begin
            numerator <= total;
        end
    end

    // DIVIDER
    // The division is (|n| 2^17 + d) / 2d. The partial remainder starts as
    // that numerator shifted right by 16, and bits 15 to 0 of d follow it in.
    // Step 0 is the saturation check: the quotient reaches 32768 exactly
    // when the starting remainder is at least d.
    wire        negative = numerator[45];
    wire        projective_zero = (h6 == 32'd0) && (h7 == 32'd0);
    wire [45:0] magnitude_ones = numerator ^ {46{negative}};
    wire [45:0] magnitude_sum = magnitude_ones + {18'd0, denominator[44:17]} + {45'd0, negative};

    reg  [46:0] remainder;
    reg  [24:0] difference_low;
    reg  [14:0] quotient;

    // The low difference is built as two 12-bit halves, with the upper half formed for
    // both borrows, because a single 24-bit chain of adder cells missed the clock after placement.
    wire [12:0] low_half = {1'b0, remainder[11:0]} - {1'b0, denominator[11:0]};
    wire [12:0] high_half_clear = {1'b0, remainder[23:12]} - {1'b0, denominator[23:12]};
    wire [12:0] high_half_borrow = {1'b0, remainder[23:12]} - {1'b0, denominator[23:12]} - 13'd1;
    wire [12:0] high_half = low_half[12] ? high_half_borrow : high_half_clear;

    wire [23:0] difference_high = {1'b0, remainder[46:24]} - {3'd0, denominator[44:24]} - {23'd0, difference_low[24]};
    wire        fits = ~difference_high[23];
    wire [45:0] difference = {difference_high[21:0], difference_low[23:0]};
    wire [15:0] numerator_tail = denominator[15:0];
    wire [3:0]  bit_index = 4'd15 - step;
    wire        numerator_bit = numerator_tail[bit_index];

    wire remainder_clk;
    wire difference_clk;
    wire quotient_clk;

    swf_clock_gate u_gate_remainder (
        .clk         (clk),
        .enable      ((state == PREPARE) | (state == DIVIDE_HIGH) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    swf_clock_gate u_gate_difference (
        .clk         (clk),
        .enable      ((state == DIVIDE_LOW) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    swf_clock_gate u_gate_quotient (
        .clk         (clk),
        .enable      ((state == ROUND) | (state == DIVIDE_HIGH) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (quotient_clk)
    );

    always @(posedge remainder_clk) begin
        if (!rst_n) begin
            remainder <= 47'd0;
        end else if (state == PREPARE) begin
            remainder <= {magnitude_sum, denominator[16]};
        end else if (fits) begin
            remainder <= {difference, numerator_bit};
        end else begin
            remainder <= {remainder[45:0], numerator_bit};
        end
    end

    always @(posedge difference_clk) begin
        if (!rst_n) begin
            difference_low <= 25'd0;
        end else begin
            difference_low <= {high_half, low_half[11:0]};
        end
    end

    // With h6 = h7 = 0 the remainder holds 2 (|n| + 2^15) and the quotient
    // is read off it. A saturated quotient is held as 32767.
    always @(posedge quotient_clk) begin
        if (!rst_n) begin
            quotient <= 15'd0;
        end else if (state == ROUND) begin
            quotient <= (|remainder[46:32]) ? 15'h7fff : remainder[31:17];
        end else if (step == 4'd0) begin
            quotient <= {15{fits}};
        end else begin
            quotient <= {quotient[13:0], fits};
        end
    end

    // PLACEMENT
    wire [11:0] picture_width = {slot_width, 3'd0};
    wire [12:0] row_limit = {1'b0, slot_height, 3'd0} + 13'd48;
    wire [15:0] row_raised = {1'b0, quotient} + 16'd24;

    reg  [11:0] placed_x;
    reg  [12:0] placed_y;

    always @* begin
        if (negative) begin
            placed_x = 12'd0;
        end else if (quotient > {3'd0, picture_width}) begin
            placed_x = picture_width;
        end else begin
            placed_x = quotient[11:0];
        end
    end

    always @* begin
        if (negative) begin
            placed_y = (quotient >= 15'd24) ? 13'd0 : 13'd24 - {8'd0, quotient[4:0]};
        end else if (row_raised > {3'd0, row_limit}) begin
            placed_y = row_limit;
        end else begin
            placed_y = row_raised[12:0];
        end
    end

    reg [11:0] column;

    wire column_clk;

    swf_clock_gate u_gate_column (
        .clk         (clk),
        .enable      (((state == PLACE) & ~second_axis) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        if (!rst_n) begin
            column <= 12'd0;
        end else begin
            column <= placed_x;
        end
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 4'd0;
            second_axis <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_full) begin
                        state <= SETTLE;
                    end
                end
                // A swap reaches selected_slot two cycles after IDLE.
                SETTLE: begin
                    state <= MULTIPLY;
                    step <= 4'd0;
                end
                MULTIPLY: begin
                    if (step == 4'd9) begin
                        state <= PREPARE;
                    end else begin
                        step <= step + 4'd1;
                    end
                end
                PREPARE: begin
                    state <= projective_zero ? ROUND : DIVIDE_LOW;
                    step <= 4'd0;
                end
                ROUND: begin
                    state <= PLACE;
                end
                DIVIDE_LOW: begin
                    state <= DIVIDE_HIGH;
                end
                DIVIDE_HIGH: begin
                    if (((step == 4'd0) && fits) || (step == 4'd15)) begin
                        state <= PLACE;
                    end else begin
                        state <= DIVIDE_LOW;
                        step <= step + 4'd1;
                    end
                end
                PLACE: begin
                    if (!second_axis) begin
                        state <= MULTIPLY;
                        step <= 4'd4;
                        second_axis <= 1'b1;
                    end else if (window_load) begin
                        state <= IDLE;
                        second_axis <= 1'b0;
                    end
                end
            endcase
        end
    end

    // WINDOW DESCRIPTOR
    always @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else if (window_load) begin
            window_valid <= 1'b1;
        end else if (window_ready) begin
            window_valid <= 1'b0;
        end
    end

    wire window_clk;

    swf_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (window_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (!rst_n) begin
            window_frame_start <= 1'b0;
            window_ref <= 3'd0;
            window_px <= 12'd0;
            window_py <= 12'd0;
            window_base <= 34'd0;
            window_pitch <= 14'd0;
            window_width <= 9'd0;
            window_height <= 9'd0;
        end else begin
            window_frame_start <= request_frame_start;
            window_ref <= request_ref;
            window_px <= column;
            window_py <= placed_y[11:0];
            window_base <= slot_base;
            window_pitch <= slot_pitch;
            window_width <= slot_width;
            window_height <= slot_height;
        end
    end

endmodule
