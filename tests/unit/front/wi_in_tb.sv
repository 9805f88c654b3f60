`timescale 1ps/1ps

module wi_in_tb;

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
    reg         wi_valid = 1'b0;
    reg  [63:0] wi_data = 64'd0;
    reg         cfg_enable = 1'b0;
    reg         out_ready = 1'b0;
    wire        wi_ready;
    wire        out_valid;
    wire [63:0] out_data;
    wire        accept_event;
    wire        busy;

    mfe_wi_in dut (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(1'b0),
        .wi_valid(wi_valid),
        .wi_ready(wi_ready),
        .wi_data(wi_data),
        .cfg_enable(cfg_enable),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .accept_event(accept_event),
        .busy(busy)
    );

    // SCOREBOARD
    logic [63:0] expected [$];
    integer accepted = 0;
    integer delivered = 0;
    integer discarded = 0;
    integer serial = 0;
    reg accepted_last = 1'b0;
    reg enable_last = 1'b0;

    // STIMULUS SETTINGS
    integer valid_pct = 50;
    integer ready_pct = 50;
    integer enable_pct = 100;
    integer reset_pct = 0;
    integer burst_transfers = 0;
    reg counting = 1'b0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors < 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // PORT CHECKS
        if (!reset_n && wi_ready)
            fail("wi_ready high in reset");
        if (!enable_last && wi_ready)
            fail("wi_ready high after cfg_enable was 0");
        if (reset_n && accept_event !== accepted_last)
            fail("accept_event does not follow the accepted work item");
        if (reset_n && busy !== (expected.size() != 0))
            fail($sformatf("busy %0d with %0d items held", busy, expected.size()));
        if (expected.size() > 3)
            fail("more than three items held");

        // TRANSFERS
        if (!reset_n) begin
            discarded = discarded + expected.size();
            expected.delete();
            accepted_last <= 1'b0;
        end else begin
            accepted_last <= wi_valid & wi_ready;
            if (wi_valid && wi_ready) begin
                expected.push_back(wi_data);
                accepted = accepted + 1;
            end
            if (out_valid && out_ready) begin
                if (expected.size() == 0)
                    fail("output with nothing accepted");
                else if (out_data !== expected[0])
                    fail($sformatf("output %h, expected %h", out_data, expected[0]));
                if (expected.size() != 0)
                    void'(expected.pop_front());
                delivered = delivered + 1;
                if (counting)
                    burst_transfers = burst_transfers + 1;
            end
        end
        enable_last <= cfg_enable;

        // NEXT INPUTS
        if (!(wi_valid && !(wi_ready && reset_n))) begin
            if ($urandom_range(99) < valid_pct) begin
                wi_valid <= 1'b1;
                serial = serial + 1;
                wi_data <= {$urandom(), serial};
            end else begin
                wi_valid <= 1'b0;
                wi_data <= {$urandom(), $urandom()};
            end
        end
        out_ready <= $urandom_range(99) < ready_pct;
        if ($urandom_range(99) < 3)
            cfg_enable <= $urandom_range(99) < enable_pct;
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
        repeat (4) @(posedge clk);

        for (phase = 0; phase < 40; phase = phase + 1) begin
            valid_pct = (phase % 4 == 0) ? 100 : $urandom_range(5, 100);
            ready_pct = (phase % 5 == 0) ? 100 : $urandom_range(5, 100);
            enable_pct = (phase % 3 == 0) ? 100 : 70;
            reset_pct = (phase % 7 == 3) ? 20 : 0;
            repeat (500) @(posedge clk);
        end

        // FULL RATE
        valid_pct = 100;
        ready_pct = 100;
        enable_pct = 100;
        reset_pct = 0;
        @(posedge clk);
        cfg_enable <= 1'b1;
        repeat (20) @(posedge clk);
        counting = 1'b1;
        repeat (200) @(posedge clk);
        counting = 1'b0;
        if (burst_transfers < 200)
            fail($sformatf("full rate gave %0d transfers in 200 cycles", burst_transfers));

        // DRAIN
        valid_pct = 0;
        repeat (20) @(posedge clk);
        if (expected.size() != 0)
            fail($sformatf("%0d items left after drain", expected.size()));

        $display("accepted %0d delivered %0d discarded by reset %0d full-rate %0d/200", accepted, delivered, discarded, burst_transfers);
        if (accepted < 5000)
            fail("too few work items accepted");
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
