// Shifts a random pattern through every scan chain of the netlist and checks its length and polarity at scan_out.
`timescale 1ns/1ps

module mfe_scan_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 10.0;
    localparam MAX_CYCLES = 8192;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // DESIGN
    // Functional inputs are held low. Resets are released, and scan_en selects shift, which also opens the clock gates.
    mfe u_mfe (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .preset_n    (1'b1),
        .wi_valid    (1'b0),
        .wi_ready    (),
        .wi_data     (64'd0),
        .axi_arvalid (),
        .axi_arready (1'b0),
        .axi_araddr  (),
        .axi_arlen   (),
        .axi_arsize  (),
        .axi_arburst (),
        .axi_arid    (),
        .axi_rvalid  (1'b0),
        .axi_rready  (),
        .axi_rdata   (512'd0),
        .axi_rid     (6'd0),
        .axi_rresp   (2'd0),
        .axi_rlast   (1'b0),
        .tri_valid   (),
        .tri_ready   (1'b0),
        .tri_data    (),
        .tri_tag     (),
        .apb_paddr   (12'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    // Both clocks shift at 100 MHz.
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) pclk = ~pclk;

    // EXPECTED CHAINS
    integer length [0:CHAINS-1];
    integer cycles;
    integer chain;
    integer cycle;
    reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];
    integer first_known [0:CHAINS-1];
    integer upright [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer failures;
    integer seed;
    integer given;
    integer expected_inversion;
    integer compared;
    reg [CHAINS-1:0] sample;

    reg [8*16-1:0] plusarg;

    // SHIFT
    // pattern[c][n] stands at scan_in before rising edge n. Each flop has only QN, so every stage inverts, and after
    // edge n the last flop of a chain of L shows pattern[c][n - L + 1], inverted when L is odd. Flops start unknown,
    // so the first known value at scan_out gives the length as measured.
    initial begin
        failures = 0;
        cycles = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(plusarg, "length%0d=%%d", chain);
            if (!$value$plusargs(plusarg, given)) begin
                $display("SCAN FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] + 256 > cycles) cycles = length[chain] + 256;
            first_known[chain] = -1;
            upright[chain] = 0;
            inverted[chain] = 0;
            unknown[chain] = 0;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: chains longer than the bench holds");
            $finish;
        end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1)
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                pattern[chain][cycle] = $random(seed);

        scan_in = column(0);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            sample = scan_out;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (sample[chain] === 1'bx || sample[chain] === 1'bz) begin
                    if (first_known[chain] >= 0) unknown[chain] = unknown[chain] + 1;
                end else begin
                    if (first_known[chain] < 0) first_known[chain] = cycle;
                    if (cycle - length[chain] + 1 >= 0) begin
                        if (sample[chain] === pattern[chain][cycle - length[chain] + 1])
                            upright[chain] = upright[chain] + 1;
                        else
                            inverted[chain] = inverted[chain] + 1;
                    end
                end
            end
            if (cycle + 1 < cycles) scan_in = column(cycle + 1);
        end

        // CHECKS
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected_inversion = length[chain] % 2;
            compared = cycles - length[chain] + 1;
            if (first_known[chain] + 1 != length[chain]) begin
                $display("SCAN FAIL: chain %0d measures %0d flops, expected %0d", chain, first_known[chain] + 1, length[chain]);
                failures = failures + 1;
            end
            if (unknown[chain] != 0) begin
                $display("SCAN FAIL: chain %0d shows %0d unknown bits after the first known one", chain, unknown[chain]);
                failures = failures + 1;
            end
            if ((expected_inversion ? inverted[chain] : upright[chain]) != compared) begin
                $display("SCAN FAIL: chain %0d has %0d of %0d bits with the polarity of a chain of %0d", chain,
                    expected_inversion ? inverted[chain] : upright[chain], compared, length[chain]);
                failures = failures + 1;
            end
            $display("SCAN chain %0d: length %0d measured %0d, %0d bits compared, %0s at scan_out", chain, length[chain],
                first_known[chain] + 1, compared, expected_inversion ? "inverted" : "upright");
        end
        if (failures == 0)
            $display("SCAN PASS");
        $finish;
    end

    function [CHAINS-1:0] column;
        input integer index;
        integer k;
        begin
            for (k = 0; k < CHAINS; k = k + 1)
                column[k] = pattern[k][index];
        end
    endfunction

endmodule
