module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stages;

  // the only asynchronously reset flops. the domain samples reset high on the
  // first and second rising edges after the pin rises and leaves it on the third
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // scan controls reset directly
  assign reset = test_mode ? !rst_n : stages[1];

endmodule
