// Meshlet gather: slot and region allocation, list reads and grouping of vertex-record reads.
module mfe_gather (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire         in_culled,
    input  wire         in_bypass,
    input  wire [103:0] in_side,
    input  wire [39:0]  cfg_vi_base,
    input  wire [39:0]  cfg_tri_base,
    input  wire [39:0]  cfg_vb_base,
    output reg          ar_valid,
    input  wire         ar_ready,
    output reg  [39:0]  ar_addr,
    output wire [2:0]   ar_size,
    output reg  [5:0]   ar_id,
    input  wire         index_valid,
    output wire         index_ready,
    input  wire [511:0] beat_data,
    input  wire [1:0]   beat_resp,
    output wire         job_valid,
    input  wire         job_ready,
    output wire [2:0]   job_region,
    output wire [5:0]   job_offset,
    output wire [2:0]   job_lines,
    output wire [3:0]   job_rows,
    output reg          region_clear,
    output reg  [2:0]   region_clear_region,
    output reg          table_write,
    output reg  [4:0]   table_id,
    output reg  [2:0]   table_slot,
    output reg  [7:0]   table_lanes,
    output reg  [47:0]  table_index,
    input  wire         id_free,
    input  wire [4:0]   id_free_id,
    input  wire         write_valid,
    input  wire [2:0]   write_slot,
    input  wire [3:0]   write_count,
    input  wire         write_error,
    output wire         mq_valid,
    input  wire         mq_ready,
    output wire [2:0]   mq_slot,
    output wire [2:0]   mq_region,
    output wire [6:0]   mq_vertex_count,
    output wire [6:0]   mq_triangle_count,
    output wire [23:0]  mq_id,
    output wire         mq_error_meshlet,
    output wire [7:0]   slot_complete,
    output wire [7:0]   slot_error,
    input  wire         slot_release,
    output reg          culled_event,
    output reg          vertex_error,
    output reg          busy
);

    // INTAKE
    wire [31:0] in_vertex_offset = in_side[31:0];
    wire [31:0] in_triangle_offset = in_side[63:32];
    wire [6:0]  in_vertex_count = in_side[70:64];
    wire [6:0]  in_triangle_count = in_side[77:71];
    wire [23:0] in_meshlet_id = in_side[101:78];

    reg  [3:0] slot_head;
    reg  [3:0] slot_tail;
    reg  [2:0] region_head;
    reg  [2:0] region_tail;
    reg  [2:0] region_used;
    reg  [2:0] mq_head;
    reg  [2:0] mq_tail;

    wire [3:0] slot_used = slot_head - slot_tail;
    wire [2:0] mq_used = mq_tail - mq_head;
    wire       slot_room = ~slot_used[3];
    wire       region_room = region_used != 3'd5;
    wire       mq_room = ~mq_used[2];

    assign in_ready = in_culled | (mq_room & (in_bypass | (slot_room & region_room)));

    wire take = in_valid & in_ready;
    wire survivor = take & ~in_culled & ~in_bypass;
    wire mq_push = take & ~in_culled;
    wire mq_pop = mq_valid & mq_ready;

    wire [2:0] new_slot = slot_head[2:0];
    wire [2:0] old_slot = slot_tail[2:0];

    // SLOT RECORDS
    // A survivor's fields wait one cycle in the prepare register, and its addresses and line
    // counts are formed from there, so the engines see a slot one cycle after its allocation.
    // The list start addresses are summed in two halves, the low half on the way in.
    reg         prepare_valid;
    reg  [2:0]  prepare_slot;
    reg  [2:0]  prepare_region;
    reg  [18:0] prepare_vi_low;
    reg  [13:0] prepare_vi_high;
    reg  [20:0] prepare_tri_low;
    reg  [11:0] prepare_tri_high;
    reg  [6:0]  prepare_vertex_count;
    reg  [6:0]  prepare_triangle_count;
    reg  [3:0]  slot_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            prepare_valid <= 1'b0;
            slot_ready <= 4'd0;
        end else begin
            prepare_valid <= survivor;
            if (prepare_valid)
                slot_ready <= slot_ready + 4'd1;
        end
    end

    wire        prepare_clk;

    mfe_clock_gate u_prepare_gate (
        .clk         (clk),
        .enable      (survivor),
        .test_enable (scan_en),
        .gated_clk   (prepare_clk)
    );

    always @(posedge prepare_clk) begin
        prepare_slot <= new_slot;
        prepare_region <= region_head;
        prepare_vi_low <= {1'b0, cfg_vi_base[19:2]} + {1'b0, in_vertex_offset[17:0]};
        prepare_vi_high <= in_vertex_offset[31:18];
        prepare_tri_low <= {1'b0, cfg_tri_base[19:0]} + {1'b0, in_triangle_offset[19:0]};
        prepare_tri_high <= in_triangle_offset[31:20];
        prepare_vertex_count <= in_vertex_count;
        prepare_triangle_count <= in_triangle_count;
    end

    // Line counts follow from the list's byte span: lines = (start[5:0] + bytes - 1) / 64 + 1.
    wire [19:0] tri_start_high = cfg_tri_base[39:20] + {8'd0, prepare_tri_high} + {19'd0, prepare_tri_low[20]};
    wire [39:0] tri_start = {tri_start_high, prepare_tri_low[19:0]};
    wire [8:0]  tri_bytes = {2'b00, prepare_triangle_count} + {1'b0, prepare_triangle_count, 1'b0};
    wire [9:0]  tri_end = {4'd0, tri_start[5:0]} + {1'b0, tri_bytes} - 10'd1;
    wire [8:0]  tri_rows_sum = tri_bytes + 9'd31;
    wire [19:0] vi_start_high = cfg_vi_base[39:20] + {6'd0, prepare_vi_high} + {19'd0, prepare_vi_low[18]};
    wire [39:0] vi_start = {vi_start_high, prepare_vi_low[17:0], 2'b00};
    wire [6:0]  vi_end = {3'd0, vi_start[5:2]} + prepare_vertex_count - 7'd1;

    wire [2:0]  record_region [0:7];
    wire [33:0] record_tri_line [0:7];
    wire [5:0]  record_tri_offset [0:7];
    wire [2:0]  record_tri_lines [0:7];
    wire [3:0]  record_tri_rows [0:7];
    wire [33:0] record_vi_line [0:7];
    wire [3:0]  record_vi_word [0:7];
    wire [2:0]  record_vi_lines [0:7];
    wire [6:0]  record_vertex_count [0:7];

    genvar record;
    generate
        for (record = 0; record < 8; record = record + 1) begin : g_record
            reg  [2:0]  region;
            reg  [33:0] tri_line;
            reg  [5:0]  tri_offset;
            reg  [2:0]  tri_lines;
            reg  [3:0]  tri_rows;
            reg  [33:0] vi_line;
            reg  [3:0]  vi_word;
            reg  [2:0]  vi_lines;
            reg  [6:0]  vertex_count;
            wire        record_clk;

            mfe_clock_gate u_gate (
                .clk         (clk),
                .enable      (prepare_valid & (prepare_slot == record)),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                region <= prepare_region;
                tri_line <= tri_start[39:6];
                tri_offset <= tri_start[5:0];
                tri_lines <= tri_end[8:6] + 3'd1;
                tri_rows <= tri_rows_sum[8:5];
                vi_line <= vi_start[39:6];
                vi_word <= vi_start[5:2];
                vi_lines <= vi_end[6:4] + 3'd1;
                vertex_count <= prepare_vertex_count;
            end

            assign record_region[record] = region;
            assign record_tri_line[record] = tri_line;
            assign record_tri_offset[record] = tri_offset;
            assign record_tri_lines[record] = tri_lines;
            assign record_tri_rows[record] = tri_rows;
            assign record_vi_line[record] = vi_line;
            assign record_vi_word[record] = vi_word;
            assign record_vi_lines[record] = vi_lines;
            assign record_vertex_count[record] = vertex_count;
        end
    endgenerate

    // MESHLET QUEUE
    wire [2:0]  mq_slot_q [0:3];
    wire [2:0]  mq_region_q [0:3];
    wire [6:0]  mq_vertex_count_q [0:3];
    wire [6:0]  mq_triangle_count_q [0:3];
    wire [23:0] mq_id_q [0:3];
    wire        mq_error_q [0:3];

    // An error meshlet owns no slot or region, so it carries zeros there.
    genvar queue_entry;
    generate
        for (queue_entry = 0; queue_entry < 4; queue_entry = queue_entry + 1) begin : g_queue
            reg  [2:0]  slot;
            reg  [2:0]  region;
            reg  [6:0]  vertex_count;
            reg  [6:0]  triangle_count;
            reg  [23:0] meshlet_id;
            reg         error_meshlet;
            wire        queue_clk;

            mfe_clock_gate u_gate (
                .clk         (clk),
                .enable      (mq_push & (mq_tail[1:0] == queue_entry)),
                .test_enable (scan_en),
                .gated_clk   (queue_clk)
            );

            always @(posedge queue_clk) begin
                slot <= in_bypass ? 3'd0 : new_slot;
                region <= in_bypass ? 3'd0 : region_head;
                vertex_count <= in_vertex_count;
                triangle_count <= in_triangle_count;
                meshlet_id <= in_meshlet_id;
                error_meshlet <= in_bypass;
            end

            assign mq_slot_q[queue_entry] = slot;
            assign mq_region_q[queue_entry] = region;
            assign mq_vertex_count_q[queue_entry] = vertex_count;
            assign mq_triangle_count_q[queue_entry] = triangle_count;
            assign mq_id_q[queue_entry] = meshlet_id;
            assign mq_error_q[queue_entry] = error_meshlet;
        end
    endgenerate

    assign mq_valid = mq_used != 3'd0;
    assign mq_slot = mq_slot_q[mq_head[1:0]];
    assign mq_region = mq_region_q[mq_head[1:0]];
    assign mq_vertex_count = mq_vertex_count_q[mq_head[1:0]];
    assign mq_triangle_count = mq_triangle_count_q[mq_head[1:0]];
    assign mq_id = mq_id_q[mq_head[1:0]];
    assign mq_error_meshlet = mq_error_q[mq_head[1:0]];

    // ALLOCATION AND RELEASE
    always @(posedge clk) begin
        if (!reset_n) begin
            slot_head <= 4'd0;
            slot_tail <= 4'd0;
            region_head <= 3'd0;
            region_tail <= 3'd0;
            region_used <= 3'd0;
            mq_head <= 3'd0;
            mq_tail <= 3'd0;
        end else begin
            if (survivor) begin
                slot_head <= slot_head + 4'd1;
                region_head <= (region_head == 3'd4) ? 3'd0 : region_head + 3'd1;
            end
            if (slot_release) begin
                slot_tail <= slot_tail + 4'd1;
                region_tail <= (region_tail == 3'd4) ? 3'd0 : region_tail + 3'd1;
            end
            if (survivor & ~slot_release)
                region_used <= region_used + 3'd1;
            else if (~survivor & slot_release)
                region_used <= region_used - 3'd1;
            if (mq_push)
                mq_tail <= mq_tail + 3'd1;
            if (mq_pop)
                mq_head <= mq_head + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            region_clear <= 1'b0;
            culled_event <= 1'b0;
            busy <= 1'b0;
        end else begin
            region_clear <= survivor;
            culled_event <= take & in_culled;
            busy <= (slot_used != 4'd0) | (mq_used != 3'd0);
        end
    end

    always @(posedge clk) begin
        region_clear_region <= region_head;
    end

    // AR ARBITRATION
    wire        tri_request;
    wire        vi_request;
    wire        vertex_request;
    wire [39:0] tri_addr;
    wire [39:0] vi_addr;
    wire [39:0] vertex_addr;
    wire [4:0]  vertex_id;

    reg         tri_turn;
    reg         grant_tri;
    reg         grant_vi;
    reg         grant_vertex;

    wire ar_load = ~ar_valid | ar_ready;

    // Vertex-index lines go first, because the grouping waits on them and each one needs a
    // free buffer entry, so they cannot crowd out the others. Triangle-list and vertex reads
    // alternate.
    always @(*) begin
        grant_vi = ar_load & vi_request;
        grant_tri = ar_load & ~vi_request & tri_request & (tri_turn | ~vertex_request);
        grant_vertex = ar_load & ~vi_request & vertex_request & (~tri_turn | ~tri_request);
    end

    wire grant_any = grant_tri | grant_vi | grant_vertex;

    always @(posedge clk) begin
        if (!reset_n) begin
            ar_valid <= 1'b0;
            tri_turn <= 1'b0;
        end else begin
            if (ar_load)
                ar_valid <= grant_any;
            if (grant_tri)
                tri_turn <= 1'b0;
            else if (grant_vertex)
                tri_turn <= 1'b1;
        end
    end

    wire ar_clk;

    mfe_clock_gate u_ar_gate (
        .clk         (clk),
        .enable      (grant_any),
        .test_enable (scan_en),
        .gated_clk   (ar_clk)
    );

    always @(posedge ar_clk) begin
        ar_addr <= grant_tri ? tri_addr : (grant_vi ? vi_addr : vertex_addr);
        ar_id <= grant_tri ? 6'd1 : (grant_vi ? 6'd2 : {1'b1, vertex_id});
    end

    assign ar_size = 3'd6;

    // TRIANGLE LIST READS
    reg  [3:0] tri_slot;
    reg        tri_job_sent;
    reg  [2:0] tri_line;

    wire       tri_pending = tri_slot != slot_ready;
    wire [2:0] tri_lines = record_tri_lines[tri_slot[2:0]];
    wire       tri_last = (tri_line + 3'd1) == tri_lines;
    wire [33:0] tri_line_addr = record_tri_line[tri_slot[2:0]] + {31'd0, tri_line};

    assign job_valid = tri_pending & ~tri_job_sent;
    assign job_region = record_region[tri_slot[2:0]];
    assign job_offset = record_tri_offset[tri_slot[2:0]];
    assign job_lines = tri_lines;
    assign job_rows = record_tri_rows[tri_slot[2:0]];
    assign tri_request = tri_pending & tri_job_sent;
    assign tri_addr = {tri_line_addr, 6'd0};

    always @(posedge clk) begin
        if (!reset_n) begin
            tri_slot <= 4'd0;
            tri_job_sent <= 1'b0;
            tri_line <= 3'd0;
        end else begin
            if (job_valid & job_ready)
                tri_job_sent <= 1'b1;
            if (grant_tri) begin
                tri_line <= tri_last ? 3'd0 : tri_line + 3'd1;
                if (tri_last) begin
                    tri_job_sent <= 1'b0;
                    tri_slot <= tri_slot + 4'd1;
                end
            end
        end
    end

    // VERTEX-INDEX LIST READS
    // A line is requested only into a reserved entry of the list buffer, so a returned
    // beat on ID 2 never has to wait.
    // The credit is counted per entry, so the lines of the next meshlets are requested as soon
    // as the entries of earlier lines are used up.
    reg  [3:0] vi_slot;
    reg  [2:0] vi_line;
    reg  [3:0] buffer_reserve;
    reg  [3:0] buffer_fill;
    reg  [3:0] buffer_free;
    reg  [7:0] buffer_filled;
    reg  [2:0] buffer_slot [0:7];

    wire       vi_pending = vi_slot != slot_ready;
    wire [3:0] buffer_reserved = buffer_reserve - buffer_free;
    wire       vi_last = (vi_line + 3'd1) == record_vi_lines[vi_slot[2:0]];
    wire [33:0] vi_line_addr = record_vi_line[vi_slot[2:0]] + {31'd0, vi_line};

    assign vi_request = vi_pending & ~buffer_reserved[3];
    assign vi_addr = {vi_line_addr, 6'd0};
    assign index_ready = 1'b1;

    always @(posedge clk) begin
        if (grant_vi)
            buffer_slot[buffer_reserve[2:0]] <= vi_slot[2:0];
    end

    // LIST BUFFER
    // Eight entries cover the list lines in flight at the read latency of the sustained
    // workload, with two lines being grouped.
    wire [63:0] buffer_double [0:63];

    wire list_beat = index_valid;
    wire list_error = list_beat & beat_resp[1];
    wire [2:0] list_error_slot = buffer_slot[buffer_fill[2:0]];

    genvar line_entry;
    genvar word;
    generate
        for (line_entry = 0; line_entry < 8; line_entry = line_entry + 1) begin : g_buffer
            reg  [511:0] line;
            wire         line_clk;

            mfe_clock_gate u_gate (
                .clk         (clk),
                .enable      (list_beat & (buffer_fill[2:0] == line_entry)),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                line <= beat_data;
            end

            for (word = 0; word < 8; word = word + 1) begin : g_word
                assign buffer_double[8 * line_entry + word] = line[64 * word +: 64];
            end
        end
    endgenerate

    // GROUPING, READ STAGE: TWO LOCAL INDICES FROM THE BUFFER
    // The word position of a meshlet's first index is loaded when the grouping reaches the
    // meshlet's slot, or when that slot is allocated if the grouping is already waiting for it.
    reg  [3:0] group_slot;
    reg  [5:0] group_index;
    reg  [3:0] group_word;
    wire       group_hold;

    wire [2:0] group_record = group_slot[2:0];
    wire [3:0] group_slot_next = group_slot + 4'd1;
    wire       group_pending = group_slot != slot_ready;
    wire       group_next_pending = group_slot_next != slot_ready;
    wire [6:0] group_count = record_vertex_count[group_record];
    wire [2:0] entry = buffer_free[2:0];
    wire [2:0] entry_next = entry + 3'd1;
    wire [6:0] index_after = {1'b0, group_index} + 7'd2;
    wire       pair = index_after <= group_count;
    wire       group_last = index_after >= group_count;
    wire       straddle = pair & (group_word == 4'd15);
    wire       group_ready = group_pending & buffer_filled[entry] & (~straddle | buffer_filled[entry_next]);
    wire       group_step = ~group_hold & group_ready;
    wire [1:0] lines_done = group_last ? (straddle ? 2'd2 : 2'd1) : ((group_word >= 4'd14) ? 2'd1 : 2'd0);

    // The two words are read as one aligned double word and the low word of the next, which
    // after the last word of an entry is the first of the next entry.
    wire [5:0]   double_first = {entry, group_word[3:1]};
    wire [5:0]   double_next = double_first + 6'd1;
    wire [63:0]  pair_first = buffer_double[double_first];
    wire [31:0]  pair_next = buffer_double[double_next][31:0];
    wire [31:0]  vertex_first = group_word[0] ? pair_first[63:32] : pair_first[31:0];
    wire [31:0]  vertex_second = group_word[0] ? pair_next[31:0] : pair_first[63:32];

    always @(posedge clk) begin
        if (!reset_n) begin
            vi_slot <= 4'd0;
            vi_line <= 3'd0;
            buffer_reserve <= 4'd0;
            buffer_fill <= 4'd0;
            buffer_free <= 4'd0;
            buffer_filled <= 8'd0;
            group_slot <= 4'd0;
            group_index <= 6'd0;
        end else begin
            if (grant_vi) begin
                buffer_reserve <= buffer_reserve + 4'd1;
                vi_line <= vi_last ? 3'd0 : vi_line + 3'd1;
                if (vi_last)
                    vi_slot <= vi_slot + 4'd1;
            end
            if (list_beat) begin
                buffer_fill <= buffer_fill + 4'd1;
                buffer_filled[buffer_fill[2:0]] <= 1'b1;
            end
            if (group_step) begin
                buffer_free <= buffer_free + {2'b00, lines_done};
                if (lines_done != 2'd0)
                    buffer_filled[entry] <= 1'b0;
                if (lines_done == 2'd2)
                    buffer_filled[entry_next] <= 1'b0;
                if (group_last) begin
                    group_index <= 6'd0;
                    group_slot <= group_slot_next;
                end else begin
                    group_index <= index_after[5:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (group_step & group_last & group_next_pending)
            group_word <= record_vi_word[group_slot_next[2:0]];
        else if (group_step & group_last)
            group_word <= vi_start[5:2];
        else if (group_step)
            group_word <= group_word + 4'd2;
        else if (~group_pending)
            group_word <= vi_start[5:2];
    end

    reg         read_valid;
    reg         read_pair;
    reg         read_last;
    reg  [2:0]  read_slot;
    reg  [31:0] read_vertex_a;
    reg  [31:0] read_vertex_b;
    reg  [5:0]  read_index;

    always @(posedge clk) begin
        if (!reset_n)
            read_valid <= 1'b0;
        else if (~group_hold)
            read_valid <= group_ready;
    end

    wire        read_clk;

    mfe_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (group_step),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_pair <= pair;
        read_last <= group_last;
        read_slot <= group_record;
        read_vertex_a <= vertex_first;
        read_vertex_b <= vertex_second;
        read_index <= group_index;
    end

    // GROUPING, COMPARE STAGE
    // The line compares for the open groups are made one cycle ahead. A group that the next
    // stage starts in the same cycle takes the compare against the index that starts it.
    wire [231:0] ring_tag;
    wire [63:0]  ring_lanes;
    wire [63:0]  ring_banks;
    wire [383:0] ring_index;
    wire [23:0]  ring_slot;
    wire [7:0]   ring_start_a;
    wire [7:0]   ring_start_b;

    reg         stage_valid;
    reg         stage_pair;
    reg         stage_last;
    reg         stage_same;
    reg  [2:0]  stage_slot;
    reg  [28:0] stage_tag_a;
    reg  [2:0]  stage_lane_a;
    reg  [5:0]  stage_index_a;
    reg  [28:0] stage_tag_b;
    reg  [2:0]  stage_lane_b;
    reg  [5:0]  stage_index_b;
    reg  [7:0]  stage_equal_a;
    reg  [7:0]  stage_equal_b;

    wire [28:0] read_tag_a = read_vertex_a[31:3];
    wire [28:0] read_tag_b = read_vertex_b[31:3];
    wire        a_after_a = stage_tag_a == read_tag_a;
    wire        a_after_b = stage_tag_b == read_tag_a;
    wire        b_after_a = stage_tag_a == read_tag_b;
    wire        b_after_b = stage_tag_b == read_tag_b;
    reg  [7:0]  equal_a;
    reg  [7:0]  equal_b;
    integer     k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (ring_start_a[k]) begin
                equal_a[k] = a_after_a;
                equal_b[k] = b_after_a;
            end else if (ring_start_b[k]) begin
                equal_a[k] = a_after_b;
                equal_b[k] = b_after_b;
            end else begin
                equal_a[k] = ring_tag[29 * k +: 29] == read_tag_a;
                equal_b[k] = ring_tag[29 * k +: 29] == read_tag_b;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            stage_valid <= 1'b0;
        else if (~group_hold)
            stage_valid <= read_valid;
    end

    wire stage_clk;

    mfe_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (~group_hold & read_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_pair <= read_pair;
        stage_last <= read_last;
        stage_same <= (read_tag_a == read_tag_b) & (read_vertex_a[2:0] != read_vertex_b[2:0]);
        stage_slot <= read_slot;
        stage_tag_a <= read_tag_a;
        stage_lane_a <= read_vertex_a[2:0];
        stage_index_a <= read_index;
        stage_tag_b <= read_tag_b;
        stage_lane_b <= read_vertex_b[2:0];
        stage_index_b <= read_index + 6'd1;
        stage_equal_a <= equal_a;
        stage_equal_b <= equal_b;
    end

    // GROUPING, GROUP STAGE
    // Groups live in a ring of eight: [ring_issue, ring_close) are closed and wait for their
    // read, [ring_close, ring_open) are open, at most four. A local index may join an open
    // group of its line that has neither its lane nor its bank.
    reg  [3:0] ring_issue;
    reg  [3:0] ring_close;
    reg  [3:0] ring_open;

    wire [3:0] ring_used = ring_open - ring_issue;
    wire [3:0] open_count = ring_open - ring_close;
    wire       open_full = open_count == 4'd4;

    assign group_hold = ring_used > 4'd6;

    wire       valid_a = stage_valid & ~group_hold;
    wire       valid_b = valid_a & stage_pair;
    wire [2:0] bank_a = stage_index_a[2:0];
    wire [2:0] bank_b = stage_index_b[2:0];
    wire       lane_equal = stage_lane_a == stage_lane_b;
    wire [7:0] close_first = 8'd1 << ring_close[2:0];

    reg  [7:0] ring_is_open;
    reg  [7:0] hit_a;
    reg  [7:0] hit_b;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            ring_is_open[k] = ({1'b0, k[2:0] - ring_close[2:0]}) < open_count;
            hit_a[k] = ring_is_open[k] & stage_equal_a[k] & ~ring_lanes[8 * k + stage_lane_a] & ~ring_banks[8 * k + bank_a];
            hit_b[k] = ring_is_open[k] & stage_equal_b[k] & ~ring_lanes[8 * k + stage_lane_b] & ~ring_banks[8 * k + bank_b];
        end
    end

    // The second index avoids every group that the first could join on the same lane, and,
    // with four groups open, the oldest, which a new group would push out.
    wire       join_a = valid_a & (|hit_a);
    wire       open_a = valid_a & ~(|hit_a);
    wire [7:0] select_a = hit_a & (~hit_a + 8'd1);
    wire [7:0] hit_b_left = hit_b & ~(hit_a & {8{lane_equal}}) & ~(close_first & {8{open_full}});
    wire       join_b_new = open_a & stage_same;
    wire [7:0] new_a = 8'd1 << ring_open[2:0];
    wire [7:0] new_a_next = 8'd1 << (ring_open[2:0] + 3'd1);
    wire [7:0] new_b = open_a ? new_a_next : new_a;
    wire [7:0] select_b = (|hit_b_left) ? (hit_b_left & (~hit_b_left + 8'd1)) : new_a;
    wire       join_b = valid_b & ((|hit_b_left) | join_b_new);
    wire       open_b = valid_b & ~join_b;
    wire [3:0] opened = {3'd0, open_a} + {3'd0, open_b};
    wire [3:0] open_after = open_count + opened;
    wire [3:0] closed = (open_after > 4'd4) ? (open_after - 4'd4) : 4'd0;

    genvar place;
    generate
        for (place = 0; place < 8; place = place + 1) begin : g_ring
            reg  [28:0] tag;
            reg  [7:0]  lanes;
            reg  [7:0]  banks;
            reg  [47:0] index;
            reg  [2:0]  slot;
            wire        start_a = open_a & new_a[place];
            wire        start_b = open_b & new_b[place];
            wire        to_a = start_a | (join_a & select_a[place]);
            wire        to_b = start_b | (join_b & select_b[place]);
            wire [7:0]  kept_lanes = (start_a | start_b) ? 8'd0 : lanes;
            wire [7:0]  kept_banks = (start_a | start_b) ? 8'd0 : banks;
            wire [7:0]  lane_a_bit = {7'd0, to_a} << stage_lane_a;
            wire [7:0]  lane_b_bit = {7'd0, to_b} << stage_lane_b;
            wire [7:0]  bank_a_bit = {7'd0, to_a} << bank_a;
            wire [7:0]  bank_b_bit = {7'd0, to_b} << bank_b;
            wire        place_clk;
            integer     lane;

            mfe_clock_gate u_gate (
                .clk         (clk),
                .enable      (to_a | to_b),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always @(posedge place_clk) begin
                if (start_a | start_b) begin
                    tag <= start_a ? stage_tag_a : stage_tag_b;
                    slot <= stage_slot;
                end
                lanes <= kept_lanes | lane_a_bit | lane_b_bit;
                banks <= kept_banks | bank_a_bit | bank_b_bit;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (lane_a_bit[lane])
                        index[6 * lane +: 6] <= stage_index_a;
                    else if (lane_b_bit[lane])
                        index[6 * lane +: 6] <= stage_index_b;
                end
            end

            assign ring_start_a[place] = start_a;
            assign ring_start_b[place] = start_b;
            assign ring_tag[29 * place +: 29] = tag;
            assign ring_lanes[8 * place +: 8] = lanes;
            assign ring_banks[8 * place +: 8] = banks;
            assign ring_index[48 * place +: 48] = index;
            assign ring_slot[3 * place +: 3] = slot;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_open <= 4'd0;
            ring_close <= 4'd0;
        end else begin
            ring_open <= ring_open + opened;
            if (valid_a & stage_last)
                ring_close <= ring_open + opened;
            else
                ring_close <= ring_close + closed;
        end
    end

    // VERTEX READS
    // The oldest closed group takes a free ID and writes its table entry. Its line address is
    // formed in the next register, which waits for the AR port.
    reg  [31:0] id_idle;
    reg         issue_valid;
    reg  [28:0] issue_tag;
    reg         vertex_waiting;
    reg  [33:0] vertex_line;
    reg  [4:0]  vertex_read_id;

    wire [2:0]  issue_place = ring_issue[2:0];
    wire        issue_ready = (ring_issue != ring_close) & (|id_idle);
    wire        move = issue_valid & (~vertex_waiting | grant_vertex);
    wire        issue = issue_ready & (~issue_valid | move);
    wire [31:0] id_first = id_idle & (~id_idle + 32'd1);
    reg  [4:0]  id_pick;
    integer i;

    always @(*) begin
        id_pick = 5'd0;
        for (i = 0; i < 32; i = i + 1)
            id_pick = id_pick | ({5{id_first[i]}} & i[4:0]);
    end

    assign vertex_request = vertex_waiting;
    assign vertex_addr = {vertex_line, 6'd0};
    assign vertex_id = vertex_read_id;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_issue <= 4'd0;
            id_idle <= 32'hffff_ffff;
            table_write <= 1'b0;
            issue_valid <= 1'b0;
            vertex_waiting <= 1'b0;
        end else begin
            table_write <= issue;
            if (issue)
                ring_issue <= ring_issue + 4'd1;
            if (issue)
                issue_valid <= 1'b1;
            else if (move)
                issue_valid <= 1'b0;
            if (move)
                vertex_waiting <= 1'b1;
            else if (grant_vertex)
                vertex_waiting <= 1'b0;
            id_idle <= (id_idle & ~({32{issue}} & id_first)) | ({32{id_free}} & (32'd1 << id_free_id));
        end
    end

    wire issue_clk;
    wire move_clk;

    mfe_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    mfe_clock_gate u_move_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (move_clk)
    );

    always @(posedge issue_clk) begin
        issue_tag <= ring_tag[29 * issue_place +: 29];
        table_id <= id_pick;
        table_slot <= ring_slot[3 * issue_place +: 3];
        table_lanes <= ring_lanes[8 * issue_place +: 8];
        table_index <= ring_index[48 * issue_place +: 48];
    end

    always @(posedge move_clk) begin
        vertex_line <= cfg_vb_base[39:6] + {5'd0, issue_tag};
        vertex_read_id <= table_id;
    end

    // SLOT COMPLETION
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            reg  [6:0] written;
            reg        slot_busy;
            reg        complete;
            reg        error;
            wire       here = write_valid & (write_slot == s);
            wire [6:0] written_next = written + (here ? {3'd0, write_count} : 7'd0);
            wire       freed = slot_release & (old_slot == s);
            wire       taken = prepare_valid & (prepare_slot == s);

            always @(posedge clk) begin
                if (!reset_n) begin
                    written <= 7'd0;
                    slot_busy <= 1'b0;
                    complete <= 1'b0;
                    error <= 1'b0;
                end else if (freed) begin
                    written <= 7'd0;
                    slot_busy <= 1'b0;
                    complete <= 1'b0;
                    error <= 1'b0;
                end else begin
                    written <= written_next;
                    if (taken)
                        slot_busy <= 1'b1;
                    complete <= slot_busy & (written_next == record_vertex_count[s]);
                    if ((here & write_error) | (list_error & (list_error_slot == s)))
                        error <= 1'b1;
                end
            end

            assign slot_complete[s] = complete;
            assign slot_error[s] = error;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            vertex_error <= 1'b0;
        else
            vertex_error <= list_error | (write_valid & write_error);
    end

endmodule
