// -----------------------------------------------------------------------------
// vertex_split.sv
// Local and remote split of decoded lanes
// -----------------------------------------------------------------------------

module vertex_split (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:11] range_base,

  // decoded lane groups
  input  logic         group_valid,
  input  logic [3:0]   group_lane_valid,
  input  logic [127:0] group_id,
  input  logic [63:0]  group_mask,
  output logic         group_ready,

  // local lane group to the crossbar
  output logic [3:0]   lane_valid,
  output logic [43:0]  lane_index,
  output logic [63:0]  lane_mask,
  input  logic [3:0]   lane_taken,

  // remote lanes to the egress FIFO
  output logic [3:0]   remote_valid,
  output logic [127:0] remote_id,
  output logic [63:0]  remote_mask,
  input  logic         remote_room,

  input  logic         decoder_idle,
  output logic         split_idle
);

  // ---------------------------------------------------------------------------
  // Local test at the skid input
  // ---------------------------------------------------------------------------
  logic       group_push;
  logic [3:0] push_local;
  logic [3:0] push_remote;

  assign group_push = group_valid & group_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push_local[k] = group_lane_valid[k] & (group_id[32*k+11 +: 21] == range_base);
      push_remote[k] = group_lane_valid[k] & ~push_local[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Two-entry skid
  // ---------------------------------------------------------------------------
  logic [1:0][127:0] skid_id;
  logic [1:0][63:0]  skid_mask;
  logic [1:0][3:0]   skid_local;
  logic [1:0][3:0]   skid_remote;
  logic              skid_head;
  logic              skid_tail;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_pop;

  logic              head_valid;
  logic [127:0]      head_id;
  logic [63:0]       head_mask;
  logic [3:0]        head_local;
  logic [3:0]        head_remote;

  assign head_valid = (skid_count != 2'd0);
  assign head_id = skid_id[skid_head];
  assign head_mask = skid_mask[skid_head];
  assign head_local = skid_local[skid_head];
  assign head_remote = skid_remote[skid_head];
  assign skid_count_next = skid_count + {1'b0, group_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (group_push) begin
      skid_id[skid_tail] <= group_id;
      skid_mask[skid_tail] <= group_mask;
      skid_local[skid_tail] <= push_local;
      skid_remote[skid_tail] <= push_remote;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= 2'd0;
      group_ready <= 1'b0;
    end
    else begin
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ group_push;
      skid_count <= skid_count_next;
      group_ready <= (skid_count_next <= 2'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Head split
  // ---------------------------------------------------------------------------
  // The local and remote halves of the head leave independently, so the
  // egress push never waits on lane_taken, which arrives late in the cycle.
  logic local_done;
  logic remote_done;
  logic lanes_clear;
  logic load_local;
  logic push_remote_lanes;
  logic local_complete;
  logic remote_complete;

  assign lanes_clear = ~|(lane_valid & ~lane_taken);
  assign load_local = head_valid & ~local_done & (|head_local) & lanes_clear;
  assign push_remote_lanes = head_valid & ~remote_done & (|head_remote) & remote_room;
  assign local_complete = local_done | ~|head_local | load_local;
  assign remote_complete = remote_done | ~|head_remote | push_remote_lanes;
  assign skid_pop = head_valid & local_complete & remote_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
      remote_done <= 1'b0;
      lane_valid <= 4'd0;
    end
    else begin
      local_done <= ~skid_pop & (local_done | load_local);
      remote_done <= ~skid_pop & (remote_done | push_remote_lanes);
      if (load_local) begin
        lane_valid <= head_local;
      end
      else begin
        lane_valid <= lane_valid & ~lane_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_local) begin
      lane_mask <= head_mask;
      for (int k = 0; k < 4; k++) begin
        lane_index[11*k +: 11] <= head_id[32*k +: 11];
      end
    end
  end

  assign remote_valid = push_remote_lanes ? head_remote : 4'd0;
  assign remote_id = head_id;
  assign remote_mask = head_mask;
  assign split_idle = decoder_idle & ~head_valid & ~|lane_valid;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((lane_taken & ~lane_valid) == 4'd0);
      assert (!(group_push && (skid_count == 2'd2) && !skid_pop));
    end
  end

endmodule
