// Stack accumulator add, wrapping at 2^32
module stack_accumulate (
    input  logic [31:0] stored,
    input  logic [31:0] addend,
    output logic [31:0] sum
);

    assign sum = stored + addend;

endmodule
