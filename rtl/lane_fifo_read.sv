module lane_fifo_read (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              tables_clearing,
  input  logic              flush_hold,

  output logic              store_read,
  output logic [6:0]        store_address,
  input  logic [127:0]      store_data,

  input  logic [7:0]        write_gray,
  input  logic [4:0]        sideband_write_gray,
  input  logic [15:0][13:0] sideband_entries,
  input  logic              fab_request,
  input  logic              fab_acknowledge,

  output logic [7:0]        read_gray,
  output logic [4:0]        sideband_read_gray,
  output logic              core_request,
  output logic              core_acknowledge,

  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic              beat_last,
  output logic [4:0]        beat_count,
  output logic              beat_bad,
  input  logic              beat_ready,
  output logic              flushing
);

  // fab side, synchronized
  logic [7:0] write_gray_seen;
  logic [4:0] sideband_write_gray_seen;
  logic       fab_request_seen;
  logic       fab_acknowledge_seen;

  sync_bits #(
    .WIDTH (15)
  ) u_fab_sync (
    .clk (core_clk),
    .d   ({write_gray, sideband_write_gray, fab_request, fab_acknowledge}),
    .q   ({write_gray_seen, sideband_write_gray_seen, fab_request_seen, fab_acknowledge_seen})
  );

  // flush handshake
  // core_request is also held through the table clear, so tready on the fab
  // side stays low until the clear has ended. a fab flush is not acknowledged
  // while the decoder owes as many lane-flushed records as it can count.
  logic active;
  logic active_next;

  flush_handshake u_flush (
    .clk             (core_clk),
    .reset           (core_reset),
    .hold_request    (tables_clearing),
    .hold_acknowledge (flush_hold),
    .far_request     (fab_request_seen),
    .far_acknowledge (fab_acknowledge_seen),
    .request         (core_request),
    .acknowledge     (core_acknowledge),
    .responding      (),
    .flushing        (flushing),
    .active_next     (active_next)
  );

  assign active = !flushing;

  // fab pointers, held at zero while flushing
  logic [7:0] write_seen;
  logic [4:0] sideband_write_seen;

  gray_receive u_write_pointer (
    .clk              (core_clk),
    .clear            (core_reset || !active_next),
    .gray             (write_gray_seen),
    .sideband_gray    (sideband_write_gray_seen),
    .pointer          (write_seen),
    .sideband_pointer (sideband_write_seen)
  );

  // store read
  // a read is issued while one of the macro output, skid and beat registers is
  // free, so the macro enable never waits on beat_ready
  logic       read_valid;
  logic       read_last;
  logic [4:0] read_count;
  logic       read_bad;
  logic       skid_valid;
  logic       issue;
  logic [7:0] read_pointer;
  logic [4:0] sideband_read_pointer;
  logic [13:0] end_entry;
  logic        end_visible;
  logic        end_here;

  assign issue = active && read_pointer != write_seen && 2'(read_valid) + 2'(skid_valid) + 2'(beat_valid) != 2'd3;
  assign store_read = issue;
  assign store_address = read_pointer[6:0];

  // the entry array is read only when its synchronized pointer shows it written
  assign end_entry = sideband_entries[sideband_read_pointer[3:0]];
  assign end_visible = sideband_read_pointer != sideband_write_seen;
  assign end_here = end_visible && end_entry[13:6] == read_pointer;

  always_ff @(posedge core_clk) begin
    if (core_reset || !active_next) begin
      read_pointer <= '0;
      sideband_read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= read_pointer + 8'd1;
      if (end_here) begin
        sideband_read_pointer <= sideband_read_pointer + 5'd1;
      end
    end
  end

  // beat moves
  logic         take;
  logic         beat_load;
  logic         skid_load;
  logic         read_moves;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [4:0]   skid_count;
  logic         skid_bad;

  assign take = beat_valid && beat_ready;
  assign beat_load = !beat_valid || take;
  assign skid_load = read_valid && (skid_valid ? beat_load : !beat_load);
  assign read_moves = read_valid && (beat_load || !skid_valid);

  always_ff @(posedge core_clk) begin
    if (core_reset || !active_next) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_count <= '0;
      read_bad <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_count <= '0;
      skid_bad <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_count <= '0;
      beat_bad <= 1'b0;
    end else begin
      if (issue) begin
        read_valid <= 1'b1;
        read_last <= end_here;
        read_count <= end_here ? end_entry[5:1] : 5'd16;
        read_bad <= end_here && end_entry[0];
      end else if (read_moves) begin
        read_valid <= 1'b0;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_last <= read_last;
        skid_count <= read_count;
        skid_bad <= read_bad;
      end else if (skid_valid && beat_load) begin
        skid_valid <= 1'b0;
      end

      if (beat_load) begin
        beat_valid <= skid_valid || read_valid;
        beat_last <= skid_valid ? skid_last : read_last;
        beat_count <= skid_valid ? skid_count : read_count;
        beat_bad <= skid_valid ? skid_bad : read_bad;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_load) begin
      skid_data <= store_data;
    end
    if (beat_load) begin
      beat_data <= skid_valid ? skid_data : store_data;
    end
  end

  // published pointers, no reset, as on the fab side
  logic [7:0] read_gray_stage;
  logic [4:0] sideband_read_gray_stage;

  always_ff @(posedge core_clk) begin
    read_gray_stage <= read_pointer ^ (read_pointer >> 1);
    read_gray <= read_gray_stage;
    sideband_read_gray_stage <= sideband_read_pointer ^ (sideband_read_pointer >> 1);
    sideband_read_gray <= sideband_read_gray_stage;
  end

endmodule
