// Behavioural clock gate for unit simulation: the enable is latched while the clock is low.
module mfe_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
