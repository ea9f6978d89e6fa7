module lane #(
  parameter int STACK_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         test_enable,
  input  logic [1:0]   lane_number,

  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,

  output logic         record_valid,
  output logic [191:0] record_data,
  output logic [1:0]   record_units,
  input  logic         record_ready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         clearing
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [4:0]   beat_count;
  logic         beat_bad;
  logic         beat_ready;
  logic         flushing;
  logic         flush_hold;

  logic         lookup_valid;
  logic [63:0]  lookup_id;
  logic         lookup_hold;
  logic         result_valid;
  logic         result_hit;
  logic [6:0]   result_column;

  logic         format_msgpack;
  logic         count_document;
  logic         count_error;
  logic         count_flush;
  logic [15:0]  key_delay;
  logic         key_delay_clear;

  logic         table_request;
  logic         table_write;
  logic         table_bank;
  logic [7:0]   table_index;
  logic [63:0]  table_write_data;
  logic         table_done;
  logic [63:0]  table_read_data;

  logic         access_request;
  logic         access_write;
  logic [11:0]  access_address;
  logic [63:0]  access_write_data;
  logic         access_acknowledge;
  logic [63:0]  access_read_data;
  logic [1:0]   access_status;

  lane_fifo u_fifo (
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .test_enable     (test_enable),
    .tdata           (tdata),
    .tkeep           (tkeep),
    .tlast           (tlast),
    .tvalid          (tvalid),
    .tready          (tready),
    .tables_clearing (clearing),
    .flush_hold      (flush_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_count      (beat_count),
    .beat_bad        (beat_bad),
    .beat_ready      (beat_ready),
    .flushing        (flushing)
  );

  lane_decoder #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_decoder (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_enable     (test_enable),
    .lane_number     (lane_number),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_count      (beat_count),
    .beat_bad        (beat_bad),
    .beat_ready      (beat_ready),
    .flushing        (flushing),
    .flush_hold      (flush_hold),
    .lookup_valid    (lookup_valid),
    .lookup_id       (lookup_id),
    .lookup_hold     (lookup_hold),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .result_column   (result_column),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_units    (record_units),
    .record_ready    (record_ready),
    .format_msgpack  (format_msgpack),
    .count_document  (count_document),
    .count_error     (count_error),
    .count_flush     (count_flush),
    .key_delay       (key_delay),
    .key_delay_clear (key_delay_clear)
  );

  path_table u_table (
    .clk              (core_clk),
    .reset            (core_reset),
    .lookup_valid     (lookup_valid),
    .lookup_id        (lookup_id),
    .lookup_hold      (lookup_hold),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_column    (result_column),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_bank       (table_bank),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .clearing         (clearing)
  );

  lane_registers u_registers (
    .clk                (core_clk),
    .reset              (core_reset),
    .test_enable        (test_enable),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_status      (access_status),
    .format_msgpack     (format_msgpack),
    .count_document     (count_document),
    .count_error        (count_error),
    .count_flush        (count_flush),
    .key_delay          (key_delay),
    .key_delay_clear    (key_delay_clear),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_bank         (table_bank),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .clearing           (clearing)
  );

  ring_stop u_stop (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .test_enable        (test_enable),
    .lane_number        (lane_number),
    .in_data            (ring_in_data),
    .in_valid           (ring_in_valid),
    .out_data           (ring_out_data),
    .out_valid          (ring_out_valid),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_status      (access_status),
    .core_busy          (clearing)
  );

endmodule
