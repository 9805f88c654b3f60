`timescale 1ns/1ps

module gather_tb;

    // RUN SETTINGS
    localparam int MAX_MESHLETS = 1024;

    string test_name;
    int    seed;
    int    meshlet_total;
    int    ar_ready_pct;
    int    row_ready_pct;
    int    in_gap_pct;
    int    cull_pct;
    int    bypass_pct;
    int    error_per_mille;
    int    release_delay_max;
    int    latency_min;
    int    latency_max;
    bit    grid_lists;
    bit    directed_offsets;
    bit    full_lists;
    real   cycles_limit;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic reset_n = 1'b0;
    longint cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk)
        reset_n <= (cycle >= 4);

    // DEVICE UNDER TEST
    logic         in_valid;
    logic         in_ready;
    logic         in_culled;
    logic         in_bypass;
    logic [103:0] in_side;
    logic [39:0]  cfg_vi_base;
    logic [39:0]  cfg_tri_base;
    logic [39:0]  cfg_vb_base;
    logic         ar_valid;
    logic         ar_ready;
    logic [39:0]  ar_addr;
    logic [2:0]   ar_size;
    logic [5:0]   ar_id;
    logic         index_valid;
    logic         index_ready;
    logic         list_valid;
    logic         list_ready;
    logic         vertex_valid;
    logic [511:0] beat_data;
    logic [1:0]   beat_resp;
    logic [5:0]   beat_id;
    logic         job_valid;
    logic         job_ready;
    logic [2:0]   job_region;
    logic [5:0]   job_offset;
    logic [2:0]   job_lines;
    logic [3:0]   job_rows;
    logic         region_clear;
    logic [2:0]   region_clear_region;
    logic         table_write;
    logic [4:0]   table_id;
    logic [2:0]   table_slot;
    logic [7:0]   table_lanes;
    logic [47:0]  table_index;
    logic         id_free;
    logic [4:0]   id_free_id;
    logic         write_valid;
    logic [2:0]   write_slot;
    logic [3:0]   write_count;
    logic         write_error;
    logic         mq_valid;
    logic         mq_ready;
    logic [2:0]   mq_slot;
    logic [2:0]   mq_region;
    logic [6:0]   mq_vertex_count;
    logic [6:0]   mq_triangle_count;
    logic [23:0]  mq_id;
    logic         mq_error_meshlet;
    logic [7:0]   slot_complete;
    logic [7:0]   slot_error;
    logic         slot_release;
    logic         culled_event;
    logic         vertex_error;
    logic         busy;
    logic         row_valid;
    logic         row_ready;
    logic [5:0]   row_addr;
    logic [255:0] row_data;
    logic [4:0]   region_complete;
    logic [4:0]   region_error;
    logic         index_error;
    logic [7:0]   bank_we;
    logic [47:0]  bank_waddr;
    logic [511:0] bank_wdata;
    logic         scan_en = 1'b0;

    mfe_gather u_gather (
        .clk (clk), .reset_n (reset_n), .scan_en (scan_en),
        .in_valid (in_valid), .in_ready (in_ready), .in_culled (in_culled), .in_bypass (in_bypass), .in_side (in_side),
        .cfg_vi_base (cfg_vi_base), .cfg_tri_base (cfg_tri_base), .cfg_vb_base (cfg_vb_base),
        .ar_valid (ar_valid), .ar_ready (ar_ready), .ar_addr (ar_addr), .ar_size (ar_size), .ar_id (ar_id),
        .index_valid (index_valid), .index_ready (index_ready), .beat_data (beat_data), .beat_resp (beat_resp),
        .job_valid (job_valid), .job_ready (job_ready), .job_region (job_region), .job_offset (job_offset),
        .job_lines (job_lines), .job_rows (job_rows),
        .region_clear (region_clear), .region_clear_region (region_clear_region),
        .table_write (table_write), .table_id (table_id), .table_slot (table_slot), .table_lanes (table_lanes),
        .table_index (table_index), .id_free (id_free), .id_free_id (id_free_id),
        .write_valid (write_valid), .write_slot (write_slot), .write_count (write_count), .write_error (write_error),
        .mq_valid (mq_valid), .mq_ready (mq_ready), .mq_slot (mq_slot), .mq_region (mq_region),
        .mq_vertex_count (mq_vertex_count), .mq_triangle_count (mq_triangle_count), .mq_id (mq_id),
        .mq_error_meshlet (mq_error_meshlet), .slot_complete (slot_complete), .slot_error (slot_error),
        .slot_release (slot_release), .culled_event (culled_event), .vertex_error (vertex_error), .busy (busy)
    );

    mfe_index_pack u_pack (
        .clk (clk), .reset_n (reset_n), .scan_en (scan_en),
        .job_valid (job_valid), .job_ready (job_ready), .job_region (job_region), .job_offset (job_offset),
        .job_lines (job_lines), .job_rows (job_rows),
        .list_valid (list_valid), .list_ready (list_ready), .beat_data (beat_data), .beat_resp (beat_resp),
        .row_valid (row_valid), .row_ready (row_ready), .row_addr (row_addr), .row_data (row_data),
        .region_complete (region_complete), .region_error (region_error),
        .region_clear (region_clear), .region_clear_region (region_clear_region), .index_error (index_error)
    );

    mfe_fill_xbar u_fill (
        .clk (clk), .reset_n (reset_n), .scan_en (scan_en),
        .vertex_valid (vertex_valid), .beat_data (beat_data), .beat_resp (beat_resp), .beat_id (beat_id),
        .beat_expected (head_expected), .table_write (table_write), .table_id (table_id), .table_slot (table_slot), .table_lanes (table_lanes),
        .table_index (table_index), .id_free (id_free), .id_free_id (id_free_id),
        .write_valid (write_valid), .write_slot (write_slot), .write_count (write_count), .write_error (write_error),
        .bank_we (bank_we), .bank_waddr (bank_waddr), .bank_wdata (bank_wdata)
    );

    // FAILURES
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("FAIL at cycle %0d: %s", cycle, message);
    endtask

    // MEMORY IMAGE
    // Bytes that the bench wrote are kept; every other byte is a hash of its address.
    byte unsigned memory [longint unsigned];

    function automatic byte unsigned hash_byte(input longint unsigned address);
        longint unsigned x;
        x = (address & 40'hff_ffff_ffff) * 64'h9e37_79b9_7f4a_7c15;
        x = x ^ (x >> 29);
        x = x * 64'hbf58_476d_1ce4_e5b9;
        return x[63:56];
    endfunction

    function automatic byte unsigned read_byte(input longint unsigned address);
        longint unsigned a;
        a = address & 40'hff_ffff_ffff;
        if (memory.exists(a))
            return memory[a];
        return hash_byte(a);
    endfunction

    function automatic logic [511:0] read_line(input longint unsigned address);
        logic [511:0] line;
        for (int b = 0; b < 64; b++)
            line[8 * b +: 8] = read_byte(address + b);
        return line;
    endfunction

    function automatic logic [63:0] read_record(input longint unsigned address);
        logic [63:0] record;
        for (int b = 0; b < 8; b++)
            record[8 * b +: 8] = read_byte(address + b);
        return record;
    endfunction

    // MESHLETS
    bit          m_culled [MAX_MESHLETS];
    bit          m_bypass [MAX_MESHLETS];
    int          m_vertex_count [MAX_MESHLETS];
    int          m_triangle_count [MAX_MESHLETS];
    int unsigned m_vertex_offset [MAX_MESHLETS];
    int unsigned m_triangle_offset [MAX_MESHLETS];
    int unsigned m_vertex [MAX_MESHLETS][64];
    bit          m_list_error [MAX_MESHLETS];
    bit          m_vertex_error [MAX_MESHLETS];
    bit          m_index_error [MAX_MESHLETS];
    int          m_survivor [MAX_MESHLETS];
    int          slot_meshlet [8];
    longint      groups_checked = 0;

    int survivors [$];
    int outputs [$];

    longint unsigned vi_start_of [MAX_MESHLETS];
    longint unsigned tri_start_of [MAX_MESHLETS];

    function automatic longint unsigned vi_base_aligned();
        return {cfg_vi_base[39:2], 2'b00};
    endfunction

    function automatic longint unsigned vb_base_aligned();
        return {cfg_vb_base[39:6], 6'd0};
    endfunction

    function automatic longint unsigned record_address(input int unsigned vertex);
        return (vb_base_aligned() + 8 * longint'(vertex)) & 40'hff_ffff_ffff;
    endfunction

    longint unsigned tri_cursor;
    longint unsigned vi_cursor;
    int              grid_row;
    int              offset_case;

    task automatic build_meshlet(input int m);
        int vc;
        int tc;
        longint unsigned start;
        longint unsigned page_end;
        int pool_base;
        bit dense;

        m_culled[m] = ($urandom_range(99) < cull_pct);
        m_bypass[m] = !m_culled[m] && ($urandom_range(99) < bypass_pct);
        vc = full_lists ? 64 - $urandom_range(4) : 1 + $urandom_range(63);
        tc = full_lists ? 124 - $urandom_range(30) : 1 + $urandom_range(123);
        if (directed_offsets)
            tc = 124;
        if ($urandom_range(19) == 0 && !full_lists) begin
            vc = ($urandom_range(1) == 0) ? 1 : 64;
            tc = ($urandom_range(1) == 0) ? 1 : 124;
        end
        m_vertex_count[m] = vc;
        m_triangle_count[m] = tc;

        // Triangle list, at the offsets of the specification's hazard cases or straddling a page
        start = tri_cursor;
        case (directed_offsets ? offset_case % 6 : $urandom_range(7))
            0: start = start + 0;
            1: start = start + 1;
            2: start = start + 16;
            3: start = start + 31;
            4, 5: begin
                page_end = (start + 4096) & ~longint'(4095);
                start = page_end - 1 - $urandom_range(3 * tc - 1);
                if (start < tri_cursor)
                    start = page_end;
            end
            default: start = start + $urandom_range(63);
        endcase
        offset_case++;
        tri_start_of[m] = start;
        m_triangle_offset[m] = int'(start - cfg_tri_base);
        for (int b = 0; b < 3 * tc; b++)
            memory[(start + b) & 40'hff_ffff_ffff] = byte'($urandom_range(vc - 1));
        tri_cursor = ((start + 3 * tc + 64) | 63) + 1;

        // Vertex-index list
        m_vertex_offset[m] = int'(vi_cursor + $urandom_range(17));
        vi_start_of[m] = (vi_base_aligned() + 4 * longint'(m_vertex_offset[m])) & 40'hff_ffff_ffff;
        vi_cursor = m_vertex_offset[m] + 64 + 16;
        pool_base = $urandom_range(1 << 20);
        dense = !grid_lists && ($urandom_range(3) == 0);
        for (int j = 0; j < vc; j++) begin
            int unsigned v;
            if (dense) begin
                v = (pool_base & ~32'd7) + $urandom_range(15);
            end else if (grid_lists) begin
                v = 49 * (grid_row + j / 8) + (j % 8) + (pool_base % 40);
            end else if (j > 0 && $urandom_range(3) == 0) begin
                v = m_vertex[m][$urandom_range(j - 1)];
            end else if ($urandom_range(9) == 0) begin
                v = $urandom();
            end else begin
                v = pool_base + $urandom_range(255);
            end
            m_vertex[m][j] = v;
            for (int b = 0; b < 4; b++)
                memory[(vi_start_of[m] + 4 * j + b) & 40'hff_ffff_ffff] = v[8 * b +: 8];
        end
        grid_row = (grid_row + 7) % 40;
        m_list_error[m] = 1'b0;
        m_vertex_error[m] = 1'b0;
        m_index_error[m] = 1'b0;
        m_survivor[m] = -1;
    endtask

    // GROUPING MODEL
    // The grouping depends only on the order of the local indices, so the bench repeats it
    // and expects every table entry in issue order, with the same tie-breaks as the design.
    typedef struct {
        logic [2:0]  slot;
        logic [7:0]  lanes;
        logic [47:0] index;
    } group_t;

    group_t      expected_groups [$];
    logic [28:0] model_tag [8];
    logic [7:0]  model_lanes [8];
    logic [7:0]  model_banks [8];
    logic [47:0] model_index [8];
    int          model_open = 0;
    int          model_close = 0;
    int          model_order [$];

    function automatic bit model_is_open(input int k, input int close_count, input int open_count);
        return ((k - close_count) & 7) < (open_count - close_count);
    endfunction

    task automatic model_start(input int k, input logic [28:0] tag, input int lane, input int j);
        model_tag[k] = tag;
        model_lanes[k] = 8'd1 << lane;
        model_banks[k] = 8'd1 << (j % 8);
        model_index[k][6 * lane +: 6] = 6'(j);
        model_order.push_back(k);
    endtask

    task automatic model_join(input int k, input int lane, input int j);
        model_lanes[k][lane] = 1'b1;
        model_banks[k][j % 8] = 1'b1;
        model_index[k][6 * lane +: 6] = 6'(j);
    endtask

    task automatic model_meshlet(input int m, input int k_survivor);
        for (int j = 0; j < m_vertex_count[m]; j += 2) begin
            bit          pair;
            logic [28:0] tag_a;
            logic [28:0] tag_b;
            int          lane_a;
            int          lane_b;
            logic [7:0]  hit_a;
            logic [7:0]  hit_b;
            int          open_before;
            int          close_before;
            int          count_before;
            int          join_a;
            int          join_b;
            bit          opened_a;
            bit          opened_b;
            int          after;
            pair = (j + 1 < m_vertex_count[m]);
            tag_a = m_vertex[m][j][31:3];
            lane_a = m_vertex[m][j][2:0];
            tag_b = m_vertex[m][j + 1][31:3];
            lane_b = m_vertex[m][j + 1][2:0];
            open_before = model_open;
            close_before = model_close;
            count_before = open_before - close_before;
            hit_a = 8'd0;
            hit_b = 8'd0;
            for (int k = 0; k < 8; k++) begin
                if (model_is_open(k, close_before, open_before)) begin
                    hit_a[k] = model_tag[k] == tag_a && !model_lanes[k][lane_a] && !model_banks[k][j % 8];
                    hit_b[k] = model_tag[k] == tag_b && !model_lanes[k][lane_b] && !model_banks[k][(j + 1) % 8];
                end
            end
            for (int k = 0; k < 8; k++)
                if (hit_a[k] && lane_a == lane_b)
                    hit_b[k] = 1'b0;
            if (count_before == 4)
                hit_b[close_before % 8] = 1'b0;
            join_a = -1;
            for (int k = 7; k >= 0; k--)
                if (hit_a[k])
                    join_a = k;
            join_b = -1;
            for (int k = 7; k >= 0; k--)
                if (hit_b[k])
                    join_b = k;
            opened_a = (join_a < 0);
            if (opened_a)
                model_start(open_before % 8, tag_a, lane_a, j);
            else
                model_join(join_a, lane_a, j);
            opened_b = 1'b0;
            if (pair) begin
                if (join_b >= 0)
                    model_join(join_b, lane_b, j + 1);
                else if (opened_a && tag_a == tag_b && lane_a != lane_b)
                    model_join(open_before % 8, lane_b, j + 1);
                else begin
                    opened_b = 1'b1;
                    model_start((open_before + opened_a) % 8, tag_b, lane_b, j + 1);
                end
            end
            model_open = open_before + opened_a + opened_b;
            after = count_before + opened_a + opened_b;
            model_close = close_before + ((after > 4) ? after - 4 : 0);
            if (j + 2 >= m_vertex_count[m])
                model_close = model_open;
            while (model_order.size() != 0 && !model_is_open(model_order[0], model_close, model_open)) begin
                group_t g;
                int k;
                k = model_order.pop_front();
                g.slot = 3'(k_survivor % 8);
                g.lanes = model_lanes[k];
                g.index = model_index[k];
                expected_groups.push_back(g);
            end
        end
    endtask

    // MESHLET SOURCE (STAND-IN FOR THE CULL UNIT)
    int next_meshlet = 0;
    int culled_taken = 0;
    longint first_take_cycle = -1;

    task automatic present(input int m);
        in_valid <= 1'b1;
        in_culled <= m_culled[m];
        in_bypass <= m_bypass[m];
        in_side <= {1'b0, m_bypass[m], 24'(m + 24'h5a0000), 7'(m_triangle_count[m]), 7'(m_vertex_count[m]),
                    m_triangle_offset[m], m_vertex_offset[m]};
    endtask

    always @(posedge clk) begin
        if (!reset_n) begin
            in_valid <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                int m;
                m = next_meshlet - 1;
                if (first_take_cycle < 0)
                    first_take_cycle = cycle;
                if (m_culled[m]) begin
                    culled_taken++;
                end else begin
                    outputs.push_back(m);
                    if (!m_bypass[m]) begin
                        m_survivor[m] = survivors.size();
                        slot_meshlet[survivors.size() % 8] = m;
                        model_meshlet(m, survivors.size());
                        survivors.push_back(m);
                    end
                end
            end
            if (!in_valid || in_ready) begin
                if (next_meshlet < meshlet_total && $urandom_range(99) >= in_gap_pct) begin
                    present(next_meshlet);
                    next_meshlet++;
                end else begin
                    in_valid <= 1'b0;
                end
            end
        end
    end

    // EXPECTED READS
    // Lists are read in survivor order, one read per line, so each ID 1 and ID 2 read is
    // matched against the next expected line.
    int list_meshlet = 0;
    int list_line = 0;
    int index_meshlet = 0;
    int index_line = 0;

    function automatic int tri_lines_of(input int m);
        return int'(((tri_start_of[m] & 63) + 3 * m_triangle_count[m] - 1) / 64) + 1;
    endfunction

    function automatic int vi_lines_of(input int m);
        return int'(((vi_start_of[m] & 63) + 4 * m_vertex_count[m] - 1) / 64) + 1;
    endfunction

    // L1 MODEL (STAND-IN FOR THE AR ARBITER AND THE L1)
    typedef struct {
        longint unsigned address;
        longint          due;
        bit              error;
        int              meshlet;
    } read_t;

    read_t    queue_by_id [64][$];
    bit       vertex_outstanding [64];
    longint   vertex_reads = 0;
    longint   list_reads = 0;
    longint   index_reads = 0;
    int       list_error_beats = 0;
    bit       ar_seen_valid = 1'b0;
    logic [39:0] ar_seen_addr;
    logic [5:0]  ar_seen_id;

    // Shadow of the ID table
    bit          shadow_valid [32];
    logic [2:0]  shadow_slot [32];
    logic [7:0]  shadow_lanes [32];
    logic [47:0] shadow_index [32];

    always @(posedge clk) begin
        if (reset_n) begin
            // Table writes from gather
            if (table_write) begin
                logic [7:0] banks;
                if (shadow_valid[table_id])
                    fail($sformatf("table entry %0d rewritten while in use", table_id));
                shadow_valid[table_id] = 1'b1;
                shadow_slot[table_id] = table_slot;
                shadow_lanes[table_id] = table_lanes;
                shadow_index[table_id] = table_index;
                banks = 8'd0;
                if (table_lanes == 8'd0)
                    fail("table entry without lanes");
                if (expected_groups.size() == 0) begin
                    fail("table entry that the grouping model does not expect");
                end else begin
                    group_t g;
                    g = expected_groups.pop_front();
                    if (g.slot != table_slot || g.lanes != table_lanes)
                        fail($sformatf("group slot %0d lanes %b, expected slot %0d lanes %b", table_slot, table_lanes, g.slot, g.lanes));
                    for (int lane = 0; lane < 8; lane++)
                        if (table_lanes[lane] && table_index[6 * lane +: 6] != g.index[6 * lane +: 6])
                            fail($sformatf("group lane %0d holds index %0d, expected %0d", lane, table_index[6 * lane +: 6], g.index[6 * lane +: 6]));
                    groups_checked++;
                end
                for (int lane = 0; lane < 8; lane++) begin
                    if (table_lanes[lane]) begin
                        logic [2:0] bank;
                        bank = table_index[6 * lane +: 3];
                        if (banks[bank])
                            fail($sformatf("ID %0d writes bank %0d twice", table_id + 32, bank));
                        banks[bank] = 1'b1;
                    end
                end
            end

            // Address channel
            if (ar_seen_valid && (!ar_valid || ar_addr != ar_seen_addr || ar_id != ar_seen_id))
                fail("AR request changed before its transfer");
            ar_seen_valid = ar_valid && !ar_ready;
            ar_seen_addr = ar_addr;
            ar_seen_id = ar_id;
            if (ar_valid && ar_ready) begin
                read_t r;
                int m;
                r.address = ar_addr;
                r.due = cycle + latency_min + $urandom_range(latency_max - latency_min);
                r.error = ($urandom_range(999) < error_per_mille);
                r.meshlet = -1;
                if (ar_size != 3'd6)
                    fail($sformatf("arsize %0d", ar_size));
                if (ar_addr[5:0] != 6'd0)
                    fail($sformatf("unaligned read at %h", ar_addr));
                if (ar_id == 6'd1) begin
                    list_reads++;
                    m = survivors[list_meshlet];
                    r.meshlet = m;
                    if (ar_addr != 40'(((tri_start_of[m] & ~longint'(63)) + 64 * list_line) & 40'hff_ffff_ffff))
                        fail($sformatf("triangle read %h, expected line %0d of meshlet %0d", ar_addr, list_line, m));
                    if (r.error)
                        m_list_error[m] = 1'b1;
                    list_line++;
                    if (list_line == tri_lines_of(m)) begin
                        list_line = 0;
                        list_meshlet++;
                    end
                end else if (ar_id == 6'd2) begin
                    index_reads++;
                    m = survivors[index_meshlet];
                    r.meshlet = m;
                    if (ar_addr != 40'(((vi_start_of[m] & ~longint'(63)) + 64 * index_line) & 40'hff_ffff_ffff))
                        fail($sformatf("vertex-index read %h, expected line %0d of meshlet %0d", ar_addr, index_line, m));
                    if (r.error) begin
                        m_vertex_error[m] = 1'b1;
                        m_index_error[m] = 1'b1;
                    end
                    index_line++;
                    if (index_line == vi_lines_of(m)) begin
                        index_line = 0;
                        index_meshlet++;
                    end
                end else if (ar_id >= 6'd32) begin
                    int id;
                    id = ar_id - 32;
                    vertex_reads++;
                    if (vertex_outstanding[ar_id])
                        fail($sformatf("vertex ID %0d reused while outstanding", ar_id));
                    vertex_outstanding[ar_id] = 1'b1;
                    if (!shadow_valid[id]) begin
                        fail($sformatf("vertex read on ID %0d without a table entry", ar_id));
                    end else begin
                        m = slot_meshlet[shadow_slot[id]];
                        r.meshlet = m;
                        if (r.error)
                            m_vertex_error[m] = 1'b1;
                        if (!m_index_error[m]) begin
                            for (int lane = 0; lane < 8; lane++) begin
                                if (shadow_lanes[id][lane]) begin
                                    int j;
                                    longint unsigned a;
                                    j = shadow_index[id][6 * lane +: 6];
                                    a = record_address(m_vertex[m][j]);
                                    if (j >= m_vertex_count[m])
                                        fail($sformatf("local index %0d beyond count %0d", j, m_vertex_count[m]));
                                    if ((a & ~longint'(63)) != ar_addr || a[5:3] != lane)
                                        fail($sformatf("ID %0d lane %0d holds index %0d of another line (m %0d v %h addr %h ar %h vi_start %h)", ar_id, lane, j, m, m_vertex[m][j], a, ar_addr, vi_start_of[m]));
                                end
                            end
                        end
                    end
                end else begin
                    fail($sformatf("read on ID %0d", ar_id));
                end
                queue_by_id[ar_id].push_back(r);
            end
        end
    end

    // R input register stand-in: the beat is captured at edge n and offered in the next cycle
    logic         head_valid = 1'b0;
    logic [5:0]   head_id;
    logic [511:0] head_data;
    logic [1:0]   head_resp;
    logic         head_expected;               // a read on the beat's ID was taken on AR before it

    assign beat_data = head_data;
    assign beat_resp = head_resp;
    assign beat_id = head_id;
    assign list_valid = head_valid && head_id == 6'd1;
    assign index_valid = head_valid && head_id == 6'd2;
    assign vertex_valid = head_valid && head_id >= 6'd32;

    typedef struct {
        bit          valid;
        longint      edge_n;
        int          id;
        logic [2:0]  slot;
        logic [7:0]  lanes;
        logic [47:0] index;
        logic [511:0] data;
        bit          error;
    } fill_t;

    fill_t fill_expect [8];
    bit    stray_beat = 1'b0;
    int    stray_id;

    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
        end else begin
            bit taken;
            taken = head_valid && (head_id >= 6'd32 || (head_id == 6'd1 && list_ready) || (head_id == 6'd2 && index_ready));
            if (head_valid && head_id == 6'd1 && list_ready && head_resp[1])
                list_error_beats++;
            if (!head_valid || taken) begin
                int candidates [$];
                candidates.delete();
                for (int id = 0; id < 64; id++)
                    if (queue_by_id[id].size() != 0 && queue_by_id[id][0].due <= cycle)
                        candidates.push_back(id);
                if (stray_beat) begin
                    head_valid <= 1'b1;
                    head_id <= 6'(stray_id);
                    head_data <= {16{32'hdead_beef}};
                    head_resp <= 2'd0;
                    head_expected <= 1'b0;
                    stray_beat = 1'b0;
                end else if (candidates.size() != 0) begin
                    int id;
                    read_t r;
                    id = candidates[$urandom_range(candidates.size() - 1)];
                    r = queue_by_id[id].pop_front();
                    head_valid <= 1'b1;
                    head_id <= 6'(id);
                    head_resp <= r.error ? 2'd2 : 2'd0;
                    head_expected <= 1'b1;
                    head_data <= (r.error && id != 2) ? {16{$urandom()}} : read_line(r.address);
                    if (id >= 32) begin
                        fill_t f;
                        vertex_outstanding[id] = 1'b0;
                        f.valid = 1'b1;
                        f.edge_n = cycle;
                        f.id = id - 32;
                        f.slot = shadow_slot[id - 32];
                        f.lanes = shadow_lanes[id - 32];
                        f.index = shadow_index[id - 32];
                        f.data = r.error ? 512'd0 : read_line(r.address);
                        f.error = r.error;
                        fill_expect[(cycle + 3) % 8] = f;
                    end
                end else begin
                    head_valid <= 1'b0;
                end
            end
        end
    end

    // BANKS AND FILL CHECKS
    logic [63:0] bank [8][64];
    bit          bank_written [8][64];
    longint      fill_checks = 0;

    always @(posedge clk) begin
        if (reset_n) begin
            fill_t f;
            f = fill_expect[cycle % 8];
            fill_expect[cycle % 8].valid = 1'b0;
            if (f.valid && f.edge_n + 3 == cycle) begin
                logic [7:0] banks;
                banks = 8'd0;
                fill_checks++;
                for (int lane = 0; lane < 8; lane++) begin
                    if (f.lanes[lane]) begin
                        logic [2:0] b;
                        b = f.index[6 * lane +: 3];
                        banks[b] = 1'b1;
                        if (bank_waddr[6 * b +: 6] != {f.slot, f.index[6 * lane + 3 +: 3]})
                            fail($sformatf("bank %0d address %h, expected slot %0d index %0d", b, bank_waddr[6 * b +: 6],
                                           f.slot, f.index[6 * lane +: 6]));
                        if (!f.error && bank_wdata[64 * b +: 64] != f.data[64 * lane +: 64])
                            fail($sformatf("bank %0d data is not lane %0d", b, lane));
                    end
                end
                if (bank_we != banks)
                    fail($sformatf("bank enables %b at n+3, expected %b", bank_we, banks));
                if (!write_valid || write_slot != f.slot || write_count != 4'($countones(f.lanes)) || write_error != f.error)
                    fail("write report at n+3 wrong");
                if (!id_free || id_free_id != 5'(f.id))
                    fail("ID not freed at n+3");
                shadow_valid[f.id] = 1'b0;
            end else begin
                if (bank_we != 8'd0 || write_valid || id_free)
                    fail($sformatf("bank write or report without a beat three edges before (%b)", bank_we));
            end
            for (int b = 0; b < 8; b++) begin
                if (bank_we[b]) begin
                    logic [5:0] a;
                    a = bank_waddr[6 * b +: 6];
                    if (bank_written[b][a])
                        fail($sformatf("local index %0d of slot %0d written twice", 8 * a[2:0] + b, a[5:3]));
                    bank_written[b][a] = 1'b1;
                    bank[b][a] = bank_wdata[64 * b +: 64];
                end
            end
        end
    end

    // INDEX SRAM AND ROW GRANT (STAND-IN FOR THE TRIANGLE SEQUENCER)
    logic [255:0] index_ram [64];
    bit           row_written [64];

    always @(posedge clk) begin
        if (!reset_n) begin
            row_ready <= 1'b0;
        end else begin
            row_ready <= ($urandom_range(99) < row_ready_pct);
            if (row_valid && row_ready) begin
                if (row_addr >= 6'd60)
                    fail($sformatf("row address %0d", row_addr));
                if (row_written[row_addr])
                    fail($sformatf("row %0d written twice", row_addr));
                if (region_complete[row_addr / 12])
                    fail($sformatf("row %0d written in a complete region", row_addr));
                row_written[row_addr] = 1'b1;
                index_ram[row_addr] = row_data;
            end
        end
    end

    // JOBS AND REGION CLEARS
    int job_count = 0;
    int clear_count = 0;

    always @(posedge clk) begin
        if (reset_n) begin
            if (job_valid && job_ready) begin
                int m;
                m = survivors[job_count];
                if (job_region != 3'(job_count % 5) || job_offset != 6'(tri_start_of[m] & 63) ||
                    job_lines != 3'(tri_lines_of(m)) || job_rows != 4'((3 * m_triangle_count[m] + 31) / 32))
                    fail($sformatf("job %0d fields", job_count));
                job_count++;
            end
            if (region_clear) begin
                if (region_clear_region != 3'(clear_count % 5))
                    fail("region clear order");
                for (int r = 0; r < 12; r++)
                    row_written[12 * region_clear_region + r] = 1'b0;
                clear_count++;
            end
        end
    end

    // SEQUENCER
    int     output_count = 0;
    int     released = 0;
    int     seq_state = 0;
    int     seq_meshlet;
    int     seq_survivor;
    longint seq_wait;
    longint last_complete_cycle = 0;
    int     index_error_events = 0;
    int     vertex_error_events = 0;
    int     culled_events = 0;
    int     survivors_in_flight_max = 0;
    int     checked_banks = 0;
    int     checked_rows = 0;
    bit     work_pending;
    bit [1:0] pending_history = 2'b00;

    task automatic check_meshlet(input int m, input int k);
        logic [2:0] s;
        logic [2:0] g;
        s = 3'(k % 8);
        g = 3'(k % 5);
        if (slot_error[s] != m_vertex_error[m])
            fail($sformatf("slot %0d error %0d, expected %0d (meshlet %0d)", s, slot_error[s], m_vertex_error[m], m));
        if (region_error[g] != m_list_error[m])
            fail($sformatf("region %0d error %0d, expected %0d (meshlet %0d)", g, region_error[g], m_list_error[m], m));
        if (!m_vertex_error[m]) begin
            for (int j = 0; j < m_vertex_count[m]; j++) begin
                logic [5:0] a;
                a = {s, 3'(j / 8)};
                if (!bank_written[j % 8][a])
                    fail($sformatf("meshlet %0d local index %0d not written", m, j));
                else if (bank[j % 8][a] != read_record(record_address(m_vertex[m][j])))
                    fail($sformatf("meshlet %0d local index %0d has the wrong record", m, j));
                checked_banks++;
            end
        end
        for (int j = 0; j < 64; j++) begin
            logic [5:0] a;
            a = {s, 3'(j / 8)};
            if (bank_written[j % 8][a] && j >= m_vertex_count[m])
                fail($sformatf("meshlet %0d local index %0d written beyond the count", m, j));
        end
        if (!m_list_error[m]) begin
            for (int b = 0; b < 3 * m_triangle_count[m]; b++) begin
                logic [7:0] got;
                got = index_ram[12 * g + b / 32][8 * (b % 32) +: 8];
                if (got != read_byte(tri_start_of[m] + b)) begin
                    fail($sformatf("meshlet %0d list byte %0d is %0d, expected %0d", m, b, got, read_byte(tri_start_of[m] + b)));
                    break;
                end
                checked_rows++;
            end
        end
        for (int r = 0; r < 12; r++)
            if (row_written[12 * g + r] != (r < (3 * m_triangle_count[m] + 31) / 32))
                fail($sformatf("region %0d row %0d written %0d", g, r, row_written[12 * g + r]));
    endtask

    always @(posedge clk) begin
        if (!reset_n) begin
            mq_ready <= 1'b0;
            slot_release <= 1'b0;
            seq_state = 0;
        end else begin
            slot_release <= 1'b0;
            work_pending = (outputs.size() > output_count) || (survivors.size() > released);
            if (work_pending && pending_history == 2'b11 && !busy)
                fail("not busy with meshlets in flight");
            pending_history = {pending_history[0], work_pending};
            if (culled_event)
                culled_events++;
            if (index_error)
                index_error_events++;
            if (vertex_error)
                vertex_error_events++;
            if (survivors.size() - released > survivors_in_flight_max)
                survivors_in_flight_max = survivors.size() - released;
            for (int s = 0; s < 8; s++) begin
                if (slot_complete[s]) begin
                    int k;
                    k = released + ((s - released % 8 + 8) % 8);
                    if (k >= survivors.size())
                        fail($sformatf("slot %0d complete while free", s));
                end
            end
            if (mq_valid && mq_ready) begin
                int m;
                m = outputs[output_count];
                if (mq_id != 24'(m + 24'h5a0000) || mq_error_meshlet != m_bypass[m] ||
                    mq_vertex_count != 7'(m_vertex_count[m]) || mq_triangle_count != 7'(m_triangle_count[m]))
                    fail($sformatf("meshlet queue entry %0d is not meshlet %0d", output_count, m));
                if (!m_bypass[m] && (mq_slot != 3'(m_survivor[m] % 8) || mq_region != 3'(m_survivor[m] % 5)))
                    fail("meshlet queue slot or region");
                output_count++;
                if (!m_bypass[m]) begin
                    seq_meshlet = m;
                    seq_survivor = m_survivor[m];
                    seq_state = 1;
                    mq_ready <= 1'b0;
                end
            end else if (seq_state == 0) begin
                mq_ready <= 1'b1;
            end
            if (seq_state == 1) begin
                logic [2:0] s;
                logic [2:0] g;
                s = 3'(seq_survivor % 8);
                g = 3'(seq_survivor % 5);
                if (slot_complete[s] && region_complete[g]) begin
                    check_meshlet(seq_meshlet, seq_survivor);
                    last_complete_cycle = cycle;
                    seq_wait = cycle + $urandom_range(release_delay_max);
                    seq_state = 2;
                end
            end
            if (seq_state == 2 && cycle >= seq_wait) begin
                logic [2:0] s;
                s = 3'(seq_survivor % 8);
                slot_release <= 1'b1;
                for (int j = 0; j < 64; j++)
                    bank_written[j % 8][{s, 3'(j / 8)}] = 1'b0;
                seq_state = 3;
            end else if (seq_state == 3) begin
                released++;
                seq_state = 0;
                mq_ready <= 1'b1;
            end
        end
    end

    // CONFIGURATION AND RUN
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        meshlet_total = 300;
        ar_ready_pct = 80;
        row_ready_pct = 70;
        in_gap_pct = 20;
        cull_pct = 30;
        bypass_pct = 5;
        error_per_mille = 0;
        release_delay_max = 20;
        latency_min = 10;
        latency_max = 40;
        grid_lists = 1'b0;
        directed_offsets = 1'b0;
        full_lists = 1'b0;
        cycles_limit = 0.0;
        case (test_name)
            "random": ;
            "grid": grid_lists = 1'b1;
            "errors": begin
                error_per_mille = 30;
                bypass_pct = 15;
            end
            "offsets": begin
                directed_offsets = 1'b1;
                release_delay_max = 200;
                cull_pct = 0;
                bypass_pct = 0;
                meshlet_total = 120;
            end
            "rate_random", "rate_grid", "rate_latency": begin
                grid_lists = (test_name != "rate_random");
                full_lists = 1'b1;
                ar_ready_pct = 100;
                row_ready_pct = 100;
                in_gap_pct = 0;
                cull_pct = 0;
                bypass_pct = 0;
                release_delay_max = 0;
                meshlet_total = 200;
                // At the sustained workload's fixed latency the gather must keep ahead of the
                // sequencer, which takes about 35 cycles for such a meshlet.
                if (test_name == "rate_latency") begin
                    latency_min = 24;
                    latency_max = 24;
                    cycles_limit = 36.0;
                end
            end
            default: begin
                $display("BENCH FAIL unknown test %s", test_name);
                $finish;
            end
        endcase
        void'($value$plusargs("latency_min=%d", latency_min));
        void'($value$plusargs("latency_max=%d", latency_max));
        cfg_vi_base = {$urandom(), 8'h00} | 40'h00_0000_0003;
        cfg_tri_base = {8'h23, $urandom()} & ~40'h3f | 40'h0000_0f00;
        cfg_vb_base = {8'h41, $urandom()} | 40'h25;
        tri_cursor = cfg_tri_base + 40'h100;
        vi_cursor = 0;
        grid_row = 0;
        offset_case = 0;
        for (int m = 0; m < meshlet_total; m++)
            build_meshlet(m);
    end

    always @(posedge clk) begin
        if (!reset_n)
            ar_ready <= 1'b0;
        else
            ar_ready <= ($urandom_range(99) < ar_ready_pct);
    end

    longint last_progress = 0;
    int     progress_mark = 0;

    initial begin
        repeat (5) @(posedge clk);
        forever begin
            @(posedge clk);
            if (released + output_count != progress_mark) begin
                progress_mark = released + output_count;
                last_progress = cycle;
            end
            if (cycle - last_progress > 20000) begin
                fail($sformatf("no progress for 20000 cycles (%0d outputs, %0d released of %0d survivors)",
                               output_count, released, survivors.size()));
                finish_run();
            end
            if (next_meshlet == meshlet_total && !in_valid && output_count == outputs.size() &&
                released == survivors.size() && seq_state == 0) begin
                repeat (50) @(posedge clk);
                stray_check();
                finish_run();
            end
        end
    end

    // A beat on an ID without a table entry is dropped and reports nothing.
    task automatic stray_check();
        stray_id = 32 + $urandom_range(31);
        stray_beat = 1'b1;
        repeat (10) @(posedge clk);
    endtask

    task automatic finish_run();
        if (busy)
            fail("busy after the run");
        if (culled_events != culled_taken)
            fail($sformatf("%0d culled events for %0d culled meshlets", culled_events, culled_taken));
        if (index_error_events != list_error_beats)
            fail($sformatf("%0d index error events for %0d error beats", index_error_events, list_error_beats));
        if (error_per_mille == 0 && vertex_error_events != 0)
            fail("vertex error event without an error response");
        if (error_per_mille != 0 && vertex_error_events == 0)
            fail("no vertex error event in an error run");
        if (survivors.size() == 0)
            fail("no survivors");
        if (expected_groups.size() != 0)
            fail($sformatf("%0d groups expected but never issued", expected_groups.size()));
        if (fill_checks == 0 || checked_banks == 0 || checked_rows == 0 || groups_checked == 0)
            fail("nothing was checked");
        if (cycles_limit > 0.0 && real'(last_complete_cycle - first_take_cycle) / survivors.size() > cycles_limit)
            fail($sformatf("%0.2f cycles a meshlet, limit %0.2f", real'(last_complete_cycle - first_take_cycle) / survivors.size(),
                           cycles_limit));
        $display("RESULT test=%s seed=%0d meshlets=%0d survivors=%0d errors_meshlets=%0d culled=%0d",
                 test_name, seed, meshlet_total, survivors.size(), outputs.size() - survivors.size(), culled_taken);
        $display("RESULT reads: vertex=%0d triangle=%0d index=%0d groups_checked=%0d fills_checked=%0d records_checked=%0d list_bytes_checked=%0d",
                 vertex_reads, list_reads, index_reads, groups_checked, fill_checks, checked_banks, checked_rows);
        $display("RESULT in_flight_max=%0d vertex_beats_per_meshlet=%0.2f cycles_per_meshlet=%0.2f",
                 survivors_in_flight_max, real'(vertex_reads) / survivors.size(),
                 real'(last_complete_cycle - first_take_cycle) / survivors.size());
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d failures)", failures);
        $finish;
    endtask

endmodule
