`timescale 1ps/1ps

// Behavioural 64 x 256 single-port SRAM: a read returns the row from the
// cycle after its edge and holds it until the next read.
module queue_sram_model (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output reg  [255:0] rdata
);
    reg [255:0] rows [0:63];

    initial begin
        for (integer row = 0; row < 64; row = row + 1)
            for (integer word = 0; word < 8; word = word + 1)
                rows[row][32 * word +: 32] = $urandom();
        rdata = {8{$urandom()}};
    end

    always @(posedge clk) begin
        if (ce && we)
            rows[addr] <= wdata;
        else if (ce)
            rdata <= rows[addr];
    end
endmodule

module desc_fetch_tb;

    // CLOCK AND SEED
    reg clk = 1'b0;
    always begin
        #470 clk = 1'b1;
        #471 clk = 1'b0;
    end

    integer seed = 1;
    integer cycle = 0;
    integer errors = 0;

    // DUT
    reg          reset_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [63:0]  in_data = 64'd0;
    reg          ar_ready = 1'b0;
    reg          r_valid = 1'b0;
    reg  [511:0] r_data = 512'd0;
    reg  [1:0]   r_resp = 2'd0;
    reg          out_ready = 1'b0;
    wire         in_ready;
    wire         ar_valid;
    wire [39:0]  ar_addr;
    wire [2:0]   ar_size;
    wire [5:0]   ar_id;
    wire         r_ready;
    wire         queue_ce;
    wire         queue_we;
    wire [5:0]   queue_addr;
    wire [255:0] queue_wdata;
    wire [255:0] queue_rdata;
    wire         out_valid;
    wire [127:0] out_sphere;
    wire [31:0]  out_cone;
    wire         out_bypass;
    wire [103:0] out_side;
    wire         desc_error;
    wire         count_error;
    wire         id_error;
    wire         busy;

    mfe_desc_fetch dut (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .ar_valid(ar_valid),
        .ar_ready(ar_ready),
        .ar_addr(ar_addr),
        .ar_size(ar_size),
        .ar_id(ar_id),
        .r_valid(r_valid),
        .r_ready(r_ready),
        .r_data(r_data),
        .r_resp(r_resp),
        .r_expected(~stray_beat),
        .queue_ce(queue_ce),
        .queue_we(queue_we),
        .queue_addr(queue_addr),
        .queue_wdata(queue_wdata),
        .queue_rdata(queue_rdata),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_sphere(out_sphere),
        .out_cone(out_cone),
        .out_bypass(out_bypass),
        .out_side(out_side),
        .desc_error(desc_error),
        .count_error(count_error),
        .id_error(id_error),
        .busy(busy)
    );

    queue_sram_model u_queue_ram (
        .clk(clk),
        .ce(queue_ce),
        .we(queue_we),
        .addr(queue_addr),
        .wdata(queue_wdata),
        .rdata(queue_rdata)
    );

    // SCOREBOARD
    // Work items in order, each with its beat once returned.
    typedef struct {
        logic [63:0]  item;
        logic [511:0] line;
        logic [1:0]   resp;
        logic         returned;
        integer       taken_at;
    } meshlet_t;

    meshlet_t meshlets [$];
    logic [63:0] requests [$];                 // work items whose read is not yet on AR
    integer due [$];                           // return cycle of each read sent
    integer returned_count = 0;                // beats given to the first entries of meshlets
    integer accepted = 0;
    integer delivered = 0;
    integer discarded = 0;
    integer read_errors = 0;
    integer count_errors = 0;
    integer strays = 0;
    integer fastest_returns = 0;
    integer most_held = 0;
    integer most_in_flight = 0;
    reg desc_error_last = 1'b0;
    reg count_error_last = 1'b0;
    reg stray_last = 1'b0;
    reg stray_beat = 1'b0;
    reg ar_held = 1'b0;
    reg [39:0] ar_addr_last = 40'd0;

    // STIMULUS SETTINGS
    integer in_pct = 50;
    integer ar_pct = 50;
    integer out_pct = 50;
    integer latency_min = 1;
    integer latency_max = 40;
    integer error_pct = 10;
    integer stray_pct = 0;
    integer reset_pct = 0;
    integer window_deliveries = 0;
    reg counting = 1'b0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors < 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // DESCRIPTORS
    function automatic logic [7:0] random_count(input integer top);
        integer pick;
        pick = $urandom_range(99);
        if (pick < 100 - error_pct)
            random_count = (pick % 3 == 0) ? 8'(top) : (pick % 3 == 1) ? 8'd1 : 8'($urandom_range(1, top));
        else case ($urandom_range(3))
            0: random_count = 8'd0;
            1: random_count = 8'(top + 1);
            2: random_count = 8'd255;
            default: random_count = 8'($urandom_range(top + 1, 255));
        endcase
    endfunction

    function automatic logic [511:0] random_line(input logic half);
        logic [511:0] line;
        for (integer word = 0; word < 16; word = word + 1)
            line[32 * word +: 32] = $urandom();
        line[256 * half + 64 +: 8] = random_count(64);
        line[256 * half + 72 +: 8] = random_count(124);
        random_line = line;
    endfunction

    function automatic logic [1:0] random_resp();
        integer pick;
        pick = $urandom_range(99);
        if (pick < 100 - error_pct)
            random_resp = 2'(pick % 2);
        else
            random_resp = 2'($urandom_range(2, 3));
    endfunction

    // CULL-SIDE CHECK
    task automatic check_head(input meshlet_t meshlet);
        logic [255:0] descriptor;
        logic [7:0] vertices;
        logic [7:0] triangles;
        logic read_error;
        logic count_bad;
        descriptor = meshlet.item[5] ? meshlet.line[511:256] : meshlet.line[255:0];
        vertices = descriptor[71:64];
        triangles = descriptor[79:72];
        read_error = meshlet.resp[1];
        count_bad = vertices == 0 || vertices > 64 || triangles == 0 || triangles > 124;
        if (!meshlet.returned)
            fail("meshlet offered before its descriptor returned");
        if (out_sphere !== descriptor[255:128] || out_cone !== descriptor[127:96])
            fail($sformatf("sphere or cone wrong for work item %h", meshlet.item));
        if (out_side[31:0] !== descriptor[31:0] || out_side[63:32] !== descriptor[63:32])
            fail("offsets wrong");
        if (out_side[101:78] !== meshlet.item[63:40])
            fail($sformatf("meshlet ID %h, expected %h", out_side[101:78], meshlet.item[63:40]));
        if (out_side[102] !== read_error || out_side[103] !== (count_bad & !read_error) || out_bypass !== (read_error | count_bad))
            fail($sformatf("error bits %b%b bypass %b for resp %0d counts %0d %0d", out_side[103], out_side[102], out_bypass, meshlet.resp, vertices, triangles));
        if (!read_error && !count_bad && (out_side[70:64] !== vertices[6:0] || out_side[77:71] !== triangles[6:0]))
            fail($sformatf("counts %0d %0d, expected %0d %0d", out_side[70:64], out_side[77:71], vertices, triangles));
    endtask

    always @(posedge clk) begin
        integer held;
        logic read_error;
        logic count_bad;
        logic [255:0] descriptor;
        cycle <= cycle + 1;

        // EVENT AND PORT CHECKS
        if (reset_n && (desc_error !== desc_error_last || count_error !== count_error_last || id_error !== stray_last))
            fail("error event does not follow its beat");
        desc_error_last <= 1'b0;
        count_error_last <= 1'b0;
        stray_last <= 1'b0;
        if (!r_ready && !(queue_ce && !queue_we))
            fail("r_ready low without a row read");
        if (reset_n && returned_count > out_valid && (!out_valid || out_ready) && !queue_ce)
            fail("queue SRAM idle with a row waiting and the head free");
        if (reset_n && ar_held && (!ar_valid || ar_addr !== ar_addr_last))
            fail("read request changed or dropped before its transfer");
        ar_held <= reset_n & ar_valid & ~ar_ready;
        ar_addr_last <= ar_addr;
        held = meshlets.size();
        if (reset_n && busy !== (held != 0))
            fail($sformatf("busy %0d with %0d meshlets held", busy, held));
        if (held > most_held)
            most_held = held;
        if (held > 65)
            fail("more than 64 queued rows and a head");
        if (due.size() > 8)
            fail("more than eight reads in flight");
        if (due.size() > most_in_flight)
            most_in_flight = due.size();

        if (!reset_n) begin
            discarded = discarded + meshlets.size();
            meshlets.delete();
            requests.delete();
            due.delete();
            returned_count = 0;
        end else begin
            // WORK ITEMS
            if (in_valid && in_ready) begin
                meshlet_t entry;
                entry.item = in_data;
                entry.returned = 1'b0;
                entry.taken_at = cycle;
                meshlets.push_back(entry);
                requests.push_back(in_data);
                accepted = accepted + 1;
            end

            // READ REQUESTS
            if (ar_valid && ar_ready) begin
                if (requests.size() == 0)
                    fail("read request without a work item");
                else begin
                    if (ar_addr !== {requests[0][39:5], 5'd0} || ar_size !== 3'd5 || ar_id !== 6'd0)
                        fail($sformatf("read %h size %0d ID %0d for work item %h", ar_addr, ar_size, ar_id, requests[0]));
                    void'(requests.pop_front());
                end
                due.push_back(cycle + $urandom_range(latency_min, latency_max));
            end

            // BEATS
            if (r_valid && r_ready) begin
                if (stray_beat) begin
                    stray_last <= 1'b1;
                    strays = strays + 1;
                end else begin
                    descriptor = meshlets[returned_count].item[5] ? r_data[511:256] : r_data[255:0];
                    read_error = r_resp[1];
                    count_bad = descriptor[71:64] == 0 || descriptor[71:64] > 64 || descriptor[79:72] == 0 || descriptor[79:72] > 124;
                    if (cycle - meshlets[returned_count].taken_at < 2)
                        fail("beat sooner than two edges after its work item");
                    if (cycle - meshlets[returned_count].taken_at == 2)
                        fastest_returns = fastest_returns + 1;
                    meshlets[returned_count].line = r_data;
                    meshlets[returned_count].resp = r_resp;
                    meshlets[returned_count].returned = 1'b1;
                    returned_count = returned_count + 1;
                    void'(due.pop_front());
                    desc_error_last <= read_error;
                    count_error_last <= count_bad & !read_error;
                    read_errors = read_errors + read_error;
                    count_errors = count_errors + (count_bad & !read_error);
                end
            end

            // MESHLETS TO CULL
            if (out_valid && out_ready) begin
                if (meshlets.size() == 0)
                    fail("meshlet offered with no work item");
                else begin
                    check_head(meshlets[0]);
                    void'(meshlets.pop_front());
                    returned_count = returned_count - 1;
                end
                delivered = delivered + 1;
                if (counting)
                    window_deliveries = window_deliveries + 1;
            end
        end

        // NEXT WORK ITEM
        if (!in_valid || in_ready) begin
            in_valid <= $urandom_range(99) < in_pct;
            in_data <= {$urandom(), $urandom()};
        end
        ar_ready <= $urandom_range(99) < ar_pct;
        out_ready <= $urandom_range(99) < out_pct;

        // NEXT BEAT
        // The L1 returns ID 0 in order and is reset with the block. A stray
        // beat is sent only while no read is outstanding, and may meet a read
        // that is waiting in the read request register.
        if (!reset_n) begin
            r_valid <= 1'b0;
            stray_beat <= 1'b0;
        end else if (!r_valid || r_ready) begin
            if (due.size() != 0 && due[0] <= cycle + 1) begin
                r_valid <= 1'b1;
                stray_beat <= 1'b0;
                r_data <= random_line(meshlets[returned_count].item[5]);
                r_resp <= random_resp();
            end else if (due.size() == 0 && $urandom_range(99) < stray_pct) begin
                r_valid <= 1'b1;
                stray_beat <= 1'b1;
                r_data <= random_line(1'b0);
                r_resp <= 2'd0;
            end else
                r_valid <= 1'b0;
        end
        if (reset_n && $urandom_range(999) < reset_pct)
            reset_n <= 1'b0;
        else if (!reset_n && $urandom_range(99) < 30)
            reset_n <= 1'b1;
    end

    // PHASES
    integer phase;
    integer full_rate;
    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        void'($urandom(seed));
        repeat (4) @(posedge clk);

        for (phase = 0; phase < 40; phase = phase + 1) begin
            in_pct = (phase % 4 == 0) ? 100 : $urandom_range(5, 100);
            ar_pct = (phase % 3 == 0) ? 100 : $urandom_range(5, 100);
            out_pct = (phase % 5 == 0) ? 100 : $urandom_range(0, 100);
            latency_min = (phase % 2 == 0) ? 1 : 24;
            latency_max = latency_min + $urandom_range(0, 40);
            error_pct = (phase % 6 == 1) ? 50 : 10;
            stray_pct = (phase % 8 == 5) ? 30 : 0;
            if (stray_pct != 0)
                in_pct = 3;
            reset_pct = (phase % 7 == 3) ? 5 : 0;
            repeat (500) @(posedge clk);
        end

        // QUEUE FULL
        // With mfe_cull stalled, 64 rows and the head must fill and stop the work items.
        in_pct = 100;
        ar_pct = 100;
        out_pct = 0;
        latency_min = 1;
        latency_max = 8;
        error_pct = 10;
        stray_pct = 0;
        reset_pct = 0;
        repeat (600) @(posedge clk);
        if (meshlets.size() != 65)
            fail($sformatf("%0d meshlets held with mfe_cull stalled", meshlets.size()));
        if (in_ready)
            fail("work items accepted with the queue full");

        // HEAD RATE
        out_pct = 100;
        counting = 1'b1;
        repeat (50) @(posedge clk);
        counting = 1'b0;
        full_rate = window_deliveries;
        if (full_rate < 25)
            fail($sformatf("only %0d meshlets in 50 cycles from a full queue", full_rate));

        // DRAIN
        in_pct = 0;
        repeat (300) @(posedge clk);
        if (meshlets.size() != 0 || busy)
            fail($sformatf("%0d meshlets left after drain, busy %0d", meshlets.size(), busy));

        $display("accepted %0d delivered %0d discarded by reset %0d read errors %0d count errors %0d strays %0d returns two edges after the work item %0d most held %0d most reads %0d full queue rate %0d/50",
                 accepted, delivered, discarded, read_errors, count_errors, strays, fastest_returns, most_held, most_in_flight, full_rate);
        if (read_errors < 50 || count_errors < 50 || strays < 5 || fastest_returns < 5 || most_in_flight != 8)
            fail("errors, stray beats, the fastest returns or eight reads in flight not seen");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #100000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
