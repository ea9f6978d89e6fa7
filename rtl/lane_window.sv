module lane_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         skip_document,
  input  logic         format_msgpack,
  input  logic         flushing,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [4:0]   beat_count,
  input  logic         beat_bad,
  output logic         beat_ready,
  output logic         step_valid,
  output logic         step_head,
  output logic [3:0]   step_class,
  output logic [63:0]  step_argument,
  output logic [3:0]   step_float_bytes,
  output logic [127:0] step_bytes,
  output logic [15:0]  step_item_mask,
  output logic [15:0]  step_payload_mask,
  output logic [5:0]   step_item_offset,
  output logic         step_item_end,
  output logic         step_document_start,
  output logic         step_document_end,
  output logic         step_error,
  output logic [7:0]   step_head_age,
  output logic [15:0]  step_tail_mask,
  output logic         step_tail_end,
  output logic [5:0]   step_tail_offset,
  output logic [15:0]  step_tail_payload_mask
);

  localparam int SLOTS = 3;
  localparam int WINDOW = 24;
  localparam int EXTENDED = 40;
  localparam logic [6:0] FAR = 7'd127;

  // head plus payload length, saturated at 32
  function automatic logic [5:0] item_span(input logic [71:0] bytes, input logic msgpack);
    logic [7:0] code;
    logic [3:0] extra;
    logic       has_payload;
    logic [4:0] short_length;
    logic [7:0] low;
    logic       high;
    logic [5:0] total;

    code = bytes[7:0];
    extra = 4'd0;
    has_payload = 1'b0;
    short_length = 5'd0;
    if (!msgpack) begin
      case (code[4:0])
        5'd24: extra = 4'd1;
        5'd25: extra = 4'd2;
        5'd26: extra = 4'd4;
        5'd27: extra = 4'd8;
        default: extra = 4'd0;
      endcase
      has_payload = code[7:6] == 2'b01;
      if (code[4:3] != 2'b11) begin
        short_length = code[4:0];
      end
    end else begin
      casez (code)
        8'b101?_????: begin
          has_payload = 1'b1;
          short_length = code[4:0];
        end
        8'hc4, 8'hd9: begin
          has_payload = 1'b1;
          extra = 4'd1;
        end
        8'hc5, 8'hda: begin
          has_payload = 1'b1;
          extra = 4'd2;
        end
        8'hc6, 8'hdb: begin
          has_payload = 1'b1;
          extra = 4'd4;
        end
        8'hcc, 8'hd0: extra = 4'd1;
        8'hcd, 8'hd1, 8'hdc, 8'hde: extra = 4'd2;
        8'hca, 8'hce, 8'hd2, 8'hdd, 8'hdf: extra = 4'd4;
        8'hcb, 8'hcf, 8'hd3: extra = 4'd8;
        default: extra = 4'd0;
      endcase
    end

    case (extra)
      4'd1: begin
        low = bytes[15:8];
        high = 1'b0;
      end
      4'd2: begin
        low = bytes[23:16];
        high = |bytes[15:8];
      end
      4'd4: begin
        low = bytes[39:32];
        high = |bytes[31:8];
      end
      4'd8: begin
        low = bytes[71:64];
        high = |bytes[63:40];
      end
      default: begin
        low = {3'd0, short_length};
        high = 1'b0;
      end
    endcase

    total = 6'd1 + {2'd0, extra};
    if (has_payload) begin
      if (high || |low[7:5] || total + {1'b0, low[4:0]} >= 6'd32) begin
        total = 6'd32;
      end else begin
        total = total + {1'b0, low[4:0]};
      end
    end
    return total;
  endfunction

  // stream buffer
  logic [127:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_bad;
  logic [4:0]   slot_count [SLOTS];
  logic [2:0]   slot_fill;
  logic [SLOTS-1:0] slot_full;

  // window
  logic         window_valid;
  logic [7:0]   window_byte [WINDOW];
  logic [7:0]   position_age [16];
  logic [3:0]   follow_offset;
  logic         document_format;
  logic         document_first;
  logic         end_known;
  logic         end_in_window;
  logic [6:0]   remaining;
  logic         document_bad;
  logic         document_error;
  logic         skip_mode;

  // item in progress
  logic         head_in_window;
  logic [3:0]   head_position;
  logic [71:0]  head_bytes;
  logic [5:0]   head_end;
  logic [27:0]  item_blocks;
  logic [5:0]   item_rest;
  logic         item_reported;
  logic         item_string;
  logic [3:0]   head_left;
  logic [5:0]   item_offset;
  logic         tag_open;

  // buffered beats, followed by the beat taken in this cycle
  logic [127:0]     entry_data [SLOTS];
  logic [SLOTS-1:0] entry_last;
  logic [SLOTS-1:0] entry_bad;
  logic [4:0]       entry_count [SLOTS];
  logic [2:0]       entry_fill;
  logic             take;

  assign take = beat_valid && beat_ready;
  assign entry_fill = slot_fill + {2'd0, take};

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_full[j]) begin
        entry_data[j] = slot_data[j];
        entry_last[j] = slot_last[j];
        entry_bad[j] = slot_bad[j];
        entry_count[j] = slot_count[j];
      end else begin
        entry_data[j] = beat_data;
        entry_last[j] = beat_last;
        entry_bad[j] = beat_bad;
        entry_count[j] = beat_count;
      end
    end
  end

  // window bytes and the 16 bytes that follow them
  logic [8*WINDOW-1:0]   window_packed;
  logic [255:0]          follow_source;
  logic [127:0]          follow_packed;
  logic [8*EXTENDED-1:0] extended_packed;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      window_packed[8 * i +: 8] = window_byte[i];
    end
  end

  // slot 0 is read without the bypass. it is empty in a step only when the
  // document end is in the window, and the follow bytes then lie past the end.
  assign follow_source = {entry_data[1], slot_data[0]};
  assign follow_packed = 128'(follow_source >> {follow_offset, 3'd0});
  assign extended_packed = {follow_packed, window_packed};

  // first bytes of the next document
  logic                start_slot;
  logic [8*WINDOW-1:0] start_packed;

  assign start_slot = window_valid && !end_in_window;
  assign start_packed = start_slot ? {entry_data[2][63:0], entry_data[1]} : {entry_data[1][63:0], entry_data[0]};

  // the current head
  logic [3:0]  head_length;
  logic [3:0]  head_class;
  logic [63:0] head_argument;
  logic [3:0]  head_float_bytes;
  logic        head_string;
  logic        head_container;
  logic        head_tag;
  logic        head_error;

  head_decode u_decode (
    .head_bytes(head_bytes),
    .format_msgpack(document_format),
    .head_length(head_length),
    .item_class(head_class),
    .argument(head_argument),
    .float_bytes(head_float_bytes),
    .is_string(head_string),
    .is_container(head_container),
    .is_tag(head_tag),
    .error(head_error)
  );

  // bytes left of a long item
  // the count is kept as 16 * item_blocks + item_rest, with item_rest signed,
  // so that taking a head needs no carry across the length.
  logic [7:0] item_tail;
  logic       item_far;

  assign item_tail = {2'd0, item_blocks[1:0], 4'd0} + {{2{item_rest[5]}}, item_rest};
  assign item_far = item_blocks[27:2] != 26'd0;

  // the next head, at window position 0 to 31 before the step
  logic [4:0]  next_position;
  logic [71:0] next_bytes;
  logic [5:0]  next_span;
  logic [5:0]  start_span;

  assign next_position = head_in_window ? head_end[4:0] : item_tail[4:0];

  logic [191:0] next_by16;
  logic [127:0] next_by8;
  logic [95:0]  next_by4;
  logic [79:0]  next_by2;

  assign next_by16 = next_position[4] ? extended_packed[128 +: 192] : extended_packed[0 +: 192];
  assign next_by8 = next_position[3] ? next_by16[64 +: 128] : next_by16[0 +: 128];
  assign next_by4 = next_position[2] ? next_by8[32 +: 96] : next_by8[0 +: 96];
  assign next_by2 = next_position[1] ? next_by4[16 +: 80] : next_by4[0 +: 80];
  assign next_bytes = next_position[0] ? next_by2[8 +: 72] : next_by2[0 +: 72];
  assign next_span = item_span(next_bytes, document_format);
  assign start_span = item_span(start_packed[71:0], format_msgpack);

  // window advance
  // only registered values feed the advance. the end of the head is kept as a
  // window position, and the next head is decoded a cycle ahead from the
  // bytes at that end, so no decoder sits in this loop.
  logic        remaining_within;
  logic        selected_inside;
  logic        selected_before_document;
  logic        head_mode;
  logic [4:0]  advance;
  logic        document_ends;
  logic        can_step;
  logic        step;
  logic [6:0]  remaining_next;
  logic        window_valid_next;

  assign remaining_within = remaining <= 7'd16;
  assign head_mode = head_in_window && !skip_mode;
  assign selected_inside = head_end < 6'd16;
  assign selected_before_document = {1'b0, head_end} < remaining;

  always_comb begin
    if (head_mode && selected_inside) begin
      advance = selected_before_document ? head_end[4:0] : remaining[4:0];
      document_ends = !selected_before_document;
    end else begin
      advance = remaining_within ? remaining[4:0] : 5'd16;
      document_ends = remaining_within;
    end
  end

  // a step must leave the window filled up to byte 23 or to the document
  // end, so it waits until the follow bytes are buffered.
  assign can_step = end_in_window || entry_fill >= 3'd2 || (slot_fill != 3'd0 && slot_last[0]);
  assign step = window_valid && can_step && !stall;

  // selected head
  logic        head_available;
  logic        head_taken;
  logic        head_fault;
  logic [3:0]  selected_length;
  logic [3:0]  selected_class;
  logic [63:0] selected_field;
  logic [63:0] selected_argument;
  logic        selected_string;
  logic        selected_closed;
  logic        selected_tag;
  logic [7:0]  selected_age;

  assign head_available = head_mode && {3'd0, head_position} < remaining;
  assign head_fault = head_available && head_error;
  assign head_taken = head_available && !head_error;
  assign selected_length = head_length;
  assign selected_class = head_class;
  assign selected_field = head_argument;
  assign selected_string = head_string;
  assign selected_closed = head_container || head_tag;
  assign selected_tag = head_tag;

  assign selected_age = position_age[head_position];

  // signed values
  // a CBOR negative integer carries n for the value -1 - n, and MessagePack
  // integers are sign-extended from their own width.
  always_comb begin
    selected_argument = selected_field;
    if (selected_class == 4'd8) begin
      selected_argument = 64'd0;
    end else if (selected_class == 4'd1) begin
      if (!document_format) begin
        selected_argument = ~selected_field;
      end else begin
        case (selected_length)
          4'd3: selected_argument = {{48{selected_field[15]}}, selected_field[15:0]};
          4'd5: selected_argument = {{32{selected_field[31]}}, selected_field[31:0]};
          4'd9: selected_argument = selected_field;
          default: selected_argument = {{56{selected_field[7]}}, selected_field[7:0]};
        endcase
      end
    end
  end

  // next document
  logic       next_ready;
  logic       load;
  logic [1:0] drop;
  logic [2:0] fill_after_drop;
  logic       crosses_slot;

  assign next_ready = start_slot ? (entry_fill >= 3'd2 && (entry_last[1] || entry_fill >= 3'd3))
                                 : (entry_fill >= 3'd1 && (entry_last[0] || entry_fill >= 3'd2));
  assign load = next_ready && (window_valid ? step && document_ends : !stall);
  assign crosses_slot = {1'b0, follow_offset} + advance >= 5'd16;

  always_comb begin
    drop = 2'd0;
    if (step && document_ends) begin
      drop = {1'b0, start_slot} + {1'b0, next_ready};
    end else if (step) begin
      drop = {1'b0, !end_in_window && crosses_slot};
    end else if (load) begin
      drop = 2'd1;
    end
  end

  assign fill_after_drop = entry_fill - {1'b0, drop};

  // end of the next document
  logic       start_end_found;
  logic [6:0] start_remaining;
  logic       start_bad;

  always_comb begin
    start_end_found = 1'b0;
    start_remaining = FAR;
    start_bad = 1'b0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (j >= int'(start_slot) && j < int'(entry_fill) && entry_last[j]) begin
        start_end_found = 1'b1;
        start_remaining = 7'(16 * (j - int'(start_slot))) + {2'd0, entry_count[j]};
        start_bad = entry_bad[j];
      end
    end
  end

  // end of the current document arriving in this cycle
  logic [6:0] arriving_remaining;

  assign arriving_remaining = 7'd24 - {3'd0, follow_offset} + {slot_fill, 4'd0} + {2'd0, beat_count};

  // stream buffer
  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      slot_fill <= 3'd0;
      slot_full <= '0;
      slot_last <= '0;
      slot_bad <= '0;
      beat_ready <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (s + int'(drop) < SLOTS) begin
          slot_last[s] <= entry_last[s + int'(drop)];
          slot_bad[s] <= entry_bad[s + int'(drop)];
        end
      end
      slot_fill <= fill_after_drop;
      for (int s = 0; s < SLOTS; s++) begin
        slot_full[s] <= int'(fill_after_drop) > s;
      end
      beat_ready <= fill_after_drop < 3'(SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if ((take || drop != 2'd0) && s + int'(drop) < SLOTS) begin
        slot_data[s] <= entry_data[s + int'(drop)];
        slot_count[s] <= entry_count[s + int'(drop)];
      end
    end
  end

  // window bytes
  logic [8*WINDOW-1:0] window_shifted;

  // advance is 16 only with its low bits clear, so the 16-byte move is a
  // separate last stage
  logic [247:0] window_by8;
  logic [215:0] window_by4;
  logic [199:0] window_by2;
  logic [191:0] window_by1;

  assign window_by8 = advance[3] ? extended_packed[64 +: 248] : extended_packed[0 +: 248];
  assign window_by4 = advance[2] ? window_by8[32 +: 216] : window_by8[0 +: 216];
  assign window_by2 = advance[1] ? window_by4[16 +: 200] : window_by4[0 +: 200];
  assign window_by1 = advance[0] ? window_by2[8 +: 192] : window_by2[0 +: 192];
  assign window_shifted = advance[4] ? extended_packed[128 +: 192] : window_by1;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < WINDOW; i++) begin
        window_byte[i] <= start_packed[8 * i +: 8];
      end
    end else if (step) begin
      for (int i = 0; i < WINDOW; i++) begin
        window_byte[i] <= window_shifted[8 * i +: 8];
      end
    end
  end

  // age of each window position: the cycles since its byte entered the
  // 16-byte window, counted while the window is valid and not stalled, and
  // held at 255. a step moves the ages down by the advance, and the positions
  // that enter the window start at 0.
  logic [127:0] ages_packed;
  logic [127:0] ages_moved;

  always_comb begin
    ages_packed = '0;
    for (int p = 0; p < 16; p++) begin
      ages_packed[8 * p +: 8] = position_age[p];
    end
  end

  assign ages_moved = ages_packed >> {advance, 3'b000};

  always_ff @(posedge clk) begin
    if (reset || flushing || load) begin
      for (int p = 0; p < 16; p++) begin
        position_age[p] <= 8'd0;
      end
    end else if (step) begin
      for (int p = 0; p < 16; p++) begin
        if (5'(p) < 5'd16 - advance) begin
          position_age[p] <= ages_moved[8 * p +: 8] + {7'd0, ages_moved[8 * p +: 8] != 8'd255};
        end else begin
          position_age[p] <= 8'd0;
        end
      end
    end else if (window_valid && !stall) begin
      for (int p = 0; p < 16; p++) begin
        position_age[p] <= position_age[p] + {7'd0, position_age[p] != 8'd255};
      end
    end
  end

  // document state
  logic step_visible;

  assign step_visible = step && (document_ends || (!skip_mode && !head_fault));

  always_comb begin
    remaining_next = remaining;
    if (load) begin
      remaining_next = start_remaining;
    end else if (window_valid && !end_known && take && beat_last) begin
      remaining_next = arriving_remaining - (step ? {2'd0, advance} : 7'd0);
    end else if (step && end_known) begin
      remaining_next = remaining - {2'd0, advance};
    end
  end

  assign window_valid_next = load || (window_valid && !(step && document_ends));

  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      window_valid <= 1'b0;
      document_first <= 1'b0;
      end_known <= 1'b0;
      end_in_window <= 1'b0;
      remaining <= FAR;
      document_bad <= 1'b0;
      document_error <= 1'b0;
      skip_mode <= 1'b0;
      follow_offset <= 4'd0;
      document_format <= 1'b0;
    end else if (load) begin
      window_valid <= 1'b1;
      document_first <= 1'b1;
      end_known <= start_end_found;
      end_in_window <= start_slot ? entry_last[1] : entry_last[0];
      remaining <= start_remaining;
      document_bad <= start_bad;
      document_error <= 1'b0;
      skip_mode <= 1'b0;
      follow_offset <= 4'd8;
      document_format <= format_msgpack;
    end else begin
      window_valid <= window_valid_next;
      remaining <= remaining_next;
      if (step_visible) begin
        document_first <= 1'b0;
      end
      if (step) begin
        follow_offset <= follow_offset + advance[3:0];
      end
      if (window_valid && !end_known && take) begin
        end_known <= beat_last;
        document_bad <= beat_last && beat_bad;
      end
      if (step && !end_in_window && crosses_slot && entry_last[0]) begin
        end_in_window <= 1'b1;
      end
      if (step && head_fault) begin
        document_error <= 1'b1;
        skip_mode <= 1'b1;
      end
      if (skip_document && window_valid && !document_first) begin
        skip_mode <= 1'b1;
      end
    end
  end

  // item state
  logic item_left_near;

  assign item_left_near = !item_far && (item_tail[7] || item_tail[6:5] == 2'd0);

  always_ff @(posedge clk) begin
    if (load) begin
      head_bytes <= start_packed[71:0];
      head_end <= start_span;
    end else if (step && !skip_mode && (head_in_window ? head_end < 6'd32 : item_left_near)) begin
      head_bytes <= next_bytes;
      head_end <= {2'd0, next_position[4] ? next_position[3:0] : 4'd0} + next_span;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flushing || load) begin
      head_in_window <= 1'b1;
      head_position <= 4'd0;
      item_blocks <= '0;
      item_rest <= 6'd0;
      item_reported <= 1'b0;
      item_string <= 1'b0;
      head_left <= 4'd0;
      item_offset <= 6'd0;
      tag_open <= 1'b0;
    end else if (step && !skip_mode) begin
      if (head_in_window) begin
        if (head_end < 6'd16) begin
          head_position <= 4'd0;
        end else if (head_end < 6'd32) begin
          head_position <= head_end[3:0];
        end else begin
          head_in_window <= 1'b0;
        end
        item_blocks <= selected_field[31:4];
        item_rest <= {2'd0, selected_field[3:0]} + {2'd0, head_position} + {2'd0, selected_length} - 6'd16;
        item_reported <= selected_closed;
        item_string <= selected_string;
        head_left <= {1'b0, head_position} + selected_length > 5'd16 ? 4'({1'b0, head_position} + selected_length - 5'd16) : 4'd0;
        item_offset <= {1'b0, advance} - {2'd0, head_position};
        tag_open <= selected_tag;
      end else begin
        if (item_left_near) begin
          head_in_window <= 1'b1;
          head_position <= item_rest[3:0];
        end
        item_blocks <= item_blocks - 28'd1;
        head_left <= 4'd0;
        item_offset <= item_offset + {1'b0, advance};
      end
    end
  end

  // step record
  logic [15:0] below_advance;
  logic [15:0] below_head;
  logic [15:0] below_payload;
  logic [15:0] below_head_left;
  logic [4:0]  payload_start;
  logic        end_beyond;
  logic        ended_inside;
  logic        tag_unfinished;

  assign payload_start = {1'b0, head_position} + {1'b0, selected_length};
  assign end_beyond = head_in_window ? {1'b0, head_position} > advance
                                     : item_far || (!item_tail[7] && item_tail[6:0] > {2'd0, advance});

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below_advance[i] = 5'(i) < advance;
      below_head[i] = 4'(i) < head_position;
      below_payload[i] = 5'(i) < payload_start;
      below_head_left[i] = 4'(i) < head_left;
    end
  end

  assign ended_inside = head_taken ? head_end > {1'b0, advance} : end_beyond;
  assign tag_unfinished = head_taken ? selected_tag : tag_open;

  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= step_visible;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      step_head <= head_taken;
      step_class <= selected_class;
      step_argument <= selected_argument;
      step_float_bytes <= head_float_bytes;
      for (int i = 0; i < 16; i++) begin
        step_bytes[8 * i +: 8] <= window_byte[i];
      end
      step_document_start <= document_first;
      step_document_end <= document_ends;
      step_head_age <= selected_age;
      step_error <= document_ends && (document_error || document_bad || head_fault
                                      || (!skip_mode && (ended_inside || tag_unfinished)));
      if (skip_mode || head_fault) begin
        step_item_mask <= '0;
        step_payload_mask <= '0;
        step_item_offset <= 6'd0;
        step_item_end <= 1'b0;
        step_tail_mask <= '0;
        step_tail_end <= 1'b0;
        step_tail_offset <= 6'd0;
        step_tail_payload_mask <= '0;
      end else if (head_taken) begin
        step_item_mask <= below_advance & ~below_head;
        step_payload_mask <= selected_string ? below_advance & ~below_payload : '0;
        step_item_offset <= 6'd0;
        step_item_end <= selected_closed || head_end <= {1'b0, advance};
        step_tail_mask <= below_head;
        step_tail_end <= head_position != 4'd0 && !item_reported;
        step_tail_offset <= item_offset;
        step_tail_payload_mask <= item_string ? below_head & ~below_head_left : '0;
      end else begin
        step_item_mask <= below_advance;
        step_payload_mask <= item_string ? below_advance & ~below_head_left : '0;
        step_item_offset <= item_offset;
        step_item_end <= !item_reported && !end_beyond;
        step_tail_mask <= '0;
        step_tail_end <= 1'b0;
        step_tail_offset <= 6'd0;
        step_tail_payload_mask <= '0;
      end
    end
  end

endmodule
