`timescale 1ns / 1ps

// Scan shift of the dda_chip netlist: four chains from scan_in to scan_out,
// either a 0101 flush (+test=flush) or random data (+test=random)
module scan_tb;

    localparam int CHAINS = 4;
    localparam real PERIOD = 50.0;
    localparam real DRIVE = 5.0;        // after the falling edge
    localparam real SAMPLE = 20.0;      // ahead of the rising edge at PERIOD / 2
    localparam int SNAPSHOTS = 8;
    localparam int SEARCH = 64;
    localparam int PRINT_LIMIT = 10;

    // Chain lengths and members, written for the netlist under test
    `include "chains.svh"

    localparam int MOST_CYCLES = 3 * LONGEST;

    logic       clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       scan_en = 1'b1;
    logic       test_mode = 1'b1;
    logic [3:0] scan_in = 4'b0000;
    wire  [3:0] scan_out;
    logic       adc_clk = 1'b0;
    logic [7:0] adc_i = 8'd0;
    logic [7:0] adc_q = 8'd0;
    logic       adc_gate = 1'b0;
    logic       adc_burst = 1'b0;
    wire        fe_clk;
    wire  [7:0] fe_data;
    wire        fe_strobe;
    wire        wf_clk;
    wire  [7:0] wf_data;
    wire        wf_valid;
    logic       spi_sclk = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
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

    always #(PERIOD / 2) clk = ~clk;

    string test;
    int    cycles;
    int    seed;
    logic  sent [0:CHAINS - 1][0:MOST_CYCLES - 1];
    logic  seen [0:CHAINS - 1][0:MOST_CYCLES - 1];
    int    mismatches [0:CHAINS - 1];
    int    compared [0:CHAINS - 1];
    int    first_miss [0:CHAINS - 1];
    int    snapshot_at [0:SNAPSHOTS - 1];
    int    order_checked = 0;
    int    order_misses = 0;
    int    failed = 0;
    string failed_chains = "";

    // Stage j of a chain holds the bit sent j + 1 cycles ago
    task automatic check_order(int cycle);
        logic expected;
        read_flops();
        for (int number = 0; number < FLOPS; number++) begin
            expected = sent[flop_chain[number]][cycle - 1 - flop_stage[number]];
            order_checked++;
            if (flop_value[number] !== expected) begin
                if (order_misses < PRINT_LIMIT)
                    $display("cycle %0d: chain %0d stage %0d %s holds %b, expected %b", cycle,
                             flop_chain[number], flop_stage[number], flop_name(number),
                             flop_value[number], expected);
                order_misses++;
            end
        end
    endtask

    // Shift length near the expected one that explains the output best
    task automatic best_delay(input int chain, output int best, output int best_misses);
        int misses;
        best = -1;
        best_misses = cycles + 1;
        for (int delay = chain_length[chain] > SEARCH ? chain_length[chain] - SEARCH : 1;
             delay <= chain_length[chain] + SEARCH; delay++) begin
            misses = 0;
            for (int cycle = delay; cycle < cycles; cycle++)
                if (seen[chain][cycle] !== sent[chain][cycle - delay]) misses++;
            if (misses < best_misses) begin
                best_misses = misses;
                best = delay;
            end
        end
    endtask

    task automatic report_failure(int chain);
        int delay;
        int residue;
        int unknown = 0;
        int ones = 0;
        int observed = 0;
        failed++;
        failed_chains = {failed_chains, $sformatf(" %0d", chain)};
        for (int cycle = chain_length[chain]; cycle < cycles; cycle++) begin
            observed++;
            if (seen[chain][cycle] === 1'b1) ones++;
            else if (seen[chain][cycle] !== 1'b0) unknown++;
        end
        $display("%s chain %0d FAIL: %0d flip-flops, %0d of %0d bits wrong, first at cycle %0d", test,
                 chain, chain_length[chain], mismatches[chain], compared[chain], first_miss[chain]);
        if (unknown > 0)
            $display("%s chain %0d: scan_out unknown in %0d cycles", test, chain, unknown);
        else if (ones == 0 || ones == observed)
            $display("%s chain %0d: scan_out stuck at %0d", test, chain, ones == 0 ? 0 : 1);
        else if (test == "random") begin
            best_delay(chain, delay, residue);
            if (residue == 0)
                $display("%s chain %0d: scan_out follows scan_in by %0d cycles instead of %0d",
                         test, chain, delay, chain_length[chain]);
            else
                $display("%s chain %0d: no shift length near %0d matches (best %0d with %0d errors)",
                         test, chain, chain_length[chain], delay, residue);
        end
    endtask

    initial begin
        int state;
        logic [31:0] bits;
        string lengths;

        if (!$value$plusargs("test=%s", test) || !(test == "flush" || test == "random")) begin
            $display("SCAN FAIL give +test=flush or +test=random");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            $display("SCAN FAIL no +seed given");
            $finish;
        end
        load_chains();
        lengths = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            compared[chain] = 0;
            first_miss[chain] = -1;
            lengths = {lengths, $sformatf(" %0d", chain_length[chain])};
        end

        // The flush is 0101 for the longest chain and then 0 while it drains.
        // Random data runs for three chain lengths, so at least two of them
        // come out.
        state = seed;
        cycles = test == "flush" ? 2 * LONGEST : 3 * LONGEST;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            bits = $random(state);
            for (int chain = 0; chain < CHAINS; chain++)
                if (test == "flush")
                    sent[chain][cycle] = cycle < LONGEST ? cycle[0] : 1'b0;
                else
                    sent[chain][cycle] = bits[8 * chain + 5];
        end
        for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++)
            snapshot_at[snapshot] = test == "random" ? LONGEST + snapshot * 2 * LONGEST / SNAPSHOTS : -1;
        $display("%s: %0d cycles of %0.0f ns, seed %0d, chain lengths%s", test, cycles, PERIOD, seed, lengths);

        // Shift
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(DRIVE);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = sent[chain][cycle];
            #(SAMPLE - DRIVE);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                if (cycle >= chain_length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== sent[chain][cycle - chain_length[chain]]) begin
                        if (first_miss[chain] < 0) first_miss[chain] = cycle;
                        mismatches[chain]++;
                    end
                end
            end
            for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++)
                if (cycle == snapshot_at[snapshot]) check_order(cycle);
            #(PERIOD - SAMPLE);
        end

        // Verdict
        for (int chain = 0; chain < CHAINS; chain++)
            if (mismatches[chain] == 0 && compared[chain] > 0)
                $display("%s chain %0d pass: %0d flip-flops, %0d bits compared, 0 mismatches",
                         test, chain, chain_length[chain], compared[chain]);
            else
                report_failure(chain);
        if (test == "random")
            $display("%s chain contents: %0d flip-flops read at %0d cycles, %0d differ from the chain file",
                     test, FLOPS, SNAPSHOTS, order_misses);

        if (failed > 0)
            $display("SCAN FAIL %s: %0d of %0d chains do not shift (chains%s)", test, failed, CHAINS,
                     failed_chains);
        else if (test == "random" && order_checked != FLOPS * SNAPSHOTS)
            $display("SCAN FAIL %s: chain contents read %0d times, expected %0d", test, order_checked,
                     FLOPS * SNAPSHOTS);
        else if (order_misses > 0)
            $display("SCAN FAIL %s: chain contents differ from the chain file in %0d places", test, order_misses);
        else
            $display("SCAN PASS %s: %0d chains of%s flip-flops, %0d cycles, seed %0d", test, CHAINS, lengths,
                     cycles, seed);
        $finish;
    end

endmodule
