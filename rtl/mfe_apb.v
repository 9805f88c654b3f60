// APB3 slave that passes each access to the clk side by a toggle handshake.
module mfe_apb (
    input  wire        pclk,
    input  wire        reset_n,                // synchronised APB reset
    input  wire        main_reset_n,           // synchronised main reset, on clk
    output wire        main_reset_copy_n,      // main reset as seen on pclk
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output reg         request_toggle,
    output reg  [9:0]  request_address,        // word address
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge_toggle,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    // SYNCHRONISERS
    wire main_reset_seen_n;
    wire acknowledge_sync;

    mfe_sync u_main_reset_sync (
        .clk      (pclk),
        .data_in  (main_reset_n),
        .data_out (main_reset_seen_n)
    );

    mfe_sync u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    // The acknowledge takes one flop more than the main reset copy. A main
    // reset clears the acknowledge toggle one clk cycle after the reset
    // reaches that side, so the reset copy always arrives first and an
    // acknowledge cleared by a reset is never taken as the end of an access.
    reg acknowledge_q;

    always @(posedge pclk) begin
        acknowledge_q <= acknowledge_sync;
    end

    assign main_reset_copy_n = main_reset_seen_n;

    // ACCESS STATE
    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;                    // request toggled
    localparam FAIL = 2'd2;                    // started during a main reset
    localparam DONE = 2'd3;

    reg [1:0]  state_q;
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    wire main_in_reset = ~main_reset_seen_n;
    wire start = (state_q == IDLE) & apb_psel;
    wire issue = start & ~main_in_reset;
    wire answered = acknowledge_q == request_toggle;
    wire finish_error = ((state_q == WAIT) & main_in_reset) | (state_q == FAIL);
    wire finish_response = (state_q == WAIT) & ~main_in_reset & answered;

    always @(posedge pclk) begin
        if (!reset_n) begin
            state_q <= IDLE;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (issue)
                        state_q <= WAIT;
                    else if (start)
                        state_q <= FAIL;
                end
                WAIT: begin
                    if (finish_error | finish_response)
                        state_q <= DONE;
                end
                FAIL: begin
                    state_q <= DONE;
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
            pready_q <= finish_error | finish_response;
            pslverr_q <= finish_error | (finish_response & response_error);
        end
    end

    // REQUEST TOGGLE
    // Cleared while either side is in reset, so that both toggles start equal.
    always @(posedge pclk) begin
        if (!reset_n | main_in_reset)
            request_toggle <= 1'b0;
        else if (issue)
            request_toggle <= ~request_toggle;
    end

    // HELD REQUEST
    // Stable from the toggle until the acknowledge, so it crosses unsynchronised.
    always @(posedge pclk) begin
        if (start) begin
            request_address <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_wdata <= apb_pwdata;
        end
    end

    // READ DATA
    always @(posedge pclk) begin
        if (finish_error)
            prdata_q <= 32'd0;
        else if (finish_response)
            prdata_q <= response_data;
    end

    // OUTPUTS
    assign apb_prdata = prdata_q;
    assign apb_pready = pready_q & reset_n;
    assign apb_pslverr = pslverr_q & reset_n;

endmodule
