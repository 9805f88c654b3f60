`timescale 1ns/1ps

module mfe_tri_seq_tb;

    parameter WINDOW = 3;

    localparam MAX_MESHLETS = 400;
    localparam TIMEOUT = 200000;

    // TEST SETTINGS
    string test_name;
    int    seed;
    int    meshlet_count;
    int    ready_percent;
    int    fill_percent;
    int    queue_percent;
    int    errors;
    int    cycle = 0;

    // RANDOM NUMBERS
    logic [63:0] random_state;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[31:0];
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    function automatic logic chance(int percent);
        return random_below(100) < percent;
    endfunction

    // MESHLETS
    logic [7:0]  list_byte [0:MAX_MESHLETS*384-1];
    logic [63:0] record    [0:MAX_MESHLETS*64-1];
    logic        meshlet_error_meshlet [0:MAX_MESHLETS-1];
    logic        meshlet_slot_error    [0:MAX_MESHLETS-1];
    logic        meshlet_region_error  [0:MAX_MESHLETS-1];
    int          meshlet_triangles     [0:MAX_MESHLETS-1];
    int          meshlet_vertices      [0:MAX_MESHLETS-1];
    logic [23:0] meshlet_id            [0:MAX_MESHLETS-1];
    int          meshlet_slot          [0:MAX_MESHLETS-1];
    int          meshlet_region        [0:MAX_MESHLETS-1];

    logic [7:0]  file_words [0:MAX_MESHLETS*386-1];
    string       file_name;

    int expected_pairs;
    int expected_triangles;
    int expected_range_errors;
    int normal_meshlets;

    task automatic make_grid(int m);
        int number [0:63];
        int next;
        int t;
        int grid [0:5];
        for (int v = 0; v < 64; v++) begin
            number[v] = -1;
        end
        next = 0;
        t = 0;
        for (int qr = 0; qr < 7; qr++) begin
            for (int qc = 0; qc < 7; qc++) begin
                grid[0] = 8*qr + qc;
                grid[1] = 8*(qr+1) + qc;
                grid[2] = 8*qr + qc + 1;
                grid[3] = 8*qr + qc + 1;
                grid[4] = 8*(qr+1) + qc;
                grid[5] = 8*(qr+1) + qc + 1;
                for (int c = 0; c < 6; c++) begin
                    if (number[grid[c]] < 0) begin
                        number[grid[c]] = next;
                        next++;
                    end
                    list_byte[m*384 + 3*t + c] = 8'(number[grid[c]]);
                end
                t += 2;
            end
        end
        meshlet_triangles[m] = 98;
        meshlet_vertices[m] = 64;
    endtask

    task automatic make_meshlets();
        int t;
        int v;
        int corrupt;
        int banks [0:7];
        int swap;
        int k;
        for (int m = 0; m < meshlet_count; m++) begin
            for (int j = 0; j < 384; j++) begin
                list_byte[m*384 + j] = 8'(random32());
            end
            for (int j = 0; j < 64; j++) begin
                record[m*64 + j] = {random32(), random32()};
            end
            meshlet_id[m] = 24'(random32());
            meshlet_error_meshlet[m] = 1'b0;
            meshlet_slot_error[m] = 1'b0;
            meshlet_region_error[m] = 1'b0;

            if (test_name == "file") begin
                meshlet_triangles[m] = int'(file_words[m*386]);
                meshlet_vertices[m] = int'(file_words[m*386 + 1]);
                for (int j = 0; j < 384; j++) begin
                    list_byte[m*384 + j] = file_words[m*386 + 2 + j];
                end
            end else if (test_name == "grid") begin
                make_grid(m);
            end else if (test_name == "clean" || test_name == "worst") begin
                t = (test_name == "worst") ? 2 : ((m % 3 == 0) ? 1 + random_below(124) : 124);
                meshlet_triangles[m] = t;
                meshlet_vertices[m] = 64;
                for (int p = 0; p < (t + 1) / 2; p++) begin
                    for (int j = 0; j < 8; j++) begin
                        banks[j] = j;
                    end
                    for (int j = 7; j > 0; j--) begin
                        k = random_below(j + 1);
                        swap = banks[j];
                        banks[j] = banks[k];
                        banks[k] = swap;
                    end
                    for (int c = 0; c < 6; c++) begin
                        if (test_name == "worst") begin
                            list_byte[m*384 + 6*p + c] = 8'((m % 8) + 8*banks[c]);
                        end else begin
                            list_byte[m*384 + 6*p + c] = 8'(banks[c] + 8*random_below(8));
                        end
                    end
                end
            end else begin
                meshlet_error_meshlet[m] = chance(test_name == "errors" ? 30 : 8);
                meshlet_slot_error[m] = chance(test_name == "errors" ? 15 : 4);
                meshlet_region_error[m] = chance(test_name == "errors" ? 15 : 4);
                t = (test_name == "full") ? 124 : 1 + random_below(124);
                v = (test_name == "full") ? 64 : 1 + random_below(64);
                corrupt = chance(test_name == "errors" ? 50 : 15) ? 3 : 0;
                meshlet_triangles[m] = t;
                meshlet_vertices[m] = v;
                for (int j = 0; j < 3*t; j++) begin
                    if (j % 6 != 0 && chance(25)) begin
                        list_byte[m*384 + j] = list_byte[m*384 + j - 1 - random_below(j % 6)];
                    end else if (chance(corrupt)) begin
                        list_byte[m*384 + j] = 8'(random32());
                    end else begin
                        list_byte[m*384 + j] = 8'(random_below(v));
                    end
                end
            end
        end
    endtask

    function automatic logic pair_out_of_range(int m, int k);
        int corners;
        corners = (2*k + 1 < meshlet_triangles[m]) ? 6 : 3;
        for (int c = 0; c < corners; c++) begin
            if (int'(list_byte[m*384 + 6*k + c]) >= meshlet_vertices[m]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic count_expected();
        int pairs;
        expected_pairs = 0;
        expected_triangles = 0;
        expected_range_errors = 0;
        normal_meshlets = 0;
        for (int m = 0; m < meshlet_count; m++) begin
            if (meshlet_error_meshlet[m]) begin
                expected_pairs += 1;
            end else begin
                pairs = (meshlet_triangles[m] + 1) / 2;
                expected_pairs += pairs;
                expected_triangles += meshlet_triangles[m];
                for (int k = 0; k < pairs; k++) begin
                    if (pair_out_of_range(m, k)) begin
                        expected_range_errors++;
                    end
                end
                meshlet_slot[m] = normal_meshlets % 8;
                meshlet_region[m] = normal_meshlets % 5;
                normal_meshlets++;
            end
        end
    endtask

    // DESIGN
    logic clk = 1'b0;
    logic reset_n = 1'b0;

    logic         mq_valid = 1'b0;
    logic         mq_ready;
    logic [2:0]   mq_slot = 3'd0;
    logic [2:0]   mq_region = 3'd0;
    logic [6:0]   mq_vertex_count = 7'd0;
    logic [6:0]   mq_triangle_count = 7'd0;
    logic [23:0]  mq_id = 24'd0;
    logic         mq_error_meshlet = 1'b0;
    logic [7:0]   slot_complete = 8'd0;
    logic [7:0]   slot_error = 8'd0;
    logic         slot_release;
    logic [4:0]   region_complete = 5'd0;
    logic [4:0]   region_error = 5'd0;
    logic         row_valid = 1'b0;
    logic         row_ready;
    logic [5:0]   row_addr = 6'd0;
    logic [255:0] row_data = 256'd0;
    logic         index_ce;
    logic         index_we;
    logic [5:0]   index_addr;
    logic [255:0] index_wdata;
    logic [255:0] index_rdata;
    logic [7:0]   bank_re;
    logic [47:0]  bank_raddr;
    logic [511:0] bank_rdata;
    logic [6*WINDOW-1:0]   load;
    logic [18*WINDOW-1:0]  select;
    logic [384*WINDOW-1:0] window_data;
    logic         pack_valid;
    logic [1:0]   pack_entry;
    logic [39:0]  pack_tag;
    logic         pack_second;
    logic         pack_zero;
    logic         pack_ready;
    logic         range_error;
    logic         tri_valid;
    logic         tri_ready = 1'b0;
    logic [383:0] tri_data;
    logic [39:0]  tri_tag;
    logic         pair_event;
    logic         last_pair_event;

    mfe_tri_seq #(.WINDOW(WINDOW)) u_seq (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (1'b0),
        .mq_valid          (mq_valid),
        .mq_ready          (mq_ready),
        .mq_slot           (mq_slot),
        .mq_region         (mq_region),
        .mq_vertex_count   (mq_vertex_count),
        .mq_triangle_count (mq_triangle_count),
        .mq_id             (mq_id),
        .mq_error_meshlet  (mq_error_meshlet),
        .slot_complete     (slot_complete),
        .slot_error        (slot_error),
        .slot_release      (slot_release),
        .region_complete   (region_complete),
        .region_error      (region_error),
        .row_valid         (row_valid),
        .row_ready         (row_ready),
        .row_addr          (row_addr),
        .row_data          (row_data),
        .index_ce          (index_ce),
        .index_we          (index_we),
        .index_addr        (index_addr),
        .index_wdata       (index_wdata),
        .index_rdata       (index_rdata),
        .bank_re           (bank_re),
        .bank_raddr        (bank_raddr),
        .load              (load),
        .select            (select),
        .pack_valid        (pack_valid),
        .pack_entry        (pack_entry),
        .pack_tag          (pack_tag),
        .pack_second       (pack_second),
        .pack_zero         (pack_zero),
        .pack_ready        (pack_ready),
        .range_error       (range_error)
    );

    mfe_read_xbar #(.WINDOW(WINDOW)) u_read_xbar (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (1'b0),
        .load        (load),
        .select      (select),
        .bank_rdata  (bank_rdata),
        .window_data (window_data)
    );

    mfe_tri_pack #(.WINDOW(WINDOW)) u_pack (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (1'b0),
        .window_data (window_data),
        .pack_valid  (pack_valid),
        .pack_entry  (pack_entry),
        .pack_tag    (pack_tag),
        .pack_second (pack_second),
        .pack_zero   (pack_zero),
        .pack_ready  (pack_ready),
        .tri_valid   (tri_valid),
        .tri_ready   (tri_ready),
        .tri_data    (tri_data),
        .tri_tag     (tri_tag),
        .pair_event      (pair_event),
        .last_pair_event (last_pair_event)
    );

    always #0.5 clk = ~clk;

    // MEMORY MODELS
    logic [255:0] index_memory [0:63];
    logic [63:0]  bank_memory  [0:511];

    always @(posedge clk) begin
        if (index_ce) begin
            if (index_we) begin
                index_memory[index_addr] <= index_wdata;
            end else begin
                index_rdata <= index_memory[index_addr];
            end
        end
        for (int b = 0; b < 8; b++) begin
            if (bank_re[b]) begin
                bank_rdata[64*b +: 64] <= bank_memory[64*b + int'(bank_raddr[6*b +: 6])];
            end
        end
    end

    task automatic fail(string message);
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        errors++;
        if (errors > 10) begin
            $finish;
        end
    endtask

    // GATHER AND INDEX PACK MODEL
    int push_meshlet = 0;
    int allocated = 0;
    int released = 0;
    int mq_queue [$];
    int fill_queue [$];
    int fill_record = 0;
    logic [5:0]   row_queue_addr [$];
    logic [255:0] row_queue_data [$];
    int           row_queue_region [$];
    logic         slot_live [0:7];
    int first_mq_cycle = -1;
    int row_region;
    int fill_meshlet;
    int rows;
    logic [255:0] row_word;
    logic         write_done;

    always @(posedge clk) begin
        if (reset_n) begin
            // Meshlet queue transfer
            if (mq_valid && mq_ready) begin
                if (first_mq_cycle < 0) begin
                    first_mq_cycle = cycle;
                end
                if (!mq_error_meshlet) begin
                    if (!slot_complete[mq_slot] || !region_complete[mq_region]) begin
                        fail("meshlet started before its slot and region were complete");
                    end
                    slot_live[mq_slot] = 1'b1;
                end
                void'(mq_queue.pop_front());
            end

            // Allocation in rotation, one meshlet a cycle
            if (push_meshlet < meshlet_count && chance(queue_percent)) begin
                if (meshlet_error_meshlet[push_meshlet]) begin
                    mq_queue.push_back(push_meshlet);
                    push_meshlet++;
                end else if (allocated - released < 5) begin
                    slot_complete[meshlet_slot[push_meshlet]] <= 1'b0;
                    region_complete[meshlet_region[push_meshlet]] <= 1'b0;
                    slot_error[meshlet_slot[push_meshlet]] <= meshlet_slot_error[push_meshlet];
                    region_error[meshlet_region[push_meshlet]] <= meshlet_region_error[push_meshlet];
                    rows = (3*meshlet_triangles[push_meshlet] + 31) / 32;
                    for (int r = 0; r < rows; r++) begin
                        for (int j = 0; j < 32; j++) begin
                            row_word[8*j +: 8] = list_byte[push_meshlet*384 + 32*r + j];
                        end
                        row_queue_addr.push_back(6'(12*meshlet_region[push_meshlet] + r));
                        row_queue_data.push_back(row_word);
                        row_queue_region.push_back((r == rows - 1) ? meshlet_region[push_meshlet] : -1);
                    end
                    fill_queue.push_back(push_meshlet);
                    mq_queue.push_back(push_meshlet);
                    allocated++;
                    push_meshlet++;
                end
            end

            if (mq_queue.size() > 0) begin
                mq_valid <= 1'b1;
                mq_slot <= 3'(meshlet_slot[mq_queue[0]]);
                mq_region <= 3'(meshlet_region[mq_queue[0]]);
                mq_vertex_count <= 7'(meshlet_vertices[mq_queue[0]]);
                mq_triangle_count <= 7'(meshlet_triangles[mq_queue[0]]);
                mq_id <= meshlet_id[mq_queue[0]];
                mq_error_meshlet <= meshlet_error_meshlet[mq_queue[0]];
            end else begin
                mq_valid <= 1'b0;
            end

            // Row writes, held until granted
            if (row_valid && row_ready) begin
                if (row_queue_region[0] >= 0) begin
                    region_complete[row_queue_region[0]] <= 1'b1;
                end
                void'(row_queue_addr.pop_front());
                void'(row_queue_data.pop_front());
                void'(row_queue_region.pop_front());
                row_valid <= 1'b0;
                if (row_queue_addr.size() > 0 && chance(fill_percent)) begin
                    row_valid <= 1'b1;
                    row_addr <= row_queue_addr[0];
                    row_data <= row_queue_data[0];
                end
            end else if (!row_valid && row_queue_addr.size() > 0 && chance(fill_percent)) begin
                row_valid <= 1'b1;
                row_addr <= row_queue_addr[0];
                row_data <= row_queue_data[0];
            end

            // Vertex record fill, up to one record a bank each cycle
            if (fill_queue.size() > 0 && chance(fill_percent)) begin
                fill_meshlet = fill_queue[0];
                write_done = 1'b0;
                for (int b = 0; b < 8 && !write_done; b++) begin
                    bank_memory[64*(fill_record % 8) + 8*meshlet_slot[fill_meshlet] + fill_record / 8] <= record[fill_meshlet*64 + fill_record];
                    if (slot_live[meshlet_slot[fill_meshlet]]) begin
                        fail("write into a live slot");
                    end
                    fill_record++;
                    if (fill_record == meshlet_vertices[fill_meshlet] || (fill_percent < 100 && chance(50))) begin
                        write_done = 1'b1;
                    end
                end
                if (fill_record == meshlet_vertices[fill_meshlet]) begin
                    slot_complete[meshlet_slot[fill_meshlet]] <= 1'b1;
                    void'(fill_queue.pop_front());
                    fill_record = 0;
                end
            end
        end
    end

    // CHECKS
    int           out_meshlet = 0;
    int           out_pair = 0;
    int           received_pairs = 0;
    int           received_triangles = 0;
    int           last_out_cycle = 0;
    int           range_error_count = 0;
    logic         expect_release = 1'b0;
    logic         held = 1'b0;
    logic [423:0] held_pair;
    int           fire_cycles [$];
    int           latency;
    int           latency_min = 1000;
    int           latency_max = 0;
    longint       latency_sum = 0;
    int           latency_count = 0;
    int           latency_histogram [0:31];
    logic [39:0]  want_tag;
    logic [383:0] want_data;
    logic         second;
    int           slot;
    logic         expect_pair_event = 1'b0;
    logic         expect_last_pair_event = 1'b0;
    int           pair_event_count = 0;
    int           last_pair_event_count = 0;
    int           last_pairs = 0;
    int           last_fire_cycle = -1;
    int           last_fire_pairs = 0;
    int           gap;
    int           gap_cycles = 0;
    int           gap_count = 0;

    always @(posedge clk) begin
        if (reset_n) begin
            cycle++;

            // No unknown control output after reset
            if ((^{mq_ready, row_ready, index_ce, bank_re, load, pack_valid, pack_ready, tri_valid, slot_release, range_error}) === 1'bx) begin
                fail("control output unknown");
            end
            if (index_ce && (^{index_we, index_addr}) === 1'bx) begin
                fail("index SRAM control unknown");
            end

            // Bank reads only of started and unreleased slots
            for (int b = 0; b < 8; b++) begin
                if (bank_re[b]) begin
                    slot = int'(bank_raddr[6*b + 3 +: 3]);
                    if (!slot_live[slot]) begin
                        fail($sformatf("bank %0d read of slot %0d, which is not live", b, slot));
                    end
                end
            end

            // Release one edge after the meshlet's last pair leaves the window
            if (slot_release !== expect_release) begin
                fail($sformatf("release %b where %b was expected", slot_release, expect_release));
            end
            if (slot_release) begin
                slot_live[released % 8] = 1'b0;
                released++;
            end
            expect_release = pack_valid && pack_ready && pack_tag[32] && !pack_zero;

            if (range_error) begin
                range_error_count++;
            end

            // Pair latency from index read to packing
            if (u_seq.fire) begin
                fire_cycles.push_back(cycle);
            end

            // Idle index-read cycles between meshlets
            if (u_seq.fire && last_fire_cycle >= 0) begin
                gap = cycle - last_fire_cycle - 1;
                gap_cycles += gap;
                gap_count += int'(gap > 0);
                if (WINDOW >= 3 && ready_percent == 100 && test_name == "clean" && gap != 0 && last_fire_pairs >= 3) begin
                    fail($sformatf("%0d idle cycles after a meshlet of %0d pairs in a run without conflicts", gap, last_fire_pairs));
                end
                last_fire_cycle = -1;
            end
            if (u_seq.fire && u_seq.last_pair) begin
                last_fire_cycle = cycle;
                last_fire_pairs = int'(u_seq.first_triangle) / 2 + 1;
            end
            if (pack_valid && pack_ready) begin
                latency = cycle - fire_cycles.pop_front();
                latency_min = (latency < latency_min) ? latency : latency_min;
                latency_max = (latency > latency_max) ? latency : latency_max;
                latency_sum += latency;
                latency_count++;
                latency_histogram[(latency > 31) ? 31 : latency]++;
                if (ready_percent == 100 && test_name == "clean" && latency != 3) begin
                    fail($sformatf("pair latency %0d in a run without conflicts", latency));
                end
                if (ready_percent == 100 && test_name == "worst" && latency != 8) begin
                    fail($sformatf("pair latency %0d for one pair with six reads in one bank", latency));
                end
            end

            // Counter events one edge after each transfer
            if (pair_event !== expect_pair_event || last_pair_event !== expect_last_pair_event) begin
                fail($sformatf("pair events %b %b where %b %b were expected", pair_event, last_pair_event, expect_pair_event, expect_last_pair_event));
            end
            pair_event_count += int'(pair_event);
            last_pair_event_count += int'(last_pair_event);
            expect_pair_event = tri_valid && tri_ready;
            expect_last_pair_event = tri_valid && tri_ready && tri_tag[32];

            // Port rule: held pair unchanged until taken
            if (held && (!tri_valid || {tri_tag, tri_data} !== held_pair)) begin
                fail("pair changed or withdrawn before it was taken");
            end
            held = tri_valid && !tri_ready;
            held_pair = {tri_tag, tri_data};

            // Output pairs in order, bit for bit
            if (tri_valid && tri_ready) begin
                if (out_meshlet >= meshlet_count) begin
                    fail("pair beyond the last expected one");
                end else begin
                    want_tag = 40'd0;
                    want_tag[23:0] = meshlet_id[out_meshlet];
                    want_data = 384'd0;
                    if (meshlet_error_meshlet[out_meshlet]) begin
                        want_tag[34:32] = 3'b111;
                        second = 1'b0;
                    end else begin
                        second = 2*out_pair + 1 < meshlet_triangles[out_meshlet];
                        want_tag[30:24] = 7'(2*out_pair);
                        want_tag[31] = second;
                        want_tag[32] = 2*out_pair + 2 >= meshlet_triangles[out_meshlet];
                        want_tag[33] = meshlet_slot_error[out_meshlet] || meshlet_region_error[out_meshlet] || pair_out_of_range(out_meshlet, out_pair);
                        for (int c = 0; c < (second ? 6 : 3); c++) begin
                            want_data[64*c +: 64] = record[out_meshlet*64 + int'(list_byte[out_meshlet*384 + 6*out_pair + c][5:0])];
                        end
                    end
                    if (tri_tag !== want_tag) begin
                        fail($sformatf("meshlet %0d pair %0d tag %h, expected %h", out_meshlet, out_pair, tri_tag, want_tag));
                    end
                    if (!want_tag[33] || want_tag[34]) begin
                        if (tri_data !== want_data) begin
                            fail($sformatf("meshlet %0d pair %0d data differs", out_meshlet, out_pair));
                        end
                    end else if (!second && tri_data[383:192] !== 192'd0) begin
                        fail($sformatf("meshlet %0d pair %0d second triangle not zero", out_meshlet, out_pair));
                    end
                    received_pairs++;
                    if (!meshlet_error_meshlet[out_meshlet]) begin
                        received_triangles += second ? 2 : 1;
                    end
                    last_out_cycle = cycle;
                    if (want_tag[32]) begin
                        last_pairs++;
                        out_meshlet++;
                        out_pair = 0;
                    end else begin
                        out_pair++;
                    end
                end
            end

            tri_ready <= chance(ready_percent);
        end
    end

    // RUN
    real rate;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("meshlets=%d", meshlet_count)) meshlet_count = 60;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
        if (!$value$plusargs("fill=%d", fill_percent)) fill_percent = 100;
        if (!$value$plusargs("queue=%d", queue_percent)) queue_percent = 100;
        if (test_name == "file") begin
            if (!$value$plusargs("file=%s", file_name)) begin
                $display("BENCH FAIL: test file needs +file=NAME");
                $finish;
            end
            $readmemh(file_name, file_words);
        end
        if (meshlet_count > MAX_MESHLETS) meshlet_count = MAX_MESHLETS;
        random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
        errors = 0;
        for (int s = 0; s < 8; s++) slot_live[s] = 1'b0;
        for (int j = 0; j < 32; j++) latency_histogram[j] = 0;
        for (int a = 0; a < 512; a++) bank_memory[a] = {random32(), random32()};
        for (int a = 0; a < 64; a++) index_memory[a] = {8{random32()}};

        make_meshlets();
        count_expected();

        repeat (4) @(posedge clk);
        reset_n <= 1'b1;

        while (received_pairs < expected_pairs && cycle < TIMEOUT) begin
            @(posedge clk);
        end
        repeat (50) @(posedge clk);

        if (received_pairs != expected_pairs) fail($sformatf("%0d of %0d pairs received", received_pairs, expected_pairs));
        if (released != normal_meshlets) fail($sformatf("%0d releases for %0d meshlets", released, normal_meshlets));
        if (range_error_count != expected_range_errors) fail($sformatf("%0d range errors, expected %0d", range_error_count, expected_range_errors));
        if (received_triangles != expected_triangles) fail("triangle count differs");
        if (pair_event_count != received_pairs) fail($sformatf("%0d pair events for %0d pairs", pair_event_count, received_pairs));
        if (last_pair_event_count != last_pairs || last_pairs != meshlet_count) fail($sformatf("%0d last pair events for %0d meshlets", last_pair_event_count, meshlet_count));

        rate = real'(received_triangles) / real'(last_out_cycle - first_mq_cycle + 1);
        $display("test %s window %0d seed %0d ready %0d%%: %0d meshlets, %0d pairs, %0d triangles, %0d range errors",
                 test_name, WINDOW, seed, ready_percent, meshlet_count, received_pairs, received_triangles, range_error_count);
        $display("triangles per cycle %0.3f (%0d cycles from the first meshlet to the last pair)", rate, last_out_cycle - first_mq_cycle + 1);
        $display("idle cycles between meshlets %0d, after %0d of %0d meshlets", gap_cycles, gap_count, meshlet_count - 1);
        $display("pair latency min %0d max %0d mean %0.2f", latency_min, latency_max, real'(latency_sum) / real'(latency_count));
        for (int j = 0; j < 32; j++) begin
            if (latency_histogram[j] > 0) $display("  latency %0d: %0d pairs", j, latency_histogram[j]);
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
