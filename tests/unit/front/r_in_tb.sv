`timescale 1ps/1ps

module r_in_tb;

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
    reg          axi_rvalid = 1'b0;
    reg  [511:0] axi_rdata = 512'd0;
    reg  [5:0]   axi_rid = 6'd0;
    reg  [1:0]   axi_rresp = 2'd0;
    reg          ar_valid = 1'b0;
    reg          ar_ready = 1'b0;
    reg  [5:0]   ar_id = 6'd0;
    reg          desc_ready = 1'b0;
    reg          list_ready = 1'b0;
    reg          index_ready = 1'b0;
    wire         axi_rready;
    wire [511:0] beat_data;
    wire [1:0]   beat_resp;
    wire [5:0]   beat_id;
    wire         beat_expected;
    wire         desc_valid;
    wire         list_valid;
    wire         index_valid;
    wire         vertex_valid;
    wire         id_error;

    mfe_r_in dut (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(1'b0),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .axi_rdata(axi_rdata),
        .axi_rid(axi_rid),
        .axi_rresp(axi_rresp),
        .axi_rlast(1'b1),
        .ar_valid(ar_valid),
        .ar_ready(ar_ready),
        .ar_id(ar_id),
        .beat_data(beat_data),
        .beat_resp(beat_resp),
        .beat_id(beat_id),
        .beat_expected(beat_expected),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .list_valid(list_valid),
        .list_ready(list_ready),
        .index_valid(index_valid),
        .index_ready(index_ready),
        .vertex_valid(vertex_valid),
        .id_error(id_error)
    );

    // SCOREBOARD
    // Beats are offered in capture order, so the oldest beat not yet taken
    // must be on the outputs in every cycle after its capture edge.
    typedef struct {
        logic [519:0] beat;
        integer       edge_number;
        logic         unblocked;
        logic         expected;
    } beat_t;

    beat_t pending [$];
    integer captured = 0;
    integer delivered [5];
    integer discarded = 0;
    integer vertex_next_cycle = 0;
    integer max_pending = 0;
    reg stray_last = 1'b0;

    // READS OUTSTANDING
    // A read is outstanding from the edge of its AR handshake, so a beat
    // captured at that edge or before it answers nothing. The AR stimulus
    // draws from a random stream of its own, which leaves the R stimulus of
    // each seed as it was.
    integer ar_seed = 7;
    integer ar_pct = 0;
    integer desc_reads = 0;
    reg [31:0] record_reads = 32'd0;
    integer answered [2];
    integer unanswered [2];

    // STIMULUS SETTINGS
    integer rvalid_pct = 50;
    integer desc_pct = 50;
    integer list_pct = 50;
    integer index_pct = 50;
    integer reset_pct = 0;
    integer burst_captures = 0;
    reg counting = 1'b0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors < 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // CLASS: 0 descriptor, 1 list, 2 index, 3 vertex, 4 stray
    function automatic integer class_of(input logic [5:0] id);
        if (id == 6'd0)
            class_of = 0;
        else if (id == 6'd1)
            class_of = 1;
        else if (id == 6'd2)
            class_of = 2;
        else if (id[5])
            class_of = 3;
        else
            class_of = 4;
    endfunction

    function automatic logic [5:0] random_id();
        integer pick;
        pick = $urandom_range(99);
        if (pick < 20)
            random_id = 6'd0;
        else if (pick < 35)
            random_id = 6'd1;
        else if (pick < 50)
            random_id = 6'd2;
        else if (pick < 92)
            random_id = 6'(32 + $urandom_range(31));
        else
            random_id = 6'(3 + $urandom_range(28));
    endfunction

    always @(posedge clk) begin
        integer kind;
        logic [3:0] valids;
        logic [3:0] want;
        logic taken;
        beat_t entry;
        cycle <= cycle + 1;
        valids = {vertex_valid, index_valid, list_valid, desc_valid};

        // PORT CHECKS
        if (!reset_n && axi_rready)
            fail("axi_rready high in reset");
        if (reset_n && id_error !== stray_last)
            fail("id_error does not follow the stray beat");
        stray_last <= 1'b0;

        if (!reset_n) begin
            discarded = discarded + pending.size();
            pending.delete();
        end else begin
            // HEAD
            if (pending.size() == 0) begin
                if (valids != 4'd0)
                    fail("beat offered with nothing captured");
            end else begin
                kind = class_of(pending[0].beat[519:514]);
                want = (kind < 4) ? 4'(1 << kind) : 4'd0;
                if (valids !== want)
                    fail($sformatf("valids %b for ID %0d", valids, pending[0].beat[519:514]));
                if ({beat_id, beat_resp, beat_data} !== pending[0].beat)
                    fail($sformatf("head beat %0d wrong: ID %0d serial %0d", captured, beat_id, beat_data[31:0]));
                if ((kind == 0 || kind == 3) && beat_expected !== pending[0].expected)
                    fail($sformatf("beat_expected %b for ID %0d captured at cycle %0d, model %b", beat_expected,
                                   beat_id, pending[0].edge_number, pending[0].expected));
                case (kind)
                    0: taken = desc_ready;
                    1: taken = list_ready;
                    2: taken = index_ready;
                    default: taken = 1'b1;
                endcase
                if (taken) begin
                    if (kind == 3 && pending[0].unblocked) begin
                        if (cycle != pending[0].edge_number + 1)
                            fail("unblocked vertex beat not offered the cycle after capture");
                        vertex_next_cycle = vertex_next_cycle + 1;
                    end
                    delivered[kind] = delivered[kind] + 1;
                    stray_last <= kind == 4;
                    void'(pending.pop_front());
                end
            end

            // CAPTURE
            if (axi_rvalid && axi_rready) begin
                entry.beat = {axi_rid, axi_rresp, axi_rdata};
                entry.edge_number = cycle;
                entry.unblocked = pending.size() == 0;
                entry.expected = 1'b0;
                if (axi_rid == 6'd0 && desc_reads != 0) begin
                    entry.expected = 1'b1;
                    desc_reads = desc_reads - 1;
                end else if (axi_rid[5] && record_reads[axi_rid[4:0]]) begin
                    entry.expected = 1'b1;
                    record_reads[axi_rid[4:0]] = 1'b0;
                end
                if (axi_rid == 6'd0 || axi_rid[5]) begin
                    if (entry.expected)
                        answered[axi_rid[5]] = answered[axi_rid[5]] + 1;
                    else
                        unanswered[axi_rid[5]] = unanswered[axi_rid[5]] + 1;
                end
                pending.push_back(entry);
                captured = captured + 1;
                if (counting)
                    burst_captures = burst_captures + 1;
            end
            if (pending.size() > max_pending)
                max_pending = pending.size();
            if (pending.size() > 2)
                fail("more than two beats held");

            // AR HANDSHAKE
            // Counted after the capture above, so that a beat at the same
            // edge does not answer it.
            if (ar_valid && ar_ready) begin
                if (ar_id == 6'd0)
                    desc_reads = desc_reads + 1;
                else
                    record_reads[ar_id[4:0]] = 1'b1;
            end
        end

        if (!reset_n) begin
            desc_reads = 0;
            record_reads = 32'd0;
        end

        // NEXT BEAT
        // The L1 keeps a beat until it is taken and is reset with the block.
        if (!reset_n || !axi_rvalid || axi_rready) begin
            axi_rvalid <= reset_n && $urandom_range(99) < rvalid_pct;
            axi_rid <= random_id();
            axi_rresp <= 2'($urandom_range(3));
            for (integer word = 1; word < 16; word = word + 1)
                axi_rdata[32 * word +: 32] <= $urandom();
            axi_rdata[31:0] <= captured + 1;
        end
        // NEXT READ
        // One read at a time on each record ID, and at most eight descriptor
        // reads outstanding, as the block issues them.
        if (!ar_valid || ar_ready) begin
            logic [5:0] next_id;
            next_id = ($unsigned($random(ar_seed)) % 4 == 0) ? 6'd0 : 6'(32 + $unsigned($random(ar_seed)) % 32);
            ar_valid <= reset_n && ($unsigned($random(ar_seed)) % 100) < ar_pct &&
                        (next_id == 6'd0 ? desc_reads < 7 : !record_reads[next_id[4:0]]);
            ar_id <= next_id;
        end
        ar_ready <= ($unsigned($random(ar_seed)) % 100) < 60;
        desc_ready <= $urandom_range(99) < desc_pct;
        list_ready <= $urandom_range(99) < list_pct;
        index_ready <= $urandom_range(99) < index_pct;
        if (reset_n && $urandom_range(999) < reset_pct)
            reset_n <= 1'b0;
        else if (!reset_n && $urandom_range(99) < 30)
            reset_n <= 1'b1;
    end

    // PHASES
    integer phase;
    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        void'($urandom(seed));
        for (phase = 0; phase < 5; phase = phase + 1)
            delivered[phase] = 0;
        answered[0] = 0;
        answered[1] = 0;
        unanswered[0] = 0;
        unanswered[1] = 0;
        ar_seed = seed + 7;
        repeat (4) @(posedge clk);

        for (phase = 0; phase < 40; phase = phase + 1) begin
            rvalid_pct = (phase % 3 == 0) ? 100 : $urandom_range(5, 100);
            desc_pct = (phase % 4 == 0) ? 100 : $urandom_range(0, 100);
            list_pct = (phase % 5 == 0) ? 100 : $urandom_range(0, 100);
            index_pct = (phase % 6 == 0) ? 100 : $urandom_range(0, 100);
            reset_pct = (phase % 7 == 3) ? 20 : 0;
            ar_pct = (phase % 2 == 0) ? 0 : 10 * (phase % 10);
            repeat (500) @(posedge clk);
        end

        // FULL RATE
        rvalid_pct = 100;
        desc_pct = 100;
        list_pct = 100;
        index_pct = 100;
        reset_pct = 0;
        repeat (20) @(posedge clk);
        counting = 1'b1;
        repeat (200) @(posedge clk);
        counting = 1'b0;
        if (burst_captures < 200)
            fail($sformatf("full rate gave %0d beats in 200 cycles", burst_captures));

        // DRAIN
        rvalid_pct = 0;
        repeat (20) @(posedge clk);
        if (pending.size() != 0)
            fail($sformatf("%0d beats left after drain", pending.size()));

        $display("captured %0d desc %0d list %0d index %0d vertex %0d (%0d unblocked, next cycle) stray %0d discarded by reset %0d most held %0d full-rate %0d/200",
                 captured, delivered[0], delivered[1], delivered[2], delivered[3], vertex_next_cycle, delivered[4], discarded, max_pending, burst_captures);
        $display("descriptor beats answering a read %0d, answering none %0d; record beats answering a read %0d, answering none %0d",
                 answered[0], unanswered[0], answered[1], unanswered[1]);
        if (delivered[4] == 0 || vertex_next_cycle < 1000 || max_pending < 2)
            fail("stray beats, unblocked vertex beats or two held beats not seen");
        if (answered[0] < 100 || unanswered[0] < 100 || answered[1] < 100 || unanswered[1] < 100)
            fail("beats that answer a read and beats that answer none not both seen on ID 0 and on record IDs");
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
