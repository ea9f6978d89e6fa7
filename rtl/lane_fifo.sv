module lane_fifo (
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         tables_clearing,
  input  logic         flush_hold,

  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic [4:0]   beat_count,
  output logic         beat_bad,
  input  logic         beat_ready,
  output logic         flushing
);

  logic              store_write;
  logic [6:0]        store_write_address;
  logic [127:0]      store_write_data;
  logic              store_read;
  logic [6:0]        store_read_address;
  logic [127:0]      store_read_data;
  logic [7:0]        write_gray;
  logic [4:0]        sideband_write_gray;
  logic [15:0][13:0] sideband_entries;
  logic              fab_request;
  logic              fab_acknowledge;
  logic [7:0]        read_gray;
  logic [4:0]        sideband_read_gray;
  logic              core_request;
  logic              core_acknowledge;

  // fab side
  lane_fifo_write u_write (
    .fab_clk             (fab_clk),
    .fab_reset           (fab_reset),
    .test_enable         (test_enable),
    .tdata               (tdata),
    .tkeep               (tkeep),
    .tlast               (tlast),
    .tvalid              (tvalid),
    .tready              (tready),
    .store_write         (store_write),
    .store_address       (store_write_address),
    .store_data          (store_write_data),
    .write_gray          (write_gray),
    .sideband_write_gray (sideband_write_gray),
    .sideband_entries    (sideband_entries),
    .fab_request         (fab_request),
    .fab_acknowledge     (fab_acknowledge),
    .read_gray           (read_gray),
    .sideband_read_gray  (sideband_read_gray),
    .core_request        (core_request),
    .core_acknowledge    (core_acknowledge)
  );

  // store, 128 beats of 128 bits
  regfile_128x64 u_store_low (
    .fab_clk       (fab_clk),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data[63:0]),
    .core_clk      (core_clk),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data[63:0])
  );

  regfile_128x64 u_store_high (
    .fab_clk       (fab_clk),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data[127:64]),
    .core_clk      (core_clk),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data[127:64])
  );

  // core side
  lane_fifo_read u_read (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .tables_clearing     (tables_clearing),
    .flush_hold          (flush_hold),
    .store_read          (store_read),
    .store_address       (store_read_address),
    .store_data          (store_read_data),
    .write_gray          (write_gray),
    .sideband_write_gray (sideband_write_gray),
    .sideband_entries    (sideband_entries),
    .fab_request         (fab_request),
    .fab_acknowledge     (fab_acknowledge),
    .read_gray           (read_gray),
    .sideband_read_gray  (sideband_read_gray),
    .core_request        (core_request),
    .core_acknowledge    (core_acknowledge),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_count          (beat_count),
    .beat_bad            (beat_bad),
    .beat_ready          (beat_ready),
    .flushing            (flushing)
  );

endmodule
