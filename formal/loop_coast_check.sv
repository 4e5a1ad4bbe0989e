// A coasting loop update never finds a valid best location
module loop_coast_check (
    input logic loop_start,
    input logic loop_coast,
    input logic best_valid
);

    always_comb begin
        assert (!(loop_start && loop_coast && best_valid));
    end

endmodule

bind core_control loop_coast_check u_loop_coast_check (
    .loop_start (loop_start),
    .loop_coast (loop_coast),
    .best_valid (u_retracker.best_valid)
);
