// Two-flop synchroniser of an active-low reset, for assertion and release.
module mfe_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    // The raw reset feeds only the first D input. An asynchronous clear would
    // let neighbours see a port handshake change between clock edges.
    reg sync_first_q;
    reg sync_second_q;

    always @(posedge clk) begin
        sync_first_q <= reset_in_n;
        sync_second_q <= sync_first_q;
    end

    assign reset_out_n = sync_second_q;

endmodule
