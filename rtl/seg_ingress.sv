// -----------------------------------------------------------------------------
// seg_ingress.sv
// Segment port skid and ping-pong segment buffers
// -----------------------------------------------------------------------------

module seg_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // segment port
  input  logic [127:0] seg_data,
  input  logic [15:0]  seg_keep,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         accept_new_segments,

  // stored segments, buffer 1 in the upper field
  output logic [1:0]   stored,
  output logic [17:0]  stored_windows,
  output logic [9:0]   stored_last_bytes,
  output logic [1:0]   stored_malformed,

  // decoder read port
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  input  logic         release_enable,
  input  logic         release_buffer,

  output logic         ingress_idle
);

  // ---------------------------------------------------------------------------
  // Two-entry skid
  // ---------------------------------------------------------------------------
  logic [1:0][127:0] skid_data;
  logic [1:0][15:0]  skid_keep;
  logic [1:0]        skid_first;
  logic [1:0]        skid_last;
  logic              skid_head;
  logic              skid_tail;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_push;
  logic              skid_pop;

  logic [127:0]      head_data;
  logic [15:0]       head_keep;
  logic              head_first;
  logic              head_last;
  logic              head_valid;

  assign skid_push = seg_valid & seg_ready;
  assign head_valid = (skid_count != 2'd0);
  assign head_data = skid_data[skid_head];
  assign head_keep = skid_keep[skid_head];
  assign head_first = skid_first[skid_head];
  assign head_last = skid_last[skid_head];
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= seg_data;
      skid_keep[skid_tail] <= seg_keep;
      skid_first[skid_tail] <= seg_first;
      skid_last[skid_tail] <= seg_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= 2'd0;
      seg_ready <= 1'b0;
    end
    else begin
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
      skid_count <= skid_count_next;
      seg_ready <= (skid_count_next <= 2'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Last-window keep check
  // ---------------------------------------------------------------------------
  logic       keep_good;
  logic [4:0] keep_bytes;

  always_comb begin
    keep_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      keep_bytes = keep_bytes + {4'd0, head_keep[i]};
    end
  end

  assign keep_good = (head_keep != 16'd0) && ((head_keep & (head_keep + 16'd1)) == 16'd0);

  // ---------------------------------------------------------------------------
  // Segment fill control
  // ---------------------------------------------------------------------------
  logic       filling;
  logic       discarding;
  logic       fill_buffer;
  logic [8:0] fill_count;

  logic       write_window;
  logic [7:0] write_address;
  logic       close_segment;
  logic [8:0] close_windows;
  logic [4:0] close_last_bytes;
  logic       close_malformed;
  logic       filling_next;
  logic       discarding_next;
  logic [8:0] fill_count_next;
  logic       start_allowed;

  logic [1:0][8:0] windows;
  logic [1:0][4:0] last_bytes;
  logic [1:0]      malformed;

  assign start_allowed = accept_new_segments & ~stored[fill_buffer];

  always_comb begin
    skid_pop = 1'b0;
    write_window = 1'b0;
    write_address = fill_count[7:0];
    close_segment = 1'b0;
    close_windows = fill_count;
    close_last_bytes = 5'd16;
    close_malformed = 1'b0;
    filling_next = filling;
    discarding_next = discarding;
    fill_count_next = fill_count;

    if (head_valid) begin
      if (head_first) begin
        if (filling) begin
          // a new segment cuts the open one short: close it as malformed first
          close_segment = 1'b1;
          close_malformed = 1'b1;
          filling_next = 1'b0;
        end
        else if (discarding) begin
          discarding_next = 1'b0;
        end
        else if (start_allowed) begin
          skid_pop = 1'b1;
          write_window = 1'b1;
          write_address = 8'd0;
          fill_count_next = 9'd1;
          filling_next = 1'b1;
          if (head_last) begin
            close_segment = 1'b1;
            close_windows = keep_good ? 9'd1 : 9'd0;
            close_last_bytes = keep_good ? keep_bytes : 5'd16;
            close_malformed = ~keep_good;
            filling_next = 1'b0;
          end
        end
      end
      else if (filling) begin
        skid_pop = 1'b1;
        if (fill_count[8]) begin
          // window 257: keep the first 256 and drop the rest through seg_last
          close_segment = 1'b1;
          close_malformed = 1'b1;
          filling_next = 1'b0;
          discarding_next = ~head_last;
        end
        else begin
          write_window = 1'b1;
          fill_count_next = fill_count + 9'd1;
          if (head_last) begin
            close_segment = 1'b1;
            close_windows = keep_good ? fill_count + 9'd1 : fill_count;
            close_last_bytes = keep_good ? keep_bytes : 5'd16;
            close_malformed = ~keep_good;
            filling_next = 1'b0;
          end
        end
      end
      else begin
        // window of a dropped segment, or with no segment open
        skid_pop = 1'b1;
        if (head_last) begin
          discarding_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      discarding <= 1'b0;
      fill_buffer <= 1'b0;
      fill_count <= 9'd0;
      stored <= 2'b00;
    end
    else begin
      filling <= filling_next;
      discarding <= discarding_next;
      fill_count <= fill_count_next;
      if (close_segment) begin
        fill_buffer <= ~fill_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (close_segment && (fill_buffer == b[0])) begin
          stored[b] <= 1'b1;
        end
        else if (release_enable && (release_buffer == b[0])) begin
          stored[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_segment) begin
      windows[fill_buffer] <= close_windows;
      last_bytes[fill_buffer] <= close_last_bytes;
      malformed[fill_buffer] <= close_malformed;
    end
  end

  assign stored_windows = {windows[1], windows[0]};
  assign stored_last_bytes = {last_bytes[1], last_bytes[0]};
  assign stored_malformed = malformed;
  assign ingress_idle = ~filling & ~stored[0] & ~stored[1];

  // ---------------------------------------------------------------------------
  // Segment buffers
  // ---------------------------------------------------------------------------
  logic [1:0]        buffer_enable;
  logic [1:0]        buffer_write;
  logic [1:0][7:0]   buffer_address;
  logic [1:0][127:0] buffer_read_data;
  logic              read_select;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_write[b] = write_window && (fill_buffer == b[0]);
      buffer_enable[b] = buffer_write[b] || (read_enable && (read_buffer == b[0]));
      buffer_address[b] = buffer_write[b] ? write_address : read_address;
    end
  end

  sram_256x128 u_buffer_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_enable[0]),
    .write_enable (buffer_write[0]),
    .address      (buffer_address[0]),
    .write_data   (head_data),
    .read_data    (buffer_read_data[0])
  );

  sram_256x128 u_buffer_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_enable[1]),
    .write_enable (buffer_write[1]),
    .address      (buffer_address[1]),
    .write_data   (head_data),
    .read_data    (buffer_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= read_buffer;
    end
  end

  assign read_data = buffer_read_data[read_select];

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_window && read_enable && (read_buffer == fill_buffer)));
      assert (!(read_enable && !stored[read_buffer]));
      assert (skid_count <= 2'd2);
    end
  end

endmodule
