module value_format (
  input  logic [15:0] tail_mask,
  input  logic [15:0] item_mask,
  input  logic        item_scalar,
  input  logic [3:0]  item_class,
  input  logic [3:0]  float_bytes,
  output logic [3:0]  tail_first,
  output logic [4:0]  tail_count,
  output logic [3:0]  item_first,
  output logic [4:0]  item_count
);

  logic [4:0] segment_count;
  logic [4:0] scalar_count;

  // string pieces
  always_comb begin
    tail_first = 4'd0;
    item_first = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (tail_mask[w]) begin
        tail_first = 4'(w);
      end
      if (item_mask[w]) begin
        item_first = 4'(w);
      end
    end
  end

  always_comb begin
    tail_count = 5'd0;
    segment_count = 5'd0;
    for (int w = 0; w < 16; w++) begin
      tail_count = tail_count + {4'd0, tail_mask[w]};
      segment_count = segment_count + {4'd0, item_mask[w]};
    end
  end

  // scalars
  always_comb begin
    case (item_class)
      4'd2:    scalar_count = {1'b0, float_bytes};
      4'd3:    scalar_count = 5'd1;
      default: scalar_count = 5'd8;
    endcase
  end

  assign item_count = item_scalar ? scalar_count : segment_count;

endmodule
