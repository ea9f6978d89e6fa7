module docdec #(
  parameter int STACK_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         ring_rst_n,

  input  logic [127:0] lane0_tdata,
  input  logic [15:0]  lane0_tkeep,
  input  logic         lane0_tlast,
  input  logic         lane0_tvalid,
  output logic         lane0_tready,

  input  logic [127:0] lane1_tdata,
  input  logic [15:0]  lane1_tkeep,
  input  logic         lane1_tlast,
  input  logic         lane1_tvalid,
  output logic         lane1_tready,

  input  logic [127:0] lane2_tdata,
  input  logic [15:0]  lane2_tkeep,
  input  logic         lane2_tlast,
  input  logic         lane2_tvalid,
  output logic         lane2_tready,

  input  logic [127:0] lane3_tdata,
  input  logic [15:0]  lane3_tkeep,
  input  logic         lane3_tlast,
  input  logic         lane3_tvalid,
  output logic         lane3_tready,

  output logic [255:0] col_tdata,
  output logic [31:0]  col_tkeep,
  output logic         col_tlast,
  output logic         col_tvalid,
  input  logic         col_tready,

  input  logic [287:0] pass_in,
  output logic [287:0] pass_out,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic              core_reset;
  logic              fab_reset;
  logic              ring_reset;

  logic [3:0]        record_valid;
  logic [3:0][191:0] record_data;
  logic [3:0][1:0]   record_units;
  logic [3:0]        record_ready;
  logic [3:0]        lanes_clearing;

  logic [4:0][7:0]   ring_data;
  logic [4:0]        ring_valid;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .reset     (fab_reset)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // lanes, ring from lane 3 down to lane 0
  assign ring_data[4] = ring_in_data;
  assign ring_valid[4] = ring_in_valid;

  lane #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_lane0 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .fab_clk        (fab_clk),
    .fab_reset      (fab_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .test_enable    (scan_en),
    .lane_number    (2'd0),
    .tdata          (lane0_tdata),
    .tkeep          (lane0_tkeep),
    .tlast          (lane0_tlast),
    .tvalid         (lane0_tvalid),
    .tready         (lane0_tready),
    .record_valid   (record_valid[0]),
    .record_data    (record_data[0]),
    .record_units   (record_units[0]),
    .record_ready   (record_ready[0]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .clearing       (lanes_clearing[0])
  );

  lane #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_lane1 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .fab_clk        (fab_clk),
    .fab_reset      (fab_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .test_enable    (scan_en),
    .lane_number    (2'd1),
    .tdata          (lane1_tdata),
    .tkeep          (lane1_tkeep),
    .tlast          (lane1_tlast),
    .tvalid         (lane1_tvalid),
    .tready         (lane1_tready),
    .record_valid   (record_valid[1]),
    .record_data    (record_data[1]),
    .record_units   (record_units[1]),
    .record_ready   (record_ready[1]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .clearing       (lanes_clearing[1])
  );

  lane #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_lane2 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .fab_clk        (fab_clk),
    .fab_reset      (fab_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .test_enable    (scan_en),
    .lane_number    (2'd2),
    .tdata          (lane2_tdata),
    .tkeep          (lane2_tkeep),
    .tlast          (lane2_tlast),
    .tvalid         (lane2_tvalid),
    .tready         (lane2_tready),
    .record_valid   (record_valid[2]),
    .record_data    (record_data[2]),
    .record_units   (record_units[2]),
    .record_ready   (record_ready[2]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .clearing       (lanes_clearing[2])
  );

  lane #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_lane3 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .fab_clk        (fab_clk),
    .fab_reset      (fab_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .test_enable    (scan_en),
    .lane_number    (2'd3),
    .tdata          (lane3_tdata),
    .tkeep          (lane3_tkeep),
    .tlast          (lane3_tlast),
    .tvalid         (lane3_tvalid),
    .tready         (lane3_tready),
    .record_valid   (record_valid[3]),
    .record_data    (record_data[3]),
    .record_units   (record_units[3]),
    .record_ready   (record_ready[3]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .clearing       (lanes_clearing[3])
  );

  merge u_merge (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_units (record_units),
    .record_ready (record_ready),
    .col_tdata    (col_tdata),
    .col_tkeep    (col_tkeep),
    .col_tlast    (col_tlast),
    .col_tvalid   (col_tvalid),
    .col_tready   (col_tready)
  );

  block_stop #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_block_stop (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .test_enable    (scan_en),
    .in_data        (ring_data[0]),
    .in_valid       (ring_valid[0]),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .lanes_clearing (lanes_clearing)
  );

  pass_through u_pass (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // scan chains are joined at layout
  assign scan_out = '0;

endmodule
