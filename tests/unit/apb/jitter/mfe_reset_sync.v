// Reset synchroniser model whose first flop takes a change up to one edge late at random.
module mfe_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg sync_first_q;
    reg sync_second_q;
    reg late_q = 1'b0;                         // the last edge was late

    always @(posedge clk) begin
        late_q <= 1'b0;
        if (reset_in_n != sync_first_q && !late_q && $urandom_range(0, 1) == 0)
            late_q <= 1'b1;
        else
            sync_first_q <= reset_in_n;
        sync_second_q <= sync_first_q;
    end

    assign reset_out_n = sync_second_q;

endmodule
