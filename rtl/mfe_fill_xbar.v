// Vertex fill crossbar: ID table lookup and steering of returned lanes into the eight banks.
module mfe_fill_xbar (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         vertex_valid,
    input  wire [511:0] beat_data,
    input  wire [1:0]   beat_resp,
    input  wire [5:0]   beat_id,
    input  wire         beat_expected,
    input  wire         table_write,
    input  wire [4:0]   table_id,
    input  wire [2:0]   table_slot,
    input  wire [7:0]   table_lanes,
    input  wire [47:0]  table_index,
    output reg          id_free,
    output reg  [4:0]   id_free_id,
    output reg          write_valid,
    output reg  [2:0]   write_slot,
    output reg  [3:0]   write_count,
    output reg          write_error,
    output reg          id_error,
    output reg  [7:0]   bank_we,
    output wire [47:0]  bank_waddr,
    output wire [511:0] bank_wdata
);

    // ID TABLE
    wire [2:0]  entry_slot [0:31];
    wire [7:0]  entry_lanes [0:31];
    wire [47:0] entry_index [0:31];

    wire [4:0] lookup_id = beat_id[4:0];

    genvar id;
    generate
        for (id = 0; id < 32; id = id + 1) begin : g_entry
            reg  [2:0]  slot;
            reg  [7:0]  lanes;
            reg  [47:0] index;
            wire        entry_clk;

            mfe_clock_gate u_gate (
                .clk         (clk),
                .enable      (table_write & (table_id == id)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                slot <= table_slot;
                lanes <= table_lanes;
                index <= table_index;
            end

            assign entry_slot[id] = slot;
            assign entry_lanes[id] = lanes;
            assign entry_index[id] = index;
        end
    endgenerate

    // LOOKUP STAGE (EDGE N+1)
    reg         look_valid;
    reg         look_error;
    reg [4:0]   look_id;
    reg [2:0]   look_slot;
    reg [7:0]   look_lanes;
    reg [47:0]  look_index;
    reg [511:0] look_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            look_valid <= 1'b0;
            id_error <= 1'b0;
        end else begin
            look_valid <= vertex_valid & beat_expected;
            id_error <= vertex_valid & ~beat_expected;
        end
    end

    always @(posedge clk) begin
        look_error <= beat_resp[1];
        look_id <= lookup_id;
        look_slot <= entry_slot[lookup_id];
        look_lanes <= entry_lanes[lookup_id];
        look_index <= entry_index[lookup_id];
        look_data <= beat_data;
    end

    // LANE COUNT
    reg [3:0] lane_count;
    integer lane;

    always @(*) begin
        lane_count = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            lane_count = lane_count + {3'd0, look_lanes[lane]};
    end

    // WRITE REPORT AND ID RELEASE (EDGE N+2)
    always @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            id_free <= 1'b0;
        end else begin
            write_valid <= look_valid;
            id_free <= look_valid;
        end
    end

    always @(posedge clk) begin
        write_slot <= look_slot;
        write_count <= lane_count;
        write_error <= look_error;
        id_free_id <= look_id;
    end

    // BANK-SIDE WRITE REGISTERS (EDGE N+2)
    wire [7:0] bank_load;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [7:0]  select;
            reg  [2:0]  row;
            reg  [63:0] data;
            reg  [5:0]  address_reg;
            reg  [63:0] data_reg;
            wire        bank_clk;
            integer     source;

            genvar source_lane;
            for (source_lane = 0; source_lane < 8; source_lane = source_lane + 1) begin : g_select
                assign select[source_lane] = look_lanes[source_lane] & (look_index[6 * source_lane +: 3] == bank);
            end

            always @(*) begin
                row = 3'd0;
                data = 64'd0;
                for (source = 0; source < 8; source = source + 1) begin
                    row = row | ({3{select[source]}} & look_index[6 * source + 3 +: 3]);
                    data = data | ({64{select[source]}} & look_data[64 * source +: 64]);
                end
            end

            assign bank_load[bank] = look_valid & (|select);

            mfe_clock_gate u_gate (
                .clk         (clk),
                .enable      (bank_load[bank]),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                address_reg <= {look_slot, row};
                data_reg <= data;
            end

            assign bank_waddr[6 * bank +: 6] = address_reg;
            assign bank_wdata[64 * bank +: 64] = data_reg;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            bank_we <= 8'd0;
        else
            bank_we <= bank_load;
    end

endmodule
