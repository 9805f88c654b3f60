`timescale 1ns/1ps

module mfe_xcheck_tb;

    localparam RESET_LOW_NS = 60.0;            // the specification's 40 ns minimum and 20 ns margin
    localparam CHECK_FROM_NS = 35.0;           // both resets have acted by then
    localparam CHECK_CYCLES = 900;
    localparam READ_DELAY = 20;
    localparam READY_LOW_CYCLES = 100;
    localparam [23:0] MESHLET_ID = 24'h5A3C96;
    localparam [39:0] DESCRIPTOR_ADDRESS = 40'h12_3456_7880;
    localparam [11:0] CTRL = 12'h000;
    localparam [11:0] STATUS = 12'h004;
    localparam [11:0] VI_BASE_LO = 12'h020;

    // CLOCKS AND RESETS
    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg preset_n = 1'b0;

    always begin
        #0.470 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    always begin
        #5.0 pclk = 1'b1;
        #5.0 pclk = 1'b0;
    end

    // PORTS
    reg          wi_valid = 1'b0;
    wire         wi_ready;
    reg  [63:0]  wi_data = 64'd0;
    wire         axi_arvalid;
    reg          axi_arready = 1'b1;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire [5:0]   axi_arid;
    reg          axi_rvalid = 1'b0;
    wire         axi_rready;
    reg  [511:0] axi_rdata = 512'd0;
    reg  [5:0]   axi_rid = 6'd0;
    reg  [1:0]   axi_rresp = 2'd0;
    reg          axi_rlast = 1'b1;
    wire         tri_valid;
    reg          tri_ready = 1'b0;
    wire [383:0] tri_data;
    wire [39:0]  tri_tag;
    reg  [11:0]  apb_paddr = 12'd0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [31:0]  apb_pwdata = 32'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    mfe dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .preset_n    (preset_n),
        .wi_valid    (wi_valid),
        .wi_ready    (wi_ready),
        .wi_data     (wi_data),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_arid    (axi_arid),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rid     (axi_rid),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .tri_valid   (tri_valid),
        .tri_ready   (tri_ready),
        .tri_data    (tri_data),
        .tri_tag     (tri_tag),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // RESULTS
    integer errors = 0;
    integer checked_cycles = 0;
    integer released_cycles = 0;
    integer reads_seen = 0;
    integer pairs_seen = 0;
    reg     released = 1'b0;
    reg     status_read = 1'b0;

    task report_unknown;
        input [8*16-1:0] name;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("XCHECK FAIL at %0.3f ns, clk cycle %0d after release: %0s has X or Z bits", $realtime,
                         released_cycles, name);
        end
    endtask

    // CONTROL OUTPUTS
    // Sampled at the falling edge of clk, half a cycle after each rising edge, so that gate models
    // and behavioural registers are both settled.
    always @(negedge clk) begin
        if ($realtime > CHECK_FROM_NS && checked_cycles < CHECK_CYCLES) begin
            checked_cycles = checked_cycles + 1;
            if (^wi_ready === 1'bx)
                report_unknown("wi_ready");
            if (^axi_arvalid === 1'bx)
                report_unknown("axi_arvalid");
            if (^axi_rready === 1'bx)
                report_unknown("axi_rready");
            if (^tri_valid === 1'bx)
                report_unknown("tri_valid");
            if (^apb_pready === 1'bx)
                report_unknown("apb_pready");
            if (^apb_pslverr === 1'bx)
                report_unknown("apb_pslverr");
            if (^scan_out === 1'bx)
                report_unknown("scan_out");
            if (axi_arvalid === 1'b1) begin
                if (^axi_araddr === 1'bx)
                    report_unknown("axi_araddr");
                if (^axi_arlen === 1'bx)
                    report_unknown("axi_arlen");
                if (^axi_arsize === 1'bx)
                    report_unknown("axi_arsize");
                if (^axi_arburst === 1'bx)
                    report_unknown("axi_arburst");
                if (^axi_arid === 1'bx)
                    report_unknown("axi_arid");
            end
            if (tri_valid === 1'b1) begin
                if (^tri_tag === 1'bx)
                    report_unknown("tri_tag");
                if (^tri_data === 1'bx)
                    report_unknown("tri_data");
            end
            // APB3 reads apb_prdata on reads alone. After a write it may carry the old contents of a
            // state register, which has no reset.
            if (apb_pready === 1'b1 && apb_pwrite === 1'b0 && ^apb_prdata === 1'bx)
                report_unknown("apb_prdata");
        end
        if (released)
            released_cycles = released_cycles + 1;
    end

    // TRAFFIC
    // One work item whose descriptor read returns DECERR, so it becomes an error meshlet and sends
    // one pair through the whole pipeline without a memory model.
    reg         read_pending = 1'b0;
    integer     read_wait = 0;
    reg         beat_taken = 1'b0;
    reg         item_taken = 1'b0;
    reg         offer_item = 1'b0;

    // Inputs change at the falling edge, and a handshake seen there completes at the next rising edge.
    // tri_ready stays low for the first READY_LOW_CYCLES after release, so that an output register
    // without a reset keeps its X instead of loading a known value.
    always @(negedge clk) begin
        if (released_cycles >= READY_LOW_CYCLES)
            tri_ready = 1'b1;

        if (item_taken)
            wi_valid = 1'b0;
        if (offer_item) begin
            wi_valid = 1'b1;
            wi_data = {MESHLET_ID, DESCRIPTOR_ADDRESS};
        end
        item_taken = wi_valid === 1'b1 && wi_ready === 1'b1;
        if (item_taken)
            offer_item = 1'b0;

        if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
            reads_seen = reads_seen + 1;
            if (axi_arid !== 6'd0 || axi_araddr !== DESCRIPTOR_ADDRESS) begin
                errors = errors + 1;
                $display("XCHECK FAIL: unexpected read, ID %0d address %h", axi_arid, axi_araddr);
            end
            read_pending = 1'b1;
            read_wait = READ_DELAY;
        end

        if (beat_taken) begin
            axi_rvalid = 1'b0;
            read_pending = 1'b0;
        end else if (read_pending) begin
            if (read_wait > 0)
                read_wait = read_wait - 1;
            else begin
                axi_rvalid = 1'b1;
                axi_rid = 6'd0;
                axi_rresp = 2'd3;
            end
        end
        beat_taken = axi_rvalid === 1'b1 && axi_rready === 1'b1;

        if (tri_valid === 1'b1 && tri_ready === 1'b1) begin
            pairs_seen = pairs_seen + 1;
            if (tri_tag !== {5'd0, 3'b111, 8'd0, MESHLET_ID} || tri_data !== 384'd0) begin
                errors = errors + 1;
                $display("XCHECK FAIL: error meshlet pair with tag %h", tri_tag);
            end
        end
    end

    // APB MASTER
    task apb_access;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        output [31:0] read_data;
        output        error;
        integer       edges;
        begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(negedge pclk);
            apb_penable = 1'b1;
            edges = 0;
            @(negedge pclk);
            while (apb_pready !== 1'b1 && edges < 100) begin
                edges = edges + 1;
                @(negedge pclk);
            end
            read_data = apb_prdata;
            error = apb_pslverr;
            if (apb_pready !== 1'b1) begin
                errors = errors + 1;
                $display("XCHECK FAIL: APB access to %h has no apb_pready after 100 pclk cycles", address);
            end
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    // SEQUENCE
    reg [31:0] read_data;
    reg        error;

    task apb_check;
        input        write;
        input [11:0] address;
        input [31:0] data;
        input [31:0] expected;
        begin
            apb_access(write, address, data, read_data, error);
            if (error !== 1'b0 || (!write && read_data !== expected)) begin
                errors = errors + 1;
                if (write)
                    $display("XCHECK FAIL: APB write of %h ended with apb_pslverr %b", address, error);
                else
                    $display("XCHECK FAIL: APB read of %h gave %h with apb_pslverr %b, expected %h", address,
                             read_data, error, expected);
            end
        end
    endtask

    // A state register write depends on BUSY, and the STATUS reads show BUSY before and after traffic.
    initial begin
        #(RESET_LOW_NS);
        rst_n = 1'b1;
        preset_n = 1'b1;
        released = 1'b1;

        // APB accesses in the first 40 ns after rst_n rises end with an error
        #(60.0);
        apb_check(1'b1, VI_BASE_LO, 32'h0000_1240, 32'd0);
        apb_check(1'b0, VI_BASE_LO, 32'd0, 32'h0000_1240);
        apb_check(1'b0, STATUS, 32'd0, 32'd0);
        apb_check(1'b1, CTRL, 32'h0000_0001, 32'd0);
        apb_check(1'b0, CTRL, 32'd0, 32'h0000_0001);
        offer_item = 1'b1;

        // the error meshlet sets DESC_ERROR, and BUSY falls after its pair
        wait (pairs_seen == 1);
        repeat (20) @(negedge clk);
        apb_check(1'b0, STATUS, 32'd0, 32'h0000_0001);
        status_read = 1'b1;
    end

    // END OF RUN
    initial begin
        wait (checked_cycles == CHECK_CYCLES);
        @(negedge clk);
        if (reads_seen != 1) begin
            errors = errors + 1;
            $display("XCHECK FAIL: %0d descriptor reads seen, expected 1", reads_seen);
        end
        if (pairs_seen != 1) begin
            errors = errors + 1;
            $display("XCHECK FAIL: %0d pairs seen, expected the error meshlet's one", pairs_seen);
        end
        if (!status_read) begin
            errors = errors + 1;
            $display("XCHECK FAIL: STATUS was not read after the pair");
        end
        $display("XCHECK %0d clk cycles checked, %0d unknown or wrong values, %0d reads, %0d pairs", checked_cycles,
                 errors, reads_seen, pairs_seen);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

    initial begin
        #(20000.0);
        $display("XCHECK FAIL: watchdog at 20 us");
        $finish;
    end

endmodule
