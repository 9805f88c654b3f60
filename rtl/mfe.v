// Meshlet fetch and culling front end of one graphics processing cluster.
module mfe #(
    parameter CULL_PIPES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         preset_n,

    // WORK ITEMS
    input  wire         wi_valid,
    output wire         wi_ready,
    input  wire [63:0]  wi_data,

    // AXI4 READ MASTER
    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [39:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    output wire [5:0]   axi_arid,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [511:0] axi_rdata,
    input  wire [5:0]   axi_rid,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,

    // TRIANGLE PAIRS
    output wire         tri_valid,
    input  wire         tri_ready,
    output wire [383:0] tri_data,
    output wire [39:0]  tri_tag,

    // APB
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // SCAN
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam WINDOW = 3;

    // RESETS
    wire reset_n;
    wire apb_reset_n;

    mfe_reset_sync u_reset_sync_main (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (reset_n)
    );

    mfe_reset_sync u_reset_sync_apb (
        .clk         (pclk),
        .reset_in_n  (preset_n),
        .reset_out_n (apb_reset_n)
    );

    // CONFIGURATION
    wire         cfg_enable;
    wire         cfg_frustum_enable;
    wire         cfg_cone_enable;
    wire [767:0] cfg_plane;
    wire [95:0]  cfg_camera;
    wire [39:0]  cfg_vi_base;
    wire [39:0]  cfg_tri_base;
    wire [39:0]  cfg_vb_base;

    // WORK ITEMS TO DESCRIPTOR FETCH
    wire        item_valid;
    wire        item_ready;
    wire [63:0] item_data;
    wire        accept_event;
    wire        wi_busy;

    mfe_wi_in u_wi_in (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .wi_valid     (wi_valid),
        .wi_ready     (wi_ready),
        .wi_data      (wi_data),
        .cfg_enable   (cfg_enable),
        .out_valid    (item_valid),
        .out_ready    (item_ready),
        .out_data     (item_data),
        .accept_event (accept_event),
        .busy         (wi_busy)
    );

    // R CHANNEL
    wire [511:0] beat_data;
    wire [1:0]   beat_resp;
    wire [5:0]   beat_id;
    wire         beat_expected;
    wire         desc_beat_valid;
    wire         desc_beat_ready;
    wire         list_beat_valid;
    wire         list_beat_ready;
    wire         index_beat_valid;
    wire         index_beat_ready;
    wire         vertex_beat_valid;
    wire         r_id_error;

    mfe_r_in u_r_in (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rdata    (axi_rdata),
        .axi_rid      (axi_rid),
        .axi_rresp    (axi_rresp),
        .axi_rlast    (axi_rlast),
        .ar_valid     (axi_arvalid),
        .ar_ready     (axi_arready),
        .ar_id        (axi_arid),
        .beat_data    (beat_data),
        .beat_resp    (beat_resp),
        .beat_id      (beat_id),
        .beat_expected (beat_expected),
        .desc_valid   (desc_beat_valid),
        .desc_ready   (desc_beat_ready),
        .list_valid   (list_beat_valid),
        .list_ready   (list_beat_ready),
        .index_valid  (index_beat_valid),
        .index_ready  (index_beat_ready),
        .vertex_valid (vertex_beat_valid),
        .id_error     (r_id_error)
    );

    // DESCRIPTOR FETCH AND QUEUE SRAM
    wire         desc_ar_valid;
    wire         desc_ar_ready;
    wire [39:0]  desc_ar_addr;
    wire [2:0]   desc_ar_size;
    wire [5:0]   desc_ar_id;
    wire         queue_ce;
    wire         queue_we;
    wire [5:0]   queue_addr;
    wire [255:0] queue_wdata;
    wire [255:0] queue_rdata;
    wire         fetched_valid;
    wire         fetched_ready;
    wire [127:0] fetched_sphere;
    wire [31:0]  fetched_cone;
    wire         fetched_bypass;
    wire [103:0] fetched_side;
    wire         desc_error;
    wire         count_error;
    wire         desc_id_error;
    wire         fill_id_error;
    wire         desc_busy;

    mfe_desc_fetch u_desc_fetch (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .in_valid    (item_valid),
        .in_ready    (item_ready),
        .in_data     (item_data),
        .ar_valid    (desc_ar_valid),
        .ar_ready    (desc_ar_ready),
        .ar_addr     (desc_ar_addr),
        .ar_size     (desc_ar_size),
        .ar_id       (desc_ar_id),
        .r_valid     (desc_beat_valid),
        .r_ready     (desc_beat_ready),
        .r_data      (beat_data),
        .r_resp      (beat_resp),
        .r_expected  (beat_expected),
        .queue_ce    (queue_ce),
        .queue_we    (queue_we),
        .queue_addr  (queue_addr),
        .queue_wdata (queue_wdata),
        .queue_rdata (queue_rdata),
        .out_valid   (fetched_valid),
        .out_ready   (fetched_ready),
        .out_sphere  (fetched_sphere),
        .out_cone    (fetched_cone),
        .out_bypass  (fetched_bypass),
        .out_side    (fetched_side),
        .desc_error  (desc_error),
        .count_error (count_error),
        .id_error    (desc_id_error),
        .busy        (desc_busy)
    );

    mfe_sram_64x256 u_queue_ram (
        .clk   (clk),
        .ce    (queue_ce),
        .we    (queue_we),
        .addr  (queue_addr),
        .wdata (queue_wdata),
        .rdata (queue_rdata)
    );

    // CULL
    wire         tested_valid;
    wire         tested_ready;
    wire         tested_culled;
    wire         tested_bypass;
    wire [103:0] tested_side;

    mfe_cull #(
        .CULL_PIPES (CULL_PIPES)
    ) u_cull (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .cfg_plane          (cfg_plane),
        .cfg_camera         (cfg_camera),
        .cfg_frustum_enable (cfg_frustum_enable),
        .cfg_cone_enable    (cfg_cone_enable),
        .in_valid           (fetched_valid),
        .in_ready           (fetched_ready),
        .in_sphere          (fetched_sphere),
        .in_cone            (fetched_cone),
        .in_bypass          (fetched_bypass),
        .in_side            (fetched_side),
        .out_valid          (tested_valid),
        .out_ready          (tested_ready),
        .out_culled         (tested_culled),
        .out_bypass         (tested_bypass),
        .out_side           (tested_side)
    );

    // GATHER
    wire         gather_ar_valid;
    wire         gather_ar_ready;
    wire [39:0]  gather_ar_addr;
    wire [2:0]   gather_ar_size;
    wire [5:0]   gather_ar_id;
    wire         job_valid;
    wire         job_ready;
    wire [2:0]   job_region;
    wire [5:0]   job_offset;
    wire [2:0]   job_lines;
    wire [3:0]   job_rows;
    wire         region_clear;
    wire [2:0]   region_clear_region;
    wire         table_write;
    wire [4:0]   table_id;
    wire [2:0]   table_slot;
    wire [7:0]   table_lanes;
    wire [47:0]  table_index;
    wire         id_free;
    wire [4:0]   id_free_id;
    wire         write_valid;
    wire [2:0]   write_slot;
    wire [3:0]   write_count;
    wire         write_error;
    wire         mq_valid;
    wire         mq_ready;
    wire [2:0]   mq_slot;
    wire [2:0]   mq_region;
    wire [6:0]   mq_vertex_count;
    wire [6:0]   mq_triangle_count;
    wire [23:0]  mq_id;
    wire         mq_error_meshlet;
    wire [7:0]   slot_complete;
    wire [7:0]   slot_error;
    wire         slot_release;
    wire         culled_event;
    wire         vertex_error;
    wire         gather_busy;

    mfe_gather u_gather (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .in_valid            (tested_valid),
        .in_ready            (tested_ready),
        .in_culled           (tested_culled),
        .in_bypass           (tested_bypass),
        .in_side             (tested_side),
        .cfg_vi_base         (cfg_vi_base),
        .cfg_tri_base        (cfg_tri_base),
        .cfg_vb_base         (cfg_vb_base),
        .ar_valid            (gather_ar_valid),
        .ar_ready            (gather_ar_ready),
        .ar_addr             (gather_ar_addr),
        .ar_size             (gather_ar_size),
        .ar_id               (gather_ar_id),
        .index_valid         (index_beat_valid),
        .index_ready         (index_beat_ready),
        .beat_data           (beat_data),
        .beat_resp           (beat_resp),
        .job_valid           (job_valid),
        .job_ready           (job_ready),
        .job_region          (job_region),
        .job_offset          (job_offset),
        .job_lines           (job_lines),
        .job_rows            (job_rows),
        .region_clear        (region_clear),
        .region_clear_region (region_clear_region),
        .table_write         (table_write),
        .table_id            (table_id),
        .table_slot          (table_slot),
        .table_lanes         (table_lanes),
        .table_index         (table_index),
        .id_free             (id_free),
        .id_free_id          (id_free_id),
        .write_valid         (write_valid),
        .write_slot          (write_slot),
        .write_count         (write_count),
        .write_error         (write_error),
        .mq_valid            (mq_valid),
        .mq_ready            (mq_ready),
        .mq_slot             (mq_slot),
        .mq_region           (mq_region),
        .mq_vertex_count     (mq_vertex_count),
        .mq_triangle_count   (mq_triangle_count),
        .mq_id               (mq_id),
        .mq_error_meshlet    (mq_error_meshlet),
        .slot_complete       (slot_complete),
        .slot_error          (slot_error),
        .slot_release        (slot_release),
        .culled_event        (culled_event),
        .vertex_error        (vertex_error),
        .busy                (gather_busy)
    );

    // AR CHANNEL
    mfe_ar_arb u_ar_arb (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .desc_ar_valid   (desc_ar_valid),
        .desc_ar_ready   (desc_ar_ready),
        .desc_ar_addr    (desc_ar_addr),
        .desc_ar_size    (desc_ar_size),
        .desc_ar_id      (desc_ar_id),
        .gather_ar_valid (gather_ar_valid),
        .gather_ar_ready (gather_ar_ready),
        .gather_ar_addr  (gather_ar_addr),
        .gather_ar_size  (gather_ar_size),
        .gather_ar_id    (gather_ar_id),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_arsize      (axi_arsize),
        .axi_arburst     (axi_arburst),
        .axi_arid        (axi_arid)
    );

    // INDEX PACK
    wire         row_valid;
    wire         row_ready;
    wire [5:0]   row_addr;
    wire [255:0] row_data;
    wire [4:0]   region_complete;
    wire [4:0]   region_error;
    wire         index_error;

    mfe_index_pack u_index_pack (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .job_valid           (job_valid),
        .job_ready           (job_ready),
        .job_region          (job_region),
        .job_offset          (job_offset),
        .job_lines           (job_lines),
        .job_rows            (job_rows),
        .list_valid          (list_beat_valid),
        .list_ready          (list_beat_ready),
        .beat_data           (beat_data),
        .beat_resp           (beat_resp),
        .row_valid           (row_valid),
        .row_ready           (row_ready),
        .row_addr            (row_addr),
        .row_data            (row_data),
        .region_complete     (region_complete),
        .region_error        (region_error),
        .region_clear        (region_clear),
        .region_clear_region (region_clear_region),
        .index_error         (index_error)
    );

    // FILL CROSSBAR
    wire [7:0]   bank_we;
    wire [47:0]  bank_waddr;
    wire [511:0] bank_wdata;

    mfe_fill_xbar u_fill_xbar (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .vertex_valid (vertex_beat_valid),
        .beat_data    (beat_data),
        .beat_resp    (beat_resp),
        .beat_id      (beat_id),
        .beat_expected (beat_expected),
        .table_write  (table_write),
        .table_id     (table_id),
        .table_slot   (table_slot),
        .table_lanes  (table_lanes),
        .table_index  (table_index),
        .id_free      (id_free),
        .id_free_id   (id_free_id),
        .write_valid  (write_valid),
        .write_slot   (write_slot),
        .write_count  (write_count),
        .write_error  (write_error),
        .id_error     (fill_id_error),
        .bank_we      (bank_we),
        .bank_waddr   (bank_waddr),
        .bank_wdata   (bank_wdata)
    );

    // TRIANGLE SEQUENCER AND INDEX SRAM
    wire                  index_ce;
    wire                  index_we;
    wire [5:0]            index_addr;
    wire [255:0]          index_wdata;
    wire [255:0]          index_rdata;
    wire [7:0]            bank_re;
    wire [47:0]           bank_raddr;
    wire [6*WINDOW-1:0]   window_load;
    wire [18*WINDOW-1:0]  window_select;
    wire                  pack_valid;
    wire [1:0]            pack_entry;
    wire [39:0]           pack_tag;
    wire                  pack_second;
    wire                  pack_zero;
    wire                  pack_ready;
    wire                  range_error;

    mfe_tri_seq #(
        .WINDOW (WINDOW)
    ) u_tri_seq (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .mq_valid          (mq_valid),
        .mq_ready          (mq_ready),
        .mq_slot           (mq_slot),
        .mq_region         (mq_region),
        .mq_vertex_count   (mq_vertex_count),
        .mq_triangle_count (mq_triangle_count),
        .mq_id             (mq_id),
        .mq_error_meshlet  (mq_error_meshlet),
        .slot_complete     (slot_complete),
        .slot_error        (slot_error),
        .slot_release      (slot_release),
        .region_complete   (region_complete),
        .region_error      (region_error),
        .row_valid         (row_valid),
        .row_ready         (row_ready),
        .row_addr          (row_addr),
        .row_data          (row_data),
        .index_ce          (index_ce),
        .index_we          (index_we),
        .index_addr        (index_addr),
        .index_wdata       (index_wdata),
        .index_rdata       (index_rdata),
        .bank_re           (bank_re),
        .bank_raddr        (bank_raddr),
        .load              (window_load),
        .select            (window_select),
        .pack_valid        (pack_valid),
        .pack_entry        (pack_entry),
        .pack_tag          (pack_tag),
        .pack_second       (pack_second),
        .pack_zero         (pack_zero),
        .pack_ready        (pack_ready),
        .range_error       (range_error)
    );

    mfe_sram_64x256 u_index_ram (
        .clk   (clk),
        .ce    (index_ce),
        .we    (index_we),
        .addr  (index_addr),
        .wdata (index_wdata),
        .rdata (index_rdata)
    );

    // VERTEX BANKS
    wire [511:0] bank_rdata;

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            mfe_regfile_64x64 u_bank (
                .clk   (clk),
                .we    (bank_we[b]),
                .waddr (bank_waddr[6 * b +: 6]),
                .wdata (bank_wdata[64 * b +: 64]),
                .re    (bank_re[b]),
                .raddr (bank_raddr[6 * b +: 6]),
                .rdata (bank_rdata[64 * b +: 64])
            );
        end
    endgenerate

    // READ CROSSBAR AND PACKER
    wire [384*WINDOW-1:0] window_data;
    wire                  pair_event;
    wire                  last_pair_event;

    mfe_read_xbar #(
        .WINDOW (WINDOW)
    ) u_read_xbar (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .load        (window_load),
        .select      (window_select),
        .bank_rdata  (bank_rdata),
        .window_data (window_data)
    );

    mfe_tri_pack #(
        .WINDOW (WINDOW)
    ) u_tri_pack (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .window_data     (window_data),
        .pack_valid      (pack_valid),
        .pack_entry      (pack_entry),
        .pack_tag        (pack_tag),
        .pack_second     (pack_second),
        .pack_zero       (pack_zero),
        .pack_ready      (pack_ready),
        .tri_valid       (tri_valid),
        .tri_ready       (tri_ready),
        .tri_data        (tri_data),
        .tri_tag         (tri_tag),
        .pair_event      (pair_event),
        .last_pair_event (last_pair_event)
    );

    // REGISTERS
    wire        main_reset_copy_n;
    wire        request_toggle;
    wire [9:0]  request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_error;

    mfe_apb u_apb (
        .pclk               (pclk),
        .reset_n            (apb_reset_n),
        .main_reset_n       (reset_n),
        .main_reset_copy_n  (main_reset_copy_n),
        .apb_paddr          (apb_paddr),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    mfe_cfg u_cfg (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .apb_reset_n        (apb_reset_n),
        .main_reset_copy_n  (main_reset_copy_n),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .accept_event       (accept_event),
        .culled_event       (culled_event),
        .pair_event         (pair_event),
        .last_pair_event    (last_pair_event),
        .desc_error         (desc_error),
        .count_error        (count_error),
        .index_error        (index_error),
        .vertex_error       (vertex_error),
        .range_error        (range_error),
        .id_error           (r_id_error | desc_id_error | fill_id_error),
        .unit_busy          ({gather_busy, desc_busy, wi_busy}),
        .cfg_enable         (cfg_enable),
        .cfg_frustum_enable (cfg_frustum_enable),
        .cfg_cone_enable    (cfg_cone_enable),
        .cfg_plane          (cfg_plane),
        .cfg_camera         (cfg_camera),
        .cfg_vi_base        (cfg_vi_base),
        .cfg_tri_base       (cfg_tri_base),
        .cfg_vb_base        (cfg_vb_base)
    );

    // SCAN
    // The chains are stitched after synthesis.
    assign scan_out = 8'd0;

endmodule
