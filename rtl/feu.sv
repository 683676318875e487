// -----------------------------------------------------------------------------
// feu.sv
// Frontier expansion unit top level
// -----------------------------------------------------------------------------

module feu #(
    parameter int QUEUE_DEPTH = 7
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_phase,

    input  logic [127:0] seg_data,
    input  logic [15:0]  seg_keep,
    input  logic         seg_first,
    input  logic         seg_last,
    input  logic         seg_valid,
    output logic         seg_ready,

    output logic [127:0] fr_data,
    output logic         fr_valid,
    input  logic         fr_ready,

    output logic [95:0]  ro_data,
    output logic         ro_valid,
    input  logic         ro_ready,

    input  logic [95:0]  ri_data,
    input  logic         ri_valid,
    output logic         ri_ready,

    input  logic         s_axi_aresetn,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic core_rst_n;
    logic axi_clk;
    logic axi_rst_n;
    logic bus_accept_enable;

    clock_reset u_clock_reset (
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_phase         (axi_phase),
        .s_axi_aresetn     (s_axi_aresetn),
        .scan_en           (scan_en),
        .core_rst_n        (core_rst_n),
        .axi_clk           (axi_clk),
        .axi_rst_n         (axi_rst_n),
        .bus_accept_enable (bus_accept_enable)
    );

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    logic [31:11] range_base;
    logic [31:0]  level;
    logic [6:0]   source_count;
    logic         cmd_clear;
    logic         cmd_sweep;
    logic         sweep_idle;
    logic         sweep_busy;
    logic         clear_start;
    logic [7:0]   bank_writes;
    logic         remote_sent;
    logic         remote_received;
    logic         frontier_sent;
    logic         decode_error;
    logic         remote_error;

    csr_axi u_csr_axi (
        .clk               (clk),
        .axi_clk           (axi_clk),
        .core_rst_n        (core_rst_n),
        .axi_rst_n         (axi_rst_n),
        .bus_accept_enable (bus_accept_enable),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .range_base        (range_base),
        .level             (level),
        .source_count      (source_count),
        .cmd_clear         (cmd_clear),
        .cmd_sweep         (cmd_sweep),
        .idle              (sweep_idle),
        .busy              (sweep_busy),
        .clear_start       (clear_start),
        .bank_writes       (bank_writes),
        .remote_sent       (remote_sent),
        .remote_received   (remote_received),
        .frontier_sent     (frontier_sent),
        .decode_error      (decode_error),
        .remote_error      (remote_error)
    );

    // -------------------------------------------------------------------------
    // Segment buffers
    // -------------------------------------------------------------------------

    logic         accept_new_segments;
    logic [1:0]   stored;
    logic [17:0]  stored_windows;
    logic [9:0]   stored_last_bytes;
    logic [1:0]   stored_malformed;
    logic         read_enable;
    logic         read_buffer;
    logic [7:0]   read_address;
    logic [127:0] read_data;
    logic         release_enable;
    logic         release_buffer;
    logic         ingress_idle;

    seg_ingress u_seg_ingress (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .seg_data            (seg_data),
        .seg_keep            (seg_keep),
        .seg_first           (seg_first),
        .seg_last            (seg_last),
        .seg_valid           (seg_valid),
        .seg_ready           (seg_ready),
        .accept_new_segments (accept_new_segments),
        .stored              (stored),
        .stored_windows      (stored_windows),
        .stored_last_bytes   (stored_last_bytes),
        .stored_malformed    (stored_malformed),
        .read_enable         (read_enable),
        .read_buffer         (read_buffer),
        .read_address        (read_address),
        .read_data           (read_data),
        .release_enable      (release_enable),
        .release_buffer      (release_buffer),
        .ingress_idle        (ingress_idle)
    );

    // -------------------------------------------------------------------------
    // Decoder
    // -------------------------------------------------------------------------

    logic         group_valid;
    logic [3:0]   group_lane_valid;
    logic [127:0] group_id;
    logic [63:0]  group_mask;
    logic         group_ready;
    logic         decoder_idle;

    list_decoder u_list_decoder (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .stored            (stored),
        .stored_windows    (stored_windows),
        .stored_last_bytes (stored_last_bytes),
        .stored_malformed  (stored_malformed),
        .read_enable       (read_enable),
        .read_buffer       (read_buffer),
        .read_address      (read_address),
        .read_data         (read_data),
        .release_enable    (release_enable),
        .release_buffer    (release_buffer),
        .ingress_idle      (ingress_idle),
        .group_valid       (group_valid),
        .group_lane_valid  (group_lane_valid),
        .group_id          (group_id),
        .group_mask        (group_mask),
        .group_ready       (group_ready),
        .decode_error      (decode_error),
        .decoder_idle      (decoder_idle)
    );

    // -------------------------------------------------------------------------
    // Local and remote split
    // -------------------------------------------------------------------------

    logic [3:0]       lane_valid;
    logic [3:0][10:0] lane_index;
    logic [63:0]      lane_mask;
    logic [3:0]       lane_taken;
    logic [3:0]       egress_valid;
    logic [127:0]     egress_id;
    logic [63:0]      egress_mask;
    logic             egress_room;
    logic             split_idle;
    logic             front_idle;

    vertex_split u_vertex_split (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .range_base       (range_base),
        .group_valid      (group_valid),
        .group_lane_valid (group_lane_valid),
        .group_id         (group_id),
        .group_mask       (group_mask),
        .group_ready      (group_ready),
        .lane_valid       (lane_valid),
        .lane_index       (lane_index),
        .lane_mask        (lane_mask),
        .lane_taken       (lane_taken),
        .remote_valid     (egress_valid),
        .remote_id        (egress_id),
        .remote_mask      (egress_mask),
        .remote_room      (egress_room),
        .decoder_idle     (decoder_idle),
        .split_idle       (split_idle)
    );

    remote_egress u_remote_egress (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .remote_valid (egress_valid),
        .remote_id    (egress_id),
        .remote_mask  (egress_mask),
        .remote_room  (egress_room),
        .ro_data      (ro_data),
        .ro_valid     (ro_valid),
        .ro_ready     (ro_ready),
        .remote_sent  (remote_sent),
        .split_idle   (split_idle),
        .front_idle   (front_idle)
    );

    // -------------------------------------------------------------------------
    // Remote input and crossbar
    // -------------------------------------------------------------------------

    logic        remote_close;
    logic        ingress_valid;
    logic [10:0] ingress_index;
    logic [63:0] ingress_mask;
    logic        ingress_taken;
    logic        ingress_empty;

    remote_ingress u_remote_ingress (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ri_data         (ri_data),
        .ri_valid        (ri_valid),
        .ri_ready        (ri_ready),
        .range_base      (range_base),
        .remote_close    (remote_close),
        .remote_valid    (ingress_valid),
        .remote_index    (ingress_index),
        .remote_mask     (ingress_mask),
        .remote_taken    (ingress_taken),
        .remote_received (remote_received),
        .remote_error    (remote_error),
        .ingress_empty   (ingress_empty)
    );

    logic [7:0]       room_one;
    logic [7:0]       room_two;
    logic [7:0]       primary_valid;
    logic [7:0][7:0]  primary_word;
    logic [63:0]      primary_mask;
    logic [7:0]       secondary_valid;
    logic [7:0][7:0]  secondary_word;
    logic [7:0][63:0] secondary_mask;
    logic [7:0]       remote_request;

    scatter_xbar u_scatter_xbar (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .lane_valid      (lane_valid),
        .lane_index      (lane_index),
        .lane_mask       (lane_mask),
        .lane_taken      (lane_taken),
        .remote_valid    (ingress_valid),
        .remote_index    (ingress_index),
        .remote_mask     (ingress_mask),
        .remote_taken    (ingress_taken),
        .room_one        (room_one),
        .room_two        (room_two),
        .primary_valid   (primary_valid),
        .primary_word    (primary_word),
        .primary_mask    (primary_mask),
        .secondary_valid (secondary_valid),
        .secondary_word  (secondary_word),
        .secondary_mask  (secondary_mask),
        .remote_request  (remote_request)
    );

    // -------------------------------------------------------------------------
    // Level sequencer
    // -------------------------------------------------------------------------

    logic [7:0]  queue_empty;
    logic [7:0]  bank_empty;
    logic [7:0]  sweep_read;
    logic        clear_write;
    logic [7:0]  command_word;
    logic [6:0]  pass_source_count;
    logic        issue_valid;
    logic [10:0] issue_index;
    logic        record_dropped;

    level_sweep u_level_sweep (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .cmd_clear           (cmd_clear),
        .cmd_sweep           (cmd_sweep),
        .source_count        (source_count),
        .front_idle          (front_idle),
        .ingress_empty       (ingress_empty),
        .queue_empty         (queue_empty),
        .bank_empty          (bank_empty),
        .accept_new_segments (accept_new_segments),
        .remote_close        (remote_close),
        .idle                (sweep_idle),
        .busy                (sweep_busy),
        .clear_start         (clear_start),
        .sweep_read          (sweep_read),
        .clear_write         (clear_write),
        .command_word        (command_word),
        .pass_source_count   (pass_source_count),
        .issue_valid         (issue_valid),
        .issue_index         (issue_index),
        .record_sent         (frontier_sent),
        .record_dropped      (record_dropped)
    );

    // -------------------------------------------------------------------------
    // Bank queues and bitmap banks
    // -------------------------------------------------------------------------

    logic [7:0]       bus_valid;
    logic [7:0][7:0]  bus_word;
    logic [7:0][63:0] bus_mask;
    logic [7:0][63:0] bank_result;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank

        bank_queue #(
            .QUEUE_DEPTH (QUEUE_DEPTH)
        ) u_bank_queue (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .primary_valid   (primary_valid[bank]),
            .primary_word    (primary_word[bank]),
            .primary_mask    (primary_mask),
            .secondary_valid (secondary_valid[bank]),
            .secondary_word  (secondary_word[bank]),
            .secondary_mask  (secondary_mask[bank]),
            .remote_request  (remote_request[bank]),
            .remote_word     (ingress_index[10:3]),
            .remote_mask     (ingress_mask),
            .room_one        (room_one[bank]),
            .room_two        (room_two[bank]),
            .bus_valid       (bus_valid[bank]),
            .bus_word        (bus_word[bank]),
            .bus_mask        (bus_mask[bank]),
            .queue_empty     (queue_empty[bank])
        );

        bitmap_bank u_bitmap_bank (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .bus_valid    (bus_valid[bank]),
            .bus_word     (bus_word[bank]),
            .bus_mask     (bus_mask[bank]),
            .sweep_read   (sweep_read[bank]),
            .clear_write  (clear_write),
            .command_word (command_word),
            .source_count (pass_source_count),
            .result       (bank_result[bank]),
            .bank_write   (bank_writes[bank]),
            .bank_empty   (bank_empty[bank])
        );

    end

    // -------------------------------------------------------------------------
    // Frontier output
    // -------------------------------------------------------------------------

    frontier_merge u_frontier_merge (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .bank_result    (bank_result),
        .issue_valid    (issue_valid),
        .issue_index    (issue_index),
        .level          (level),
        .range_base     (range_base),
        .fr_data        (fr_data),
        .fr_valid       (fr_valid),
        .fr_ready       (fr_ready),
        .frontier_sent  (frontier_sent),
        .record_dropped (record_dropped)
    );

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    // The layout stitches the chains and rewires these ports
    logic [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out       = 8'h00;

endmodule
