// Packer that sends each pair from the east output register, with a two-entry skid buffer behind it.
module mfe_tri_pack #(
    parameter WINDOW = 3
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_en,

    // From the window
    input  wire [384*WINDOW-1:0] window_data,
    input  wire                  pack_valid,
    input  wire [1:0]            pack_entry,
    input  wire [39:0]           pack_tag,
    input  wire                  pack_second,
    input  wire                  pack_zero,
    output reg                   pack_ready,

    // East port
    output wire                  tri_valid,
    input  wire                  tri_ready,
    output reg  [383:0]          tri_data,
    output reg  [39:0]           tri_tag,

    // Counters
    output reg                   pair_event,
    output reg                   last_pair_event
);

    // PAIR ASSEMBLY
    wire [383:0] entry_data = window_data[384*pack_entry +: 384];
    wire [191:0] first_data = pack_zero ? 192'd0 : entry_data[191:0];
    wire [191:0] second_data = (pack_second & ~pack_zero) ? entry_data[383:192] : 192'd0;
    wire [423:0] pair = {pack_tag, second_data, first_data};

    // FLOW CONTROL
    // The output register loads on tri_ready alone. A pair can arrive in every cycle in which
    // pack_ready was high, so pack_ready is kept low whenever the next fill level is full.
    reg          valid_q;
    reg  [1:0]   skid_count;
    reg          write_pointer;
    reg          read_pointer;
    reg  [423:0] skid_0;
    reg  [423:0] skid_1;

    wire incoming = pack_valid & pack_ready;
    wire out_load = ~valid_q | tri_ready;
    wire skid_empty = skid_count == 2'd0;
    wire take = out_load & ~skid_empty;
    wire push = incoming & ~(out_load & skid_empty);
    wire valid_next = out_load ? (~skid_empty | incoming) : valid_q;
    wire [1:0] count_next = skid_count - {1'b0, take} + {1'b0, push};

    assign tri_valid = valid_q & reset_n;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
            skid_count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            pack_ready <= 1'b0;
            pair_event <= 1'b0;
            last_pair_event <= 1'b0;
        end else begin
            valid_q <= valid_next;
            skid_count <= count_next;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ take;
            pack_ready <= ({1'b0, valid_next} + {1'b0, count_next}) <= 3'd2;
            pair_event <= valid_q & tri_ready;
            last_pair_event <= valid_q & tri_ready & tri_tag[32];
        end
    end

    // OUTPUT REGISTER AND SKID BUFFER
    // Every incoming pair is written at the write pointer, which only moves when the pair is kept,
    // so the skid load enables do not wait for tri_ready. The output register keeps its load enable,
    // because it drives the port.
    wire [423:0] skid_head = read_pointer ? skid_1 : skid_0;

    always @(posedge clk) begin
        if (out_load) begin
            {tri_tag, tri_data} <= skid_empty ? pair : skid_head;
        end
    end

    wire skid_0_clk;
    wire skid_1_clk;

    mfe_clock_gate u_skid_0_gate (
        .clk         (clk),
        .enable      (incoming & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (skid_0_clk)
    );

    mfe_clock_gate u_skid_1_gate (
        .clk         (clk),
        .enable      (incoming & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (skid_1_clk)
    );

    always @(posedge skid_0_clk) begin
        skid_0 <= pair;
    end

    always @(posedge skid_1_clk) begin
        skid_1 <= pair;
    end

endmodule
