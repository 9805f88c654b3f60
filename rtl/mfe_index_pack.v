// Triangle-list packer: rotates each list to byte 0 of its index region and writes it row by row.
module mfe_index_pack (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         job_valid,
    output wire         job_ready,
    input  wire [2:0]   job_region,
    input  wire [5:0]   job_offset,
    input  wire [2:0]   job_lines,
    input  wire [3:0]   job_rows,
    input  wire         list_valid,
    output wire         list_ready,
    input  wire [511:0] beat_data,
    input  wire [1:0]   beat_resp,
    output reg          row_valid,
    input  wire         row_ready,
    output reg  [5:0]   row_addr,
    output reg  [255:0] row_data,
    output reg  [4:0]   region_complete,
    output reg  [4:0]   region_error,
    input  wire         region_clear,
    input  wire [2:0]   region_clear_region,
    output reg          index_error
);

    // JOB QUEUE
    reg [2:0] queue_region [0:3];
    reg [5:0] queue_offset [0:3];
    reg [2:0] queue_lines [0:3];
    reg [3:0] queue_rows [0:3];
    reg [2:0] queue_head;
    reg [2:0] queue_tail;

    wire [2:0] queue_used = queue_tail - queue_head;
    wire       queue_push = job_valid & job_ready;
    wire       active = queue_used != 3'd0;

    assign job_ready = ~queue_used[2];

    always @(posedge clk) begin
        if (queue_push) begin
            queue_region[queue_tail[1:0]] <= job_region;
            queue_offset[queue_tail[1:0]] <= job_offset;
            queue_lines[queue_tail[1:0]] <= job_lines;
            queue_rows[queue_tail[1:0]] <= job_rows;
        end
    end

    wire [2:0] region = queue_region[queue_head[1:0]];
    wire [5:0] offset = queue_offset[queue_head[1:0]];
    wire [2:0] lines = queue_lines[queue_head[1:0]];
    wire [3:0] rows = queue_rows[queue_head[1:0]];

    // STEP CONTROL
    // Step 0 takes the first line. Step k takes line k, or nothing once the lines are used up,
    // and makes rows 2k-2 and 2k-1 from lines k-1 and k. A step may share the edge at which
    // the last pending row loads, because that row is rotated from the window before it shifts.
    reg [2:0] steps;
    reg [3:0] formed;
    reg [3:0] next_row;

    wire       load_row;
    wire       pending_none = formed == next_row;
    wire       pending_last = formed == (next_row + 4'd1);
    wire       step_needed = active & ((steps == 3'd0) | (formed < rows));
    wire       line_left = steps < lines;
    wire       step = step_needed & (pending_none | (pending_last & load_row));
    wire       take = list_valid & list_ready;
    wire       phantom = step & ~line_left;
    wire       shift = take | phantom;
    wire [3:0] rows_left = rows - formed;
    wire [3:0] rows_made = (rows_left > 4'd2) ? 4'd2 : rows_left;

    assign list_ready = step & line_left;

    // ROW REGISTER LOAD
    wire       last_row = (next_row + 4'd1) == rows;
    wire       pop = load_row & last_row;

    assign load_row = active & ~pending_none & (~row_valid | row_ready);

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            steps <= 3'd0;
            formed <= 4'd0;
            next_row <= 4'd0;
        end else begin
            if (queue_push)
                queue_tail <= queue_tail + 3'd1;
            if (pop) begin
                queue_head <= queue_head + 3'd1;
                steps <= 3'd0;
                formed <= 4'd0;
                next_row <= 4'd0;
            end else begin
                if (shift)
                    steps <= steps + 3'd1;
                if (shift & (steps != 3'd0))
                    formed <= formed + rows_made;
                if (load_row)
                    next_row <= next_row + 4'd1;
            end
        end
    end

    // LINE WINDOW
    reg [511:0] window_low;
    reg [511:0] window_high;
    wire        low_clk;
    wire        high_clk;

    mfe_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    mfe_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk) begin
        window_low <= window_high;
    end

    always @(posedge high_clk) begin
        window_high <= beat_data;
    end

    // ROTATION
    // Row byte b is window byte offset + 32 * half + b. The shift is taken most significant
    // bit first, so each stage keeps only the bytes that later stages can still reach.
    wire [1023:0] window = {window_high, window_low};
    wire [6:0]    amount = {1'b0, offset} + {1'b0, next_row[0], 5'd0};
    wire [759:0]  shift_64 = amount[6] ? {248'd0, window[1023:512]} : window[759:0];
    wire [503:0]  shift_32 = amount[5] ? shift_64[759:256] : shift_64[503:0];
    wire [375:0]  shift_16 = amount[4] ? shift_32[503:128] : shift_32[375:0];
    wire [311:0]  shift_8 = amount[3] ? shift_16[375:64] : shift_16[311:0];
    wire [279:0]  shift_4 = amount[2] ? shift_8[311:32] : shift_8[279:0];
    wire [263:0]  shift_2 = amount[1] ? shift_4[279:16] : shift_4[263:0];
    wire [255:0]  rotated = amount[0] ? shift_2[263:8] : shift_2[255:0];
    wire [5:0]    region_row = {region, 3'b000} + {1'b0, region, 2'b00};

    // ROW OUTPUT
    reg       row_last;
    reg [2:0] row_region;
    wire      row_clk;

    mfe_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (load_row),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge clk) begin
        if (!reset_n)
            row_valid <= 1'b0;
        else if (load_row)
            row_valid <= 1'b1;
        else if (row_ready)
            row_valid <= 1'b0;
    end

    always @(posedge row_clk) begin
        row_addr <= region_row + {2'b00, next_row};
        row_data <= rotated;
        row_last <= last_row;
        row_region <= region;
    end

    // REGION FLAGS
    wire beat_error = take & beat_resp[1];
    wire row_done = row_valid & row_ready & row_last;

    integer g;

    always @(posedge clk) begin
        if (!reset_n) begin
            region_complete <= 5'd0;
            region_error <= 5'd0;
            index_error <= 1'b0;
        end else begin
            index_error <= beat_error;
            for (g = 0; g < 5; g = g + 1) begin
                if (region_clear & (region_clear_region == g[2:0])) begin
                    region_complete[g] <= 1'b0;
                    region_error[g] <= 1'b0;
                end else begin
                    if (row_done & (row_region == g[2:0]))
                        region_complete[g] <= 1'b1;
                    if (beat_error & (region == g[2:0]))
                        region_error[g] <= 1'b1;
                end
            end
        end
    end

endmodule
