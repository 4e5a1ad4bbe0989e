// Clock gate held open, as in scan shift, for the proofs of make proof.
// Every gated register keeps its release-1.0 value on every cycle whatever
// the gate does (make gating-proof), so these proofs may clock it freely.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    assign gated_clk = clk;

endmodule
