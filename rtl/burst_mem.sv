// Burst memory: four macros with a command register and a read-data register each, and the lane crossbar
module burst_mem (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        read_valid,
    input  logic [1:0]  read_bank_a,
    input  logic [9:0]  read_addr_a,
    input  logic [1:0]  read_bank_b,
    input  logic [9:0]  read_addr_b,
    input  logic        read_word_mode,

    input  logic        write_valid,
    input  logic [1:0]  write_bank_a,
    input  logic [9:0]  write_addr_a,
    input  logic [1:0]  write_bank_b,
    input  logic [9:0]  write_addr_b,
    input  logic        write_word_mode,
    input  logic [31:0] write_lane0_top,
    input  logic [31:0] write_lane0_bottom,
    input  logic [31:0] write_lane1_top,
    input  logic [31:0] write_lane1_bottom,

    input  logic        capture_valid,
    input  logic [1:0]  capture_bank,
    input  logic [9:0]  capture_addr,
    input  logic [63:0] capture_data,

    output logic [31:0] lane0_a,
    output logic [31:0] lane0_b,
    output logic [31:0] lane1_a,
    output logic [31:0] lane1_b
);

    // Words A and B of the write. In word mode each lane owns a word.
    logic [63:0] write_word_a;
    logic [63:0] write_word_b;

    assign write_word_a = write_word_mode ? {write_lane0_bottom, write_lane0_top} : {write_lane1_top, write_lane0_top};
    assign write_word_b = write_word_mode ? {write_lane1_bottom, write_lane1_top} : {write_lane1_bottom, write_lane0_bottom};

    // Bank commands, registered so that the macro pins see flops only
    logic [3:0]  bank_enable;
    logic [3:0]  bank_write;
    logic [3:0]  bank_read;
    logic [9:0]  bank_addr [4];
    logic [63:0] bank_data [4];
    logic [3:0]  next_enable;
    logic [3:0]  next_write;
    logic [3:0]  next_read;
    logic [9:0]  next_addr [4];
    logic [63:0] next_data [4];

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            next_enable[bank] = 1'b0;
            next_write[bank] = 1'b0;
            next_read[bank] = 1'b0;
            next_addr[bank] = read_addr_a;
            next_data[bank] = write_word_a;
            if (read_valid && read_bank_a == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_read[bank] = 1'b1;
                next_addr[bank] = read_addr_a;
            end
            if (read_valid && read_bank_b == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_read[bank] = 1'b1;
                next_addr[bank] = read_addr_b;
            end
            if (write_valid && write_bank_a == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_write[bank] = 1'b1;
                next_addr[bank] = write_addr_a;
                next_data[bank] = write_word_a;
            end
            if (write_valid && write_bank_b == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_write[bank] = 1'b1;
                next_addr[bank] = write_addr_b;
                next_data[bank] = write_word_b;
            end
            if (capture_valid && capture_bank == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_write[bank] = 1'b1;
                next_addr[bank] = capture_addr;
                next_data[bank] = capture_data;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write <= '0;
            bank_read <= '0;
        end else begin
            bank_enable <= next_enable;
            bank_write <= next_write;
            bank_read <= next_read;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_addr[bank] <= next_addr[bank];
            bank_data[bank] <= next_data[bank];
        end
    end

    // Macros and read-data registers. Nothing but the register may sit on
    // the macro output, because its read takes most of the cycle.
    logic [63:0] macro_data [4];
    logic [63:0] read_data [4];
    logic [3:0]  read_done;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_1024x64 u_sram (
            .clk      (clk),
            .men      (bank_enable[bank]),
            .wen      (bank_write[bank]),
            .ren      (bank_read[bank]),
            .addr     (bank_addr[bank]),
            .din      (bank_data[bank]),
            .bit_mask ({64{1'b1}}),
            .dout     (macro_data[bank])
        );

        always_ff @(posedge clk) begin
            if (read_done[bank]) begin
                read_data[bank] <= macro_data[bank];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= '0;
        end else begin
            read_done <= bank_read;
        end
    end

    // Crossbar to the lanes, one cycle after the read-data registers
    logic [1:0] select_a_1;
    logic [1:0] select_b_1;
    logic       word_mode_1;
    logic [1:0] select_a_2;
    logic [1:0] select_b_2;
    logic       word_mode_2;
    logic [1:0] select_a_3;
    logic [1:0] select_b_3;
    logic       word_mode_3;

    always_ff @(posedge clk) begin
        select_a_1 <= read_bank_a;
        select_b_1 <= read_bank_b;
        word_mode_1 <= read_word_mode;
        select_a_2 <= select_a_1;
        select_b_2 <= select_b_1;
        word_mode_2 <= word_mode_1;
        select_a_3 <= select_a_2;
        select_b_3 <= select_b_2;
        word_mode_3 <= word_mode_2;
    end

    logic [63:0] word_a;
    logic [63:0] word_b;

    assign word_a = read_data[select_a_3];
    assign word_b = read_data[select_b_3];

    always_ff @(posedge clk) begin
        lane0_a <= word_a[31:0];
        lane0_b <= word_mode_3 ? word_a[63:32] : word_b[31:0];
        lane1_a <= word_mode_3 ? word_b[31:0] : word_a[63:32];
        lane1_b <= word_b[63:32];
    end

    // Two accesses to one bank in a cycle would be a schedule fault
`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (rst_n && access_count(bank) > 1) begin
                $error("burst_mem: bank %0d has %0d accesses in one cycle", bank, access_count(bank));
            end
        end
    end

    function automatic int access_count(input int bank);
        int count;
        count = 0;
        count += int'(read_valid && read_bank_a == 2'(bank));
        count += int'(read_valid && read_bank_b == 2'(bank));
        count += int'(write_valid && write_bank_a == 2'(bank));
        count += int'(write_valid && write_bank_b == 2'(bank));
        count += int'(capture_valid && capture_bank == 2'(bank));
        return count;
    endfunction
`endif

endmodule
