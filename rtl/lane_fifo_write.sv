module lane_fifo_write (
  input  logic              fab_clk,
  input  logic              fab_reset,
  input  logic              test_enable,

  input  logic [127:0]      tdata,
  input  logic [15:0]       tkeep,
  input  logic              tlast,
  input  logic              tvalid,
  output logic              tready,

  output logic              store_write,
  output logic [6:0]        store_address,
  output logic [127:0]      store_data,

  output logic [7:0]        write_gray,
  output logic [4:0]        sideband_write_gray,
  output logic [15:0][13:0] sideband_entries,
  output logic              fab_request,
  output logic              fab_acknowledge,

  input  logic [7:0]        read_gray,
  input  logic [4:0]        sideband_read_gray,
  input  logic              core_request,
  input  logic              core_acknowledge
);

  // core side, synchronized
  logic [7:0] read_gray_seen;
  logic [4:0] sideband_read_gray_seen;
  logic       core_request_seen;
  logic       core_acknowledge_seen;

  sync_bits #(
    .WIDTH (15)
  ) u_core_sync (
    .clk (fab_clk),
    .d   ({read_gray, sideband_read_gray, core_request, core_acknowledge}),
    .q   ({read_gray_seen, sideband_read_gray_seen, core_request_seen, core_acknowledge_seen})
  );

  // flush handshake
  logic fab_flushing;
  logic responding;
  logic active;
  logic active_next;

  flush_handshake u_flush (
    .clk             (fab_clk),
    .reset           (fab_reset),
    .hold_request    (1'b0),
    .hold_acknowledge (1'b0),
    .far_request     (core_request_seen),
    .far_acknowledge (core_acknowledge_seen),
    .request         (fab_request),
    .acknowledge     (fab_acknowledge),
    .responding      (responding),
    .flushing        (fab_flushing),
    .active_next     (active_next)
  );

  assign active = !fab_flushing;

  // input register
  logic         accept;
  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         document_open;
  logic         discarding;

  assign accept = tvalid && tready;

  always_ff @(posedge fab_clk) begin
    in_data <= tdata;
    in_keep <= tkeep;
    in_last <= tlast;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept && !discarding;
    end
  end

  // discard after a core flush
  // a core flush loses the first beats of an open document, so the rest of it is
  // taken and dropped through its tlast beat
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      document_open <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (accept) begin
        document_open <= !tlast;
      end
      if (responding && document_open) begin
        discarding <= 1'b1;
      end else if (accept && tlast) begin
        discarding <= 1'b0;
      end
    end
  end

  // tkeep rule
  logic       keep_contiguous;
  logic       beat_bad;
  logic [4:0] last_count;

  always_comb begin
    keep_contiguous = in_keep[0];
    last_count = 5'd0;
    for (int i = 0; i < 15; i++) begin
      if (in_keep[i+1] && !in_keep[i]) begin
        keep_contiguous = 1'b0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i]) begin
        last_count = 5'(i + 1);
      end
    end
    if (!keep_contiguous) begin
      last_count = 5'd16;
    end
  end

  assign beat_bad = in_last ? !keep_contiguous : !(&in_keep);

  // store write
  logic       writing;
  logic [7:0] write_pointer;
  logic [4:0] sideband_write_pointer;
  logic       document_bad;

  assign writing = in_valid && active;
  assign store_write = writing;
  assign store_address = write_pointer[6:0];
  assign store_data = in_data;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      write_pointer <= '0;
      sideband_write_pointer <= '0;
      document_bad <= 1'b0;
    end else if (!active_next) begin
      write_pointer <= '0;
      sideband_write_pointer <= '0;
      document_bad <= 1'b0;
    end else if (writing) begin
      write_pointer <= write_pointer + 8'd1;
      if (in_last) begin
        sideband_write_pointer <= sideband_write_pointer + 5'd1;
        document_bad <= 1'b0;
      end else begin
        document_bad <= document_bad | beat_bad;
      end
    end
  end

  // document end sideband
  logic [13:0] entry_value;

  assign entry_value = {write_pointer, last_count, document_bad | beat_bad};

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [13:0] entry_stored;

    assign entry_load = writing && in_last && sideband_write_pointer[3:0] == 4'(entry);

    clock_gate u_gate (
      .clk         (fab_clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_stored <= entry_value;
    end

    assign sideband_entries[entry] = entry_stored;
  end

  // published pointers
  // these registers have no reset, so after a fab reset the zeroed pointers reach
  // them two (sideband) and four (data) cycles after fab_request rises and the
  // core side has stopped reading before it sees a pointer move back.
  // the data pointer trails the sideband pointer by two cycles, more than the
  // crossing bound and the synchronizer's aperture, so a document end is never
  // seen later than its beat.
  logic [4:0] sideband_gray_stage;
  logic [7:0] write_gray_stage [3];

  always_ff @(posedge fab_clk) begin
    sideband_gray_stage <= sideband_write_pointer ^ (sideband_write_pointer >> 1);
    sideband_write_gray <= sideband_gray_stage;
    write_gray_stage[0] <= write_pointer ^ (write_pointer >> 1);
    write_gray_stage[1] <= write_gray_stage[0];
    write_gray_stage[2] <= write_gray_stage[1];
    write_gray <= write_gray_stage[2];
  end

  // space, counting the input register and a beat that may be taken now
  logic [7:0] read_seen;
  logic [4:0] sideband_read_seen;
  logic [7:0] occupancy;
  logic [4:0] sideband_occupancy;

  gray_receive u_read_pointer (
    .clk              (fab_clk),
    .clear            (fab_reset || !active_next),
    .gray             (read_gray_seen),
    .sideband_gray    (sideband_read_gray_seen),
    .pointer          (read_seen),
    .sideband_pointer (sideband_read_seen)
  );

  assign occupancy = write_pointer + 8'(in_valid) + 8'(tready) - read_seen;
  assign sideband_occupancy = sideband_write_pointer + 5'(in_valid && in_last) + 5'(tready) - sideband_read_seen;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      tready <= 1'b0;
    end else begin
      tready <= active_next && occupancy <= 8'd127 && sideband_occupancy <= 5'd15;
    end
  end

endmodule
