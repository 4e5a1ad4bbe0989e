// Behavioural models of the kit cells behind the wrappers, for Verilator,
// which does not evaluate the delayed timing-check nets of the kit models

module sg13g2_dfrbpq_1 (
    output logic Q,
    input  logic CLK,
    input  logic D,
    input  logic RESET_B
);

    always_ff @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= D;
        end
    end

endmodule

module sg13g2_dlhrq_1 (
    output logic Q,
    input  logic D,
    input  logic GATE,
    input  logic RESET_B
);

    always_latch begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (GATE) begin
            Q = D;
        end
    end

endmodule

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_1 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_and2_1 (
    output logic X,
    input  logic A,
    input  logic B
);

    assign X = A & B;

endmodule

module sg13g2_tiehi (
    output logic L_HI
);

    assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
    output logic L_LO
);

    assign L_LO = 1'b0;

endmodule
