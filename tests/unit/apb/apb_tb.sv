`timescale 1ns/100fs

module apb_tb;

    // CLOCKS
    // pclk edges fall on 100 fs steps of 5 mod 5 ns and clk edges on steps of
    // 1 mod 5, so the two never meet and the phase drifts by 0.6 ns a cycle.
    reg pclk = 1'b0;
    reg clk = 1'b0;

    initial begin
        #(0.3);
        forever #(5.0) pclk = ~pclk;
    end

    initial begin
        #(0.0001);
        forever #(0.4705) clk = ~clk;
    end

    // DUT
    reg         rst_n = 1'b0;
    reg         preset_n = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    reg  accept_event = 1'b0;
    reg  culled_event = 1'b0;
    reg  pair_event = 1'b0;
    reg  last_pair_event = 1'b0;
    reg  desc_error = 1'b0;
    reg  count_error = 1'b0;
    reg  index_error = 1'b0;
    reg  vertex_error = 1'b0;
    reg  range_error = 1'b0;
    reg  id_error = 1'b0;
    reg  [2:0] unit_busy = 3'd0;

    wire         reset_n;
    wire         apb_reset_n;
    wire         main_reset_copy_n;
    wire         request_toggle;
    wire [9:0]   request_address;
    wire         request_write;
    wire [31:0]  request_wdata;
    wire         acknowledge_toggle;
    wire [31:0]  response_data;
    wire         response_error;
    wire         cfg_enable;
    wire         cfg_frustum_enable;
    wire         cfg_cone_enable;
    wire [767:0] cfg_plane;
    wire [95:0]  cfg_camera;
    wire [39:0]  cfg_vi_base;
    wire [39:0]  cfg_tri_base;
    wire [39:0]  cfg_vb_base;

    mfe_reset_sync u_reset_sync_main (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (reset_n)
    );

    mfe_reset_sync u_reset_sync_apb (
        .clk         (pclk),
        .reset_in_n  (preset_n),
        .reset_out_n (apb_reset_n)
    );

    mfe_apb u_apb (
        .pclk               (pclk),
        .reset_n            (apb_reset_n),
        .main_reset_n       (reset_n),
        .main_reset_copy_n  (main_reset_copy_n),
        .apb_paddr          (paddr),
        .apb_psel           (psel),
        .apb_penable        (penable),
        .apb_pwrite         (pwrite),
        .apb_pwdata         (pwdata),
        .apb_prdata         (prdata),
        .apb_pready         (pready),
        .apb_pslverr        (pslverr),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    mfe_cfg u_cfg (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (1'b0),
        .apb_reset_n        (apb_reset_n),
        .main_reset_copy_n  (main_reset_copy_n),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .accept_event       (accept_event),
        .culled_event       (culled_event),
        .pair_event         (pair_event),
        .last_pair_event    (last_pair_event),
        .desc_error         (desc_error),
        .count_error        (count_error),
        .index_error        (index_error),
        .vertex_error       (vertex_error),
        .range_error        (range_error),
        .id_error           (id_error),
        .unit_busy          (unit_busy),
        .cfg_enable         (cfg_enable),
        .cfg_frustum_enable (cfg_frustum_enable),
        .cfg_cone_enable    (cfg_cone_enable),
        .cfg_plane          (cfg_plane),
        .cfg_camera         (cfg_camera),
        .cfg_vi_base        (cfg_vi_base),
        .cfg_tri_base       (cfg_tri_base),
        .cfg_vb_base        (cfg_vb_base)
    );

    // FAILURES
    int failures = 0;

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures <= 40)
            $display("BENCH FAIL %0t: %s", $time, text);
    endtask

    // REGISTER MODEL
    // A write cut off by a reset may or may not have taken effect, so its
    // word is marked with both values until it is read back.
    reg [31:0] model [0:63];
    reg [31:0] other [0:63];
    reg        unsure [0:63];
    int        in_flight = 0;                  // meshlets accepted and not yet culled or sent

    function automatic bit mapped(input int word);
        return word == 0 || word == 1 || (word >= 4 && word <= 13) || (word >= 16 && word <= 18)
               || (word >= 32 && word <= 55);
    endfunction

    function automatic bit state_word(input int word);
        return (word >= 8 && word <= 13) || (word >= 16 && word <= 18) || (word >= 32 && word <= 55);
    endfunction

    function automatic [31:0] write_value(input int word, input [31:0] data);
        if (word == 9 || word == 11 || word == 13)
            return {24'd0, data[7:0]};
        if (word == 0)
            return {29'd0, data[2:0]};
        if (word == 1)
            return model[1] & ~{26'd0, data[5:0]};
        return data;
    endfunction

    function automatic bit expect_refused(input int word, input bit write, input [31:0] data);
        bit locked;
        locked = model[0][0] | (unit_busy != 3'd0) | (in_flight != 0);
        if (!mapped(word))
            return 1'b1;
        if (!write)
            return 1'b0;
        if (word >= 4 && word <= 7)
            return 1'b1;
        if (state_word(word) && locked)
            return 1'b1;
        if (word == 0 && locked && data[2:1] != model[0][2:1])
            return 1'b1;
        return 1'b0;
    endfunction

    task automatic model_main_reset;
        for (int word = 0; word < 8; word++) begin
            model[word] = 32'd0;
            unsure[word] = 1'b0;
        end
        in_flight = 0;
    endtask

    task automatic model_busy;
        model[1][8] = (unit_busy != 3'd0) | (in_flight != 0);
    endtask

    bit state_known = 1'b0;                    // every state register written once

    task automatic check_outputs;
        reg [767:0] plane;
        if (!state_known)
            return;
        for (int k = 0; k < 24; k++)
            plane[32 * k +: 32] = model[32 + k];
        for (int word = 8; word < 56; word++)
            if (state_word(word) && unsure[word])
                return;
        if ({cfg_cone_enable, cfg_frustum_enable, cfg_enable} != model[0][2:0])
            fail("cfg enables differ from CTRL");
        if (cfg_plane != plane)
            fail("cfg_plane differs from the PLANE registers");
        if (cfg_camera != {model[18], model[17], model[16]})
            fail("cfg_camera differs from the CAMERA registers");
        if (cfg_vi_base != {model[9][7:0], model[8]})
            fail("cfg_vi_base differs");
        if (cfg_tri_base != {model[11][7:0], model[10]})
            fail("cfg_tri_base differs");
        if (cfg_vb_base != {model[13][7:0], model[12]})
            fail("cfg_vb_base differs");
    endtask

    // APB MASTER
    // Drives 0.1 ns after a pclk edge and samples 0.1 ns before one.
    int   access_count = 0;
    int   error_count = 0;
    realtime access_end;

    task automatic to_drive;
        @(posedge pclk);
        #(0.1);
    endtask

    task automatic to_sample;
        @(negedge pclk);
        #(4.9);
    endtask

    task automatic apb_access(input bit write, input int word, input [31:0] data,
                              output [31:0] rdata, output bit error, output bit completed);
        int cycles;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = {word[9:0], 2'b00};
        pwdata = data;
        completed = 1'b0;
        error = 1'b0;
        rdata = 32'd0;
        cycles = 0;
        to_drive;
        penable = 1'b1;
        while (1) begin
            to_sample;
            cycles++;
            if (!preset_n)
                break;
            if (pready) begin
                completed = 1'b1;
                error = pslverr;
                rdata = prdata;
                break;
            end
            if (cycles > 100) begin
                fail($sformatf("access to word %0d has no pready after 100 cycles", word));
                break;
            end
            to_drive;
        end
        to_drive;
        access_end = $realtime;
        psel = 1'b0;
        penable = 1'b0;
        if (completed) begin
            access_count++;
            if (error)
                error_count++;
        end
    endtask

    // Checks an access that no reset disturbs against the model.
    task automatic checked_access(input bit write, input int word, input [31:0] data);
        reg [31:0] rdata;
        bit error;
        bit completed;
        bit refused;
        refused = expect_refused(word, write, data);
        apb_access(write, word, data, rdata, error, completed);
        if (!completed)
            fail($sformatf("access to word %0d did not complete", word));
        else if (error != refused)
            fail($sformatf("%s word 0x%0h: pslverr %0d, expected %0d", write ? "write" : "read",
                           word, error, refused));
        else if (error && rdata != 32'd0)
            fail($sformatf("word 0x%0h: prdata 0x%0h with pslverr", word, rdata));
        else if (!write && !error) begin
            if (unsure[word]) begin
                if (rdata != model[word] && rdata != other[word])
                    fail($sformatf("read word 0x%0h: 0x%0h, expected 0x%0h or 0x%0h", word, rdata,
                                   model[word], other[word]));
                model[word] = rdata;
                unsure[word] = 1'b0;
            end else if (rdata != model[word])
                fail($sformatf("read word 0x%0h: 0x%0h, expected 0x%0h", word, rdata, model[word]));
        end else if (write && !error) begin
            model[word] = write_value(word, data);
            unsure[word] = 1'b0;
        end
        check_outputs;
    endtask

    task automatic write(input int word, input [31:0] data);
        checked_access(1'b1, word, data);
    endtask

    task automatic read(input int word);
        checked_access(1'b0, word, 32'd0);
    endtask

    // EVENTS
    task automatic clk_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic pulse(input int which);
        @(negedge clk);
        case (which)
            0: accept_event = 1'b1;
            1: culled_event = 1'b1;
            2: pair_event = 1'b1;
            3: desc_error = 1'b1;
            4: count_error = 1'b1;
            5: index_error = 1'b1;
            6: vertex_error = 1'b1;
            7: range_error = 1'b1;
            8: id_error = 1'b1;
            10: last_pair_event = 1'b1;
            11: begin
                accept_event = 1'b1;
                last_pair_event = 1'b1;
            end
            12: begin
                culled_event = 1'b1;
                last_pair_event = 1'b1;
            end
            13: begin
                accept_event = 1'b1;
                culled_event = 1'b1;
                last_pair_event = 1'b1;
            end
            default: begin
                desc_error = 1'b1;
                count_error = 1'b1;
            end
        endcase
        @(negedge clk);
        {accept_event, culled_event, pair_event, last_pair_event, desc_error, count_error} = 6'd0;
        {index_error, vertex_error, range_error, id_error} = 4'd0;
    endtask

    task automatic model_event(input int which);
        case (which)
            0: begin
                model[4] = model[4] + 1;
                in_flight++;
            end
            1: begin
                model[5] = model[5] + 1;
                in_flight--;
            end
            2: model[6] = model[6] + 1;
            3: begin
                model[1][0] = 1'b1;
                model[7] = model[7] + 1;
            end
            4: begin
                model[1][1] = 1'b1;
                model[7] = model[7] + 1;
            end
            5: model[1][2] = 1'b1;
            6: model[1][3] = 1'b1;
            7: model[1][4] = 1'b1;
            8: model[1][5] = 1'b1;
            10: in_flight--;
            11: model[4] = model[4] + 1;
            12: begin
                model[5] = model[5] + 1;
                in_flight = in_flight - 2;
            end
            13: begin
                model[4] = model[4] + 1;
                model[5] = model[5] + 1;
                in_flight--;
            end
            default: begin
                model[1][1:0] = 2'b11;
                model[7] = model[7] + 1;
            end
        endcase
        model_busy;
    endtask

    // A random event that keeps the meshlets in flight between 0 and 85, the
    // most that the block can hold.
    function automatic int random_event;
        int which;
        which = $urandom_range(0, 13);
        if (which == 0 && in_flight >= 85)
            which = 10;
        if ((which == 1 || which == 10 || which == 13) && in_flight == 0)
            which = 0;
        if (which == 12 && in_flight < 2)
            which = 0;
        return which;
    endfunction

    task automatic event_and_model(input int which);
        pulse(which);
        model_event(which);
    endtask

    // HANDSHAKE MONITOR
    // Counts the requests that the APB side issues and the accesses that the
    // clk side executes. Each request is executed at most once, never after
    // the clk side has cleared its handshake, and with the data it was issued with.
    int        issued = 0;
    int        executed = 0;
    int        dropped = 0;
    reg [9:0]  issued_address;
    reg        issued_write;
    reg [31:0] issued_wdata;
    int        execute_total = 0;

    bit checking = 1'b0;                       // set once both resets have acted

    always @(posedge pclk) begin
        if (checking && u_apb.issue && apb_reset_n) begin
            if (executed < issued && dropped < issued)
                fail("request issued while the previous one is outstanding");
            issued <= issued + 1;
            issued_address <= paddr[11:2];
            issued_write <= pwrite;
            issued_wdata <= pwdata;
        end
    end

    always @(posedge clk) begin
        if (checking && u_cfg.execute_valid_q) begin
            execute_total <= execute_total + 1;
            if (executed >= issued || dropped >= issued)
                fail("clk side executed an access that was not requested");
            else if (request_address != issued_address || request_write != issued_write
                     || (issued_write && request_wdata != issued_wdata))
                fail("clk side executed an access with other data than requested");
            executed <= issued;
        end
        if (u_cfg.handshake_clear)
            dropped <= issued;
    end

    // An access that ends without error must have been executed.
    always @(posedge pclk) begin
        if (checking && apb_reset_n && u_apb.finish_response && executed != issued)
            fail("APB side finished an access that the clk side never executed");
    end

    // PORTS IN RESET
    // The APB reset acts two pclk edges after preset_n falls.
    // With late synchronisers (+jitter) it may act one edge later.
    bit jitter = 1'b0;
    reg preset_seen_1 = 1'b0;
    reg preset_seen_2 = 1'b0;
    reg preset_seen_3 = 1'b0;
    int ready_in_reset = 0;

    always @(posedge pclk) begin
        if (checking && !preset_seen_1 && !preset_seen_2 && (!jitter || !preset_seen_3)
            && (pready || pslverr)) begin
            ready_in_reset <= ready_in_reset + 1;
            fail("apb_pready or apb_pslverr high while the APB side is in reset");
        end
        preset_seen_3 <= preset_seen_2;
        preset_seen_2 <= preset_seen_1;
        preset_seen_1 <= preset_n;
    end

    // RESET SWEEP
    // Kinds: 0 rst_n alone, 1 preset_n alone, 2 both.
    real reset_ns = 40.0;                      // the specification's minimum

    int trials [0:2];
    int first_ok [0:2];
    int first_refused [0:2];
    int interrupted_refused [0:2];
    int interrupted_ok [0:2];
    int interrupted_abandoned [0:2];
    int late_first [0:2];

    realtime release_time;

    task automatic pulse_reset(input int kind, input real main_delay, input real apb_delay);
        fork
            if (kind != 1) begin
                #(main_delay);
                rst_n = 1'b0;
                #(reset_ns);
                rst_n = 1'b1;
            end
            if (kind != 0) begin
                #(apb_delay);
                preset_n = 1'b0;
                #(reset_ns);
                preset_n = 1'b1;
            end
        join
        release_time = $realtime;
    endtask

    function automatic int random_word;
        int pick;
        pick = $urandom_range(0, 9);
        if (pick == 0)
            return 0;
        if (pick == 1)
            return 1;
        if (pick == 2)
            return $urandom_range(56, 1023);
        if (pick == 3)
            return $urandom_range(8, 13);
        if (pick == 4)
            return $urandom_range(16, 18);
        if (pick == 5)
            return $urandom_range(4, 7);
        return $urandom_range(32, 55);
    endfunction

    task automatic reset_trial(input int kind, input real offset);
        int        word;
        bit        write_access;
        reg [31:0] data;
        reg [31:0] rdata;
        bit        error;
        bit        completed;
        bit        refused;
        real       main_delay;
        real       apb_delay;
        realtime   start;
        realtime   main_fall;
        int        first_word;
        bit        first_write;
        reg [31:0] first_data;

        // random start
        repeat ($urandom_range(0, 3)) write($urandom_range(32, 55), $urandom);
        write(0, {29'd0, 2'($urandom_range(0, 3)), 1'b0});
        #($urandom_range(0, 9400) / 1000.0);
        to_drive;

        word = random_word();
        write_access = $urandom_range(0, 1);
        data = $urandom;
        if (word == 0)
            data[0] = 1'b0;
        refused = expect_refused(word, write_access, data);
        main_delay = offset;
        apb_delay = offset;
        if (kind == 2) begin
            main_delay = offset + $urandom_range(0, 20000) / 1000.0 - 10.0;
            apb_delay = offset + $urandom_range(0, 20000) / 1000.0 - 10.0;
        end
        if (main_delay < 0.0)
            main_delay = 0.0;
        if (apb_delay < 0.0)
            apb_delay = 0.0;
        start = $realtime;
        main_fall = start + main_delay;

        fork
            pulse_reset(kind, main_delay, apb_delay);
            apb_access(write_access, word, data, rdata, error, completed);
        join

        // interrupted access
        trials[kind]++;
        if (!completed) begin
            interrupted_abandoned[kind]++;
            if (kind == 0)
                fail("access abandoned without an APB reset");
            if (write_access && !refused) begin
                other[word] = write_value(word, data);
                unsure[word] = 1'b1;
            end
        end else if (error && !refused) begin
            interrupted_refused[kind]++;
            if (kind == 1)
                fail($sformatf("word 0x%0h refused by an APB reset alone", word));
            if (write_access) begin
                other[word] = write_value(word, data);
                unsure[word] = 1'b1;
            end
        end else begin
            interrupted_ok[kind]++;
            if (error != refused)
                fail($sformatf("interrupted access to word 0x%0h: pslverr %0d, expected %0d", word,
                               error, refused));
            // The main reset reaches the APB side within two clk and two pclk
            // edges (three each with late synchronisers), so an access
            // answered later than that must fail.
            if (kind != 1 && !error && main_fall < access_end
                && access_end > main_fall + (jitter ? 44.0 : 33.0))
                fail($sformatf("access ended without pslverr %0.1f ns after rst_n fell",
                               access_end - main_fall));
            if (!error && !write_access && !unsure[word] && rdata != model[word]
                && !(kind != 1 && word < 8))
                fail($sformatf("interrupted read of word 0x%0h: 0x%0h, expected 0x%0h", word, rdata,
                               model[word]));
            if (!error && write_access) begin
                model[word] = write_value(word, data);
                unsure[word] = 1'b0;
            end
        end

        // first access in the first pclk cycle after the release, unless the
        // interrupted access outlasted the reset
        if (access_end > release_time)
            late_first[kind]++;
        wait (rst_n && preset_n);
        if (kind != 1)
            model_main_reset;
        @(posedge pclk);
        #(0.1);
        first_word = $urandom_range(0, 1) ? $urandom_range(32, 55) : $urandom_range(8, 13);
        first_write = $urandom_range(0, 1);
        first_data = $urandom;
        if (unsure[first_word])
            first_write = 1'b1;
        apb_access(first_write, first_word, first_data, rdata, error, completed);
        if (!completed)
            fail("first access after the release did not complete");
        else if (error) begin
            first_refused[kind]++;
            if (kind == 1)
                fail($sformatf("first access after preset_n refused, word 0x%0h", first_word));
        end else begin
            first_ok[kind]++;

            if (first_write) begin
                model[first_word] = write_value(first_word, first_data);
                unsure[first_word] = 1'b0;
            end else if (rdata != model[first_word])
                fail($sformatf("first read after the release: word 0x%0h 0x%0h, expected 0x%0h",
                               first_word, rdata, model[first_word]));
        end

        // the next access must succeed
        if (error)
            read(first_word);
        for (int k = 0; k < 64; k++)
            if (unsure[k])
                read(k);
        read(0);
        read(1);
    endtask

    // BUSY TEST
    // Meshlets enter on accept_event and leave on culled_event or
    // last_pair_event, in any combination within one cycle.
    task automatic locked_writes;
        write($urandom_range(32, 55), $urandom);
        write($urandom_range(8, 13), $urandom);
        write($urandom_range(16, 18), $urandom);
        write(0, {29'd0, ~model[0][2:1], 1'b0});
    endtask

    task automatic busy_test;
        read(1);
        locked_writes;
        event_and_model(0);
        read(1);
        locked_writes;
        event_and_model(10);
        read(1);
        locked_writes;
        event_and_model(0);
        event_and_model(0);
        event_and_model(11);
        read(1);
        event_and_model(13);
        read(1);
        event_and_model(12);
        read(1);
        locked_writes;

        // the most meshlets in flight, then leaving one at a time
        // At 64 a counter of six bits would read zero.
        for (int k = 0; k < 85; k++) begin
            event_and_model(0);
            if (in_flight == 64) begin
                read(1);
                locked_writes;
            end
        end
        read(1);
        read(4);
        locked_writes;
        while (in_flight > 1)
            event_and_model($urandom_range(0, 1) ? 1 : 10);
        read(1);
        locked_writes;
        event_and_model(1);
        read(1);
        read(5);
        locked_writes;

        // a main reset empties the count
        event_and_model(0);
        event_and_model(0);
        read(1);
        to_drive;
        rst_n = 1'b0;
        #(reset_ns);
        rst_n = 1'b1;
        model_main_reset;
        #(60.0);
        read(1);
        locked_writes;
    endtask

    // DIRECTED TESTS
    reg [31:0] rdata_any;
    bit        error_any;
    bit        completed_any;

    task automatic full_readback;
        for (int word = 0; word < 64; word++)
            read(word);
    endtask

    initial begin
        int seed;
        int offsets;
        real step;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        jitter = $test$plusargs("jitter");
        if ($value$plusargs("reset_ns=%f", reset_ns))
            $display("resets held low for %0.1f ns", reset_ns);
        void'($urandom(seed));
        for (int k = 0; k < 64; k++) begin
            model[k] = 32'd0;
            unsure[k] = 1'b0;
        end
        for (int k = 0; k < 3; k++) begin
            trials[k] = 0;
            first_ok[k] = 0;
            first_refused[k] = 0;
            interrupted_ok[k] = 0;
            interrupted_refused[k] = 0;
            interrupted_abandoned[k] = 0;
            late_first[k] = 0;
        end

        #(90.0);
        checking = 1'b1;
        #(10.0);
        rst_n = 1'b1;
        #(7.3);
        preset_n = 1'b1;
        #(60.0);

        // reset values
        read(0);
        read(1);
        for (int word = 4; word < 8; word++)
            read(word);

        // state registers and their outputs
        for (int word = 8; word < 56; word++)
            if (state_word(word))
                write(word, $urandom);
        state_known = 1'b1;
        full_readback;

        // unmapped words, read and written
        for (int word = 0; word < 1024; word++)
            if (!mapped(word)) begin
                read(word);
                write(word, $urandom);
            end
        full_readback;

        // read-only counters
        for (int word = 4; word < 8; word++)
            write(word, $urandom);

        // CTRL
        write(0, 32'hFFFFFFFF);
        write(0, 32'h6);
        write(0, 32'h2);
        write(0, 32'h4);
        write(0, 32'h0);

        // ENABLE locks the state registers and the modes
        write(0, 32'h3);
        for (int word = 8; word < 56; word++)
            if (state_word(word))
                write(word, $urandom);
        write(0, 32'h5);
        write(0, 32'h1);
        write(0, 32'h3);
        write(1, 32'h3F);
        write(0, 32'h2);
        write(0, 32'h4);
        write(40, 32'h12345678);
        full_readback;

        // BUSY locks them too, and reads in STATUS
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
            unit_busy = 3'd1 << bit_index;
            clk_cycles(3);
            model_busy;
            read(1);
            write($urandom_range(32, 55), $urandom);
            write($urandom_range(8, 13), $urandom);
            write(0, {29'd0, ~model[0][2:1], 1'b0});
            write(0, {29'd0, model[0][2:1], 1'b1});
            write(0, {29'd0, model[0][2:1], 1'b0});
            unit_busy = 3'd0;
            clk_cycles(3);
            model_busy;
            read(1);
            write($urandom_range(16, 18), $urandom);
        end

        // BUSY from meshlets in flight
        busy_test;

        // sticky status bits and counters
        for (int which = 0; which < 10; which++) begin
            pulse(which);
            model_event(which);
            read(1);
        end
        for (int k = 0; k < 300; k++)
            event_and_model(random_event());
        clk_cycles(3);
        for (int word = 4; word < 8; word++)
            read(word);
        read(1);
        write(1, 32'h00000015);
        read(1);
        write(1, 32'hFFFFFEC0);
        read(1);
        write(1, 32'hFFFFFFFF);
        read(1);

        // an event during the clearing write keeps its bit
        write(1, 32'h3F);
        fork
            write(1, 32'h04);
            begin
                index_error = 1'b1;
                #(100.0);
                index_error = 1'b0;
            end
        join
        model[1][2] = 1'b1;
        read(1);
        write(1, 32'h04);
        read(1);

        // preset_n alone keeps the clk side, rst_n alone keeps the state registers
        for (int k = 0; k < 20; k++)
            event_and_model(random_event());
        write(0, 32'h6);
        clk_cycles(3);
        to_drive;
        preset_n = 1'b0;
        #(reset_ns);
        preset_n = 1'b1;
        full_readback;
        to_drive;
        rst_n = 1'b0;
        #(reset_ns);
        rst_n = 1'b1;
        model_main_reset;
        #(60.0);
        full_readback;
        $display("directed: %0d accesses, %0d with pslverr, failures %0d", access_count, error_count,
                 failures);

        // reset sweeps
        step = 0.37;
        offsets = 230;
        for (int kind = 0; kind < 3; kind++)
            for (int k = 0; k < offsets; k++)
                reset_trial(kind, k * step - 5.0);
        full_readback;

        for (int kind = 0; kind < 3; kind++)
            $display("sweep %s: %0d trials; interrupted access ok %0d, pslverr %0d, abandoned %0d; first access after release ok %0d, pslverr %0d, started later than the first cycle %0d",
                     kind == 0 ? "rst_n" : kind == 1 ? "preset_n" : "both", trials[kind],
                     interrupted_ok[kind], interrupted_refused[kind], interrupted_abandoned[kind],
                     first_ok[kind], first_refused[kind], late_first[kind]);
        $display("handshake: %0d requests issued, %0d executed; %0d accesses completed, %0d with pslverr",
                 issued, execute_total, access_count, error_count);
        if (failures == 0 && ready_in_reset == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end

    // WATCHDOG
    initial begin
        #(2000000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
