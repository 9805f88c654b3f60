// Work-item port register and its two-entry skid buffer.
module mfe_wi_in (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        wi_valid,
    output wire        wi_ready,
    input  wire [63:0] wi_data,
    input  wire        cfg_enable,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output reg         accept_event,
    output wire        busy
);

    // PORT REGISTER
    reg        ready_q;
    reg        port_valid_q;
    reg [63:0] port_data_q;

    // SKID BUFFER
    reg [1:0]  fill_q;
    reg [63:0] head_data_q;
    reg [63:0] next_data_q;

    // HANDSHAKES
    wire accept = wi_valid & wi_ready;
    wire pop = out_valid & out_ready;
    wire skid_full = fill_q[1];
    wire port_move = port_valid_q & (~skid_full | pop);
    wire port_hold = port_valid_q & ~port_move;

    // FILL LEVEL
    // After an edge that leaves the skid buffer with room, the port register
    // moves on at the next edge. So ready needs only the fill level, and
    // wi_valid goes straight into a register.
    wire [1:0] fill_next = fill_q + {1'b0, port_move} - {1'b0, pop};
    wire ready_next = cfg_enable & ~fill_next[1];

    always @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
            port_valid_q <= 1'b0;
            fill_q <= 2'd0;
            accept_event <= 1'b0;
        end else begin
            ready_q <= ready_next;
            port_valid_q <= accept | port_hold;
            fill_q <= fill_next;
            accept_event <= accept;
        end
    end

    // PORT DATA
    always @(posedge clk) begin
        if (ready_q)
            port_data_q <= wi_data;
    end

    // SKID DATA
    wire head_shift = pop & skid_full;
    wire head_load = head_shift | (port_move & (fill_q == 2'd0 | (fill_q == 2'd1 & pop)));
    wire next_load = port_move & ((fill_q == 2'd1 & ~pop) | (skid_full & pop));
    wire head_clk;
    wire next_clk;

    mfe_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    mfe_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge head_clk) begin
        head_data_q <= head_shift ? next_data_q : port_data_q;
    end

    always @(posedge next_clk) begin
        next_data_q <= port_data_q;
    end

    // OUTPUTS
    assign wi_ready = ready_q & reset_n;
    assign out_valid = fill_q != 2'd0;
    assign out_data = head_data_q;
    assign busy = port_valid_q | out_valid;

endmodule
