// Behavioural clock gate for unit tests: enable latched while the clock is low.
module mfe_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latch;

    always @(*) begin
        if (!clk)
            enable_latch = enable | test_enable;
    end

    assign gated_clk = clk & enable_latch;

endmodule
