// Overflow of the saturating stack_lane against one with addend_top tied low
module stack_lane_overflow_check #(
    parameter logic [31:0] ADDEND_LIMIT = 32'h8000_0000
) (
    input logic        clk,
    input logic [31:0] addend_low,
    input logic [31:0] addend_high,
    input logic [1:0]  stored_top,
    input logic [63:0] write_data,
    input logic [63:0] write_word
);

    logic       started = 1'b0;
    logic [1:0] overflow_tied;

    // The write registers have no reset and load at every edge
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    for (genvar half = 0; half < 2; half++) begin : g_tied
        assign overflow_tied[half] = stored_top[half] & !write_data[32 * half + 31];
    end

    always_comb begin
        assume (addend_low <= ADDEND_LIMIT);
        assume (addend_high <= ADDEND_LIMIT);
        if (started) begin
            assert (write_word == (write_data | {{32{overflow_tied[1]}}, {32{overflow_tied[0]}}}));
        end
    end

endmodule

bind stack_lane stack_lane_overflow_check u_overflow_check (.*);
