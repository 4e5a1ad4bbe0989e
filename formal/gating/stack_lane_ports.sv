// Ports of stack_lane, for the detect_stack proof, which cuts the lanes
module stack_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        req_read,
    input  logic        req_add,
    input  logic        req_bank,
    input  logic [9:0]  req_addr,
    input  logic        req_mask_low,
    input  logic        req_mask_high,
    input  logic [63:0] req_sample,
    input  logic        clear_valid,
    input  logic        clear_both,
    input  logic        clear_bank,
    input  logic [9:0]  clear_addr,
    output logic [63:0] read_data
);
endmodule
