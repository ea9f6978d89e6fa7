module item_stack #(
  parameter int STACK_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   clear,
  input  logic                   head_valid,
  input  logic [3:0]             head_class,
  input  logic [31:0]            head_count,
  input  logic                   head_count_zero,
  input  logic                   head_count_one,
  output logic                   role_top,
  output logic                   role_key,
  output logic                   role_value,
  output logic                   role_element,
  output logic                   head_error,
  output logic                   unfinished,
  output logic                   push,
  output logic [STACK_DEPTH-1:0] top_level,
  output logic [STACK_DEPTH-1:0] push_level,
  input  logic [STACK_DEPTH-1:0] path_write,
  input  logic [63:0]            path_write_data,
  input  logic [STACK_DEPTH-1:0] path_read,
  output logic [63:0]            path_read_data
);

  // open levels form a thermometer code from level 0
  logic [STACK_DEPTH-1:0] open;
  logic                   top_done;

  logic [31:0]            count [STACK_DEPTH];
  logic [STACK_DEPTH-1:0] is_map;
  logic [STACK_DEPTH-1:0] value_phase;
  logic [STACK_DEPTH-1:0] last_next;
  logic [STACK_DEPTH-1:0] exhausted;
  logic [63:0]            path [STACK_DEPTH];

  // top of the stack
  logic empty;
  logic top_map;
  logic top_value;

  always_comb begin
    for (int level = 0; level < STACK_DEPTH - 1; level++) begin
      top_level[level] = open[level] && !open[level + 1];
    end
    top_level[STACK_DEPTH - 1] = open[STACK_DEPTH - 1];
  end

  assign empty = !open[0];
  assign top_map = |(top_level & is_map);
  assign top_value = |(top_level & value_phase);

  // role and errors of the head
  logic container;
  logic counted;
  logic completes;

  assign container = head_class == 4'd6 || head_class == 4'd7;

  assign role_top = empty;
  assign role_key = !empty && top_map && !top_value;
  assign role_value = !empty && top_map && top_value;
  assign role_element = !empty && !top_map;

  assign head_error = head_valid && ((empty && top_done)
                                     || (role_key && container)
                                     || (container && !head_count_zero && open[STACK_DEPTH - 1]));

  assign counted = head_valid && !head_error;
  assign push = counted && container && !head_count_zero;
  assign completes = counted && !push;

  // closing levels
  // A level is ready to close when it is above the top, when it is the top and
  // this head is its last entry, or when it is below the top with no entries
  // left. Every level from the top down to the first one not ready closes, so
  // a suffix AND replaces a ripple through the levels.
  logic [STACK_DEPTH-1:0] ready;
  logic [STACK_DEPTH-1:0] closing;

  always_comb begin
    for (int level = 0; level < STACK_DEPTH; level++) begin
      ready[level] = !open[level] || (top_level[level] ? last_next[level] && completes : exhausted[level]);
    end
    for (int level = 0; level < STACK_DEPTH; level++) begin
      closing[level] = open[level] && &(ready >> level | ~({STACK_DEPTH{1'b1}} >> level));
    end
  end

  always_comb begin
    push_level[0] = push && !open[0];
    for (int level = 1; level < STACK_DEPTH; level++) begin
      push_level[level] = push && open[level - 1] && !open[level];
    end
  end

  // document state
  logic [STACK_DEPTH-1:0] open_next;
  logic                   top_done_next;

  assign open_next = (open & ~closing) | push_level;
  assign top_done_next = top_done || closing[0] || (empty && completes);
  assign unfinished = open_next[0] || !top_done_next;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      open <= '0;
      top_done <= 1'b0;
    end else begin
      open <= open_next;
      top_done <= top_done_next;
    end
  end

  // top count
  // One decrementer serves every level, because only the top level counts.
  logic [31:0] top_count;
  logic [31:0] count_less;
  logic        count_one;
  logic        count_two;

  always_comb begin
    top_count = '0;
    for (int level = 0; level < STACK_DEPTH; level++) begin
      top_count = top_count | ({32{top_level[level]}} & count[level]);
    end
  end

  assign count_less = top_count - 32'd1;
  assign count_one = top_count == 32'd1;
  assign count_two = top_count == 32'd2;

  // levels
  for (genvar level = 0; level < STACK_DEPTH; level++) begin : g_level
    logic load;
    logic level_clk;

    assign load = push_level[level] || (counted && top_level[level]);

    clock_gate u_level_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (level_clk)
    );

    logic [31:0] level_count;
    logic        level_map;
    logic        level_value;
    logic        level_last;
    logic        level_exhausted;

    always_ff @(posedge level_clk) begin
      if (push_level[level]) begin
        level_count <= head_count;
        level_map <= head_class == 4'd7;
        level_value <= 1'b0;
        level_last <= head_class == 4'd6 && head_count_one;
        level_exhausted <= 1'b0;
      end else if (level_map && !level_value) begin
        level_value <= 1'b1;
        level_last <= count_one;
      end else begin
        level_count <= count_less;
        level_value <= 1'b0;
        level_last <= !level_map && count_two;
        level_exhausted <= count_one;
      end
    end

    assign count[level] = level_count;
    assign is_map[level] = level_map;
    assign value_phase[level] = level_value;
    assign last_next[level] = level_last;
    assign exhausted[level] = level_exhausted;

    // the top-level container always has the root path ID
    if (level == 0) begin : g_root
      assign path[level] = 64'd0;
    end else begin : g_path
      logic        path_clk;
      logic [63:0] level_path;

      // the path ID is written a cycle after the push, once the key hash is done
      clock_gate u_path_gate (
        .clk         (clk),
        .enable      (path_write[level]),
        .test_enable (test_enable),
        .gated_clk   (path_clk)
      );

      // Path IDs are kept inverted, which suits the library's flops with an
      // inverting output and saves an inverter on most bits.
      always_ff @(posedge path_clk) begin
        level_path <= ~path_write_data;
      end

      assign path[level] = ~level_path;
    end
  end

  always_comb begin
    path_read_data = '0;
    for (int level = 0; level < STACK_DEPTH; level++) begin
      path_read_data = path_read_data | ({64{path_read[level]}} & path[level]);
    end
  end

endmodule
