// Data bank array with its access registers and column capture.
module swf_banks (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // BANK READS
    input  wire          read_valid,
    input  wire          read_parity,
    input  wire [7:0]    read_columns,
    input  wire [63:0]   read_address,
    input  wire [7:0]    read_first_column,
    input  wire [2:0]    read_byte_shift,
    input  wire          read_last,

    // DRAIN WRITES
    input  wire [1:0]    drain_valid,
    input  wire [5:0]    drain_column,
    input  wire [15:0]   drain_address,
    input  wire [127:0]  drain_data,
    output wire [1:0]    drain_accept,

    // CAPTURED COLUMNS
    output wire          capture_valid,
    output wire [511:0]  capture_data,
    output wire [7:0]    capture_first_column,
    output wire [2:0]    capture_byte_shift,
    output wire          capture_last
);

    wire reset_active = ~rst_n;

    // Bank b = 8 parity + column. Every macro input comes straight from a flop.
    reg  [15:0]   bank_enable;
    reg  [15:0]   bank_write;
    reg  [127:0]  bank_address;
    wire [1023:0] bank_read_data;

    // DRAIN ACCEPT
    // A read of the drain's bank in the same cycle wins.
    wire [1:0] drain_blocked;

    genvar parity;
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : g_drain
            localparam [0:0] PARITY = parity;
            wire [2:0] target = drain_column[3 * parity +: 3];

            assign drain_blocked[parity] = read_valid & (read_parity == PARITY) & read_columns[target];
            assign drain_accept[parity] = drain_valid[parity] & ~drain_blocked[parity];
        end
    endgenerate

    // ACCESS REGISTERS
    wire [15:0]  next_enable;
    wire [15:0]  next_write;
    wire [127:0] next_address;

    genvar column;
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : g_parity
            for (column = 0; column < 8; column = column + 1) begin : g_column
                localparam [0:0] PARITY = parity;
                localparam [2:0] COLUMN = column;
                localparam BANK = 8 * parity + column;

                wire read_here = read_valid & (read_parity == PARITY) & read_columns[column];
                wire write_here = drain_accept[parity] & (drain_column[3 * parity +: 3] == COLUMN);

                assign next_enable[BANK] = read_here | write_here;
                assign next_write[BANK] = write_here;
                assign next_address[8 * BANK +: 8] = read_here ? read_address[8 * column +: 8] : drain_address[8 * parity +: 8];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= 16'd0;
            bank_write <= 16'd0;
        end else begin
            bank_enable <= next_enable;
            bank_write <= next_write;
        end
        bank_address <= next_address;
    end

    // WRITE DATA
    // One register a parity drives the write bus of its eight banks.
    wire [127:0] write_data;

    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : g_write
            wire write_clock;
            reg [63:0] word;

            swf_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (drain_accept[parity] | reset_active),
                .test_enable (scan_en),
                .gated_clk   (write_clock)
            );

            always @(posedge write_clock) begin
                word <= drain_data[64 * parity +: 64];
            end

            assign write_data[64 * parity +: 64] = word;
        end
    endgenerate

    // BANKS
    swf_sram_256x64 u_bank_p0_c0 (
        .clk          (clk),
        .chip_enable  (bank_enable[0]),
        .write_enable (bank_write[0]),
        .address      (bank_address[7:0]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[63:0])
    );

    swf_sram_256x64 u_bank_p0_c1 (
        .clk          (clk),
        .chip_enable  (bank_enable[1]),
        .write_enable (bank_write[1]),
        .address      (bank_address[15:8]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[127:64])
    );

    swf_sram_256x64 u_bank_p0_c2 (
        .clk          (clk),
        .chip_enable  (bank_enable[2]),
        .write_enable (bank_write[2]),
        .address      (bank_address[23:16]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[191:128])
    );

    swf_sram_256x64 u_bank_p0_c3 (
        .clk          (clk),
        .chip_enable  (bank_enable[3]),
        .write_enable (bank_write[3]),
        .address      (bank_address[31:24]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[255:192])
    );

    swf_sram_256x64 u_bank_p0_c4 (
        .clk          (clk),
        .chip_enable  (bank_enable[4]),
        .write_enable (bank_write[4]),
        .address      (bank_address[39:32]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[319:256])
    );

    swf_sram_256x64 u_bank_p0_c5 (
        .clk          (clk),
        .chip_enable  (bank_enable[5]),
        .write_enable (bank_write[5]),
        .address      (bank_address[47:40]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[383:320])
    );

    swf_sram_256x64 u_bank_p0_c6 (
        .clk          (clk),
        .chip_enable  (bank_enable[6]),
        .write_enable (bank_write[6]),
        .address      (bank_address[55:48]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[447:384])
    );

    swf_sram_256x64 u_bank_p0_c7 (
        .clk          (clk),
        .chip_enable  (bank_enable[7]),
        .write_enable (bank_write[7]),
        .address      (bank_address[63:56]),
        .write_data   (write_data[63:0]),
        .read_data    (bank_read_data[511:448])
    );

    swf_sram_256x64 u_bank_p1_c0 (
        .clk          (clk),
        .chip_enable  (bank_enable[8]),
        .write_enable (bank_write[8]),
        .address      (bank_address[71:64]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[575:512])
    );

    swf_sram_256x64 u_bank_p1_c1 (
        .clk          (clk),
        .chip_enable  (bank_enable[9]),
        .write_enable (bank_write[9]),
        .address      (bank_address[79:72]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[639:576])
    );

    swf_sram_256x64 u_bank_p1_c2 (
        .clk          (clk),
        .chip_enable  (bank_enable[10]),
        .write_enable (bank_write[10]),
        .address      (bank_address[87:80]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[703:640])
    );

    swf_sram_256x64 u_bank_p1_c3 (
        .clk          (clk),
        .chip_enable  (bank_enable[11]),
        .write_enable (bank_write[11]),
        .address      (bank_address[95:88]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[767:704])
    );

    swf_sram_256x64 u_bank_p1_c4 (
        .clk          (clk),
        .chip_enable  (bank_enable[12]),
        .write_enable (bank_write[12]),
        .address      (bank_address[103:96]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[831:768])
    );

    swf_sram_256x64 u_bank_p1_c5 (
        .clk          (clk),
        .chip_enable  (bank_enable[13]),
        .write_enable (bank_write[13]),
        .address      (bank_address[111:104]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[895:832])
    );

    swf_sram_256x64 u_bank_p1_c6 (
        .clk          (clk),
        .chip_enable  (bank_enable[14]),
        .write_enable (bank_write[14]),
        .address      (bank_address[119:112]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[959:896])
    );

    swf_sram_256x64 u_bank_p1_c7 (
        .clk          (clk),
        .chip_enable  (bank_enable[15]),
        .write_enable (bank_write[15]),
        .address      (bank_address[127:120]),
        .write_data   (write_data[127:64]),
        .read_data    (bank_read_data[1023:960])
    );

    // READ PIPELINE
    reg        access_valid;
    reg        access_parity;
    reg  [7:0] access_columns;
    reg  [7:0] access_first_column;
    reg  [2:0] access_byte_shift;
    reg        access_last;

    reg        bank_valid;
    reg        bank_parity;
    reg  [7:0] bank_columns;
    reg  [7:0] bank_first_column;
    reg  [2:0] bank_byte_shift;
    reg        bank_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            bank_valid <= 1'b0;
        end else begin
            access_valid <= read_valid;
            bank_valid <= access_valid;
        end
        access_parity <= read_parity;
        access_columns <= read_columns;
        access_first_column <= read_first_column;
        access_byte_shift <= read_byte_shift;
        access_last <= read_last;

        bank_parity <= access_parity;
        bank_columns <= access_columns;
        bank_first_column <= access_first_column;
        bank_byte_shift <= access_byte_shift;
        bank_last <= access_last;
    end

    // PARITY SELECT AND CAPTURE
    wire [511:0] column_data;

    generate
        for (column = 0; column < 8; column = column + 1) begin : g_capture
            wire capture_clock;
            reg [63:0] word;
            wire [63:0] even_word = bank_read_data[64 * column +: 64];
            wire [63:0] odd_word = bank_read_data[64 * (8 + column) +: 64];

            swf_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      ((bank_valid & bank_columns[column]) | reset_active),
                .test_enable (scan_en),
                .gated_clk   (capture_clock)
            );

            always @(posedge capture_clock) begin
                word <= bank_parity ? odd_word : even_word;
            end

            assign column_data[64 * column +: 64] = word;
        end
    endgenerate

    reg       column_valid;
    reg [7:0] column_first_column;
    reg [2:0] column_byte_shift;
    reg       column_last;

    always @(posedge clk) begin
        if (!rst_n)
            column_valid <= 1'b0;
        else
            column_valid <= bank_valid;
        column_first_column <= bank_first_column;
        column_byte_shift <= bank_byte_shift;
        column_last <= bank_last;
    end

    // OUTPUTS
    assign capture_valid = column_valid;
    assign capture_data = column_data;
    assign capture_first_column = column_first_column;
    assign capture_byte_shift = column_byte_shift;
    assign capture_last = column_last;

endmodule
