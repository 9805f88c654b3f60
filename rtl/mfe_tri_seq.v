// Triangle sequencer that reads pairs from the index SRAM and schedules their vertex bank reads.
module mfe_tri_seq #(
    parameter WINDOW = 3
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    // Meshlet queue and slots
    input  wire                 mq_valid,
    output wire                 mq_ready,
    input  wire [2:0]           mq_slot,
    input  wire [2:0]           mq_region,
    input  wire [6:0]           mq_vertex_count,
    input  wire [6:0]           mq_triangle_count,
    input  wire [23:0]          mq_id,
    input  wire                 mq_error_meshlet,
    input  wire [7:0]           slot_complete,
    input  wire [7:0]           slot_error,
    output reg                  slot_release,

    // Regions and row writes
    input  wire [4:0]           region_complete,
    input  wire [4:0]           region_error,
    input  wire                 row_valid,
    output wire                 row_ready,
    input  wire [5:0]           row_addr,
    input  wire [255:0]         row_data,

    // Index SRAM
    output wire                 index_ce,
    output wire                 index_we,
    output wire [5:0]           index_addr,
    output wire [255:0]         index_wdata,
    input  wire [255:0]         index_rdata,

    // Vertex bank reads
    output reg  [7:0]           bank_re,
    output reg  [47:0]          bank_raddr,

    // Window registers
    output reg  [6*WINDOW-1:0]  load,
    output wire [18*WINDOW-1:0] select,

    // Packer
    output wire                 pack_valid,
    output wire [1:0]           pack_entry,
    output wire [39:0]          pack_tag,
    output wire                 pack_second,
    output wire                 pack_zero,
    input  wire                 pack_ready,

    output reg                  range_error
);

    // MESHLET START
    reg         active;
    reg  [2:0]  meshlet_slot;
    reg  [6:0]  meshlet_vertex_count;
    reg  [23:0] meshlet_id;
    reg         meshlet_error;
    reg         error_meshlet;
    reg  [6:0]  triangles_left;
    reg  [6:0]  first_triangle;

    reg         head_ready;
    reg         head_row_read;   // row 0 of the head's region is on the index SRAM outputs

    wire head_complete = slot_complete[mq_slot] & region_complete[mq_region];
    wire head_error = slot_error[mq_slot] | region_error[mq_region];
    wire finish;

    // The completion flags of a waiting head only rise, so head_ready may lag them by a cycle. It is
    // cleared at a transfer, because the head that follows has not been looked at yet.
    assign mq_ready = mq_valid & head_ready & (mq_error_meshlet | head_row_read) & (~active | finish);

    wire start = mq_ready;
    wire start_read = start & ~mq_error_meshlet;
    wire [5:0] region_row = {mq_region, 3'b000} + {1'b0, mq_region, 2'b00};

    // Rows that the list fills, 32 bytes each, of which rows 0 and 1 are read at the start
    wire [8:0] list_bytes = {1'b0, mq_triangle_count, 1'b0} + {2'b00, mq_triangle_count};
    wire [8:0] list_rounded = list_bytes + 9'd31;
    wire [3:0] list_rows = list_rounded[8:5];
    wire [3:0] start_rows_left = (list_rows > 4'd2) ? list_rows - 4'd2 : 4'd0;

    // ROW READS
    // Row 0 of the head's region is read ahead once the current meshlet has read all its rows, and
    // then stays on the SRAM outputs, since no other read is issued before the start. Row writes do
    // not change the outputs. The start loads it into row_a and reads row 1 in the same cycle, so
    // the first pair of a meshlet can follow the last pair of the one before without a gap.
    reg          read_issue;
    reg  [5:0]   read_row;        // last row read for the current meshlet
    reg  [3:0]   rows_left;       // rows of the current meshlet not yet read
    reg          return_b;
    reg  [255:0] row_a;
    reg  [255:0] row_b;
    reg  [15:0]  offset_select;   // one-hot pair offset in row_a, in steps of two bytes

    wire read_ahead = mq_valid & head_ready & ~mq_error_meshlet & ~head_row_read & ~read_issue & (rows_left == 4'd0);
    wire head_read = read_ahead | start_read;
    wire own_read = read_issue | head_read;

    assign index_ce = own_read | row_valid;
    assign index_we = ~own_read;
    // A region starts at an even row, so bit 0 picks row 0 for the read ahead and row 1 at the start.
    assign index_addr = read_issue ? read_row : (head_read ? {region_row[5:1], start_read} : row_addr);
    assign index_wdata = row_data;
    assign row_ready = ~own_read;

    // WINDOW STATE
    reg  [WINDOW-1:0]        busy;
    reg  [48*WINDOW-1:0]     pending;        // entry e, corner c, bank b at 48e+8c+b
    reg  [6*WINDOW-1:0]      filled;
    reg  [6*WINDOW-1:0]      corner_valid;
    reg  [36*WINDOW-1:0]     corner_index;   // six bits a corner
    reg  [3*WINDOW-1:0]      entry_slot;
    reg  [40*WINDOW-1:0]     entry_tag;
    reg  [WINDOW*WINDOW-1:0] older;          // entry i older than entry j at WINDOW*i+j
    reg  [WINDOW-1:0]        complete;
    reg  [WINDOW-1:0]        head_select;    // one-hot head for control
    reg  [WINDOW-1:0]        tail_select;    // one-hot tail
    reg  [1:0]               head;           // binary head for the pair data

    localparam [31:0] LAST_ENTRY = WINDOW - 1;

    assign pack_valid = |(busy & complete & head_select);
    assign pack_entry = head;
    assign pack_tag = entry_tag[40*head +: 40];
    assign pack_second = pack_tag[31];
    assign pack_zero = pack_tag[34];

    wire pop = pack_valid & pack_ready;
    wire window_free = ~|(busy & tail_select) | pop;
    wire fire = active & window_free;
    wire [WINDOW-1:0] alloc = {WINDOW{fire}} & tail_select;
    wire [WINDOW-1:0] free = {WINDOW{pop}} & head_select;

    // PAIR FROM THE ROW BUFFER
    wire [511:0] row_pair = {row_b, row_a};
    wire         last_pair = triangles_left <= 7'd2;
    wire         second_valid = triangles_left >= 7'd2;
    wire         crossing = |offset_select[15:13];
    wire         next_row_read = fire & crossing & (rows_left != 4'd0);

    assign finish = fire & last_pair;

    reg  [47:0]  pair_bytes;
    reg  [5:0]   pair_valid;
    reg  [5:0]   first_use;
    reg  [5:0]   out_of_range;
    reg  [47:0]  pair_pending;
    reg  [35:0]  pair_index;
    reg  [39:0]  pair_tag;

    always @* begin : pair_extract
        integer h;

        pair_bytes = 48'd0;
        for (h = 0; h < 16; h = h + 1) begin
            pair_bytes = pair_bytes | ({48{offset_select[h]}} & row_pair[16*h +: 48]);
        end
    end

    always @* begin : pair_decode
        integer i;
        integer b;
        integer c;

        for (c = 0; c < 6; c = c + 1) begin
            pair_valid[c] = ~error_meshlet & ((c < 3) | second_valid);
            pair_index[6*c +: 6] = pair_bytes[8*c +: 6];
            out_of_range[c] = pair_valid[c] & (pair_bytes[8*c +: 8] >= {1'b0, meshlet_vertex_count});
            first_use[c] = pair_valid[c];
            for (i = 0; i < c; i = i + 1) begin
                if (pair_bytes[8*i +: 6] == pair_bytes[8*c +: 6]) begin
                    first_use[c] = 1'b0;
                end
            end
            for (b = 0; b < 8; b = b + 1) begin
                pair_pending[8*c+b] = first_use[c] & (pair_bytes[8*c +: 3] == b[2:0]);
            end
        end
    end

    always @* begin
        pair_tag = 40'd0;
        pair_tag[23:0] = meshlet_id;
        pair_tag[30:24] = first_triangle;
        pair_tag[31] = second_valid;
        pair_tag[32] = last_pair;
        pair_tag[33] = meshlet_error | error_meshlet | (|out_of_range);
        pair_tag[34] = error_meshlet;
    end

    // BANK ARBITRATION
    // Each bank takes the oldest entry that still has a first-use corner on it, and the lowest such
    // corner. The pending bits are one-hot per corner from allocation, so this is a flat pick.
    reg [8*WINDOW-1:0]  request;     // entry e, bank b at 8e+b
    reg [8*WINDOW-1:0]  win;
    reg [48*WINDOW-1:0] pick;

    always @* begin : arbitration
        integer e;
        integer i;
        integer b;
        integer c;
        reg [5:0] lower;

        for (e = 0; e < WINDOW; e = e + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                request[8*e+b] = 1'b0;
                for (c = 0; c < 6; c = c + 1) begin
                    request[8*e+b] = request[8*e+b] | pending[48*e+8*c+b];
                end
            end
        end

        for (e = 0; e < WINDOW; e = e + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                win[8*e+b] = request[8*e+b];
                for (i = 0; i < WINDOW; i = i + 1) begin
                    if (i != e) begin
                        win[8*e+b] = win[8*e+b] & ~(request[8*i+b] & older[WINDOW*i+e]);
                    end
                end
            end
        end

        for (e = 0; e < WINDOW; e = e + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                lower = 6'd0;
                for (c = 0; c < 6; c = c + 1) begin
                    pick[48*e+8*c+b] = win[8*e+b] & pending[48*e+8*c+b] & ~(|lower);
                    lower[c] = pending[48*e+8*c+b];
                end
            end
        end
    end

    always @* begin : read_address
        integer e;
        integer b;
        integer c;

        for (b = 0; b < 8; b = b + 1) begin
            bank_re[b] = 1'b0;
            bank_raddr[6*b +: 6] = 6'd0;
            for (e = 0; e < WINDOW; e = e + 1) begin
                bank_re[b] = bank_re[b] | request[8*e+b];
                for (c = 0; c < 6; c = c + 1) begin
                    if (pick[48*e+8*c+b]) begin
                        bank_raddr[6*b +: 6] = bank_raddr[6*b +: 6] | {entry_slot[3*e +: 3], corner_index[36*e+6*c+3 +: 3]};
                    end
                end
            end
        end
    end

    // GRANTS
    reg [8*WINDOW-1:0] grant_entry;   // bank b, entry e at WINDOW*b+e
    reg [23:0]         grant_high;    // local index bits [5:3] of each bank's read

    always @(posedge clk) begin : grant_index
        integer b;

        for (b = 0; b < 8; b = b + 1) begin
            grant_high[3*b +: 3] <= bank_raddr[6*b +: 3];
        end
    end

    always @(posedge clk) begin : grant_owner
        integer e;
        integer b;

        if (!reset_n) begin
            grant_entry <= {8*WINDOW{1'b0}};
        end else begin
            for (b = 0; b < 8; b = b + 1) begin
                for (e = 0; e < WINDOW; e = e + 1) begin
                    grant_entry[WINDOW*b+e] <= win[8*e+b];
                end
            end
        end
    end

    // Every corner of the granted entry with the granted index loads, so repeats share one read.
    always @* begin : load_decode
        integer e;
        integer b;
        integer c;

        for (e = 0; e < WINDOW; e = e + 1) begin
            for (c = 0; c < 6; c = c + 1) begin
                load[6*e+c] = 1'b0;
                for (b = 0; b < 8; b = b + 1) begin
                    if (corner_index[36*e+6*c +: 3] == b[2:0]) begin
                        load[6*e+c] = corner_valid[6*e+c] & grant_entry[WINDOW*b+e] & (grant_high[3*b +: 3] == corner_index[36*e+6*c+3 +: 3]);
                    end
                end
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 6*WINDOW; g = g + 1) begin : corner_select
            assign select[3*g +: 3] = corner_index[6*g +: 3];
        end
    endgenerate

    // WINDOW ENTRIES
    generate
        for (g = 0; g < WINDOW; g = g + 1) begin : entry
            wire entry_clk;

            mfe_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (alloc[g]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                corner_valid[6*g +: 6] <= pair_valid;
                corner_index[36*g +: 36] <= pair_index;
                entry_slot[3*g +: 3] <= meshlet_slot;
                entry_tag[40*g +: 40] <= pair_tag;
            end
        end
    endgenerate

    always @(posedge clk) begin : entry_control
        integer e;
        integer i;

        if (!reset_n) begin
            busy <= {WINDOW{1'b0}};
            pending <= {48*WINDOW{1'b0}};
            filled <= {6*WINDOW{1'b1}};
            complete <= {WINDOW{1'b1}};
            head <= 2'd0;
            head_select <= {{WINDOW-1{1'b0}}, 1'b1};
            tail_select <= {{WINDOW-1{1'b0}}, 1'b1};
            for (i = 0; i < WINDOW; i = i + 1) begin
                for (e = 0; e < WINDOW; e = e + 1) begin
                    older[WINDOW*i+e] <= i < e;
                end
            end
        end else begin
            for (e = 0; e < WINDOW; e = e + 1) begin
                if (alloc[e]) begin
                    busy[e] <= 1'b1;
                    pending[48*e +: 48] <= pair_pending;
                    filled[6*e +: 6] <= ~pair_valid;
                    complete[e] <= error_meshlet;
                    for (i = 0; i < WINDOW; i = i + 1) begin
                        if (i != e) begin
                            older[WINDOW*i+e] <= 1'b1;
                            older[WINDOW*e+i] <= 1'b0;
                        end
                    end
                end else begin
                    if (free[e]) begin
                        busy[e] <= 1'b0;
                    end
                    pending[48*e +: 48] <= pending[48*e +: 48] & ~pick[48*e +: 48];
                    filled[6*e +: 6] <= filled[6*e +: 6] | load[6*e +: 6];
                    complete[e] <= &(filled[6*e +: 6] | load[6*e +: 6]);
                end
            end

            if (pop) begin
                head <= ({30'd0, head} == LAST_ENTRY) ? 2'd0 : head + 2'd1;
                head_select <= {head_select[WINDOW-2:0], head_select[WINDOW-1]};
            end

            if (fire) begin
                tail_select <= {tail_select[WINDOW-2:0], tail_select[WINDOW-1]};
            end
        end
    end

    // MESHLET AND ROW BUFFER
    wire meshlet_clk;
    wire row_a_clk;
    wire row_b_clk;

    mfe_clock_gate u_meshlet_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (meshlet_clk)
    );

    mfe_clock_gate u_row_a_gate (
        .clk         (clk),
        .enable      (start_read | (fire & crossing)),
        .test_enable (scan_en),
        .gated_clk   (row_a_clk)
    );

    mfe_clock_gate u_row_b_gate (
        .clk         (clk),
        .enable      (return_b),
        .test_enable (scan_en),
        .gated_clk   (row_b_clk)
    );

    always @(posedge meshlet_clk) begin
        meshlet_slot <= mq_slot;
        meshlet_vertex_count <= mq_vertex_count;
        meshlet_id <= mq_id;
        meshlet_error <= head_error;
    end

    always @(posedge row_a_clk) begin
        row_a <= start_read ? index_rdata : row_b;
    end

    always @(posedge row_b_clk) begin
        row_b <= index_rdata;
    end

    always @(posedge clk) begin
        if (start_read) begin
            read_row <= {region_row[5:1], 1'b1};
        end else if (next_row_read) begin
            read_row <= read_row + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            head_ready <= 1'b0;
            head_row_read <= 1'b0;
            error_meshlet <= 1'b0;
            triangles_left <= 7'd0;
            first_triangle <= 7'd0;
            offset_select <= 16'd1;
            read_issue <= 1'b0;
            rows_left <= 4'd0;
            return_b <= 1'b0;
            range_error <= 1'b0;
            slot_release <= 1'b0;
        end else begin
            head_ready <= mq_valid & (mq_error_meshlet | head_complete) & ~start;
            head_row_read <= (head_row_read | read_ahead) & ~start;
            return_b <= start_read | read_issue;
            read_issue <= next_row_read;
            range_error <= fire & (|out_of_range);
            slot_release <= pop & pack_tag[32] & ~pack_zero;

            if (start) begin
                active <= 1'b1;
                error_meshlet <= mq_error_meshlet;
                triangles_left <= mq_error_meshlet ? 7'd1 : mq_triangle_count;
                first_triangle <= 7'd0;
                offset_select <= 16'd1;
                rows_left <= mq_error_meshlet ? 4'd0 : start_rows_left;
            end else begin
                if (next_row_read) begin
                    rows_left <= rows_left - 4'd1;
                end

                if (fire) begin
                    triangles_left <= triangles_left - 7'd2;
                    first_triangle <= first_triangle + 7'd2;
                    offset_select <= {offset_select[12:0], offset_select[15:13]};
                    if (last_pair) begin
                        active <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
