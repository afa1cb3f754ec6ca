// The reset of every trace: rst_n is low in the first step and free afterwards.
// init is high in the first step only. Read with read_verilog -formal, for $initstate.
module first_step (
    input wire rst_n,
    output wire init
);
    assign init = $initstate;

    always @* begin
        if ($initstate)
            assume (!rst_n);
    end
endmodule
