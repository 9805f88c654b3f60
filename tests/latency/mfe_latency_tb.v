`timescale 1ns/1ps

module mfe_latency_tb;

    // SIZES AND LIMITS
    localparam MEMORY_LINES = 16384;
    localparam MAX_WRITES = 64;
    localparam MAX_ITEMS = 64;
    localparam MAX_PAIRS = 1024;
    localparam MAX_RECORDS = 4096;
    localparam MAX_READS = 4096;
    localparam MAX_BEATS = 4096;
    localparam BANK_QUEUE = 1024;
    localparam READ_LATENCY = 24;
    localparam HOLD_LIMIT = 200;
    localparam MATCH_HORIZON = 16;
    localparam STALL_CYCLES = 5000;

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
    reg          tri_ready = 1'b1;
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

    // MACRO PINS
    // The RTL and the netlist give the macro instances the same names, but the netlist is flat, so
    // there they are escaped identifiers.
    wire [7:0]   bank_wen;
    wire [47:0]  bank_waddr;
    wire [511:0] bank_wdata;
    wire [7:0]   bank_ren;
    wire [47:0]  bank_raddr;
    wire         index_ce;
    wire         index_we;
    wire [5:0]   index_addr;

`ifdef NETLIST
    assign bank_wen = {dut.\bank[7].u_bank.u_macro .wen_in, dut.\bank[6].u_bank.u_macro .wen_in,
                       dut.\bank[5].u_bank.u_macro .wen_in, dut.\bank[4].u_bank.u_macro .wen_in,
                       dut.\bank[3].u_bank.u_macro .wen_in, dut.\bank[2].u_bank.u_macro .wen_in,
                       dut.\bank[1].u_bank.u_macro .wen_in, dut.\bank[0].u_bank.u_macro .wen_in};
    assign bank_waddr = {dut.\bank[7].u_bank.u_macro .waddr_in, dut.\bank[6].u_bank.u_macro .waddr_in,
                         dut.\bank[5].u_bank.u_macro .waddr_in, dut.\bank[4].u_bank.u_macro .waddr_in,
                         dut.\bank[3].u_bank.u_macro .waddr_in, dut.\bank[2].u_bank.u_macro .waddr_in,
                         dut.\bank[1].u_bank.u_macro .waddr_in, dut.\bank[0].u_bank.u_macro .waddr_in};
    assign bank_wdata = {dut.\bank[7].u_bank.u_macro .wdata_in, dut.\bank[6].u_bank.u_macro .wdata_in,
                         dut.\bank[5].u_bank.u_macro .wdata_in, dut.\bank[4].u_bank.u_macro .wdata_in,
                         dut.\bank[3].u_bank.u_macro .wdata_in, dut.\bank[2].u_bank.u_macro .wdata_in,
                         dut.\bank[1].u_bank.u_macro .wdata_in, dut.\bank[0].u_bank.u_macro .wdata_in};
    assign bank_ren = {dut.\bank[7].u_bank.u_macro .ren_in, dut.\bank[6].u_bank.u_macro .ren_in,
                       dut.\bank[5].u_bank.u_macro .ren_in, dut.\bank[4].u_bank.u_macro .ren_in,
                       dut.\bank[3].u_bank.u_macro .ren_in, dut.\bank[2].u_bank.u_macro .ren_in,
                       dut.\bank[1].u_bank.u_macro .ren_in, dut.\bank[0].u_bank.u_macro .ren_in};
    assign bank_raddr = {dut.\bank[7].u_bank.u_macro .raddr_in, dut.\bank[6].u_bank.u_macro .raddr_in,
                         dut.\bank[5].u_bank.u_macro .raddr_in, dut.\bank[4].u_bank.u_macro .raddr_in,
                         dut.\bank[3].u_bank.u_macro .raddr_in, dut.\bank[2].u_bank.u_macro .raddr_in,
                         dut.\bank[1].u_bank.u_macro .raddr_in, dut.\bank[0].u_bank.u_macro .raddr_in};
    assign index_ce = dut.\u_index_ram.u_macro .ce_in;
    assign index_we = dut.\u_index_ram.u_macro .we_in;
    assign index_addr = dut.\u_index_ram.u_macro .addr_in;
