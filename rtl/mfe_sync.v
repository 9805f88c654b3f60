// Two-flop synchroniser for one level signal.
module mfe_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg sync_first_q;
    reg sync_second_q;

    always @(posedge clk) begin
        sync_first_q <= data_in;
        sync_second_q <= sync_first_q;
    end

    assign data_out = sync_second_q;

endmodule
