// One-read one-write 64 x 64 register file macro, written whole words.
module mfe_regfile_64x64 (
    input  wire        clk,
    input  wire        we,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        re,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
