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
  output logic [3:0]        sideband_write_gray,
  output logic [7:0][13:0]  sideband_entries,
  output logic              fab_request,
  output logic              fab_acknowledge,

  input  logic [7:0]        read_gray,
  input  logic [3:0]        sideband_read_gray,
  input  logic              core_request,
  input  logic              core_acknowledge
);

  localparam int REQUEST_CYCLES = 16;
  localparam int CLEAN_CYCLES = 8;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // core side, synchronized
  logic [7:0] read_gray_seen;
  logic [3:0] sideband_read_gray_seen;
  logic       core_request_seen;
  logic       core_acknowledge_seen;

  sync_bits #(
    .WIDTH (14)
  ) u_core_sync (
    .clk (fab_clk),
    .d   ({read_gray, sideband_read_gray, core_request, core_acknowledge}),
    .q   ({read_gray_seen, sideband_read_gray_seen, core_request_seen, core_acknowledge_seen})
  );

  // flush handshake
  // fab_request is held for at least REQUEST_CYCLES after reset, so the core side
  // has seen it and stopped reading before a stale acknowledge can end it.
  logic       fab_request_next;
  logic [4:0] request_timer;
  logic       responding;
  logic       responding_next;
  logic       fab_acknowledge_next;
  logic [3:0] clean_timer;
  logic       fab_flushing;
  logic       active;
  logic       active_next;

  always_comb begin
    fab_request_next = fab_request;
    if (fab_request && request_timer == 5'(REQUEST_CYCLES - 1) && core_acknowledge_seen) begin
      fab_request_next = 1'b0;
    end

    responding_next = responding;
    fab_acknowledge_next = fab_acknowledge;
    if (!core_request_seen) begin
      responding_next = 1'b0;
      fab_acknowledge_next = 1'b0;
    end else if (!responding) begin
      responding_next = 1'b1;
    end else if (clean_timer == 4'(CLEAN_CYCLES - 1)) begin
      fab_acknowledge_next = 1'b1;
    end
  end

  assign active_next = !fab_request_next && !responding_next;
  assign active = !fab_flushing;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      fab_request <= 1'b1;
      request_timer <= '0;
      responding <= 1'b0;
      fab_acknowledge <= 1'b0;
      clean_timer <= '0;
      fab_flushing <= 1'b1;
    end else begin
      fab_request <= fab_request_next;
      if (fab_request && request_timer != 5'(REQUEST_CYCLES - 1)) begin
        request_timer <= request_timer + 5'd1;
      end
      responding <= responding_next;
      fab_acknowledge <= fab_acknowledge_next;
      if (responding && !fab_acknowledge) begin
        clean_timer <= clean_timer + 4'd1;
      end else begin
        clean_timer <= '0;
      end
      fab_flushing <= !active_next;
    end
  end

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
  logic [3:0] sideband_write_pointer;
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
        sideband_write_pointer <= sideband_write_pointer + 4'd1;
        document_bad <= 1'b0;
      end else begin
        document_bad <= document_bad | beat_bad;
      end
    end
  end

  // document end sideband
  logic [13:0] entry_value;

  assign entry_value = {write_pointer, last_count, document_bad | beat_bad};

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [13:0] entry_stored;

    assign entry_load = writing && in_last && sideband_write_pointer[2:0] == 3'(entry);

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
  logic [3:0] sideband_gray_stage;
  logic [7:0] write_gray_stage [3];

  always_ff @(posedge fab_clk) begin
    sideband_gray_stage <= sideband_write_pointer ^ (sideband_write_pointer >> 1);
    sideband_write_gray <= sideband_gray_stage;
    write_gray_stage[0] <= to_gray(write_pointer);
    write_gray_stage[1] <= write_gray_stage[0];
    write_gray_stage[2] <= write_gray_stage[1];
    write_gray <= write_gray_stage[2];
  end

  // space, counting the input register and a beat that may be taken now
  logic [7:0] read_seen;
  logic [3:0] sideband_read_seen;
  logic [7:0] occupancy;
  logic [3:0] sideband_occupancy;
  logic [3:0] gray;

  assign gray = sideband_read_gray_seen;

  always_ff @(posedge fab_clk) begin
    if (fab_reset || !active_next) begin
      read_seen <= '0;
      sideband_read_seen <= '0;
    end else begin
      read_seen <= from_gray(read_gray_seen);
      sideband_read_seen <= {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    end
  end

  assign occupancy = write_pointer + 8'(in_valid) + 8'(tready) - read_seen;
  assign sideband_occupancy = sideband_write_pointer + 4'(in_valid && in_last) + 4'(tready) - sideband_read_seen;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      tready <= 1'b0;
    end else begin
      tready <= active_next && occupancy <= 8'd127 && sideband_occupancy <= 4'd7;
    end
  end

endmodule
