// Unit testbench: clocking, resets, test mode and the SPI path of dda_core
`timescale 1ns / 1ps

module tb_core_io;

    localparam real SPI_HALF = 50.0;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       scan_en = 1'b0;
    logic       test_mode = 1'b0;
    logic [3:0] scan_out;
    logic       adc_clk = 1'b0;
    logic [7:0] adc_i = 8'd0;
    logic [7:0] adc_q = 8'd0;
    logic       adc_gate = 1'b0;
    logic       adc_burst = 1'b0;
    logic       fe_clk;
    logic [7:0] fe_data;
    logic       fe_strobe;
    logic       wf_clk;
    logic [7:0] wf_data;
    logic       wf_valid;
    logic       spi_sclk = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    logic       spi_miso;
    logic       irq;

    logic [7:0] tx_bytes [8];
    logic [7:0] rx_bytes [8];
    int         errors = 0;
    int         checks = 0;
    int         break_case = 0;
    int         abort_pulses = 0;

    always #5 clk = ~clk;
    always #10.0037 adc_clk = ~adc_clk;

    dda_core dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (4'b1010),
        .scan_out    (scan_out),
        .adc_clk     (adc_clk),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .adc_gate    (adc_gate),
        .adc_burst   (adc_burst),
        .fe_clk      (fe_clk),
        .fe_data     (fe_data),
        .fe_strobe   (fe_strobe),
        .wf_clk      (wf_clk),
        .wf_data     (wf_data),
        .wf_valid    (wf_valid),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .irq         (irq)
    );

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want) begin
            $display("FAIL %0t: %s got %h want %h", $time, what, got, want);
            errors++;
        end
    endtask

    task automatic spi_frame(input int count);
        #($urandom_range(0, 9999) * 0.001);
        spi_cs_n = 1'b0;
        #60;
        for (int index = 0; index < count * 8; index++) begin
            spi_mosi = tx_bytes[index / 8][7 - index % 8];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            rx_bytes[index / 8][7 - index % 8] = spi_miso;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #60;
        spi_cs_n = 1'b1;
        #120;
    endtask

    task automatic reg_write(input logic [6:0] addr, input logic [15:0] value);
        tx_bytes[0] = {1'b0, addr};
        tx_bytes[1] = value[15:8];
        tx_bytes[2] = value[7:0];
        spi_frame(3);
    endtask

    task automatic expect_reg(input string name, input logic [6:0] addr, input logic [15:0] want);
        tx_bytes[0] = {1'b1, addr};
        tx_bytes[1] = 8'h00;
        tx_bytes[2] = 8'h00;
        tx_bytes[3] = 8'h00;
        spi_frame(4);
        check(name, {rx_bytes[2], rx_bytes[3]}, want);
    endtask

    // Forwarded clocks in phase, fwd_phase ahead of their rising edges
    logic last_fe_clk = 1'b0;
    logic was_running = 1'b0;

    always @(posedge clk) begin
        if (was_running && dut.core_rst_n && !test_mode) begin
            checks++;
            if (fe_clk !== wf_clk || fe_clk === last_fe_clk || dut.fwd_phase !== ~fe_clk) begin
                $display("FAIL %0t: fe_clk %b wf_clk %b fwd_phase %b", $time, fe_clk, wf_clk, dut.fwd_phase);
                errors++;
            end
        end
        last_fe_clk = fe_clk;
        was_running = dut.core_rst_n;
        if (dut.capture_abort) begin
            abort_pulses++;
        end
    end

    always @(spi_cs_n or spi_miso) begin
        #0.001;
        if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
            $display("FAIL %0t: spi_miso %b with spi_cs_n high", $time, spi_miso);
            errors++;
        end
    end

    initial begin
        void'($value$plusargs("break=%d", break_case));

        #103;
        rst_n = 1'b1;
        #1;
        tx_bytes[0] = break_case == 1 ? 8'h81 : 8'h80;
        tx_bytes[1] = 8'h00;
        tx_bytes[2] = 8'h00;
        tx_bytes[3] = 8'h00;
        spi_frame(4);
        check("ID through the core", {rx_bytes[2], rx_bytes[3]}, 16'hDDA1);
        check("scan_out", scan_out, 4'd0);
        expect_reg("CLEARING after reset", 7'h02, 16'h0100);

        // Let the stack clear finish
        #11000;

        // Window delay and gain reach the capture unit's staged values
        reg_write(7'h08, 16'h1234);
        reg_write(7'h0A, 16'h00A7);
        #500;
        check("staged offset", dut.u_adc_capture.staged_offset, 6'h34);
        check("staged gain", dut.u_adc_capture.staged_gain, 4'h7);

        // ADC reset from the register
        reg_write(7'h03, 16'h0080);
        reg_write(7'h01, 16'h0001);
        check("ADC side in reset", dut.adc_rst_n, 1'b0);
        check("FIFO read side held", dut.adc_held, 1'b1);
        check("one capture_abort", abort_pulses, 1);
        check("staged values kept", {dut.u_adc_capture.staged_offset, dut.u_adc_capture.staged_gain}, {6'h34, 4'h7});
        check("no irq yet", irq, 1'b0);
        reg_write(7'h01, 16'h0000);
        check("ADC side released", dut.adc_rst_n, 1'b1);
        check("FIFO read side released", dut.adc_held, 1'b0);
        check("irq on ADC_RESET_DONE", irq, 1'b1);
        expect_reg("ADC_RESET_DONE", 7'h02, 16'h0080);
        reg_write(7'h02, 16'h0080);
        check("irq cleared", irq, 1'b0);
        check("still one capture_abort", abort_pulses, 1);

        // In test mode the register bit resets nothing and the clocks are clk
        reg_write(7'h01, 16'h0001);
        check("ADC side in reset again", dut.adc_rst_n, 1'b0);
        @(negedge clk);
        test_mode = 1'b1;
        #1;
        check("ADC reset gated off in test mode", dut.adc_rst_n, 1'b1);
        check("adc_clk replaced by clk", dut.adc_clock, clk);
        check("spi_sclk replaced by clk", dut.spi_clock, clk);
        @(posedge clk);
        #1;
        check("adc_clk replaced by clk, high", dut.adc_clock, 1'b1);
        check("spi_sclk replaced by clk, high", dut.spi_clock, 1'b1);
        check("abort gated off in test mode", abort_pulses, 2);
        rst_n = 1'b0;
        #1;
        check("rst_n resets the core at once in test mode", dut.core_rst_n, 1'b0);
        check("rst_n resets the ADC side at once in test mode", dut.adc_rst_n, 1'b0);
        check("rst_n resets the SPI shift logic in test mode", dut.u_spi_slave.shift_rst_n, 1'b0);
        rst_n = 1'b1;
        #1;
        check("release at once in test mode", {dut.core_rst_n, dut.adc_rst_n, dut.u_spi_slave.shift_rst_n}, 3'b111);

        // Back to functional mode after a reset
        test_mode = 1'b0;
        rst_n = 1'b0;
        #50;
        rst_n = 1'b1;
        #1;
        expect_reg("CTRL back to 0", 7'h01, 16'h0000);
        #11000;
        expect_reg("no ADC_RESET_DONE after rst_n", 7'h02, 16'h0000);

        if (errors == 0) begin
            $display("PASS tb_core_io: %0d checks", checks);
        end else begin
            $display("FAIL tb_core_io: %0d of %0d checks failed", errors, checks);
        end
        $finish;
    end

endmodule
