// Nothing samples the reference of location 48 at an edge where its gate is open
module ref_gate_check (
    input logic clk,
    input logic scan_en,
    input logic gate_enable,
    input logic gate_test,
    input logic valid_1,
    input logic divider_busy,
    input logic add_2
);

    logic       gate_open;
    logic [3:1] gate_open_past = '0;

    assign gate_open = gate_enable | gate_test;

    always_ff @(posedge clk) begin
        gate_open_past <= {gate_open_past[2:1], gate_open};
    end

    // Mission mode
    always_comb begin
        assume (!scan_en);
        if (gate_open) begin
            assert (!valid_1);
            assert (!divider_busy);
        end
        if (gate_open_past[3]) begin
            assert (!add_2);
        end
    end

endmodule

bind core_control ref_gate_check u_ref_gate_check (
    .clk          (clk),
    .scan_en      (scan_en),
    .gate_enable  (u_detect_stack.g_ref[48].u_ref_gate.enable),
    .gate_test    (u_detect_stack.g_ref[48].u_ref_gate.test_enable),
    .valid_1      (u_detect_stack.valid_1),
    .divider_busy (u_retracker.u_divider.busy),
    .add_2        (u_detect_stack.g_lane[1].u_lane.add_2)
);
