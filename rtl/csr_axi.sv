// -----------------------------------------------------------------------------
// csr_axi.sv
// AXI4-Lite slave and control registers
// -----------------------------------------------------------------------------

module csr_axi (
    input  logic         clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,
    input  logic         bus_accept_enable,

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

    output logic [31:11] range_base,
    output logic [31:0]  level,
    output logic [6:0]   source_count,
    output logic         cmd_clear,
    output logic         cmd_sweep,

    input  logic         idle,
    input  logic         busy,
    input  logic         clear_start,
    input  logic [7:0]   bank_writes,
    input  logic         remote_sent,
    input  logic         remote_received,
    input  logic         frontier_sent,
    input  logic         decode_error,
    input  logic         remote_error
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [9:0] WORD_CONTROL         = 10'd0;
    localparam logic [9:0] WORD_STATUS          = 10'd1;
    localparam logic [9:0] WORD_RANGE_BASE      = 10'd2;
    localparam logic [9:0] WORD_LEVEL           = 10'd3;
    localparam logic [9:0] WORD_SOURCE_COUNT    = 10'd4;
    localparam logic [9:0] WORD_UPDATE_COUNT    = 10'd5;
    localparam logic [9:0] WORD_REMOTE_SENT     = 10'd6;
    localparam logic [9:0] WORD_REMOTE_RECEIVED = 10'd7;
    localparam logic [9:0] WORD_FRONTIER_COUNT  = 10'd8;
    localparam logic [9:0] WORD_ERROR_COUNT     = 10'd9;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [6:0] SOURCES_MAX = 7'd64;

    logic [31:11] range_base_q;
    logic [31:0]  level_q;
    logic [6:0]   source_count_q;
    logic         decode_error_q;
    logic         remote_error_q;
    logic         command_error_q;
    logic [31:0]  update_count_q;
    logic [31:0]  remote_sent_count_q;
    logic [31:0]  remote_received_count_q;
    logic [31:0]  frontier_count_q;
    logic [31:0]  error_count_q;

    // -------------------------------------------------------------------------
    // Write channels (bus domain)
    // -------------------------------------------------------------------------

    logic        aw_held_q;
    logic [9:0]  aw_word_q;
    logic        w_held_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strb_q;
    logic        aw_take;
    logic        w_take;
    logic        write_pair;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;
    logic        write_mapped;

    assign aw_take    = s_axi_awvalid && s_axi_awready;
    assign w_take     = s_axi_wvalid && s_axi_wready;
    assign write_pair = aw_held_q && w_held_q;

    assign aw_held_next = !write_pair && (aw_held_q || aw_take);
    assign w_held_next  = !write_pair && (w_held_q || w_take);
    assign bvalid_next  = write_pair || (s_axi_bvalid && !s_axi_bready);

    assign write_mapped = aw_word_q <= WORD_ERROR_COUNT;

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            aw_held_q     <= 1'b0;
            w_held_q      <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_bresp   <= RESP_OKAY;
        end else begin
            aw_held_q     <= aw_held_next;
            w_held_q      <= w_held_next;
            s_axi_awready <= bus_accept_enable && !aw_held_next && !bvalid_next;
            s_axi_wready  <= bus_accept_enable && !w_held_next && !bvalid_next;
            s_axi_bvalid  <= bvalid_next;
            if (write_pair) begin
                s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (aw_take) begin
            aw_word_q <= s_axi_awaddr[11:2];
        end
        if (w_take) begin
            w_data_q <= s_axi_wdata;
            w_strb_q <= s_axi_wstrb;
        end
    end

    // -------------------------------------------------------------------------
    // Read channel (bus domain)
    // -------------------------------------------------------------------------

    logic        ar_take;
    logic        rvalid_next;
    logic [31:0] read_value;
    logic        read_mapped;
    logic [31:0] status_value;

    assign ar_take     = s_axi_arvalid && s_axi_arready;
    assign rvalid_next = ar_take || (s_axi_rvalid && !s_axi_rready);

    assign status_value = {27'd0, command_error_q, remote_error_q, decode_error_q, busy, idle};

    // The registers are read straight from the core domain at the bus edge that
    // takes the address, which is one core cycle after their last update.
    always_comb begin
        read_value  = '0;
        read_mapped = 1'b1;
        case (s_axi_araddr[11:2])
            WORD_CONTROL:         read_value = '0;
            WORD_STATUS:          read_value = status_value;
            WORD_RANGE_BASE:      read_value = {range_base_q, 11'd0};
            WORD_LEVEL:           read_value = level_q;
            WORD_SOURCE_COUNT:    read_value = {25'd0, source_count_q};
            WORD_UPDATE_COUNT:    read_value = update_count_q;
            WORD_REMOTE_SENT:     read_value = remote_sent_count_q;
            WORD_REMOTE_RECEIVED: read_value = remote_received_count_q;
            WORD_FRONTIER_COUNT:  read_value = frontier_count_q;
            WORD_ERROR_COUNT:     read_value = error_count_q;
            default:              read_mapped = 1'b0;
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            s_axi_rdata   <= '0;
            s_axi_rresp   <= RESP_OKAY;
        end else begin
            s_axi_arready <= bus_accept_enable && !rvalid_next;
            s_axi_rvalid  <= rvalid_next;
            if (ar_take) begin
                s_axi_rdata <= read_value;
                s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            end
        end
    end

    logic [3:0] unused_address_bits;

    assign unused_address_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    // -------------------------------------------------------------------------
    // Write strobe (core domain)
    // -------------------------------------------------------------------------

    // The held pair stays up for a whole bus cycle, which may be two or three
    // core cycles, so the core acts only in the first core cycle that sees it.
    logic write_seen_q;
    logic write_strobe;

    always_ff @(posedge clk) begin
        write_seen_q <= write_pair;
    end

    assign write_strobe = write_pair && !write_seen_q;

    logic write_control;
    logic write_status;
    logic write_range_base;
    logic write_level;
    logic write_source_count;

    assign write_control      = write_strobe && aw_word_q == WORD_CONTROL && w_strb_q[0];
    assign write_status       = write_strobe && aw_word_q == WORD_STATUS && w_strb_q[0];
    assign write_range_base   = write_strobe && aw_word_q == WORD_RANGE_BASE;
    assign write_level        = write_strobe && aw_word_q == WORD_LEVEL;
    assign write_source_count = write_strobe && aw_word_q == WORD_SOURCE_COUNT;

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    logic [31:11] range_base_merged;
    logic [31:0]  level_merged;
    logic [31:0]  source_count_merged;
    logic [6:0]   source_count_limited;

    assign range_base_merged[15:11] = w_strb_q[1] ? w_data_q[15:11] : range_base_q[15:11];
    assign range_base_merged[23:16] = w_strb_q[2] ? w_data_q[23:16] : range_base_q[23:16];
    assign range_base_merged[31:24] = w_strb_q[3] ? w_data_q[31:24] : range_base_q[31:24];

    assign level_merged[7:0]   = w_strb_q[0] ? w_data_q[7:0] : level_q[7:0];
    assign level_merged[15:8]  = w_strb_q[1] ? w_data_q[15:8] : level_q[15:8];
    assign level_merged[23:16] = w_strb_q[2] ? w_data_q[23:16] : level_q[23:16];
    assign level_merged[31:24] = w_strb_q[3] ? w_data_q[31:24] : level_q[31:24];

    assign source_count_merged[7:0]   = w_strb_q[0] ? w_data_q[7:0] : {1'b0, source_count_q};
    assign source_count_merged[15:8]  = w_strb_q[1] ? w_data_q[15:8] : 8'd0;
    assign source_count_merged[23:16] = w_strb_q[2] ? w_data_q[23:16] : 8'd0;
    assign source_count_merged[31:24] = w_strb_q[3] ? w_data_q[31:24] : 8'd0;

    // The whole written word is compared, so 128 and above also store 64
    assign source_count_limited = (source_count_merged > 32'(SOURCES_MAX)) ? SOURCES_MAX : source_count_merged[6:0];

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            range_base_q   <= '0;
            level_q        <= '0;
            source_count_q <= SOURCES_MAX;
        end else begin
            if (write_range_base) begin
                range_base_q <= range_base_merged;
            end
            if (write_level) begin
                level_q <= level_merged;
            end
            if (write_source_count) begin
                source_count_q <= source_count_limited;
            end
        end
    end

    assign range_base   = range_base_q;
    assign level        = level_q;
    assign source_count = source_count_q;

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    logic command_request;
    logic command_reject;

    assign command_request = write_control && (w_data_q[0] || w_data_q[1]);
    assign command_reject  = command_request && (busy || (w_data_q[0] && w_data_q[1]));

    // The level sequencer takes a command at the core edge that ends the write
    // strobe, the same edge at which a configuration write lands.
    assign cmd_clear = command_request && !command_reject && w_data_q[0];
    assign cmd_sweep = command_request && !command_reject && w_data_q[1];

    // -------------------------------------------------------------------------
    // Sticky errors
    // -------------------------------------------------------------------------

    // A new event wins over a write-one-to-clear or a clear pass in the same cycle
    logic [4:2] status_clear;

    assign status_clear = (write_status ? w_data_q[4:2] : 3'b000) | {3{clear_start}};

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            decode_error_q  <= 1'b0;
            remote_error_q  <= 1'b0;
            command_error_q <= 1'b0;
        end else begin
            decode_error_q  <= decode_error || (decode_error_q && !status_clear[2]);
            remote_error_q  <= remote_error || (remote_error_q && !status_clear[3]);
            command_error_q <= command_reject || (command_error_q && !status_clear[4]);
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    logic [3:0]  update_increment;
    logic [1:0]  error_increment;
    logic [31:0] update_count_base;
    logic [31:0] remote_sent_base;
    logic [31:0] remote_received_base;
    logic [31:0] frontier_base;
    logic [31:0] error_base;

    always_comb begin
        update_increment = '0;
        for (int bank = 0; bank < 8; bank++) begin
            update_increment = update_increment + {3'd0, bank_writes[bank]};
        end
    end

    assign error_increment = {1'b0, decode_error} + {1'b0, remote_error};

    // The ro_ transfer pulse comes straight from the ro_ready pin, so it is
    // registered before the adder and counts one edge after the transfer
    logic remote_sent_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            remote_sent_q <= 1'b0;
        end else begin
            remote_sent_q <= remote_sent;
        end
    end

    // The clear pass zeroes the counters and events of its first cycle still count
    assign update_count_base    = clear_start ? '0 : update_count_q;
    assign remote_sent_base     = clear_start ? '0 : remote_sent_count_q;
    assign remote_received_base = clear_start ? '0 : remote_received_count_q;
    assign frontier_base        = clear_start ? '0 : frontier_count_q;
    assign error_base           = clear_start ? '0 : error_count_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            update_count_q          <= '0;
            remote_sent_count_q     <= '0;
            remote_received_count_q <= '0;
            frontier_count_q        <= '0;
            error_count_q           <= '0;
        end else begin
            update_count_q          <= update_count_base + {28'd0, update_increment};
            remote_sent_count_q     <= remote_sent_base + {31'd0, remote_sent_q};
            remote_received_count_q <= remote_received_base + {31'd0, remote_received};
            frontier_count_q        <= frontier_base + {31'd0, frontier_sent};
            error_count_q           <= error_base + {30'd0, error_increment};
        end
    end

endmodule
