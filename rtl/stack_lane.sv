// Half of the stack memory, banks {h, 0} and {h, 1}, with its read-modify-write
// path. A word read at one edge is written back three edges later, so with reads
// alternating L[0] by cycle parity the write always lands in the lane's other
// bank. Read data is registered per bank beside the macro and added in the next
// cycle, and clears write zeros through the same write registers.
module stack_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        req_read,
    input  logic        req_add,
    input  logic        req_bank,
    input  logic [9:0]  req_addr,
    input  logic        req_mask_low,
    input  logic        req_mask_high,
    input  logic [63:0] req_sample,
    input  logic        clear_valid,
    input  logic        clear_both,
    input  logic        clear_bank,
    input  logic [9:0]  clear_addr,
    output logic [63:0] read_data
);

    logic        add_1;
    logic        read_1;
    logic        bank_1;
    logic [9:0]  addr_1;
    logic        mask_low_1;
    logic        mask_high_1;
    logic        add_2;
    logic        bank_2;
    logic [9:0]  addr_2;
    logic        mask_low_2;
    logic        mask_high_2;
    logic [31:0] power_low;
    logic [31:0] power_high;
    logic [63:0] read_q [2];
    logic [63:0] macro_dout [2];
    logic        read_gclk [2];
    logic        square_gclk;
    logic [63:0] stored;
    logic [31:0] addend_low;
    logic [31:0] addend_high;
    logic [31:0] sum_low;
    logic [31:0] sum_high;
    logic        write_valid;
    logic        write_both;
    logic        write_bank;
    logic [9:0]  write_addr;
    logic        write_mask_low;
    logic        write_mask_high;
    logic [63:0] write_data;

    // Squared magnitudes of bins m and m+64, ready with the read data
    power_square u_square_low (
        .clk    (square_gclk),
        .sample (req_sample[31:0]),
        .power  (power_low)
    );

    power_square u_square_high (
        .clk    (square_gclk),
        .sample (req_sample[63:32]),
        .power  (power_high)
    );

    // Request tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_1 <= 1'b0;
            add_1 <= 1'b0;
            add_2 <= 1'b0;
        end else begin
            read_1 <= req_read;
            add_1 <= req_read & req_add;
            add_2 <= add_1;
        end
    end

    always_ff @(posedge clk) begin
        bank_1 <= req_bank;
        bank_2 <= bank_1;
    end

    // The squares and the add's address and masks are read only at the
    // write that add_2 starts, so they load only in the two cycles of an add.
    // bank_1 and bank_2 stay on the free clock with the rest of the
    // read-modify-write loop.
    clock_gate u_square_gate (
        .clk         (clk),
        .enable      ((req_read & req_add) | add_1),
        .test_enable (scan_en),
        .gated_clk   (square_gclk)
    );

    always_ff @(posedge square_gclk) begin
        addr_1 <= req_addr;
        mask_low_1 <= req_mask_low;
        mask_high_1 <= req_mask_high;
        addr_2 <= addr_1;
        mask_low_2 <= mask_low_1;
        mask_high_2 <= mask_high_1;
    end

    // Macros and their read registers
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic        bank_read;
        logic        bank_write;
        logic [63:0] captured;

        assign bank_read = req_read & (req_bank == bank[0]);
        assign bank_write = write_valid & (write_both | (write_bank == bank[0]));

        sram_1024x64 u_sram (
            .clk      (clk),
            .men      (bank_read | bank_write),
            .wen      (bank_write),
            .ren      (bank_read),
            .addr     (bank_write ? write_addr : req_addr),
            .din      (write_data),
            .bit_mask ({{32{write_mask_high}}, {32{write_mask_low}}}),
            .dout     (macro_dout[bank])
        );

        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_1 & (bank_1 == bank[0])),
            .test_enable (scan_en),
            .gated_clk   (read_gclk[bank])
        );

        always_ff @(posedge read_gclk[bank]) begin
            captured <= macro_dout[bank];
        end

        assign read_q[bank] = captured;
    end

    // Read-data select, one register for every four bits
    // One select register drove all 64 muxes across the macro's width
    // through a chain of fanout buffers, which took 3.5 ns of the cycle on
    // the routed chip. Each copy sits with its own four bits, and keep
    // stops synthesis from merging the copies again.
    (* keep *) logic [15:0] select_2;

    always_ff @(posedge clk) begin
        select_2 <= {16{bank_1}};
    end

    for (genvar index = 0; index < 64; index++) begin : g_select
        assign stored[index] = select_2[index / 4] ? read_q[1][index] : read_q[0][index];
    end
    assign read_data = stored;

    // A half that is written alone takes the bin that falls into it
    assign addend_low = (mask_low_2 & !mask_high_2) ? power_high : power_low;
    assign addend_high = (mask_high_2 & !mask_low_2) ? power_low : power_high;

    stack_accumulate u_accumulate_low (
        .stored (stored[31:0]),
        .addend (addend_low),
        .sum    (sum_low)
    );

    stack_accumulate u_accumulate_high (
        .stored (stored[63:32]),
        .addend (addend_high),
        .sum    (sum_high)
    );

    // Write registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_both <= 1'b0;
        end else begin
            write_valid <= add_2 | clear_valid;
            write_both <= clear_valid & clear_both;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_valid) begin
            write_bank <= clear_bank;
            write_addr <= clear_addr;
            write_mask_low <= 1'b1;
            write_mask_high <= 1'b1;
            write_data <= 64'd0;
        end else begin
            write_bank <= bank_2;
            write_addr <= addr_2;
            write_mask_low <= mask_low_2;
            write_mask_high <= mask_high_2;
            write_data <= {sum_high, sum_low};
        end
    end

endmodule
