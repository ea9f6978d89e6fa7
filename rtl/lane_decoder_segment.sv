module lane_decoder_segment (
  input  logic [127:0] bytes,
  input  logic [3:0]   first,
  input  logic [4:0]   count,
  output logic [127:0] value
);

  logic [127:0] shifted;
  logic [15:0]  keep;

  assign shifted = bytes >> {first, 3'd0};

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      keep[w] = 5'(w) < count;
    end
  end

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      value[8 * w +: 8] = keep[w] ? shifted[8 * w +: 8] : 8'd0;
    end
  end

endmodule
