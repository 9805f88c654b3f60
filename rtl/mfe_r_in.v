// R input register, its skid buffer and the hand-off of each beat by ID.
module mfe_r_in (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [511:0] axi_rdata,
    input  wire [5:0]   axi_rid,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire         ar_valid,
    input  wire         ar_ready,
    input  wire [5:0]   ar_id,
    output wire [511:0] beat_data,
    output wire [1:0]   beat_resp,
    output wire [5:0]   beat_id,
    output wire         beat_expected,
    output wire         desc_valid,
    input  wire         desc_ready,
    output wire         list_valid,
    input  wire         list_ready,
    output wire         index_valid,
    input  wire         index_ready,
    output wire         vertex_valid,
    output reg          id_error
);

    // INPUT REGISTER
    reg         ready_q;
    reg         input_valid_q;
    reg [519:0] input_beat_q;

    // SKID BUFFER
    reg [1:0]   fill_q;
    reg         skid_empty_q;                  // selects the head for all 520 bits
    reg         write_pointer_q;
    reg         read_pointer_q;
    wire [519:0] entry_beat [0:1];
    wire [4:0]   entry_class [0:1];
    wire         entry_expected [0:1];

    // CAPTURE
    // The input register loads in every cycle, since it never holds a beat
    // and input_valid_q marks the cycles in which it has one. The read data
    // then goes straight into the flops. axi_rlast is not used.
    wire capture = axi_rvalid & axi_rready;

    always @(posedge clk) begin
        input_beat_q <= {axi_rid, axi_rresp, axi_rdata};
    end

    // CLASS
    // One bit each for descriptor, list, index, vertex and any other ID,
    // decoded from the input register and kept with the skid entries.
    wire [5:0] input_id = input_beat_q[519:514];
    wire [4:0] input_class;

    assign input_class[0] = input_id == 6'd0;
    assign input_class[1] = input_id == 6'd1;
    assign input_class[2] = input_id == 6'd2;
    assign input_class[3] = input_id[5];
    assign input_class[4] = ~input_id[5] & (input_id[4:2] != 3'd0 | input_id[1:0] == 2'd3);

    // READS OUTSTANDING
    // A beat on ID 0 or on IDs 32 to 63 answers a read only when the read's
    // AR handshake came at an earlier edge than the beat's capture. Each beat
    // is judged in the cycle after its capture, against the handshakes before
    // that edge, and the judgement travels with it through the skid buffer,
    // where it may wait behind a stalled head.
    reg        ar_desc_q;                      // descriptor read taken at the last edge
    reg        ar_record_q;                    // record read taken at the last edge
    reg [4:0]  ar_slot_q;
    reg [3:0]  desc_outstanding_q;
    reg [31:0] record_outstanding_q;           // by ID - 32

    wire ar_taken = ar_valid & ar_ready;
    wire desc_expected = desc_outstanding_q != 4'd0;
    wire record_expected = record_outstanding_q[input_id[4:0]];
    wire input_expected = input_class[0] ? desc_expected : record_expected;
    wire desc_answer = input_valid_q & input_class[0] & desc_expected;
    wire record_answer = input_valid_q & input_class[3] & record_expected;

    always @(posedge clk) begin
        if (!reset_n) begin
            ar_desc_q <= 1'b0;
            ar_record_q <= 1'b0;
            desc_outstanding_q <= 4'd0;
            record_outstanding_q <= 32'd0;
        end else begin
            ar_desc_q <= ar_taken & (ar_id == 6'd0);
            ar_record_q <= ar_taken & ar_id[5];
            desc_outstanding_q <= desc_outstanding_q + {3'd0, ar_desc_q} - {3'd0, desc_answer};
            if (record_answer)
                record_outstanding_q[input_id[4:0]] <= 1'b0;
            if (ar_record_q)
                record_outstanding_q[ar_slot_q] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        ar_slot_q <= ar_id[4:0];
    end

    // HEAD BEAT
    // With the skid buffer empty the input register itself is the head, so a
    // beat is offered in the cycle after its capture edge.
    wire skid_empty = skid_empty_q;
    wire head_valid = ~skid_empty | input_valid_q;
    wire [519:0] head_beat = skid_empty ? input_beat_q : entry_beat[read_pointer_q];
    wire [4:0] head_class = skid_empty ? input_class : entry_class[read_pointer_q];
    wire head_expected = skid_empty ? input_expected : entry_expected[read_pointer_q];

    wire stalled = (head_class[0] & ~desc_ready) | (head_class[1] & ~list_ready) | (head_class[2] & ~index_ready);
    wire taken = head_valid & ~stalled;

    // SKID CONTROL
    // The input register never holds: its beat is taken as the head or goes
    // into the skid buffer at the next edge.
    wire pop = ~skid_empty & taken;
    wire push = input_valid_q & ~(skid_empty & taken);
    wire [1:0] fill_next = fill_q + {1'b0, push} - {1'b0, pop};

    // The next ready counts a beat at this edge whenever ready is high, so
    // axi_rvalid stays out of the ready path. After a stall the ready falls
    // for a cycle until the skid buffer is empty again, which restores the
    // path from the input register to the consumers.
    wire ready_next = fill_next == 2'd0 | (fill_next == 2'd1 & ~ready_q);

    always @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
            input_valid_q <= 1'b0;
            fill_q <= 2'd0;
            skid_empty_q <= 1'b1;
            write_pointer_q <= 1'b0;
            read_pointer_q <= 1'b0;
            id_error <= 1'b0;
        end else begin
            ready_q <= ready_next;
            input_valid_q <= capture;
            fill_q <= fill_next;
            skid_empty_q <= fill_next == 2'd0;
            if (push)
                write_pointer_q <= ~write_pointer_q;
            if (pop)
                read_pointer_q <= ~read_pointer_q;
            id_error <= head_valid & head_class[4];
        end
    end

    // SKID ENTRIES
    // The ready rule never lets a beat wait in the input register while both
    // entries are full, so the entry at the write pointer is free whenever
    // the input register holds a beat. Writing it then, taken or not, keeps
    // the consumer readies off the load enables of the 520 bits.
    genvar k;

    generate
        for (k = 0; k < 2; k = k + 1) begin : entry
            wire        entry_clk;
            reg [519:0] beat_q;
            reg [4:0]   class_q;
            reg         expected_q;

            mfe_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (input_valid_q & (write_pointer_q == k)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat_q <= input_beat_q;
                class_q <= input_class;
                expected_q <= input_expected;
            end

            assign entry_beat[k] = beat_q;
            assign entry_class[k] = class_q;
            assign entry_expected[k] = expected_q;
        end
    endgenerate

    // OUTPUTS
    assign axi_rready = ready_q & reset_n;
    assign beat_data = head_beat[511:0];
    assign beat_resp = head_beat[513:512];
    assign beat_id = head_beat[519:514];
    assign beat_expected = head_expected;
    assign desc_valid = head_valid & head_class[0];
    assign list_valid = head_valid & head_class[1];
    assign index_valid = head_valid & head_class[2];
    assign vertex_valid = head_valid & head_class[3];

endmodule
