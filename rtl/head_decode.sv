module head_decode (
  input  logic [71:0] head_bytes,
  input  logic        format_msgpack,
  output logic [3:0]  head_length,
  output logic [3:0]  item_class,
  output logic [63:0] argument,
  output logic [3:0]  float_bytes,
  output logic        is_string,
  output logic        is_container,
  output logic        is_tag,
  output logic        error
);

  localparam logic [3:0] CLASS_UNSIGNED = 4'd0;
  localparam logic [3:0] CLASS_SIGNED = 4'd1;
  localparam logic [3:0] CLASS_FLOAT = 4'd2;
  localparam logic [3:0] CLASS_SIMPLE = 4'd3;
  localparam logic [3:0] CLASS_BYTES = 4'd4;
  localparam logic [3:0] CLASS_TEXT = 4'd5;
  localparam logic [3:0] CLASS_ARRAY = 4'd6;
  localparam logic [3:0] CLASS_MAP = 4'd7;
  localparam logic [3:0] CLASS_TAG = 4'd8;

  logic [7:0]  initial_byte;
  logic [2:0]  major;
  logic [4:0]  information;
  logic [3:0]  extra_bytes;
  logic [7:0]  immediate;
  logic [63:0] raw;
  logic        code_error;
  logic        range_error;

  assign initial_byte = head_bytes[7:0];
  assign major = initial_byte[7:5];
  assign information = initial_byte[4:0];

  // class, argument size and immediate value
  always_comb begin
    item_class = CLASS_UNSIGNED;
    extra_bytes = 4'd0;
    immediate = 8'd0;
    float_bytes = 4'd0;
    code_error = 1'b0;
    if (!format_msgpack) begin
      immediate = {3'd0, information};
      case (information)
        5'd24: extra_bytes = 4'd1;
        5'd25: extra_bytes = 4'd2;
        5'd26: extra_bytes = 4'd4;
        5'd27: extra_bytes = 4'd8;
        5'd28, 5'd29, 5'd30, 5'd31: code_error = 1'b1;
        default: extra_bytes = 4'd0;
      endcase
      case (major)
        3'd0: item_class = CLASS_UNSIGNED;
        3'd1: item_class = CLASS_SIGNED;
        3'd2: item_class = CLASS_BYTES;
        3'd3: item_class = CLASS_TEXT;
        3'd4: item_class = CLASS_ARRAY;
        3'd5: item_class = CLASS_MAP;
        3'd6: item_class = CLASS_TAG;
        default: begin
          item_class = CLASS_SIMPLE;
          if (information == 5'd25 || information == 5'd26 || information == 5'd27) begin
            item_class = CLASS_FLOAT;
            float_bytes = extra_bytes;
          end
        end
      endcase
    end else begin
      casez (initial_byte)
        8'b0???_????: begin
          item_class = CLASS_UNSIGNED;
          immediate = initial_byte;
        end
        8'b1000_????: begin
          item_class = CLASS_MAP;
          immediate = {4'd0, initial_byte[3:0]};
        end
        8'b1001_????: begin
          item_class = CLASS_ARRAY;
          immediate = {4'd0, initial_byte[3:0]};
        end
        8'b101?_????: begin
          item_class = CLASS_TEXT;
          immediate = {3'd0, initial_byte[4:0]};
        end
        8'hc0: begin
          item_class = CLASS_SIMPLE;
          immediate = 8'd22;
        end
        8'hc2: begin
          item_class = CLASS_SIMPLE;
          immediate = 8'd20;
        end
        8'hc3: begin
          item_class = CLASS_SIMPLE;
          immediate = 8'd21;
        end
        8'hc4: begin
          item_class = CLASS_BYTES;
          extra_bytes = 4'd1;
        end
        8'hc5: begin
          item_class = CLASS_BYTES;
          extra_bytes = 4'd2;
        end
        8'hc6: begin
          item_class = CLASS_BYTES;
          extra_bytes = 4'd4;
        end
        8'hca: begin
          item_class = CLASS_FLOAT;
          extra_bytes = 4'd4;
          float_bytes = 4'd4;
        end
        8'hcb: begin
          item_class = CLASS_FLOAT;
          extra_bytes = 4'd8;
          float_bytes = 4'd8;
        end
        8'hcc: begin
          item_class = CLASS_UNSIGNED;
          extra_bytes = 4'd1;
        end
        8'hcd: begin
          item_class = CLASS_UNSIGNED;
          extra_bytes = 4'd2;
        end
        8'hce: begin
          item_class = CLASS_UNSIGNED;
          extra_bytes = 4'd4;
        end
        8'hcf: begin
          item_class = CLASS_UNSIGNED;
          extra_bytes = 4'd8;
        end
        8'hd0: begin
          item_class = CLASS_SIGNED;
          extra_bytes = 4'd1;
        end
        8'hd1: begin
          item_class = CLASS_SIGNED;
          extra_bytes = 4'd2;
        end
        8'hd2: begin
          item_class = CLASS_SIGNED;
          extra_bytes = 4'd4;
        end
        8'hd3: begin
          item_class = CLASS_SIGNED;
          extra_bytes = 4'd8;
        end
        8'hd9: begin
          item_class = CLASS_TEXT;
          extra_bytes = 4'd1;
        end
        8'hda: begin
          item_class = CLASS_TEXT;
          extra_bytes = 4'd2;
        end
        8'hdb: begin
          item_class = CLASS_TEXT;
          extra_bytes = 4'd4;
        end
        8'hdc: begin
          item_class = CLASS_ARRAY;
          extra_bytes = 4'd2;
        end
        8'hdd: begin
          item_class = CLASS_ARRAY;
          extra_bytes = 4'd4;
        end
        8'hde: begin
          item_class = CLASS_MAP;
          extra_bytes = 4'd2;
        end
        8'hdf: begin
          item_class = CLASS_MAP;
          extra_bytes = 4'd4;
        end
        8'b111?_????: begin
          item_class = CLASS_SIGNED;
          immediate = initial_byte;
        end
        default: code_error = 1'b1;
      endcase
    end
  end

  // big-endian argument bytes
  always_comb begin
    case (extra_bytes)
      4'd1: raw = {56'd0, head_bytes[15:8]};
      4'd2: raw = {48'd0, head_bytes[15:8], head_bytes[23:16]};
      4'd4: raw = {32'd0, head_bytes[15:8], head_bytes[23:16], head_bytes[31:24], head_bytes[39:32]};
      4'd8: raw = {head_bytes[15:8], head_bytes[23:16], head_bytes[31:24], head_bytes[39:32],
                   head_bytes[47:40], head_bytes[55:48], head_bytes[63:56], head_bytes[71:64]};
      default: raw = {56'd0, immediate};
    endcase
  end

  // the argument leaves unsigned, sign handling follows the head selection
  assign argument = raw;
  assign head_length = 4'd1 + extra_bytes;
  assign is_string = item_class == CLASS_BYTES || item_class == CLASS_TEXT;
  assign is_container = item_class == CLASS_ARRAY || item_class == CLASS_MAP;
  assign is_tag = item_class == CLASS_TAG;

  // range errors
  always_comb begin
    range_error = 1'b0;
    if (!format_msgpack) begin
      if (item_class == CLASS_SIGNED) begin
        range_error = raw[63];
      end else if (is_string || is_container) begin
        range_error = |raw[63:32];
      end
    end
  end

  assign error = code_error || range_error;

endmodule
