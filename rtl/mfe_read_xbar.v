// Window registers that take the vertex records from the banks, one clock gate each.
module mfe_read_xbar #(
    parameter WINDOW = 3
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_en,
    input  wire [6*WINDOW-1:0]   load,
    input  wire [18*WINDOW-1:0]  select,
    input  wire [511:0]          bank_rdata,
    output wire [384*WINDOW-1:0] window_data
);

    // WINDOW REGISTERS
    genvar g;
    generate
        for (g = 0; g < 6*WINDOW; g = g + 1) begin : place
            wire        gated_clk;
            wire [2:0]  bank = select[3*g +: 3];
            reg  [63:0] bank_data;
            reg  [63:0] record;

            always @* begin : bank_mux
                integer b;

                bank_data = 64'd0;
                for (b = 0; b < 8; b = b + 1) begin
                    bank_data = bank_data | ({64{bank == b[2:0]}} & bank_rdata[64*b +: 64]);
                end
            end

            mfe_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load[g]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                record <= bank_data;
            end

            assign window_data[64*g +: 64] = record;
        end
    endgenerate

endmodule
