module path_table (
  input  logic        clk,
  input  logic        reset,

  input  logic        lookup_valid,
  input  logic [63:0] lookup_id,
  output logic        lookup_hold,
  output logic        result_valid,
  output logic        result_hit,
  output logic [6:0]  result_column,

  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_bank,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data,
  output logic        clearing
);

  logic [7:0]  clear_index;
  logic        clearing_next;
  logic        access_cycle;
  logic        lookup_taken;
  logic        lookup_pending;
  logic [63:0] lookup_key;

  logic        bank0_enable;
  logic        bank0_write;
  logic [7:0]  bank0_address;
  logic [63:0] bank0_read_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic [7:0]  bank1_address;
  logic [63:0] bank1_read_data;
  logic [63:0] bank_write_data;

  logic        bank0_hit;
  logic        bank1_hit;

  // clear after core reset
  assign clearing_next = clearing && clear_index != 8'd255;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else begin
      clearing <= clearing_next;
      if (clearing) begin
        clear_index <= clear_index + 8'd1;
      end
    end
  end

  // ring access slot
  // The decoder sees lookup_hold from a register, so the hold is decided one
  // cycle ahead and the ring access takes the port in the following cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_cycle <= 1'b0;
      lookup_hold <= 1'b1;
      table_done <= 1'b0;
    end else begin
      access_cycle <= table_request;
      lookup_hold <= table_request || clearing_next;
      table_done <= access_cycle;
    end
  end

  assign table_read_data = table_bank ? bank1_read_data : bank0_read_data;

  // macro ports
  assign lookup_taken = lookup_valid && !lookup_hold;

  assign bank0_enable = clearing || lookup_taken || (access_cycle && !table_bank);
  assign bank0_write = clearing || (access_cycle && table_write && !table_bank);
  assign bank1_enable = clearing || lookup_taken || (access_cycle && table_bank);
  assign bank1_write = clearing || (access_cycle && table_write && table_bank);
  assign bank_write_data = clearing ? 64'd0 : table_write_data;

  always_comb begin
    if (clearing) begin
      bank0_address = clear_index;
      bank1_address = clear_index;
    end else if (access_cycle) begin
      bank0_address = table_index;
      bank1_address = table_index;
    end else begin
      bank0_address = lookup_id[7:0];
      bank1_address = lookup_id[15:8];
    end
  end

  ram_256x64 u_bank0 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (bank_write_data),
    .read_data    (bank0_read_data)
  );

  ram_256x64 u_bank1 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (bank_write_data),
    .read_data    (bank1_read_data)
  );

  // compare and bank select
  always_ff @(posedge clk) begin
    lookup_key <= lookup_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_taken;
    end
  end

  assign bank0_hit = bank0_read_data[63] && bank0_read_data[55:0] == lookup_key[63:8];
  assign bank1_hit = bank1_read_data[63] && bank1_read_data[55:0] == {lookup_key[63:16], lookup_key[7:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_column <= '0;
    end else begin
      result_valid <= lookup_pending;
      result_hit <= lookup_pending && (bank0_hit || bank1_hit);
      result_column <= bank0_hit ? bank0_read_data[62:56] : bank1_read_data[62:56];
    end
  end

  // the ring access never meets the clear or a second access
  // The checks below start at the domain's first reset: before it the
  // registers hold their power-up values, which are random in simulation.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen && table_request) begin
      assert (!clearing && !access_cycle)
      else $error("path_table: table request during the clear or a ring access");
    end
  end

endmodule
