module lane_decoder_segment (
  input  logic [127:0] bytes,
  input  logic [15:0]  mask,
  output logic [127:0] value,
  output logic [4:0]   count
);

  logic [127:0] masked;
  logic [3:0]   first_position;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      masked[8 * w +: 8] = mask[w] ? bytes[8 * w +: 8] : 8'd0;
    end
  end

  always_comb begin
    first_position = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (mask[w]) begin
        first_position = 4'(w);
      end
    end
  end

  always_comb begin
    count = 5'd0;
    for (int w = 0; w < 16; w++) begin
      count = count + {4'd0, mask[w]};
    end
  end

  assign value = masked >> {first_position, 3'd0};

endmodule
