module gray_receive (
  input  logic       clk,
  input  logic       clear,
  input  logic [7:0] gray,
  input  logic [4:0] sideband_gray,
  output logic [7:0] pointer,
  output logic [4:0] sideband_pointer
);

  // gray to binary
  logic [7:0] binary;
  logic [4:0] sideband_binary;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(gray >> i);
    end
    for (int i = 0; i < 5; i++) begin
      sideband_binary[i] = ^(sideband_gray >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pointer <= '0;
      sideband_pointer <= '0;
    end else begin
      pointer <= binary;
      sideband_pointer <= sideband_binary;
    end
  end

endmodule
