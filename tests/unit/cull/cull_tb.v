`timescale 1ns/1ps

module cull_tb;

    parameter CULL_PIPES = 2;

    localparam SIDE_WIDTH = 104;
    localparam MAXIMUM_MESHLETS = 8192;
    localparam MAXIMUM_BATCHES = 32;

    reg                   clk = 1'b0;
    reg                   reset_n = 1'b0;
    reg  [767:0]          cfg_plane = 768'd0;
    reg  [95:0]           cfg_camera = 96'd0;
    reg                   cfg_frustum_enable = 1'b0;
    reg                   cfg_cone_enable = 1'b0;
    reg                   in_valid = 1'b0;
    wire                  in_ready;
    reg  [127:0]          in_sphere = 128'd0;
    reg  [31:0]           in_cone = 32'd0;
    reg                   in_bypass = 1'b0;
    reg  [SIDE_WIDTH-1:0] in_side = {SIDE_WIDTH{1'b0}};
    wire                  out_valid;
    reg                   out_ready = 1'b0;
    wire                  out_culled;
    wire                  out_bypass;
    wire [SIDE_WIDTH-1:0] out_side;

    reg [287:0] meshlets [0:MAXIMUM_MESHLETS-1];
    reg [895:0] configurations [0:MAXIMUM_BATCHES-1];
    reg [1023:0] vector_file;

    integer meshlet_count;
    integer sent;
    integer received;
    integer failures;
    integer culled_seen;
    integer seed;
    integer cycle;
    integer batch;
    integer throughput_first;
    integer throughput_last;
    integer throughput_count;
    integer stall_percent;
    reg     throughput_mode;

    mfe_cull #(
        .CULL_PIPES(CULL_PIPES),
        .SIDE_WIDTH(SIDE_WIDTH)
    ) dut (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(1'b0),
        .cfg_plane(cfg_plane),
        .cfg_camera(cfg_camera),
        .cfg_frustum_enable(cfg_frustum_enable),
        .cfg_cone_enable(cfg_cone_enable),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_sphere(in_sphere),
        .in_cone(in_cone),
        .in_bypass(in_bypass),
        .in_side(in_side),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_culled(out_culled),
        .out_bypass(out_bypass),
        .out_side(out_side)
    );

    always #0.5 clk = ~clk;

    // OUTPUT CHECK
    reg                  held_valid = 1'b0;
    reg                  held_culled;
    reg                  held_bypass;
    reg [SIDE_WIDTH-1:0] held_side;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (reset_n) begin
            if (held_valid && (!out_valid || out_culled !== held_culled || out_bypass !== held_bypass || out_side !== held_side)) begin
                $display("FAIL output changed while stalled at result %0d", received);
                failures = failures + 1;
            end
            held_valid = out_valid & ~out_ready;
            held_culled = out_culled;
            held_bypass = out_bypass;
            held_side = out_side;

            if (out_valid === 1'b1 && out_ready === 1'b1) begin
                if (received >= sent) begin
                    $display("FAIL result %0d before its meshlet was sent", received);
                    failures = failures + 1;
                end else if (out_culled !== meshlets[received][264]
                             || out_bypass !== meshlets[received][265]
                             || out_side !== meshlets[received][263:160]) begin
                    failures = failures + 1;
                    if (failures <= 20) begin
                        $display("FAIL result %0d: culled %b bypass %b, expected culled %b bypass %b, side %s",
                                 received, out_culled, out_bypass, meshlets[received][264], meshlets[received][265],
                                 (out_side === meshlets[received][263:160]) ? "equal" : "different");
                        $display("     sphere %032x cone %08x", meshlets[received][127:0], meshlets[received][159:128]);
                    end
                end
                culled_seen = culled_seen + (out_culled ? 1 : 0);
                received = received + 1;
            end

            if (in_valid === 1'b1 && in_ready === 1'b1) begin
                if (throughput_mode) begin
                    if (throughput_count == 0) begin
                        throughput_first = cycle;
                    end
                    throughput_last = cycle;
                    throughput_count = throughput_count + 1;
                end
                sent = sent + 1;
            end
        end
    end

    // OUTPUT READY
    always @(negedge clk) begin
        if (throughput_mode) begin
            out_ready <= 1'b1;
        end else begin
            out_ready <= (($random(seed) & 32'h7FFFFFFF) % 100) >= stall_percent;
        end
    end

    // WATCHDOG
    initial begin
        #2000000;
        $display("FAIL watchdog: %0d sent, %0d received", sent, received);
        $display("CULL FAIL");
        $finish;
    end

    // STIMULUS
    integer index;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "build/unit/cull/cull_vectors";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh({vector_file, ".meshlets"}, meshlets);
        $readmemh({vector_file, ".config"}, configurations);
        meshlet_count = 0;
        while (meshlet_count < MAXIMUM_MESHLETS && meshlets[meshlet_count] !== {288{1'b1}}) begin
            meshlet_count = meshlet_count + 1;
        end
        sent = 0;
        received = 0;
        failures = 0;
        culled_seen = 0;
        cycle = 0;
        batch = -1;
        throughput_mode = 1'b0;
        throughput_count = 0;
        throughput_first = 0;
        throughput_last = 0;
        stall_percent = 30;

        repeat (4) @(negedge clk);
        reset_n = 1'b1;

        for (index = 0; index < meshlet_count; index = index + 1) begin
            if (meshlets[index][279:272] != batch) begin
                // Drain before a new configuration, since it is static while meshlets are in flight.
                @(negedge clk);
                in_valid = 1'b0;
                while (received < index) @(negedge clk);
                batch = meshlets[index][279:272];
                cfg_plane = configurations[batch][767:0];
                cfg_camera = configurations[batch][863:768];
                cfg_frustum_enable = configurations[batch][864];
                cfg_cone_enable = configurations[batch][865];
                throughput_mode = configurations[batch][866];
                stall_percent = (batch % 4 == 3) ? 95 : (batch % 3) * 30;
                repeat (2) @(negedge clk);
            end

            @(negedge clk);
            while (!throughput_mode && ($random(seed) & 3) == 0) begin
                in_valid = 1'b0;
                in_sphere = {$random(seed), $random(seed), $random(seed), $random(seed)};
                @(negedge clk);
            end
            in_valid = 1'b1;
            in_sphere = meshlets[index][127:0];
            in_cone = meshlets[index][159:128];
            in_side = meshlets[index][263:160];
            in_bypass = meshlets[index][265];
            @(posedge clk);
            while (!in_ready) @(posedge clk);
        end
        @(negedge clk);
        in_valid = 1'b0;

        while (received < meshlet_count) @(negedge clk);
        repeat (100) @(posedge clk);
        if (out_valid) begin
            $display("FAIL output valid after the last result");
            failures = failures + 1;
        end

        if (meshlet_count == 0 || received != meshlet_count || sent != meshlet_count) begin
            $display("FAIL %0d sent, %0d received of %0d meshlets", sent, received, meshlet_count);
            failures = failures + 1;
        end
        if (throughput_count < 2) begin
            $display("FAIL no throughput batch");
            failures = failures + 1;
        end else begin
            $display("CULL_PIPES %0d: %0d meshlets at full rate, %0.2f cycles per meshlet",
                     CULL_PIPES, throughput_count, (throughput_last - throughput_first) * 1.0 / (throughput_count - 1));
            if ((throughput_last - throughput_first) * CULL_PIPES > 32 * (throughput_count - 1) + 32) begin
                $display("FAIL slower than one meshlet per %0d cycles", 32 / CULL_PIPES);
                failures = failures + 1;
            end
        end
        $display("%0d meshlets, %0d culled, %0d failures", received, culled_seen, failures);
        if (failures == 0) begin
            $display("%0d passed, 0 failed", received);
            $display("CULL PASS");
        end else begin
            $display("%0d passed, %0d failed", received - failures, failures);
            $display("CULL FAIL");
        end
        $finish;
    end

endmodule
