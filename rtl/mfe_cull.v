// Cull unit that deals meshlets round-robin to its FMA pipes and collects the results in order.
module mfe_cull #(
    parameter CULL_PIPES = 2,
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

    // POINTERS
    reg [1:0] deal;
    reg [1:0] collect;

    wire deal_last = deal == CULL_PIPES - 1;
    wire collect_last = collect == CULL_PIPES - 1;

    always @(posedge clk) begin
        if (!reset_n) begin
            deal <= 2'd0;
            collect <= 2'd0;
        end else begin
            if (in_valid & in_ready) begin
                deal <= deal_last ? 2'd0 : deal + 2'd1;
            end
            if (out_valid & out_ready) begin
                collect <= collect_last ? 2'd0 : collect + 2'd1;
            end
        end
    end

    // PIPES
    wire [CULL_PIPES-1:0] pipe_in_ready;
    wire [CULL_PIPES-1:0] pipe_out_valid;
    wire [CULL_PIPES-1:0] pipe_out_culled;
    wire [CULL_PIPES-1:0] pipe_out_bypass;
    wire [SIDE_WIDTH-1:0] pipe_out_side [0:CULL_PIPES-1];

    genvar pipe;

    generate
        for (pipe = 0; pipe < CULL_PIPES; pipe = pipe + 1) begin : g_pipe
            mfe_cull_pipe #(
                .SIDE_WIDTH(SIDE_WIDTH)
            ) u_pipe (
                .clk(clk),
                .reset_n(reset_n),
                .scan_en(scan_en),
                .cfg_plane(cfg_plane),
                .cfg_camera(cfg_camera),
                .cfg_frustum_enable(cfg_frustum_enable),
                .cfg_cone_enable(cfg_cone_enable),
                .in_valid(in_valid & (deal == pipe)),
                .in_ready(pipe_in_ready[pipe]),
                .in_sphere(in_sphere),
                .in_cone(in_cone),
                .in_bypass(in_bypass),
                .in_side(in_side),
                .out_valid(pipe_out_valid[pipe]),
                .out_ready(out_ready & (collect == pipe)),
                .out_culled(pipe_out_culled[pipe]),
                .out_bypass(pipe_out_bypass[pipe]),
                .out_side(pipe_out_side[pipe])
            );
        end
    endgenerate

    // OUTPUT SELECT
    assign in_ready = pipe_in_ready[deal];
    assign out_valid = pipe_out_valid[collect];
    assign out_culled = pipe_out_culled[collect];
    assign out_bypass = pipe_out_bypass[collect];
    assign out_side = pipe_out_side[collect];

endmodule
