module value_format (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         flush,
  input  logic [127:0] step_bytes,
  input  logic [63:0]  step_argument,
  input  logic [3:0]   step_float_bytes,
  input  logic         tail_valid,
  input  logic [3:0]   tail_kind,
  input  logic [15:0]  tail_mask,
  input  logic         tail_pop,
  input  logic         item_valid,
  input  logic         item_scalar,
  input  logic [3:0]   item_kind,
  input  logic [15:0]  item_mask,
  input  logic         item_last,
  input  logic         item_pop,
  input  logic         item_emit,
  output logic         tail_entry_valid,
  output logic [3:0]   tail_entry_kind,
  output logic [4:0]   tail_entry_count,
  output logic [127:0] tail_entry_value,
  output logic         tail_entry_pop,
  output logic         item_entry_valid,
  output logic [3:0]   item_entry_kind,
  output logic         item_entry_last,
  output logic [4:0]   item_entry_count,
  output logic [127:0] item_entry_value,
  output logic         item_entry_pop,
  output logic         item_entry_emit
);

  // segments
  logic [127:0] tail_value;
  logic [4:0]   tail_count;
  logic [127:0] segment_value;
  logic [4:0]   segment_count;

  lane_decoder_segment u_tail_segment (
    .bytes (step_bytes),
    .mask  (tail_mask),
    .value (tail_value),
    .count (tail_count)
  );

  lane_decoder_segment u_item_segment (
    .bytes (step_bytes),
    .mask  (item_mask),
    .value (segment_value),
    .count (segment_count)
  );

  // scalars
  logic [63:0] scalar_value;
  logic [4:0]  scalar_count;

  always_comb begin
    case (item_kind)
      4'd3:    scalar_count = {1'b0, step_float_bytes};
      4'd4:    scalar_count = 5'd1;
      default: scalar_count = 5'd8;
    endcase
  end

  assign scalar_value = item_kind == 4'd4 ? {56'd0, step_argument[7:0]} : step_argument;

  // stage registers
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      tail_entry_valid <= 1'b0;
      item_entry_valid <= 1'b0;
    end else if (advance) begin
      tail_entry_valid <= tail_valid;
      item_entry_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && tail_valid) begin
      tail_entry_kind <= tail_kind;
      tail_entry_count <= tail_count;
      tail_entry_value <= tail_value;
      tail_entry_pop <= tail_pop;
    end
    if (advance && item_valid) begin
      item_entry_kind <= item_kind;
      item_entry_last <= item_last;
      item_entry_count <= item_scalar ? scalar_count : segment_count;
      item_entry_value <= item_scalar ? {64'd0, scalar_value} : segment_value;
      item_entry_pop <= item_pop;
      item_entry_emit <= item_emit;
    end
  end

endmodule
