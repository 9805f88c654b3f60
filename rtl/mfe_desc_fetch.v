// Descriptor reads and the queue of fetched meshlets in the queue SRAM.
module mfe_desc_fetch (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [63:0]  in_data,
    output wire         ar_valid,
    input  wire         ar_ready,
    output wire [39:0]  ar_addr,
    output wire [2:0]   ar_size,
    output wire [5:0]   ar_id,
    input  wire         r_valid,
    output wire         r_ready,
    input  wire [511:0] r_data,
    input  wire [1:0]   r_resp,
    input  wire         r_expected,
    output wire         queue_ce,
    output wire         queue_we,
    output wire [5:0]   queue_addr,
    output wire [255:0] queue_wdata,
    input  wire [255:0] queue_rdata,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_sphere,
    output wire [31:0]  out_cone,
    output wire         out_bypass,
    output wire [103:0] out_side,
    output reg          desc_error,
    output reg          count_error,
    output reg          id_error,
    output wire         busy
);

    // Reads in flight are limited to the depth of the pending array, which
    // holds the meshlet ID bits [17:0] and address bit 5 until the return.
    localparam PENDING = 8;

    // QUEUE POINTERS AND FILL LEVELS
    reg [6:0] issue_pointer_q;                 // rows taken by work items
    reg [6:0] return_pointer_q;                // rows written
    reg [6:0] read_pointer_q;                  // rows read for mfe_cull
    reg [6:0] queued_q;                        // rows taken and not yet read, 0 to 64
    reg [3:0] outstanding_q;                   // reads taken and not yet returned, 0 to 8

    wire queue_room = ~queued_q[6];
    wire pending_room = outstanding_q < PENDING;

    // READ REQUEST
    reg        ar_valid_q;
    reg [34:0] ar_line_q;

    wire ar_free = ~ar_valid_q | ar_ready;
    wire issue = in_valid & in_ready;

    assign in_ready = queue_room & pending_room & ar_free;

    always @(posedge clk) begin
        if (!reset_n)
            ar_valid_q <= 1'b0;
        else if (ar_free)
            ar_valid_q <= issue;
    end

    wire ar_line_clk;

    mfe_clock_gate u_ar_line_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (ar_line_clk)
    );

    always @(posedge ar_line_clk) begin
        ar_line_q <= in_data[39:5];
    end

    assign ar_valid = ar_valid_q;
    assign ar_addr = {ar_line_q, 5'd0};
    assign ar_size = 3'd5;
    assign ar_id = 6'd0;

    // SIDE AND PENDING ARRAYS
    // The entries at the issue pointer are free while there is room, so they
    // are written whenever a work item is offered, whether or not it is taken
    // at this edge. This keeps ar_ready off their write enables.
    reg [5:0]  id_high_q [0:63];               // meshlet ID bits [23:18], by row
    wire [18:0] pending [0:PENDING-1];         // address bit 5 and meshlet ID bits [17:0]

    always @(posedge clk) begin
        if (in_valid & queue_room)
            id_high_q[issue_pointer_q[5:0]] <= in_data[63:58];
    end

    genvar k;

    generate
        for (k = 0; k < PENDING; k = k + 1) begin : pending_entry
            wire       entry_clk;
            reg [18:0] entry_q;

            mfe_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (in_valid & pending_room & (issue_pointer_q[2:0] == k)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= {in_data[5], in_data[57:40]};
            end

            assign pending[k] = entry_q;
        end
    endgenerate

    // RETURN
    // A beat on ID 0 that mfe_r_in found with no read outstanding on AR is
    // dropped, since it would write a row that no work item owns.
    wire write = r_valid & r_expected;

    assign r_ready = 1'b1;

    // PENDING HEAD
    // The entry of the next return is registered a cycle ahead, since its
    // address bit 5 selects the half of all 256 row bits. An entry is last
    // written at the edge its work item is taken, and its beat comes two
    // edges later at the earliest, so the register never needs a bypass.
    reg  [18:0] pending_head_q;
    wire [2:0]  return_next = return_pointer_q[2:0] + {2'd0, write};

    always @(posedge clk) begin
        pending_head_q <= pending[return_next];
    end

    // ROW
    wire [255:0] descriptor = pending_head_q[18] ? r_data[511:256] : r_data[255:0];
    wire [7:0] vertex_count = descriptor[71:64];
    wire [7:0] triangle_count = descriptor[79:72];
    wire read_error = r_resp[1];
    wire count_bad = (vertex_count == 8'd0) | (vertex_count > 8'd64) | (triangle_count == 8'd0) | (triangle_count > 8'd124);
    wire [5:0] vertex_last = vertex_count[5:0] - 6'd1;
    wire [6:0] triangle_last = (read_error | count_bad) ? 7'd127 : triangle_count[6:0] - 7'd1;

    assign queue_wdata = {pending_head_q[17:0], read_error, triangle_last, vertex_last, descriptor[63:32], descriptor[31:0], descriptor[127:96], descriptor[255:128]};

    // SRAM PORT
    // Row writes win over row reads, so a beat is never held.
    reg       head_valid_q;
    reg [5:0] head_id_high_q;

    wire rows_ready = return_pointer_q != read_pointer_q;
    wire read = rows_ready & (~head_valid_q | out_ready) & ~write;

    assign queue_ce = write | read;
    assign queue_we = write;
    assign queue_addr = write ? return_pointer_q[5:0] : read_pointer_q[5:0];

    always @(posedge clk) begin
        if (!reset_n) begin
            issue_pointer_q <= 7'd0;
            return_pointer_q <= 7'd0;
            read_pointer_q <= 7'd0;
            queued_q <= 7'd0;
            outstanding_q <= 4'd0;
            head_valid_q <= 1'b0;
            desc_error <= 1'b0;
            count_error <= 1'b0;
            id_error <= 1'b0;
        end else begin
            if (issue)
                issue_pointer_q <= issue_pointer_q + 7'd1;
            if (write)
                return_pointer_q <= return_pointer_q + 7'd1;
            if (read)
                read_pointer_q <= read_pointer_q + 7'd1;
            queued_q <= queued_q + {6'd0, issue} - {6'd0, read};
            outstanding_q <= outstanding_q + {3'd0, issue} - {3'd0, write};
            if (read)
                head_valid_q <= 1'b1;
            else if (out_ready)
                head_valid_q <= 1'b0;
            desc_error <= write & read_error;
            count_error <= write & ~read_error & count_bad;
            id_error <= r_valid & ~r_expected;
        end
    end

    always @(posedge clk) begin
        if (read)
            head_id_high_q <= id_high_q[read_pointer_q[5:0]];
    end

    // HEAD TO MFE_CULL
    // The SRAM holds the head row on its outputs until the next read.
    wire [6:0] triangle_field = queue_rdata[236:230];
    wire row_read_error = queue_rdata[237];
    wire bypass = triangle_field == 7'd127;

    assign out_valid = head_valid_q;
    assign out_sphere = queue_rdata[127:0];
    assign out_cone = queue_rdata[159:128];
    assign out_bypass = head_valid_q & bypass;
    assign out_side[31:0] = queue_rdata[191:160];
    assign out_side[63:32] = queue_rdata[223:192];
    assign out_side[70:64] = {1'b0, queue_rdata[229:224]} + 7'd1;
    assign out_side[77:71] = triangle_field + 7'd1;
    assign out_side[101:78] = {head_id_high_q, queue_rdata[255:238]};
    assign out_side[102] = row_read_error;
    assign out_side[103] = bypass & ~row_read_error;

    // BUSY
    assign busy = (queued_q != 7'd0) | head_valid_q;

endmodule
