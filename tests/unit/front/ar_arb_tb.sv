`timescale 1ps/1ps

module ar_arb_tb;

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
    reg         reset_n = 1'b0;
    reg         desc_valid = 1'b0;
    reg  [48:0] desc_request = 49'd0;
    reg         gather_valid = 1'b0;
    reg  [48:0] gather_request = 49'd0;
    reg         axi_arready = 1'b0;
    wire        desc_ready;
    wire        gather_ready;
    wire        axi_arvalid;
    wire [39:0] axi_araddr;
    wire [7:0]  axi_arlen;
    wire [2:0]  axi_arsize;
    wire [1:0]  axi_arburst;
    wire [5:0]  axi_arid;

    mfe_ar_arb dut (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(1'b0),
        .desc_ar_valid(desc_valid),
        .desc_ar_ready(desc_ready),
        .desc_ar_addr(desc_request[39:0]),
        .desc_ar_size(desc_request[42:40]),
        .desc_ar_id(desc_request[48:43]),
        .gather_ar_valid(gather_valid),
        .gather_ar_ready(gather_ready),
        .gather_ar_addr(gather_request[39:0]),
        .gather_ar_size(gather_request[42:40]),
        .gather_ar_id(gather_request[48:43]),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr(axi_araddr),
        .axi_arlen(axi_arlen),
        .axi_arsize(axi_arsize),
        .axi_arburst(axi_arburst),
        .axi_arid(axi_arid)
    );

    // SCOREBOARD
    // Address bit 39 names the requester and bits [31:0] count its requests.
    logic [48:0] expected [2][$];
    integer taken_at [2][$];
    integer accepted [2];
    integer sent [2];
    integer serial [2];
    integer discarded = 0;
    integer passed_over [2];
    reg         port_held = 1'b0;
    reg  [48:0] port_request = 49'd0;
    wire [48:0] port_now = {axi_arid, axi_arsize, axi_araddr};

    // STIMULUS SETTINGS
    integer desc_pct = 50;
    integer gather_pct = 50;
    integer arready_pct = 50;
    reg arready_follows = 1'b0;
    integer reset_pct = 0;
    integer burst_transfers = 0;
    reg counting = 1'b0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors < 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    function automatic [48:0] new_request(input integer side, input integer number);
        new_request[48:43] = 6'($urandom_range(63));
        new_request[42:40] = 3'($urandom_range(7));
        new_request[39] = side[0];
        new_request[38:32] = 7'($urandom_range(127));
        new_request[31:0] = number;
    endfunction

    always @(posedge clk) begin
        integer side;
        logic desc_take;
        logic gather_take;
        cycle <= cycle + 1;
        desc_take = desc_valid & desc_ready;
        gather_take = gather_valid & gather_ready;

        // PORT CHECKS
        if (axi_arlen !== 8'd0 || axi_arburst !== 2'd1)
            fail("axi_arlen or axi_arburst not constant");
        if (!reset_n && axi_arvalid)
            fail("axi_arvalid high in reset");
        if (reset_n && port_held && (!axi_arvalid || port_now !== port_request))
            fail("AR request changed or dropped before its transfer");
        port_held <= reset_n & axi_arvalid & ~axi_arready;
        port_request <= port_now;

        if (!reset_n) begin
            for (side = 0; side < 2; side = side + 1) begin
                discarded = discarded + expected[side].size();
                expected[side].delete();
                taken_at[side].delete();
                passed_over[side] = 0;
            end
        end else begin
            // UPSTREAM TRANSFERS
            if (desc_take && gather_take)
                fail("both requesters taken at one edge");
            if (desc_take) begin
                expected[0].push_back(desc_request);
                taken_at[0].push_back(cycle);
                accepted[0] = accepted[0] + 1;
            end
            if (gather_take) begin
                expected[1].push_back(gather_request);
                taken_at[1].push_back(cycle);
                accepted[1] = accepted[1] + 1;
            end

            for (side = 0; side < 2; side = side + 1)
                if (taken_at[side].size() != 0 && cycle - taken_at[side][0] > 300)
                    fail("request not sent within 300 cycles");

            // ROUND ROBIN
            // A requester that waits must not see the other taken twice.
            if (desc_valid && !desc_take && gather_take)
                passed_over[0] = passed_over[0] + 1;
            if (gather_valid && !gather_take && desc_take)
                passed_over[1] = passed_over[1] + 1;
            if (desc_take)
                passed_over[0] = 0;
            if (gather_take)
                passed_over[1] = 0;
            if (passed_over[0] > 1 || passed_over[1] > 1)
                fail("round robin passed over a waiting requester twice");

            // PORT TRANSFERS
            if (axi_arvalid && axi_arready) begin
                side = axi_araddr[39];
                if (expected[side].size() == 0)
                    fail($sformatf("AR request %h that was never made", port_now));
                else begin
                    if (port_now !== expected[side][0])
                        fail($sformatf("AR request %h, expected %h", port_now, expected[side][0]));
                    void'(expected[side].pop_front());
                    void'(taken_at[side].pop_front());
                end
                sent[side] = sent[side] + 1;
                if (counting)
                    burst_transfers = burst_transfers + 1;
            end
        end

        // NEXT REQUESTS
        // A requester keeps its request until taken and drops it in reset.
        if (!reset_n || desc_take || !desc_valid) begin
            desc_valid <= reset_n && $urandom_range(99) < desc_pct;
            serial[0] = serial[0] + 1;
            desc_request <= new_request(0, serial[0]);
        end
        if (!reset_n || gather_take || !gather_valid) begin
            gather_valid <= reset_n && $urandom_range(99) < gather_pct;
            serial[1] = serial[1] + 1;
            gather_request <= new_request(1, serial[1]);
        end
        // A slave may also wait for axi_arvalid before it raises axi_arready.
        axi_arready <= (axi_arvalid | ~arready_follows) && $urandom_range(99) < arready_pct;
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
        for (phase = 0; phase < 2; phase = phase + 1) begin
            accepted[phase] = 0;
            sent[phase] = 0;
            serial[phase] = 0;
            passed_over[phase] = 0;
        end
        repeat (4) @(posedge clk);

        for (phase = 0; phase < 40; phase = phase + 1) begin
            desc_pct = (phase % 4 == 0) ? 100 : $urandom_range(0, 100);
            gather_pct = (phase % 3 == 0) ? 100 : $urandom_range(0, 100);
            arready_pct = (phase % 5 == 0) ? 100 : $urandom_range(5, 100);
            arready_follows = phase % 6 == 2;
            reset_pct = (phase % 7 == 3) ? 20 : 0;
            repeat (500) @(posedge clk);
        end

        // FULL RATE
        desc_pct = 100;
        gather_pct = 100;
        arready_pct = 100;
        arready_follows = 1'b0;
        reset_pct = 0;
        repeat (20) @(posedge clk);
        counting = 1'b1;
        repeat (200) @(posedge clk);
        counting = 1'b0;
        if (burst_transfers < 200)
            fail($sformatf("full rate gave %0d transfers in 200 cycles", burst_transfers));

        // DRAIN
        desc_pct = 0;
        gather_pct = 0;
        repeat (20) @(posedge clk);
        if (expected[0].size() != 0 || expected[1].size() != 0)
            fail("requests left after drain");

        $display("desc %0d/%0d gather %0d/%0d discarded by reset %0d full-rate %0d/200", sent[0], accepted[0], sent[1], accepted[1], discarded, burst_transfers);
        if (sent[0] < 3000 || sent[1] < 3000)
            fail("too few requests sent");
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
