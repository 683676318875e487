// -----------------------------------------------------------------------------
// remote_egress.sv
// Remote update FIFO and remote-out port register
// -----------------------------------------------------------------------------

module remote_egress (
  input  logic         clk,
  input  logic         rst_n,

  // remote lanes from the split
  input  logic [3:0]   remote_valid,
  input  logic [127:0] remote_id,
  input  logic [63:0]  remote_mask,
  output logic         remote_room,

  // remote-out port
  output logic [95:0]  ro_data,
  output logic         ro_valid,
  input  logic         ro_ready,

  output logic         remote_sent,
  input  logic         split_idle,
  output logic         front_idle
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // FIFO, up to four writes a cycle
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][95:0] entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             occupancy;
  logic [3:0]             occupancy_next;
  logic [2:0]             push_count;
  logic [3:0][2:0]        lane_slot;
  logic                   output_load;
  logic                   pop;

  always_comb begin
    push_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      lane_slot[k] = write_pointer + push_count;
      push_count = push_count + {2'b00, remote_valid[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (remote_valid[k]) begin
        entry[lane_slot[k]] <= {remote_mask, remote_id[32*k +: 32]};
      end
    end
  end

  assign output_load = ro_ready | ~ro_valid;
  assign pop = output_load & (occupancy != 4'd0);
  assign occupancy_next = occupancy + {1'b0, push_count} - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
      remote_room <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + push_count;
      read_pointer <= read_pointer + {2'b00, pop};
      occupancy <= occupancy_next;
      remote_room <= (occupancy_next <= 4'(DEPTH - 4));
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
    end
    else if (output_load) begin
      ro_valid <= (occupancy != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ro_data <= entry[read_pointer];
    end
  end

  assign remote_sent = ro_valid & ro_ready;
  assign front_idle = split_idle & (occupancy == 4'd0) & ~ro_valid;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy <= 4'(DEPTH));
      assert (!((push_count != 3'd0) && !remote_room));
    end
  end

endmodule
