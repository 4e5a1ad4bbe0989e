`timescale 1ns / 1ps

// Four-state reset check of dda_chip: every flip-flop, latch and macro word
// starts unknown, and once reset has acted no control output may be unknown,
// and spi_miso must be driven low while spi_cs_n is high
module dda_chip_x_tb;

    localparam real CLK_HALF = 5.0;
    localparam real ADC_HALF = 10.0;
    localparam real ADC_PHASE = 3.7;
    localparam real SCLK_HALF = 50.0;
    localparam int RESET_CYCLES = 20;
    localparam int CHECK_FROM = 4;      // clk edges into reset
    localparam int RUN_CYCLES = 4000;
    localparam int PRINT_LIMIT = 20;

    localparam logic [6:0] REG_ID = 7'h00;
    localparam logic [6:0] REG_STATUS = 7'h02;
    localparam logic [15:0] CHIP_ID = 16'hDDA1;
    localparam logic [15:0] ST_CLEARING = 16'h0100;

    // Chip ports; every input is unknown until power-up at 1 ns
    logic       clk;
    logic       rst_n;
    logic       scan_en;
    logic       test_mode;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;
    logic       adc_clk;
    logic [7:0] adc_i;
    logic [7:0] adc_q;
    logic       adc_gate;
    logic       adc_burst;
    wire        fe_clk;
    wire  [7:0] fe_data;
    wire        fe_strobe;
    wire        wf_clk;
    wire  [7:0] wf_data;
    wire        wf_valid;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire        spi_miso;
    wire        irq;

    dda_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .adc_clk   (adc_clk),
        .adc_i     (adc_i),
        .adc_q     (adc_q),
        .adc_gate  (adc_gate),
        .adc_burst (adc_burst),
        .fe_clk    (fe_clk),
        .fe_data   (fe_data),
        .fe_strobe (fe_strobe),
        .wf_clk    (wf_clk),
        .wf_data   (wf_data),
        .wf_valid  (wf_valid),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq)
    );

    // Failures
    int    errors = 0;
    string first_error = "";

    task automatic fail(input string message);
        string line;
        line = $sformatf("t=%0.1f ns %s", $realtime, message);
        if (errors == 0) begin
            first_error = line;
        end
        errors++;
        if (errors <= PRINT_LIMIT) begin
            $display("FAIL %s", line);
        end
    endtask

    // Power-up and clocks
    // The step from X to the idle level gives every asynchronous reset a
    // falling edge, as the level does in silicon.
    initial begin
        #1;
        rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 4'h0;
        adc_i = 8'h00;
        adc_q = 8'h00;
        adc_gate = 1'b0;
        adc_burst = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        clk = 1'b0;
        adc_clk = 1'b0;
    end

    initial begin
        #1;
        forever begin
            #(CLK_HALF) clk = ~clk;
        end
    end

    initial begin
        #(1 + ADC_PHASE);
        forever begin
            #(ADC_HALF) adc_clk = ~adc_clk;
        end
    end

    // Cycle count and check window
    int  cycle = 0;
    bit  checking = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == CHECK_FROM) begin
            checking <= 1'b1;
        end
    end

    // Chip outputs, mid-cycle
    always @(negedge clk) begin
        if (checking) begin
            if (fe_clk !== 1'b0 && fe_clk !== 1'b1) fail($sformatf("fe_clk = %b", fe_clk));
            if (wf_clk !== 1'b0 && wf_clk !== 1'b1) fail($sformatf("wf_clk = %b", wf_clk));
            if (fe_strobe !== 1'b0) fail($sformatf("fe_strobe = %b", fe_strobe));
            if (fe_data !== 8'h00) fail($sformatf("fe_data = %b", fe_data));
            if (wf_valid !== 1'b0) fail($sformatf("wf_valid = %b", wf_valid));
            if (wf_data !== 8'h00) fail($sformatf("wf_data = %b", wf_data));
            if (irq !== 1'b0) fail($sformatf("irq = %b", irq));
            if (scan_out !== 4'h0) fail($sformatf("scan_out = %b", scan_out));
            if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
                fail($sformatf("spi_miso = %b with spi_cs_n high", spi_miso));
            end
            if (spi_cs_n === 1'b0 && spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
                fail($sformatf("spi_miso = %b with spi_cs_n low", spi_miso));
            end
        end
    end

    // Macro controls
    // The kit model takes an unknown enable as 0, so it is checked here.
    `define DDA_X_MACRO(path, name) \
        always @(negedge clk) begin \
            if (checking) begin \
                if (path.men !== 1'b0 && path.men !== 1'b1) begin \
                    fail($sformatf("%s men = %b", name, path.men)); \
                end else if (path.men === 1'b1 && ^{path.wen, path.ren, path.addr} === 1'bx) begin \
                    fail($sformatf("%s wen %b ren %b addr %b", name, path.wen, path.ren, path.addr)); \
                end \
            end \
        end

    `DDA_X_MACRO(dut.u_core.u_fft_engine.u_burst_mem.g_bank[0].u_sram, "burst bank 0")
    `DDA_X_MACRO(dut.u_core.u_fft_engine.u_burst_mem.g_bank[1].u_sram, "burst bank 1")
    `DDA_X_MACRO(dut.u_core.u_fft_engine.u_burst_mem.g_bank[2].u_sram, "burst bank 2")
    `DDA_X_MACRO(dut.u_core.u_fft_engine.u_burst_mem.g_bank[3].u_sram, "burst bank 3")
    `DDA_X_MACRO(dut.u_core.u_detect_stack.g_lane[0].u_lane.g_bank[0].u_sram, "stack lane 0 bank 0")
    `DDA_X_MACRO(dut.u_core.u_detect_stack.g_lane[0].u_lane.g_bank[1].u_sram, "stack lane 0 bank 1")
    `DDA_X_MACRO(dut.u_core.u_detect_stack.g_lane[1].u_lane.g_bank[0].u_sram, "stack lane 1 bank 0")
    `DDA_X_MACRO(dut.u_core.u_detect_stack.g_lane[1].u_lane.g_bank[1].u_sram, "stack lane 1 bank 1")

    `undef DDA_X_MACRO

    // Stack words after the clear
    `define DDA_X_STACK(path, name) \
        for (int a = 0; a < 1024; a++) begin \
            if (^path.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] === 1'bx) begin \
                unknown_words++; \
                if (unknown_words == 1) begin \
                    fail($sformatf("%s word %0d = %h after the stack clear", name, a, \
                        path.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a])); \
                end \
            end \
        end

    task automatic check_stack_words();
        int unknown_words = 0;
        `DDA_X_STACK(dut.u_core.u_detect_stack.g_lane[0].u_lane.g_bank[0].u_sram, "stack lane 0 bank 0")
        `DDA_X_STACK(dut.u_core.u_detect_stack.g_lane[0].u_lane.g_bank[1].u_sram, "stack lane 0 bank 1")
        `DDA_X_STACK(dut.u_core.u_detect_stack.g_lane[1].u_lane.g_bank[0].u_sram, "stack lane 1 bank 0")
        `DDA_X_STACK(dut.u_core.u_detect_stack.g_lane[1].u_lane.g_bank[1].u_sram, "stack lane 1 bank 1")
        if (unknown_words > 0) begin
            fail($sformatf("%0d of 4096 stack words unknown", unknown_words));
        end
    endtask

    `undef DDA_X_STACK

    // SPI master, mode 0
    task automatic spi_byte(input logic [7:0] mosi_byte, output logic [7:0] miso_byte);
        for (int b = 7; b >= 0; b--) begin
            spi_mosi = mosi_byte[b];
            #(SCLK_HALF - 10.0);
            miso_byte[b] = spi_miso;
            #10.0 spi_sclk = 1'b1;
            #(SCLK_HALF) spi_sclk = 1'b0;
            #10.0;
        end
    endtask

    task automatic spi_read(input logic [6:0] addr, output logic [15:0] value);
        logic [7:0] command_in;
        logic [7:0] dummy_in;
        logic [7:0] high_in;
        logic [7:0] low_in;
        spi_cs_n = 1'b0;
        #50.0;
        spi_byte({1'b1, addr}, command_in);
        spi_byte(8'h00, dummy_in);
        spi_byte(8'h00, high_in);
        spi_byte(8'h00, low_in);
        #60.0 spi_cs_n = 1'b1;
        #100.0;
        if ({command_in, dummy_in} !== 16'h0000) begin
            fail($sformatf("spi_miso = %b %b in the command and dummy bytes", command_in, dummy_in));
        end
        value = {high_in, low_in};
    endtask

    // Sequence
    logic [15:0] value;
    int          reads;

    initial begin
        // A run that does not start unknown proves nothing
        #0.5;
        if (irq !== 1'bx || fe_strobe !== 1'bx) begin
            fail($sformatf("irq = %b, fe_strobe = %b before reset, expected x", irq, fe_strobe));
        end
        if (^dut.u_core.u_detect_stack.g_lane[0].u_lane.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0] !== 1'bx) begin
            fail("stack word 0 known before reset, expected x");
        end

        #0.5;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        repeat (4) @(posedge clk);

        spi_read(REG_STATUS, value);
        if (value !== ST_CLEARING) begin
            fail($sformatf("STATUS = %h during the stack clear, expected %h", value, ST_CLEARING));
        end
        $display("STATUS %h at %0.1f ns", value, $realtime);

        spi_read(REG_ID, value);
        if (value !== CHIP_ID) begin
            fail($sformatf("ID = %h, expected %h", value, CHIP_ID));
        end
        $display("ID %h at %0.1f ns", value, $realtime);

        reads = 0;
        do begin
            repeat (200) @(posedge clk);
            spi_read(REG_STATUS, value);
            reads++;
        end while (value === ST_CLEARING && reads < 10);
        if (value !== 16'h0000) begin
            fail($sformatf("STATUS = %h after %0d reads, expected 0000", value, reads));
        end
        $display("STATUS %h at %0.1f ns", value, $realtime);

        check_stack_words();

        while (cycle < RUN_CYCLES) begin
            @(posedge clk);
        end
        @(negedge clk);

        if (errors == 0) begin
            $display("FOUR-STATE PASS (%0d clk cycles checked)", cycle - CHECK_FROM);
        end else begin
            $display("FOUR-STATE FAIL %0d errors, first: %s", errors, first_error);
        end
        $finish(0);
    end

    initial begin
        #100_000;
        $display("FOUR-STATE FAIL watchdog at %0.1f ns", $realtime);
        $finish(0);
    end

endmodule
