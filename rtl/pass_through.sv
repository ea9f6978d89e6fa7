module pass_through (
  input  logic         clk,
  input  logic         reset,
  input  logic [287:0] pass_in,
  output logic [287:0] pass_out
);

  logic [287:0] stage_west;
  logic [287:0] stage_east;

  // data, no reset
  always_ff @(posedge clk) begin
    stage_west[255:0] <= pass_in[255:0];
    stage_east[255:0] <= stage_west[255:0];
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_west[287:256] <= '0;
      stage_east[287:256] <= '0;
    end else begin
      stage_west[287:256] <= pass_in[287:256];
      stage_east[287:256] <= stage_west[287:256];
    end
  end

  assign pass_out = stage_east;

endmodule
