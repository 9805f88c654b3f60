// Round-robin merge of the descriptor and gather reads onto the AR channel.
module mfe_ar_arb (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        desc_ar_valid,
    output wire        desc_ar_ready,
    input  wire [39:0] desc_ar_addr,
    input  wire [2:0]  desc_ar_size,
    input  wire [5:0]  desc_ar_id,
    input  wire        gather_ar_valid,
    output wire        gather_ar_ready,
    input  wire [39:0] gather_ar_addr,
    input  wire [2:0]  gather_ar_size,
    input  wire [5:0]  gather_ar_id,
    output wire        axi_arvalid,
    input  wire        axi_arready,
    output wire [39:0] axi_araddr,
    output wire [7:0]  axi_arlen,
    output wire [2:0]  axi_arsize,
    output wire [1:0]  axi_arburst,
    output wire [5:0]  axi_arid
);

    // SKID BUFFER
    reg [1:0]  fill_q;
    reg        write_pointer_q;
    reg        read_pointer_q;
    wire [48:0] entry [0:1];

    // OUTPUT REGISTER
    reg        out_valid_q;
    reg [48:0] out_request_q;

    // ROUND ROBIN
    reg last_gather_q;

    wire space = ~fill_q[1];
    wire gather_turn = ~desc_ar_valid | ~last_gather_q;
    wire grant_gather = gather_ar_valid & gather_turn;
    wire push = space & (desc_ar_valid | gather_ar_valid);
    wire [48:0] request = grant_gather ? {gather_ar_id, gather_ar_size, gather_ar_addr} : {desc_ar_id, desc_ar_size, desc_ar_addr};

    assign gather_ar_ready = space & gather_turn;
    assign desc_ar_ready = space & ~grant_gather;

    // OUTPUT LOAD
    // axi_arready drives the load of the output register through this OR
    // alone. The request itself loads only when the skid buffer holds one.
    wire load = ~out_valid_q | axi_arready;
    wire skid_empty = fill_q == 2'd0;
    wire pop = load & ~skid_empty;

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_q <= 2'd0;
            write_pointer_q <= 1'b0;
            read_pointer_q <= 1'b0;
            out_valid_q <= 1'b0;
            last_gather_q <= 1'b0;
        end else begin
            fill_q <= fill_q + {1'b0, push} - {1'b0, pop};
            if (push)
                write_pointer_q <= ~write_pointer_q;
            if (pop)
                read_pointer_q <= ~read_pointer_q;
            if (load)
                out_valid_q <= ~skid_empty;
            if (push)
                last_gather_q <= grant_gather;
        end
    end

    genvar k;

    generate
        for (k = 0; k < 2; k = k + 1) begin : skid_entry
            wire       entry_clk;
            reg [48:0] request_q;

            mfe_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (push & (write_pointer_q == k)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                request_q <= request;
            end

            assign entry[k] = request_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (pop)
            out_request_q <= entry[read_pointer_q];
    end

    // PORT
    assign axi_arvalid = out_valid_q & reset_n;
    assign axi_araddr = out_request_q[39:0];
    assign axi_arsize = out_request_q[42:40];
    assign axi_arid = out_request_q[48:43];
    assign axi_arlen = 8'd0;
    assign axi_arburst = 2'd1;

endmodule
