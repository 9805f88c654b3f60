`timescale 1ns/1ps

module fma_tb;

    localparam MAXIMUM_VECTORS = 400000;
    localparam LATENCY = 5;

    reg         clk = 1'b0;
    reg         reset_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [31:0] in_a = 32'd0;
    reg  [31:0] in_b = 32'd0;
    reg  [31:0] in_c = 32'd0;
    wire        out_valid;
    wire [31:0] out_result;

    reg [127:0] vectors [0:MAXIMUM_VECTORS-1];
    reg [LATENCY-1:0] expected_valid = {LATENCY{1'b0}};
    reg [1023:0] vector_file;

    integer vector_count;
    integer issued;
    integer checked;
    integer failures;
    integer seed;

    mfe_fma32 dut (
        .clk(clk),
        .reset_n(reset_n),
        .in_valid(in_valid),
        .in_a(in_a),
        .in_b(in_b),
        .in_c(in_c),
        .out_valid(out_valid),
        .out_result(out_result)
    );

    always #0.5 clk = ~clk;

    // CHECK
    always @(posedge clk) begin
        expected_valid <= {expected_valid[LATENCY-2:0], in_valid};
        if (reset_n) begin
            if (out_valid !== expected_valid[LATENCY-1]) begin
                $display("FAIL out_valid %b, expected %b at vector %0d", out_valid, expected_valid[LATENCY-1], checked);
                failures = failures + 1;
            end
            if (out_valid === 1'b1) begin
                if (out_result !== vectors[checked][31:0]) begin
                    failures = failures + 1;
                    if (failures <= 20) begin
                        $display("FAIL fma(%08x, %08x, %08x) = %08x, expected %08x",
                                 vectors[checked][127:96], vectors[checked][95:64],
                                 vectors[checked][63:32], out_result, vectors[checked][31:0]);
                    end
                end
                checked = checked + 1;
            end
        end
    end

    // STIMULUS
    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "build/unit/cull/fma_vectors.hex";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh(vector_file, vectors);
        vector_count = 0;
        while (vector_count < MAXIMUM_VECTORS && vectors[vector_count] !== {128{1'b1}}) begin
            vector_count = vector_count + 1;
        end
        issued = 0;
        checked = 0;
        failures = 0;

        repeat (3) @(posedge clk);
        @(negedge clk);
        reset_n = 1'b1;

        while (issued < vector_count) begin
            @(negedge clk);
            if (($random(seed) & 15) != 0) begin
                in_valid = 1'b1;
                in_a = vectors[issued][127:96];
                in_b = vectors[issued][95:64];
                in_c = vectors[issued][63:32];
                issued = issued + 1;
            end else begin
                in_valid = 1'b0;
                in_a = $random(seed);
                in_b = $random(seed);
                in_c = $random(seed);
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (LATENCY + 2) @(posedge clk);

        if (vector_count == 0 || checked != vector_count) begin
            $display("FAIL %0d of %0d vectors checked", checked, vector_count);
            failures = failures + 1;
        end
        $display("%0d vectors, %0d failures", checked, failures);
        if (failures == 0) begin
            $display("%0d passed, 0 failed", checked);
            $display("FMA PASS");
        end else begin
            $display("%0d passed, %0d failed", checked - failures, failures);
            $display("FMA FAIL");
        end
        $finish;
    end

endmodule
