// Configuration, status and counter registers, accessed from the APB side.
module mfe_cfg (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         apb_reset_n,           // synchronised APB reset, on pclk
    input  wire         main_reset_copy_n,     // main reset as seen on pclk
    input  wire         request_toggle,
    input  wire [9:0]   request_address,
    input  wire         request_write,
    input  wire [31:0]  request_wdata,
    output reg          acknowledge_toggle,
    output reg  [31:0]  response_data,
    output reg          response_error,
    input  wire         accept_event,
    input  wire         culled_event,
    input  wire         pair_event,
    input  wire         last_pair_event,       // last pair of a meshlet sent
    input  wire         desc_error,
    input  wire         count_error,
    input  wire         index_error,
    input  wire         vertex_error,
    input  wire         range_error,
    input  wire         id_error,
    input  wire [2:0]   unit_busy,             // mfe_gather, mfe_desc_fetch, mfe_wi_in
    output wire         cfg_enable,
    output wire         cfg_frustum_enable,
    output wire         cfg_cone_enable,
    output wire [767:0] cfg_plane,
    output wire [95:0]  cfg_camera,
    output wire [39:0]  cfg_vi_base,
    output wire [39:0]  cfg_tri_base,
    output wire [39:0]  cfg_vb_base
);

    // SYNCHRONISERS
    wire request_sync;
    wire apb_reset_seen_n;
    wire main_reset_return_n;

    mfe_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    mfe_sync u_apb_reset_sync (
        .clk      (clk),
        .data_in  (apb_reset_n),
        .data_out (apb_reset_seen_n)
    );

    // The main reset comes back from pclk, so that the toggles stay cleared
    // until the APB side has cleared its request toggle and that value has
    // crossed. Without it a request toggle from before a main reset could
    // arrive after the release and be taken as a new access.
    mfe_sync u_main_reset_return_sync (
        .clk      (clk),
        .data_in  (main_reset_copy_n),
        .data_out (main_reset_return_n)
    );

    wire handshake_clear = ~reset_n | ~apb_reset_seen_n | ~main_reset_return_n;

    // ACCESS PIPELINE
    // Decode registers the held address, execute writes, answers and toggles.
    reg       decode_valid_q;
    reg       execute_valid_q;
    reg [5:0] word_q;                          // word address within the map
    reg       mapped_q;
    reg       read_only_q;
    reg       state_register_q;
    reg       ctrl_q;
    reg       status_q;

    wire pending = (request_sync != acknowledge_toggle) & ~decode_valid_q & ~execute_valid_q;

    always @(posedge clk) begin
        if (handshake_clear) begin
            decode_valid_q <= 1'b0;
            execute_valid_q <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            decode_valid_q <= pending;
            execute_valid_q <= decode_valid_q;
            if (execute_valid_q)
                acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    // ADDRESS DECODE
    // The held request settles before its toggle crosses, so it is read here
    // without a synchroniser.
    wire [9:0] address = request_address;
    wire in_map = address[9:6] == 4'd0;
    wire is_ctrl = in_map & (address[5:0] == 6'h00);
    wire is_status = in_map & (address[5:0] == 6'h01);
    wire is_counter = in_map & (address[5:2] == 4'h1);
    wire is_base = in_map & (address[5:3] == 3'h1) & (address[2:1] != 2'd3);
    wire is_camera = in_map & (address[5:2] == 4'h4) & (address[1:0] != 2'd3);
    wire is_plane = in_map & (address[5] == 1'b1) & (address[4:3] != 2'd3);

    always @(posedge clk) begin
        if (pending) begin
            word_q <= address[5:0];
            mapped_q <= is_ctrl | is_status | is_counter | is_base | is_camera | is_plane;
            read_only_q <= is_counter;
            state_register_q <= is_base | is_camera | is_plane;
            ctrl_q <= is_ctrl;
            status_q <= is_status;
        end
    end

    // INPUT REGISTERS
    reg accept_q;
    reg culled_q;
    reg pair_q;
    reg last_pair_q;
    reg desc_error_q;
    reg count_error_q;
    reg index_error_q;
    reg vertex_error_q;
    reg range_error_q;
    reg id_error_q;
    reg busy_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            accept_q <= 1'b0;
            culled_q <= 1'b0;
            pair_q <= 1'b0;
            last_pair_q <= 1'b0;
            desc_error_q <= 1'b0;
            count_error_q <= 1'b0;
            index_error_q <= 1'b0;
            vertex_error_q <= 1'b0;
            range_error_q <= 1'b0;
            id_error_q <= 1'b0;
            busy_q <= 1'b0;
        end else begin
            accept_q <= accept_event;
            culled_q <= culled_event;
            pair_q <= pair_event;
            last_pair_q <= last_pair_event;
            desc_error_q <= desc_error;
            count_error_q <= count_error;
            index_error_q <= index_error;
            vertex_error_q <= vertex_error;
            range_error_q <= range_error;
            id_error_q <= id_error;
            busy_q <= |unit_busy;
        end
    end

    // MESHLETS IN FLIGHT
    // A meshlet leaves when it is culled or its last pair is sent, error
    // meshlets included. At most 85 are in flight: 3 in mfe_wi_in, 65 in the
    // queue, 6 in three cull pipes and 11 from the meshlet queue to the east
    // port, so 7 bits are enough.
    reg [6:0] in_flight_q;

    always @(posedge clk) begin
        if (!reset_n)
            in_flight_q <= 7'd0;
        else
            in_flight_q <= in_flight_q + {6'd0, accept_q} - {6'd0, culled_q} - {6'd0, last_pair_q};
    end

    wire busy = (in_flight_q != 7'd0) | busy_q;

    // WRITE CHECK
    reg  [2:0] ctrl_bits_q;                    // CONE, FRUSTUM, ENABLE
    wire       locked = ctrl_bits_q[0] | busy;
    wire       mode_change = request_wdata[2:1] != ctrl_bits_q[2:1];

    wire refused = ~mapped_q
                 | (request_write & read_only_q)
                 | (request_write & state_register_q & locked)
                 | (request_write & ctrl_q & locked & mode_change);

    wire write_done = execute_valid_q & request_write & ~refused;

    // CTRL
    always @(posedge clk) begin
        if (!reset_n)
            ctrl_bits_q <= 3'd0;
        else if (write_done & ctrl_q)
            ctrl_bits_q <= request_wdata[2:0];
    end

    // STATUS
    // An event in the cycle of a clearing write keeps its bit set.
    reg  [5:0] sticky_q;
    wire [5:0] events = {id_error_q, range_error_q, vertex_error_q, index_error_q, count_error_q, desc_error_q};
    wire [5:0] cleared = (write_done & status_q) ? request_wdata[5:0] : 6'd0;

    always @(posedge clk) begin
        if (!reset_n)
            sticky_q <= 6'd0;
        else
            sticky_q <= (sticky_q & ~cleared) | events;
    end

    // COUNTERS
    reg [31:0] meshlets_q;
    reg [31:0] culled_count_q;
    reg [31:0] pairs_q;
    reg [31:0] errors_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            meshlets_q <= 32'd0;
            culled_count_q <= 32'd0;
            pairs_q <= 32'd0;
            errors_q <= 32'd0;
        end else begin
            if (accept_q)
                meshlets_q <= meshlets_q + 32'd1;
            if (culled_q)
                culled_count_q <= culled_count_q + 32'd1;
            if (pair_q)
                pairs_q <= pairs_q + 32'd1;
            if (desc_error_q | count_error_q)
                errors_q <= errors_q + 32'd1;
        end
    end

    // STATE REGISTERS
    // No reset: they keep their values through a main reset. Each 32-bit
    // word has a clock gate of its own.
    wire [31:0] base_low [0:2];                // VI, TRI, VB base bits [31:0]
    reg  [7:0]  base_high_q [0:2];             // bits [39:32]
    wire [31:0] camera [0:2];
    wire [31:0] plane [0:23];

    wire state_write = write_done & state_register_q;

    genvar i;

    generate
        for (i = 0; i < 3; i = i + 1) begin : base
            wire       low_clk;
            reg [31:0] low_q;

            mfe_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (state_write & (word_q == 6'h08 + 2 * i)),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            always @(posedge low_clk) begin
                low_q <= request_wdata;
            end

            assign base_low[i] = low_q;

            always @(posedge clk) begin
                if (state_write & (word_q == 6'h09 + 2 * i))
                    base_high_q[i] <= request_wdata[7:0];
            end
        end

        for (i = 0; i < 3; i = i + 1) begin : camera_word
            wire       word_clk;
            reg [31:0] value_q;

            mfe_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (state_write & (word_q == 6'h10 + i)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                value_q <= request_wdata;
            end

            assign camera[i] = value_q;
        end

        for (i = 0; i < 24; i = i + 1) begin : plane_word
            wire       word_clk;
            reg [31:0] value_q;

            mfe_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (state_write & (word_q == 6'h20 + i)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                value_q <= request_wdata;
            end

            assign plane[i] = value_q;
            assign cfg_plane[32 * i +: 32] = value_q;
        end
    endgenerate

    // READ MULTIPLEXER
    reg [31:0] read_word;

    always @(*) begin
        case (word_q)
            6'h00:   read_word = {29'd0, ctrl_bits_q};
            6'h01:   read_word = {23'd0, busy, 2'd0, sticky_q};
            6'h04:   read_word = meshlets_q;
            6'h05:   read_word = culled_count_q;
            6'h06:   read_word = pairs_q;
            6'h07:   read_word = errors_q;
            6'h08:   read_word = base_low[0];
            6'h09:   read_word = {24'd0, base_high_q[0]};
            6'h0A:   read_word = base_low[1];
            6'h0B:   read_word = {24'd0, base_high_q[1]};
            6'h0C:   read_word = base_low[2];
            6'h0D:   read_word = {24'd0, base_high_q[2]};
            6'h10:   read_word = camera[0];
            6'h11:   read_word = camera[1];
            6'h12:   read_word = camera[2];
            default: read_word = plane[word_q[4:0]];
        endcase
    end

    // RESPONSE
    // Held from the toggle of the acknowledge until the next access.
    wire response_clk;

    mfe_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (execute_valid_q),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_data <= refused ? 32'd0 : read_word;
        response_error <= refused;
    end

    // OUTPUTS
    assign cfg_enable = ctrl_bits_q[0];
    assign cfg_frustum_enable = ctrl_bits_q[1];
    assign cfg_cone_enable = ctrl_bits_q[2];
    assign cfg_camera = {camera[2], camera[1], camera[0]};
    assign cfg_vi_base = {base_high_q[0], base_low[0]};
    assign cfg_tri_base = {base_high_q[1], base_low[1]};
    assign cfg_vb_base = {base_high_q[2], base_low[2]};

endmodule
