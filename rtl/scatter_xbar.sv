// -----------------------------------------------------------------------------
// scatter_xbar.sv
// Five-lane to eight-bank crossbar with two enqueues per bank
// -----------------------------------------------------------------------------

module scatter_xbar (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       lane_valid,
    input  logic [3:0][10:0] lane_index,
    input  logic [63:0]      lane_mask,
    output logic [3:0]       lane_taken,

    input  logic             remote_valid,
    input  logic [10:0]      remote_index,
    input  logic [63:0]      remote_mask,
    output logic             remote_taken,

    input  logic [7:0]       room_one,
    input  logic [7:0]       room_two,

    output logic [7:0]       primary_valid,
    output logic [7:0][7:0]  primary_word,
    output logic [63:0]      primary_mask,
    output logic [7:0]       secondary_valid,
    output logic [7:0][7:0]  secondary_word,
    output logic [7:0][63:0] secondary_mask,
    output logic [7:0]       remote_request
);

    // The primary port of a bank carries the first decoder lane that asks for
    // it. The secondary port carries the remote lane when it asks, otherwise
    // the second decoder lane.
    assign primary_mask = lane_mask;

    logic [7:0][3:0] primary_grant;
    logic [7:0][3:0] secondary_grant;
    logic [7:0]      remote_grant;
    logic [7:0]      remote_turn_q;
    logic [7:0]      turn_flip;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank

        // ---------------------------------------------------------------------
        // Requests
        // ---------------------------------------------------------------------

        logic [3:0] decoder_request;
        logic [3:0] first_lane;
        logic [3:0] second_lane;
        logic       single_to_remote;

        always_comb begin
            for (int lane = 0; lane < 4; lane++) begin
                decoder_request[lane] = lane_valid[lane] & (lane_index[lane][2:0] == 3'(bank));
            end
        end

        assign remote_request[bank] = remote_valid & (remote_index[2:0] == 3'(bank));

        // ---------------------------------------------------------------------
        // First and second decoder lane
        // ---------------------------------------------------------------------

        always_comb begin
            first_lane  = 4'b0000;
            second_lane = 4'b0000;
            for (int lane = 0; lane < 4; lane++) begin
                if (decoder_request[lane] && (first_lane == 4'b0000)) begin
                    first_lane[lane] = 1'b1;
                end else if (decoder_request[lane] && (second_lane == 4'b0000)) begin
                    second_lane[lane] = 1'b1;
                end
            end
        end

        // ---------------------------------------------------------------------
        // Grants
        // ---------------------------------------------------------------------

        // With room for one entry only, the remote lane and the decoder lanes
        // take turns, so neither side can starve the other.
        assign single_to_remote = remote_request[bank] & (remote_turn_q[bank] | (decoder_request == 4'b0000));
        assign turn_flip[bank]  = room_one[bank] & ~room_two[bank] & remote_request[bank] & (decoder_request != 4'b0000);

        always_comb begin
            primary_grant[bank]   = 4'b0000;
            secondary_grant[bank] = 4'b0000;
            remote_grant[bank]    = 1'b0;
            if (room_two[bank]) begin
                primary_grant[bank] = first_lane;
                remote_grant[bank]  = remote_request[bank];
                if (!remote_request[bank]) begin
                    secondary_grant[bank] = second_lane;
                end
            end else if (room_one[bank]) begin
                remote_grant[bank] = single_to_remote;
                if (!single_to_remote) begin
                    primary_grant[bank] = first_lane;
                end
            end
        end

        // ---------------------------------------------------------------------
        // Enqueue ports
        // ---------------------------------------------------------------------

        always_comb begin
            primary_word[bank]   = 8'd0;
            secondary_word[bank] = remote_grant[bank] ? remote_index[10:3] : 8'd0;
            for (int lane = 0; lane < 4; lane++) begin
                primary_word[bank]   = primary_word[bank] | ({8{primary_grant[bank][lane]}} & lane_index[lane][10:3]);
                secondary_word[bank] = secondary_word[bank] | ({8{secondary_grant[bank][lane]}} & lane_index[lane][10:3]);
            end
        end

        assign primary_valid[bank]   = primary_grant[bank] != 4'b0000;
        assign secondary_valid[bank] = remote_grant[bank] | (secondary_grant[bank] != 4'b0000);
        assign secondary_mask[bank]  = remote_grant[bank] ? remote_mask : lane_mask;

    end

    // -------------------------------------------------------------------------
    // Turn registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            remote_turn_q <= 8'h00;
        end else begin
            remote_turn_q <= remote_turn_q ^ turn_flip;
        end
    end

    // -------------------------------------------------------------------------
    // Taken lanes
    // -------------------------------------------------------------------------

    always_comb begin
        lane_taken = 4'b0000;
        for (int bank = 0; bank < 8; bank++) begin
            lane_taken = lane_taken | primary_grant[bank] | secondary_grant[bank];
        end
    end

    assign remote_taken = remote_grant != 8'h00;

endmodule
