module path_hash (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         piece_valid,
  input  logic         piece_first,
  input  logic         piece_last,
  input  logic [127:0] piece_bytes,
  input  logic [15:0]  piece_mask,
  input  logic [5:0]   piece_offset,
  input  logic [63:0]  parent_path,
  output logic         child_valid,
  output logic [63:0]  child_next,
  output logic [63:0]  child
);

  localparam logic [511:0] BIT_CONSTANT = {
    64'h91B632D6FF5D9D60,
    64'hD5A8F44C7AF1BC15,
    64'h4CC05C866CBA6E50,
    64'h1512562CB02B570D,
    64'h01ABDE40C1812D79,
    64'h0AD405E1DC10C575,
    64'h583956D7E450298D,
    64'hFBD4A203E4C409DB
  };

  // Input bits that feed output bit o of the position-rotated byte sum:
  // window position w, byte bit i contributes bit (o - w) mod 64 of C[i].
  function automatic logic [127:0] column_bits(int o);
    logic [127:0] bits;
    for (int w = 0; w < 16; w++) begin
      for (int i = 0; i < 8; i++) begin
        bits[8 * w + i] = BIT_CONSTANT[64 * i + (o - w + 64) % 64];
      end
    end
    return bits;
  endfunction

  // byte sum of the piece
  logic [127:0] masked;
  logic [63:0]  sum;
  logic [3:0]   first_position;
  logic [5:0]   amount;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      masked[8 * w +: 8] = piece_mask[w] ? piece_bytes[8 * w +: 8] : 8'd0;
    end
  end

  for (genvar o = 0; o < 64; o++) begin : g_sum
    localparam logic [127:0] COLUMN = column_bits(o);
    assign sum[o] = ^(masked & COLUMN);
  end

  always_comb begin
    first_position = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (piece_mask[w]) begin
        first_position = 4'(w);
      end
    end
  end

  assign amount = piece_offset - {2'd0, first_position};

  // stage registers
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [63:0] stage_sum;
  logic [5:0]  stage_amount;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && piece_valid) begin
      stage_first <= piece_first;
      stage_last <= piece_last;
      stage_sum <= sum;
      stage_amount <= amount;
    end
  end

  // rotate and fold into the key
  logic         fire;
  logic [127:0] doubled;
  logic [63:0]  rotated;
  logic [63:0]  parent_mix;

  assign fire = stage_valid && advance;
  assign doubled = {stage_sum, stage_sum} << stage_amount;
  assign rotated = doubled[127:64];
  assign parent_mix = {parent_path[62:0], parent_path[63]} ^ (parent_path >> 9);

  assign child_next = rotated ^ (stage_first ? parent_mix : child);
  assign child_valid = fire && stage_last;

  always_ff @(posedge clk) begin
    if (fire) begin
      child <= child_next;
    end
  end

endmodule
