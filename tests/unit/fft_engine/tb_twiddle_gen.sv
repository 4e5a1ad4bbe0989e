// Testbench of twiddle_gen: every phase, both lanes, rotation on odd phases
module tb_twiddle_gen;

    localparam int LATENCY = 5;

    logic        clk;
    logic [15:0] phase;
    logic        rotate;
    logic [15:0] lane0_cosine;
    logic [16:0] lane0_difference;
    logic [16:0] lane0_total;
    logic [15:0] lane1_cosine;
    logic [16:0] lane1_difference;
    logic [16:0] lane1_total;
    string       folder;
    int          out_file;

    twiddle_gen u_dut (
        .clk              (clk),
        .phase            (phase),
        .rotate           (rotate),
        .lane0_cosine     (lane0_cosine),
        .lane0_difference (lane0_difference),
        .lane0_total      (lane0_total),
        .lane1_cosine     (lane1_cosine),
        .lane1_difference (lane1_difference),
        .lane1_total      (lane1_total)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // The phase is driven as from a register, so the terms of phase p
    // appear LATENCY rising edges after it is applied.
    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case folder");
        end
        out_file = $fopen({folder, "/twiddle_out.txt"}, "w");
        for (int step = 0; step < 65536 + LATENCY - 1; step++) begin
            phase = 16'(step);
            rotate = step[0];
            @(posedge clk);
            #1;
            if (step >= LATENCY - 1) begin
                $fwrite(out_file, "%0d %0d %0d %0d %0d %0d %0d\n", step - (LATENCY - 1),
                        $signed(lane0_cosine), $signed(lane0_difference), $signed(lane0_total),
                        $signed(lane1_cosine), $signed(lane1_difference), $signed(lane1_total));
            end
        end
        $fclose(out_file);
        $finish;
    end

endmodule
