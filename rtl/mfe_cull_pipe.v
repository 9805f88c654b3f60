// One FMA pipeline that runs the 31 cull operations of a meshlet on a fixed 32-slot schedule.
module mfe_cull_pipe #(
    parameter SIDE_WIDTH = 104
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_en,
    input  wire [767:0]          cfg_plane,
    input  wire [95:0]           cfg_camera,
    input  wire                  cfg_frustum_enable,
    input  wire                  cfg_cone_enable,
    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire [127:0]          in_sphere,
    input  wire [31:0]           in_cone,
    input  wire                  in_bypass,
    input  wire [SIDE_WIDTH-1:0] in_side,
    output wire                  out_valid,
    input  wire                  out_ready,
    output wire                  out_culled,
    output wire                  out_bypass,
    output wire [SIDE_WIDTH-1:0] out_side
);

    // The operands of slot s are selected while the slot counter holds s and enter the FMA
    // in the next cycle. The result is on fma_result six cycles after its slot, so an
    // operation six slots later takes it directly and a later one reads a temporary.
    // Every operation that feeds another is in slots 0 to 25, so the temporaries are free
    // when the next meshlet starts. The six final operations in slots 26 to 31 return while
    // the next meshlet runs its slots 0 to 5. They write only the cull flags and their own
    // entry, and read the compare registers, which the next meshlet loads in slot 6.

    // OPERAND SOURCES
    localparam [3:0] A_PLANE       = 4'd0;
    localparam [3:0] A_CAMERA_X    = 4'd1;
    localparam [3:0] A_CAMERA_Y    = 4'd2;
    localparam [3:0] A_CAMERA_Z    = 4'd3;
    localparam [3:0] A_RADIUS      = 4'd4;
    localparam [3:0] A_CUTOFF      = 4'd5;
    localparam [3:0] A_CONE_TEMP   = 4'd6;
    localparam [3:0] A_SQUARE_TEMP = 4'd7;
    localparam [3:0] A_RESULT      = 4'd8;

    localparam [3:0] B_MINUS_ONE   = 4'd0;
    localparam [3:0] B_MINUS_127   = 4'd1;
    localparam [3:0] B_CUTOFF      = 4'd2;
    localparam [3:0] B_AXIS_X      = 4'd3;
    localparam [3:0] B_AXIS_Y      = 4'd4;
    localparam [3:0] B_AXIS_Z      = 4'd5;
    localparam [3:0] B_RESULT      = 4'd6;
    localparam [3:0] B_CONE_TEMP   = 4'd7;
    localparam [3:0] B_CENTER_X    = 4'd8;
    localparam [3:0] B_CENTER_Y    = 4'd9;
    localparam [3:0] B_CENTER_Z    = 4'd10;

    localparam [2:0] C_ZERO        = 3'd0;
    localparam [2:0] C_CENTER_X    = 3'd1;
    localparam [2:0] C_CENTER_Y    = 3'd2;
    localparam [2:0] C_CENTER_Z    = 3'd3;
    localparam [2:0] C_RESULT      = 3'd4;
    localparam [2:0] C_NEGATED     = 3'd5;
    localparam [2:0] C_PLANE_D     = 3'd6;
    localparam [2:0] C_PLANE_TEMP  = 3'd7;

    localparam [31:0] MINUS_ONE    = 32'hBF800000;
    localparam [31:0] MINUS_127    = 32'hC2FE0000;

    // snorm8 to FP32, exact
    function [31:0] snorm8_to_float;
        input [7:0] value;
        reg   [7:0] magnitude;
        reg   [2:0] top;
        reg   [7:0] aligned;
        integer     bit_index;
        begin
            magnitude = value[7] ? (~value + 8'd1) : value;
            top = 3'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (magnitude[bit_index]) begin
                    top = bit_index[2:0];
                end
            end
            aligned = magnitude << (3'd7 - top);
            if (value == 8'd0) begin
                snorm8_to_float = 32'd0;
            end else begin
                snorm8_to_float = {value[7], 8'd127 + {5'd0, top}, aligned[6:0], 16'd0};
            end
        end
    endfunction

    // IEEE x < y, false on a NaN, with +0 equal to -0. x is an FMA result, whose only NaN is
    // the positive quiet NaN, and its magnitude is above that of every y that is not a NaN,
    // so only a NaN y needs a test of its own.
    function less_than;
        input [31:0] x;
        input [31:0] y;
        reg          y_nan;
        reg          both_zero;
        begin
            y_nan = (y[30:23] == 8'hFF) & (|y[22:0]);
            both_zero = (x[30:0] == 31'd0) & (y[30:0] == 31'd0);
            if (y_nan | both_zero) begin
                less_than = 1'b0;
            end else if (x[31] != y[31]) begin
                less_than = x[31];
            end else if (x[31]) begin
                less_than = x[30:0] > y[30:0];
            end else begin
                less_than = x[30:0] < y[30:0];
            end
        end
    endfunction

    // SLOT COUNTER
    reg        active;
    reg  [4:0] slot;

    wire engine_free = ~active | (slot == 5'd31);

    // RESULT ENTRIES
    // Two entries in order: one meshlet whose last compares are still returning and one
    // in its slots, or one waiting at the output.
    reg                  entry_busy [0:1];
    reg                  entry_done [0:1];
    reg                  entry_culled [0:1];
    wire                  entry_bypass [0:1];
    wire [SIDE_WIDTH-1:0] entry_side [0:1];
    reg                  tail;
    reg                  head;

    assign in_ready = reset_n & engine_free & ~entry_busy[tail];
    assign out_valid = reset_n & entry_busy[head] & entry_done[head];
    assign out_culled = entry_culled[head];
    assign out_bypass = entry_bypass[head];
    assign out_side = entry_side[head];

    wire accept = in_valid & in_ready;
    wire start = accept & ~in_bypass;
    wire leave = out_valid & out_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
            slot <= 5'd0;
        end else if (start) begin
            active <= 1'b1;
            slot <= 5'd0;
        end else if (active) begin
            active <= slot != 5'd31;
            slot <= slot + 5'd1;
        end
    end

    // MESHLET REGISTERS
    reg [127:0] sphere;
    reg [31:0]  cone;
    reg         compute_entry;

    wire meshlet_clk;

    mfe_clock_gate u_meshlet_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(meshlet_clk)
    );

    always @(posedge meshlet_clk) begin
        sphere <= in_sphere;
        cone <= in_cone;
        compute_entry <= tail;
    end

    wire [31:0] center_x = sphere[31:0];
    wire [31:0] center_y = sphere[63:32];
    wire [31:0] center_z = sphere[95:64];
    wire [31:0] radius = sphere[127:96];

    wire [31:0] axis_x = snorm8_to_float(cone[7:0]);
    wire [31:0] axis_y = snorm8_to_float(cone[15:8]);
    wire [31:0] axis_z = snorm8_to_float(cone[23:16]);
    wire [31:0] cutoff = snorm8_to_float(cone[31:24]);

    wire [31:0] camera_x = cfg_camera[31:0];
    wire [31:0] camera_y = cfg_camera[63:32];
    wire [31:0] camera_z = cfg_camera[95:64];

    // SCHEDULE
    reg       issue;
    reg [3:0] source_a;
    reg [3:0] source_b;
    reg [2:0] source_c;
    reg [2:0] plane_index;
    reg [1:0] plane_coefficient;

    always @(*) begin
        issue = 1'b1;
        source_a = A_PLANE;
        source_b = B_CENTER_Z;
        source_c = C_RESULT;
        plane_index = 3'd0;
        plane_coefficient = 2'd2;
        case (slot)
            // vx = fma(camx, -1, cx)
            5'd0: begin
                source_a = A_CAMERA_X;
                source_b = B_MINUS_ONE;
                source_c = C_CENTER_X;
            end
            // plane 0: s0 = fma(c, cz, d)
            5'd1: begin
                source_c = C_PLANE_D;
            end
            // nr = fma(r, -127, 0)
            5'd2: begin
                source_a = A_RADIUS;
                source_b = B_MINUS_127;
                source_c = C_ZERO;
            end
            // vy = fma(camy, -1, cy)
            5'd3: begin
                source_a = A_CAMERA_Y;
                source_b = B_MINUS_ONE;
                source_c = C_CENTER_Y;
            end
            // k = fma(ci, ci, 0)
            5'd4: begin
                source_a = A_CUTOFF;
                source_b = B_CUTOFF;
                source_c = C_ZERO;
            end
            // plane 5: s0
            5'd5: begin
                source_c = C_PLANE_D;
                plane_index = 3'd5;
            end
            // l0 = fma(vx, vx, 0)
            5'd6: begin
                source_a = A_RESULT;
                source_b = B_RESULT;
                source_c = C_ZERO;
            end
            // plane 0: s1 = fma(b, cy, s0)
            5'd7: begin
                source_b = B_CENTER_Y;
                plane_coefficient = 2'd1;
            end
            // t0 = fma(vx, ax, nr)
            5'd8: begin
                source_a = A_CONE_TEMP;
                source_b = B_AXIS_X;
            end
            // vz = fma(camz, -1, cz)
            5'd9: begin
                source_a = A_CAMERA_Z;
                source_b = B_MINUS_ONE;
                source_c = C_CENTER_Z;
            end
            // free slot
            5'd10: begin
                issue = 1'b0;
            end
            // plane 5: s1
            5'd11: begin
                source_b = B_CENTER_Y;
                plane_index = 3'd5;
                plane_coefficient = 2'd1;
            end
            // l1 = fma(vy, vy, l0)
            5'd12: begin
                source_a = A_CONE_TEMP;
                source_b = B_CONE_TEMP;
            end
            // plane 0: s2 = fma(a, cx, s1)
            5'd13: begin
                source_b = B_CENTER_X;
                plane_coefficient = 2'd0;
            end
            // t1 = fma(vy, ay, t0)
            5'd14: begin
                source_a = A_CONE_TEMP;
                source_b = B_AXIS_Y;
            end
            // planes 2, 3 and 4: s0
            5'd15: begin
                source_c = C_PLANE_D;
                plane_index = 3'd2;
            end
            5'd16: begin
                source_c = C_PLANE_D;
                plane_index = 3'd3;
            end
            5'd17: begin
                source_c = C_PLANE_D;
                plane_index = 3'd4;
            end
            // l = fma(vz, vz, l1)
            5'd18: begin
                source_a = A_CONE_TEMP;
                source_b = B_CONE_TEMP;
            end
            // plane 1: s0
            5'd19: begin
                source_c = C_PLANE_D;
                plane_index = 3'd1;
            end
            // t = fma(vz, az, t1)
            5'd20: begin
                source_a = A_CONE_TEMP;
                source_b = B_AXIS_Z;
            end
            // planes 2, 3 and 4: s1
            5'd21: begin
                source_b = B_CENTER_Y;
                plane_index = 3'd2;
                plane_coefficient = 2'd1;
            end
            5'd22: begin
                source_b = B_CENTER_Y;
                plane_index = 3'd3;
                plane_coefficient = 2'd1;
            end
            5'd23: begin
                source_b = B_CENTER_Y;
                plane_index = 3'd4;
                plane_coefficient = 2'd1;
            end
            // q = fma(k, l, 0)
            5'd24: begin
                source_a = A_SQUARE_TEMP;
                source_b = B_RESULT;
                source_c = C_ZERO;
            end
            // plane 1: s1
            5'd25: begin
                source_b = B_CENTER_Y;
                plane_index = 3'd1;
                plane_coefficient = 2'd1;
            end
            // plane 5: s2, from the plane temporary
            5'd26: begin
                source_b = B_CENTER_X;
                source_c = C_PLANE_TEMP;
                plane_index = 3'd5;
                plane_coefficient = 2'd0;
            end
            // planes 2, 3 and 4: s2
            5'd27: begin
                source_b = B_CENTER_X;
                plane_index = 3'd2;
                plane_coefficient = 2'd0;
            end
            5'd28: begin
                source_b = B_CENTER_X;
                plane_index = 3'd3;
                plane_coefficient = 2'd0;
            end
            5'd29: begin
                source_b = B_CENTER_X;
                plane_index = 3'd4;
                plane_coefficient = 2'd0;
            end
            // p = fma(t, t, -q)
            5'd30: begin
                source_a = A_CONE_TEMP;
                source_b = B_CONE_TEMP;
                source_c = C_NEGATED;
            end
            // plane 1: s2, the last result of the meshlet
            default: begin
                source_b = B_CENTER_X;
                plane_index = 3'd1;
                plane_coefficient = 2'd0;
            end
        endcase
    end

    // OPERAND MULTIPLEXERS
    wire [31:0] fma_result;
    reg  [31:0] cone_temp;
    reg  [31:0] square_temp;
    reg  [31:0] plane_temp;

    wire [127:0] plane_words = cfg_plane[128*plane_index +: 128];
    wire [31:0]  plane_word = plane_words[32*plane_coefficient +: 32];
    wire [31:0]  plane_d = plane_words[127:96];

    reg [31:0] select_a;
    reg [31:0] select_b;
    reg [31:0] select_c;

    always @(*) begin
        case (source_a)
            A_CAMERA_X:    select_a = camera_x;
            A_CAMERA_Y:    select_a = camera_y;
            A_CAMERA_Z:    select_a = camera_z;
            A_RADIUS:      select_a = radius;
            A_CUTOFF:      select_a = cutoff;
            A_CONE_TEMP:   select_a = cone_temp;
            A_SQUARE_TEMP: select_a = square_temp;
            A_RESULT:      select_a = fma_result;
            default:       select_a = plane_word;
        endcase

        case (source_b)
            B_MINUS_ONE:   select_b = MINUS_ONE;
            B_MINUS_127:   select_b = MINUS_127;
            B_CUTOFF:      select_b = cutoff;
            B_AXIS_X:      select_b = axis_x;
            B_AXIS_Y:      select_b = axis_y;
            B_AXIS_Z:      select_b = axis_z;
            B_RESULT:      select_b = fma_result;
            B_CONE_TEMP:   select_b = cone_temp;
            B_CENTER_X:    select_b = center_x;
            B_CENTER_Y:    select_b = center_y;
            default:       select_b = center_z;
        endcase

        case (source_c)
            C_CENTER_X:    select_c = center_x;
            C_CENTER_Y:    select_c = center_y;
            C_CENTER_Z:    select_c = center_z;
            C_RESULT:      select_c = fma_result;
            C_NEGATED:     select_c = {~fma_result[31], fma_result[30:0]};
            C_PLANE_D:     select_c = plane_d;
            C_PLANE_TEMP:  select_c = plane_temp;
            default:       select_c = 32'd0;
        endcase
    end

    // OPERAND REGISTERS
    wire operand_enable = active & issue;
    wire operand_clk;

    mfe_clock_gate u_operand_gate (
        .clk(clk),
        .enable(operand_enable),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    reg [31:0] operand_a;
    reg [31:0] operand_b;
    reg [31:0] operand_c;
    reg [4:0]  operand_slot;
    reg        operand_entry;

    always @(posedge operand_clk) begin
        operand_a <= select_a;
        operand_b <= select_b;
        operand_c <= select_c;
        operand_slot <= slot;
        operand_entry <= compute_entry;
    end

    reg operand_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= operand_enable;
        end
    end

    // FMA
    wire fma_valid;

    mfe_fma32 u_fma (
        .clk(clk),
        .reset_n(reset_n),
        .in_valid(operand_valid),
        .in_a(operand_a),
        .in_b(operand_b),
        .in_c(operand_c),
        .out_valid(fma_valid),
        .out_result(fma_result)
    );

    // RESULT TAGS
    reg [4:0] tag_slot [1:5];
    reg       tag_entry [1:5];

    integer stage;

    always @(posedge clk) begin
        tag_slot[1] <= operand_slot;
        tag_entry[1] <= operand_entry;
        for (stage = 2; stage <= 5; stage = stage + 1) begin
            tag_slot[stage] <= tag_slot[stage-1];
            tag_entry[stage] <= tag_entry[stage-1];
        end
    end

    wire [4:0] result_slot = tag_slot[5];
    wire       result_entry = tag_entry[5];

    // RESULT DECODE
    reg write_cone_temp;
    reg write_square_temp;
    reg write_plane_temp;
    reg plane_result;
    reg cone_dot_result;
    reg cone_square_result;
    reg last_result;

    always @(*) begin
        write_cone_temp = 1'b0;
        write_square_temp = 1'b0;
        write_plane_temp = 1'b0;
        plane_result = 1'b0;
        cone_dot_result = 1'b0;
        cone_square_result = 1'b0;
        last_result = 1'b0;
        case (result_slot)
            5'd0:  write_cone_temp = 1'b1;
            5'd3:  write_cone_temp = 1'b1;
            5'd4:  write_square_temp = 1'b1;
            5'd9:  write_cone_temp = 1'b1;
            5'd11: write_plane_temp = 1'b1;
            5'd13: plane_result = 1'b1;
            5'd20: begin
                write_cone_temp = 1'b1;
                cone_dot_result = 1'b1;
            end
            5'd26: plane_result = 1'b1;
            5'd27: plane_result = 1'b1;
            5'd28: plane_result = 1'b1;
            5'd29: plane_result = 1'b1;
            5'd30: cone_square_result = 1'b1;
            5'd31: begin
                plane_result = 1'b1;
                last_result = 1'b1;
            end
            default: begin
            end
        endcase
    end

    // TEMPORARIES
    wire cone_temp_clk;
    wire square_temp_clk;
    wire plane_temp_clk;

    mfe_clock_gate u_cone_temp_gate (
        .clk(clk),
        .enable(fma_valid & write_cone_temp),
        .test_enable(scan_en),
        .gated_clk(cone_temp_clk)
    );

    mfe_clock_gate u_square_temp_gate (
        .clk(clk),
        .enable(fma_valid & write_square_temp),
        .test_enable(scan_en),
        .gated_clk(square_temp_clk)
    );

    mfe_clock_gate u_plane_temp_gate (
        .clk(clk),
        .enable(fma_valid & write_plane_temp),
        .test_enable(scan_en),
        .gated_clk(plane_temp_clk)
    );

    always @(posedge cone_temp_clk) begin
        cone_temp <= fma_result;
    end

    always @(posedge square_temp_clk) begin
        square_temp <= fma_result;
    end

    always @(posedge plane_temp_clk) begin
        plane_temp <= fma_result;
    end

    // COMPARE REGISTERS
    // Loaded in slot 6, after the previous meshlet's last compare has returned in slot 5.
    reg [31:0] compare_radius;
    reg        compare_cutoff_positive;

    wire [31:0] radius_flushed = (radius[30:23] == 8'd0) ? {radius[31], 31'd0} : radius;

    wire compare_clk;

    mfe_clock_gate u_compare_gate (
        .clk(clk),
        .enable(active & (slot == 5'd6)),
        .test_enable(scan_en),
        .gated_clk(compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_radius <= {~radius_flushed[31], radius_flushed[30:0]};
        compare_cutoff_positive <= ~cone[31] & (|cone[30:24]);
    end

    wire result_nan = (fma_result[30:23] == 8'hFF) & (|fma_result[22:0]);
    wire result_zero = fma_result[30:0] == 31'd0;
    wire plane_culls = less_than(fma_result, compare_radius);
    // A NaN t makes p a NaN, which fails the p test, so t > 0 needs no NaN test. p can be -0,
    // since a tiny negative t * t - q flushes to a zero of its sign, and -0 passes p >= 0.
    wire dot_positive = ~fma_result[31] & ~result_zero;
    wire square_not_negative = ~result_nan & (~fma_result[31] | result_zero);

    // CULL FLAGS
    reg frustum_hit;
    reg dot_flag;
    reg square_flag;

    wire frustum_culled = cfg_frustum_enable & (frustum_hit | plane_culls);
    wire cone_culled = cfg_cone_enable & compare_cutoff_positive & dot_flag & square_flag;
    wire meshlet_culled = frustum_culled | cone_culled;

    always @(posedge clk) begin
        if (!reset_n) begin
            frustum_hit <= 1'b0;
            dot_flag <= 1'b0;
            square_flag <= 1'b0;
        end else if (fma_valid & last_result) begin
            frustum_hit <= 1'b0;
            dot_flag <= 1'b0;
            square_flag <= 1'b0;
        end else if (fma_valid) begin
            if (plane_result & plane_culls) begin
                frustum_hit <= 1'b1;
            end
            if (cone_dot_result) begin
                dot_flag <= dot_positive;
            end
            if (cone_square_result) begin
                square_flag <= square_not_negative;
            end
        end
    end

    // ENTRY CONTROL
    wire finish = fma_valid & last_result;

    integer entry;

    always @(posedge clk) begin
        if (!reset_n) begin
            tail <= 1'b0;
            head <= 1'b0;
            for (entry = 0; entry < 2; entry = entry + 1) begin
                entry_busy[entry] <= 1'b0;
                entry_done[entry] <= 1'b0;
            end
        end else begin
            if (accept) begin
                tail <= ~tail;
            end
            if (leave) begin
                head <= ~head;
            end
            for (entry = 0; entry < 2; entry = entry + 1) begin
                if (accept & (tail == entry[0])) begin
                    entry_busy[entry] <= 1'b1;
                    entry_done[entry] <= in_bypass;
                end else if (leave & (head == entry[0])) begin
                    entry_busy[entry] <= 1'b0;
                end
                if (finish & (result_entry == entry[0])) begin
                    entry_done[entry] <= 1'b1;
                end
            end
        end
    end

    integer record;

    always @(posedge clk) begin
        for (record = 0; record < 2; record = record + 1) begin
            if (accept & (tail == record[0])) begin
                entry_culled[record] <= 1'b0;
            end else if (finish & (result_entry == record[0])) begin
                entry_culled[record] <= meshlet_culled;
            end
        end
    end

    // ENTRY RECORDS
    genvar k;

    generate
        for (k = 0; k < 2; k = k + 1) begin : record_entry
            wire                  record_clk;
            reg                   bypass_q;
            reg  [SIDE_WIDTH-1:0] side_q;

            mfe_clock_gate u_clock_gate (
                .clk(clk),
                .enable(accept & (tail == k)),
                .test_enable(scan_en),
                .gated_clk(record_clk)
            );

            always @(posedge record_clk) begin
                bypass_q <= in_bypass;
                side_q <= in_side;
            end

            assign entry_bypass[k] = bypass_q;
            assign entry_side[k] = side_q;
        end
    endgenerate

endmodule
