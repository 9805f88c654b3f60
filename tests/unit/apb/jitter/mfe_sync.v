// Synchroniser model whose first flop takes a change up to one edge late at random.
module mfe_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    // A late capture stands for a metastable first flop that settles to the
    // old value. It lets the bench show that no handshake rule depends on an
    // exact synchroniser delay.
    reg sync_first_q;
    reg sync_second_q;
    reg late_q = 1'b0;                         // the last edge was late

    always @(posedge clk) begin
        late_q <= 1'b0;
        if (data_in != sync_first_q && !late_q && $urandom_range(0, 1) == 0)
            late_q <= 1'b1;
        else
            sync_first_q <= data_in;
        sync_second_q <= sync_first_q;
    end

    assign data_out = sync_second_q;

endmodule