`else
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : probe
            assign bank_wen[b] = dut.bank[b].u_bank.u_macro.wen_in;
            assign bank_waddr[6*b +: 6] = dut.bank[b].u_bank.u_macro.waddr_in;
            assign bank_wdata[64*b +: 64] = dut.bank[b].u_bank.u_macro.wdata_in;
            assign bank_ren[b] = dut.bank[b].u_bank.u_macro.ren_in;
            assign bank_raddr[6*b +: 6] = dut.bank[b].u_bank.u_macro.raddr_in;
        end
    endgenerate
    assign index_ce = dut.u_index_ram.u_macro.ce_in;
    assign index_we = dut.u_index_ram.u_macro.we_in;
    assign index_addr = dut.u_index_ram.u_macro.addr_in;
`endif

    // CASE DATA
    reg [8*64-1:0]  case_name;
    reg [8*128-1:0] path;
    reg [31:0]  info [0:15];
    reg [31:0]  config_words [0:2*MAX_WRITES-1];
    reg [63:0]  work_items [0:MAX_ITEMS-1];
    reg [423:0] expected [0:MAX_PAIRS-1];
    reg [511:0] memory [0:MEMORY_LINES-1];
    reg [75:0]  fill_table [0:MAX_RECORDS-1];  // bank, address and record of each bank write
    reg [75:0]  read_table [0:MAX_PAIRS-1];    // count, then bank and address of each read
    integer write_total;
    integer item_total;
    integer pair_total;
    integer record_total;
    reg [19:0] window_tag;
    integer fill_bound = 4;
    integer pair_bound = 8;

    // RESULTS
    integer errors = 0;
    integer cycle = 0;
    integer progress_cycle = 0;
    integer fill_worst = 0;
    integer fill_best = 1000;
    integer pair_worst = 0;
    integer pair_best = 1000;

    reg [8*160-1:0] message;

    task fail;
        input [8*160-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("LATENCY FAIL at clk edge %0d: %0s", cycle, text);
        end
    endtask

    always @(posedge clk)
        cycle = cycle + 1;

    // CASE FILES
    integer handle;
    integer i;
    integer j;

    task require_file;
        begin
            handle = $fopen(path, "r");
            if (handle == 0) begin
                $display("LATENCY FAIL: case file %0s cannot be read", path);
                $display("LATENCY FAIL");
                $finish;
            end
            $fclose(handle);
        end
    endtask

    reg [8*128-1:0] text_line;

    function integer line_count;
        input [8*128-1:0] name;
        integer file;
        begin
            line_count = 0;
            file = $fopen(name, "r");
            while ($fgets(text_line, file) > 0)
                line_count = line_count + 1;
            $fclose(file);
        end
    endfunction

    task load_case;
        begin
            for (i = 0; i < 16; i = i + 1)
                info[i] = 32'hFFFF_FFFF;
            $sformat(path, "tests/cases/%0s/info.hex", case_name);
            require_file;
            $readmemh(path, info, 0, 6);
            write_total = info[0];
            item_total = info[1];
            pair_total = info[2];
            window_tag = info[3][19:0];
            if (write_total > MAX_WRITES || item_total > MAX_ITEMS || pair_total > MAX_PAIRS || info[4] != 0) begin
                $display("LATENCY FAIL: case %0s is larger than the bench or has error lines", case_name);
                $finish;
            end
            $sformat(path, "tests/cases/%0s/cfg.hex", case_name);
            require_file;
            $readmemh(path, config_words, 0, 2*write_total - 1);
            $sformat(path, "tests/cases/%0s/wi.hex", case_name);
            require_file;
            $readmemh(path, work_items, 0, item_total - 1);
            $sformat(path, "tests/cases/%0s/exp.hex", case_name);
            require_file;
            $readmemh(path, expected, 0, pair_total - 1);
            for (i = 0; i < MEMORY_LINES; i = i + 1)
                memory[i] = 512'd0;
            $sformat(path, "tests/cases/%0s/mem.hex", case_name);
            require_file;
            $readmemh(path, memory);
            $sformat(path, "tests/cases/%0s/fill.hex", case_name);
            require_file;
            record_total = line_count(path);
            if (record_total > MAX_RECORDS) begin
                $display("LATENCY FAIL: fill.hex holds more records than the bench");
                $finish;
            end
            $readmemh(path, fill_table, 0, record_total - 1);
            $sformat(path, "tests/cases/%0s/reads.hex", case_name);
            require_file;
            if (line_count(path) != pair_total) begin
                $display("LATENCY FAIL: reads.hex does not hold one line for each of the %0d pairs", pair_total);
                $finish;
            end
            $readmemh(path, read_table, 0, pair_total - 1);
            $display("LATENCY case %0s: %0d work items, %0d pairs, %0d records, bounds %0d (fill) and %0d (pair)",
                     case_name, item_total, pair_total, record_total, fill_bound, pair_bound);
        end
    endtask

    // EXPECTED BANK READS
    // Each bank serves the oldest window entry first and its lowest corner first, so the reads of
    // every bank arrive in pair order.
    reg [5:0] queue_address [0:8*BANK_QUEUE-1];
    integer   queue_pair [0:8*BANK_QUEUE-1];
    integer   queue_count [0:7];
    integer   queue_head [0:7];
    integer   pair_reads [0:MAX_PAIRS-1];
    integer   pair_reads_seen [0:MAX_PAIRS-1];
    integer   pair_first_read [0:MAX_PAIRS-1];
    integer   pair_last_read [0:MAX_PAIRS-1];
    integer   pair_load [0:MAX_PAIRS-1];
    integer   bank;
    reg [11:0] field;

    task build_read_queues;
        begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                queue_count[bank] = 0;
                queue_head[bank] = 0;
            end
            for (i = 0; i < pair_total; i = i + 1) begin
                pair_reads[i] = read_table[i][75:72];
                pair_reads_seen[i] = 0;
                pair_first_read[i] = -1;
                pair_load[i] = -1;
                for (j = 0; j < pair_reads[i]; j = j + 1) begin
                    field = read_table[i][60 - 12*j +: 12];
                    bank = field[10:8];
                    queue_address[BANK_QUEUE*bank + queue_count[bank]] = field[5:0];
                    queue_pair[BANK_QUEUE*bank + queue_count[bank]] = i;
                    queue_count[bank] = queue_count[bank] + 1;
                end
            end
        end
    endtask

    // APB MASTER
    task apb_write;
        input [11:0] address;
        input [31:0] data;
        integer      edges;
        begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = 1'b1;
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
            if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
                $display("LATENCY FAIL: APB write of %h to %h ended with pready %b pslverr %b", data, address,
                         apb_pready, apb_pslverr);
                $display("LATENCY FAIL");
                $finish;
            end
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    // WORK-ITEM SOURCE
    // Inputs change at the falling edge of clk, and a handshake seen there completes at the next
    // rising edge, so every record below is taken at the falling edge and refers to that rising edge.
    reg     source_on = 1'b0;
    integer item_next = 0;
    reg     item_taken = 1'b0;

    always @(negedge clk) begin
        if (item_taken)
            item_next = item_next + 1;
        if (source_on && item_next < item_total) begin
            wi_valid = 1'b1;
            wi_data = work_items[item_next];
        end else
            wi_valid = 1'b0;
        item_taken = wi_valid === 1'b1 && wi_ready === 1'b1;
        if (item_taken)
            progress_cycle = cycle;
    end

    // VERTEX BEATS AT THE R PORT
    reg [511:0] beat_data [0:MAX_BEATS-1];
    integer     beat_edge [0:MAX_BEATS-1];
    integer     beat_latency [0:MAX_BEATS-1];
    integer     beat_total = 0;

    // L1 MODEL
    // Reads return at least READ_LATENCY cycles after their address, in issue order within each
    // class. Descriptor, list and index reads (class 0) return once due. Vertex reads (class 1)
    // wait until all 32 vertex IDs are outstanding, vertex reads have paused for READ_LATENCY
    // cycles, or the oldest has waited HOLD_LIMIT cycles, and then leave back to back ahead of
    // class 0, so that vertex beats arrive on every cycle.
    reg [39:0] read_address [0:2*MAX_READS-1];
    reg [5:0]  read_id [0:2*MAX_READS-1];
    integer    read_cycle [0:2*MAX_READS-1];
    integer    read_head [0:1];
    integer    read_tail [0:1];
    integer    read_class;
    integer    last_vertex_read = 0;
    integer    vertex_waiting;
    integer    beat_class = 0;
    integer    head_place;
    integer    place;
    reg        releasing = 1'b0;
    reg        beat_taken = 1'b0;
    reg [39:0] beat_address;

    initial begin
        read_head[0] = 0;
        read_head[1] = 0;
        read_tail[0] = 0;
        read_tail[1] = 0;
    end

    always @(negedge clk) begin
        if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
            read_class = axi_arid >= 6'd32;
            for (place = read_head[1]; place < read_tail[1] && read_class == 1; place = place + 1)
                if (read_id[MAX_READS + place] == axi_arid) begin
                    $sformat(message, "a second read on vertex ID %0d while its first is outstanding", axi_arid);
                    fail(message);
                end
            if (read_tail[read_class] == MAX_READS)
                fail("more reads than the bench holds");
            else begin
                read_address[MAX_READS*read_class + read_tail[read_class]] = axi_araddr;
                read_id[MAX_READS*read_class + read_tail[read_class]] = axi_arid;
                read_cycle[MAX_READS*read_class + read_tail[read_class]] = cycle + 1;
                read_tail[read_class] = read_tail[read_class] + 1;
            end
            if (read_class == 1)
                last_vertex_read = cycle + 1;
            progress_cycle = cycle;
        end

        if (beat_taken) begin
            read_head[beat_class] = read_head[beat_class] + 1;
            axi_rvalid = 1'b0;
        end

        vertex_waiting = read_tail[1] - read_head[1];
        if (vertex_waiting > 0 && cycle + 1 - read_cycle[MAX_READS + read_head[1]] >= READ_LATENCY) begin
            if (vertex_waiting == 32 || cycle + 1 - last_vertex_read >= READ_LATENCY
                || cycle + 1 - read_cycle[MAX_READS + read_head[1]] >= HOLD_LIMIT)
                releasing = 1'b1;
        end else
            releasing = 1'b0;

        // a beat that waits for axi_rready stays as it is
        if (axi_rvalid !== 1'b1) begin
            beat_class = -1;
            if (releasing)
                beat_class = 1;
            else if (read_head[0] < read_tail[0] && cycle + 1 - read_cycle[read_head[0]] >= READ_LATENCY)
                beat_class = 0;
            if (beat_class >= 0) begin
                head_place = MAX_READS*beat_class + read_head[beat_class];
                beat_address = read_address[head_place];
                axi_rvalid = 1'b1;
                axi_rid = read_id[head_place];
                axi_rresp = beat_address[39:20] == window_tag ? 2'd0 : 2'd3;
                axi_rdata = memory[beat_address[19:6]];
            end
        end
        beat_taken = axi_rvalid === 1'b1 && axi_rready === 1'b1;

        if (beat_taken) begin
            progress_cycle = cycle;
            if (axi_rid >= 6'd32 && beat_total < MAX_BEATS) begin
                beat_data[beat_total] = axi_rdata;
                beat_edge[beat_total] = cycle + 1;
                beat_latency[beat_total] = -1;
                beat_total = beat_total + 1;
            end
        end
    end

    // Probes start once both resets have acted.
    reg probing = 1'b0;

    initial begin
        #(30.0);
        probing = 1'b1;
    end

    // BANK WRITES
    reg     record_written [0:MAX_RECORDS-1];
    integer write_bank;
    integer record;
    integer found;
    integer match_count;
    integer beat;
    integer lane;
    integer latency;
    reg [63:0] write_data;
    reg [5:0]  write_address;

    always @(negedge clk) begin
        for (write_bank = 0; write_bank < 8 && probing; write_bank = write_bank + 1) begin
            if (bank_wen[write_bank] === 1'bx || bank_wen[write_bank] === 1'bz)
                fail("a bank write enable is unknown");
            else if (bank_wen[write_bank]) begin
                write_data = bank_wdata[64*write_bank +: 64];
                write_address = bank_waddr[6*write_bank +: 6];
                found = -1;
                for (record = 0; record < record_total; record = record + 1)
                    if (fill_table[record] === {write_bank[3:0], 2'd0, write_address, write_data})
                        found = record;
                match_count = 0;
                for (beat = 0; beat < beat_total; beat = beat + 1)
                    if (cycle + 1 - beat_edge[beat] <= MATCH_HORIZON)
                        for (lane = 0; lane < 8; lane = lane + 1)
                            if (beat_data[beat][64*lane +: 64] === write_data) begin
                                match_count = match_count + 1;
                                latency = cycle + 1 - beat_edge[beat];
                                if (latency > beat_latency[beat])
                                    beat_latency[beat] = latency;
                            end
                if (found < 0) begin
                    $sformat(message, "bank %0d write of %h at address %0d matches no record at its place", write_bank,
                                   write_data, write_address);
                    fail(message);
                end
                else if (record_written[found]) begin
                    $sformat(message, "bank %0d address %0d: record %h written twice", write_bank, write_address,
                                   write_data);
                    fail(message);
                end
                else if (match_count != 1) begin
                    $sformat(message, "bank %0d write of %h matches %0d vertex beats of the last %0d cycles", write_bank,
                                   write_data, match_count, MATCH_HORIZON);
                    fail(message);
                end
                else begin
                    record_written[found] = 1'b1;
                    if (latency > fill_worst)
                        fill_worst = latency;
                    if (latency < fill_best)
                        fill_best = latency;
                end
            end
        end
    end

    // BANK READS
    integer read_bank;
    integer slot;
    reg [5:0] read_address_seen;

    always @(negedge clk) begin
        for (read_bank = 0; read_bank < 8 && probing; read_bank = read_bank + 1) begin
            if (bank_ren[read_bank] === 1'bx || bank_ren[read_bank] === 1'bz)
                fail("a bank read enable is unknown");
            else if (bank_ren[read_bank]) begin
                read_address_seen = bank_raddr[6*read_bank +: 6];
                slot = BANK_QUEUE * read_bank + queue_head[read_bank];
                if (queue_head[read_bank] >= queue_count[read_bank]) begin
                    $sformat(message, "bank %0d read of address %0d that no pair needs", read_bank, read_address_seen);
                    fail(message);
                end
                else if (queue_address[slot] !== read_address_seen) begin
                    $sformat(message, "bank %0d read of address %0d, expected %0d for pair %0d", read_bank,
                                   read_address_seen, queue_address[slot], queue_pair[slot]);
                    fail(message);
                end
                else begin
                    if (pair_first_read[queue_pair[slot]] < 0)
                        pair_first_read[queue_pair[slot]] = cycle + 1;
                    pair_last_read[queue_pair[slot]] = cycle + 1;
                    pair_reads_seen[queue_pair[slot]] = pair_reads_seen[queue_pair[slot]] + 1;
                    queue_head[read_bank] = queue_head[read_bank] + 1;
                end
            end
        end
    end

    // INDEX SRAM ROW READS
    // Row 0 of a region is read when its meshlet starts. The spec's e0 of the first pair is two
    // edges later at the earliest, which bounds the index read edge taken from the bank reads.
    integer row_read [0:5*MAX_ITEMS-1];
    integer row_read_count [0:4];
    integer region;

    always @(negedge clk) begin
        if (index_ce === 1'b1 && index_we === 1'b0 && index_addr % 12 == 0 && index_addr < 60) begin
            region = index_addr / 12;
            if (row_read_count[region] < MAX_ITEMS) begin
                row_read[MAX_ITEMS*region + row_read_count[region]] = cycle + 1;
                row_read_count[region] = row_read_count[region] + 1;
            end
        end
    end

    // TRIANGLE PAIRS
    // tri_ready stays high, so a pair spends one cycle in the output register, and it was loaded at
    // the rising edge before the falling edge at which tri_valid is seen.
    integer pair_next = 0;

    always @(negedge clk) begin
        if (!probing) begin
        end else if (tri_valid === 1'bx || tri_valid === 1'bz)
            fail("tri_valid is unknown");
        else if (tri_valid) begin
            progress_cycle = cycle;
            if (pair_next >= pair_total) begin
                $sformat(message, "an extra pair with tag %h", tri_tag);
                fail(message);
            end
            else begin
                if ({tri_tag, tri_data} !== expected[pair_next]) begin
                    $sformat(message, "pair %0d has tag %h, expected %h, or the wrong data", pair_next, tri_tag,
                                   expected[pair_next][423:384]);
                    fail(message);
                end
                pair_load[pair_next] = cycle;
                pair_next = pair_next + 1;
            end
        end
    end

    // WATCHDOG
    integer id;
    integer outstanding;

    always @(negedge clk) begin
        if (source_on && cycle - progress_cycle > STALL_CYCLES) begin
            $display("LATENCY FAIL: no transfer for %0d cycles: work items %0d of %0d, reads %0d and %0d issued and %0d and %0d returned (descriptor, list and index; vertex), %0d vertex beats, pairs %0d of %0d",
                     STALL_CYCLES, item_next, item_total, read_tail[0], read_tail[1], read_head[0], read_head[1],
                     beat_total, pair_next, pair_total);
            for (id = 0; id < 64; id = id + 1) begin
                outstanding = 0;
                for (i = 0; i < 2*MAX_READS; i = i + 1)
                    if ((i < MAX_READS ? i >= read_head[0] && i < read_tail[0]
                                       : i - MAX_READS >= read_head[1] && i - MAX_READS < read_tail[1]) && read_id[i] == id)
                        outstanding = outstanding + 1;
                if (outstanding > 0)
                    $display("LATENCY   ID %0d: %0d reads outstanding", id, outstanding);
            end
            $display("LATENCY   ports: wi_valid %b wi_ready %b arvalid %b rvalid %b rready %b tri_valid %b", wi_valid,
                     wi_ready, axi_arvalid, axi_rvalid, axi_rready, tri_valid);
            $display("LATENCY FAIL");
            $finish;
        end
    end

    initial begin
        #(100000.0);
        $display("LATENCY FAIL: the run passed 100 us");
        $display("LATENCY FAIL");
        $finish;
    end

    // REPORT
    integer meshlet;
    integer meshlet_first;
    integer meshlet_pairs;
    integer low;
    integer high;
    integer index_read;
    integer gap;
    integer run;
    integer longest_run;
    integer run_beats;
    integer run_low;
    integer run_high;
    integer records_missing;
    integer worst_pair = -1;

    task report;
        begin
            $display("LATENCY the index read edge e0 of a pair is taken as the edge at which its first bank read is captured, minus one (the specification's e1 = e0 + 1)");

            // pairs, meshlet by meshlet
            meshlet = 0;
            meshlet_first = 0;
            for (i = 0; i < pair_total; i = i + 1) begin
                if (pair_load[i] < 0 || pair_first_read[i] < 0 || pair_reads_seen[i] != pair_reads[i]) begin
                    $sformat(message, "pair %0d: loaded at %0d, %0d of %0d bank reads seen", i, pair_load[i],
                                   pair_reads_seen[i], pair_reads[i]);
                    fail(message);
                end
                else begin
                    latency = pair_load[i] - (pair_first_read[i] - 1);
                    if (latency > pair_worst) begin
                        pair_worst = latency;
                        worst_pair = i;
                    end
                    if (latency < pair_best)
                        pair_best = latency;
                end
                if (expected[i][384 + 32]) begin
                    low = 1000;
                    high = 0;
                    for (j = meshlet_first; j <= i; j = j + 1)
                        if (pair_load[j] >= 0 && pair_first_read[j] >= 0) begin
                            latency = pair_load[j] - (pair_first_read[j] - 1);
                            if (latency < low)
                                low = latency;
                            if (latency > high)
                                high = latency;
                        end
                    region = meshlet % 5;
                    index_read = meshlet / 5 < row_read_count[region] ? row_read[MAX_ITEMS*region + meshlet / 5] : -1;
                    gap = pair_first_read[meshlet_first] - 1 - index_read;
                    $display("LATENCY meshlet %h: %0d pairs, pair latency %0d to %0d cycles; first pair e0 %0d edges after its row 0 read",
                             expected[i][407:384], i - meshlet_first + 1, low, high, gap);
                    if (index_read < 0 || gap < 2) begin
                        $sformat(message, "meshlet %0d: first pair e0 at edge %0d is not two edges after its row 0 read at %0d",
                                       meshlet, pair_first_read[meshlet_first] - 1, index_read);
                        fail(message);
                    end
                    meshlet = meshlet + 1;
                    meshlet_first = i + 1;
                end
            end
            if (pair_next != pair_total) begin
                $sformat(message, "%0d of %0d pairs seen", pair_next, pair_total);
                fail(message);
            end

            if (worst_pair >= 0)
                $display("LATENCY slowest pair: meshlet %h triangle %0d, e0 at edge %0d, %0d bank reads from edge %0d to %0d, output register loaded at %0d",
                         expected[worst_pair][407:384], expected[worst_pair][414:408], pair_first_read[worst_pair] - 1,
                         pair_reads[worst_pair], pair_first_read[worst_pair], pair_last_read[worst_pair],
                         pair_load[worst_pair]);

            // records
            records_missing = 0;
            for (i = 0; i < record_total; i = i + 1)
                if (!record_written[i])
                    records_missing = records_missing + 1;
            if (records_missing > 0) begin
                $sformat(message, "%0d of %0d records were never written", records_missing, record_total);
                fail(message);
            end

            // back-to-back vertex beats
            longest_run = beat_total > 0 ? 1 : 0;
            run = 1;
            run_beats = 0;
            run_low = 1000;
            run_high = 0;
            for (i = 0; i < beat_total; i = i + 1) begin
                if (i > 0 && beat_edge[i] == beat_edge[i-1] + 1)
                    run = run + 1;
                else
                    run = 1;
                if (run > longest_run)
                    longest_run = run;
                if ((i > 0 && beat_edge[i] == beat_edge[i-1] + 1) || (i + 1 < beat_total && beat_edge[i+1] == beat_edge[i] + 1)) begin
                    run_beats = run_beats + 1;
                    if (beat_latency[i] < run_low)
                        run_low = beat_latency[i];
                    if (beat_latency[i] > run_high)
                        run_high = beat_latency[i];
                end
            end
            $display("LATENCY %0d vertex beats, longest back-to-back run %0d beats, %0d beats in runs with fill latency %0d to %0d cycles",
                     beat_total, longest_run, run_beats, run_low, run_high);
            $display("LATENCY %0d records written, fill latency %0d to %0d cycles (bound %0d)", record_total - records_missing,
                     fill_best, fill_worst, fill_bound);
            $display("LATENCY %0d pairs, pair latency %0d to %0d cycles (bound %0d)", pair_next, pair_best, pair_worst,
                     pair_bound);
            $display("FIGURE fill_latency_cycles %0d", fill_worst);
            $display("FIGURE pair_latency_cycles %0d", pair_worst);
            if (fill_worst > fill_bound) begin
                $sformat(message, "fill latency %0d cycles exceeds the bound of %0d", fill_worst, fill_bound);
                fail(message);
            end
            if (pair_worst > pair_bound) begin
                $sformat(message, "pair latency %0d cycles exceeds the bound of %0d", pair_worst, pair_bound);
                fail(message);
            end
            if (errors == 0)
                $display("LATENCY PASS");
            else
                $display("LATENCY FAIL");
        end
    endtask

    // SEQUENCE
    initial begin
        case_name = "latency/directed";
        if ($value$plusargs("case=%s", case_name)) begin
        end
        if ($value$plusargs("fill_bound=%d", fill_bound)) begin
        end
        if ($value$plusargs("pair_bound=%d", pair_bound)) begin
        end
        load_case;
        build_read_queues;
        for (i = 0; i < MAX_RECORDS; i = i + 1)
            record_written[i] = 1'b0;
        for (i = 0; i < 5; i = i + 1)
            row_read_count[i] = 0;

        #(60.0);
        rst_n = 1'b1;
        preset_n = 1'b1;
        #(60.0);
        for (i = 0; i < write_total; i = i + 1)
            apb_write(config_words[2*i][11:0], config_words[2*i+1]);
        apb_write(12'h000, info[5]);
        progress_cycle = cycle;
        source_on = 1'b1;

        wait (pair_next == pair_total);
        repeat (20) @(negedge clk);
        report;
        $finish;
    end

endmodule
