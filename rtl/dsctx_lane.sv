// Mapper lane

module dsctx_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  phase,

  input  logic        buffer_write,
  input  logic [5:0]  buffer_address,
  input  logic [27:0] buffer_data,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        map_enable,
  input  logic [1:0]  map_index,
  input  logic [5:0]  map_offset,
  input  logic [2:0]  map_bits,
  input  logic        point_enable,

  input  logic        table_request,
  input  logic [3:0]  table_lane,
  input  logic [5:0]  table_entry,
  input  logic        table_write,
  input  logic [20:0] table_data,
  output logic        table_done,
  output logic [20:0] table_rdata,

  output logic [19:0] point,
  output logic        symbol_parity_error,
  output logic        table_parity_error
);

  logic        reset;
  logic        read_slot;

  logic        buffer_enable;
  logic        buffer_write_pin;
  logic [5:0]  buffer_address_pin;
  logic [27:0] buffer_read;

  logic [6:0]  symbol;
  logic        symbol_good;
  logic [5:0]  field_mask;
  logic [5:0]  entry;

  logic        access_take;
  logic        access_pending;
  logic        access_write;
  logic [5:0]  access_entry;
  logic [20:0] access_data;
  logic        access_read_done;
  logic [20:0] access_result;

  logic        table_enable;
  logic        table_write_pin;
  logic [5:0]  table_address_pin;
  logic [20:0] table_read;
  logic        point_good;

  // register the core reset
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // The phase counter reads 1 before a slot-1 edge, so its high bit,
  // inverted and sampled here, is high in the cycle before a slot-0 edge.
  always_ff @(posedge clk) begin
    read_slot <= ~phase[1];
  end

  // share the symbol buffer between mapper read and demux write
  assign buffer_enable      = read_slot ? read_enable : buffer_write;
  assign buffer_write_pin   = ~read_slot & buffer_write;
  assign buffer_address_pin = read_slot ? read_address : buffer_address;

  dsctx_sram_64x28 u_symbol_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write_pin),
    .address    (buffer_address_pin),
    .write_data (buffer_data),
    .read_data  (buffer_read)
  );

  // Register the slot-0 read data at the slot-1 edge, before a write there
  // changes the macro's output.
  always_ff @(posedge clk) begin
    if (~read_slot & map_enable) begin
      symbol <= buffer_read[7*map_index +: 7];
    end
  end

  // Check the symbol and form the table entry from its low map_bits bits,
  // the field that the period's profile gives this subcarrier. A period
  // that underruns reads a symbol stored under an earlier profile, which
  // can be wider; with no bits the entry is the offset itself.
  assign symbol_good = ~(^symbol);
  assign field_mask  = ~(6'h3F << map_bits);
  assign entry       = map_offset + (symbol_good ? (symbol[5:0] & field_mask) : 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_parity_error <= 1'b0;
    end else begin
      symbol_parity_error <= read_slot & map_enable & ~symbol_good;
    end
  end

  // take a table access at a slot-0 edge, perform it at the slot-1 edge
  assign access_take = read_slot & table_request & (table_lane == 4'(LANE)) & ~access_read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending   <= 1'b0;
      access_read_done <= 1'b0;
      table_done       <= 1'b0;
    end else begin
      access_pending   <= access_take;
      access_read_done <= ~read_slot & access_pending;
      table_done       <= access_read_done;
    end
  end

  // Register the accessed word at the next slot-0 edge and only then report
  // it done, so that the configuration reads a register near the lane and not
  // the SRAM output across the block.
  always_ff @(posedge clk) begin
    if (access_read_done) begin
      access_result <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (access_take) begin
      access_write <= table_write;
      access_entry <= table_entry;
      access_data  <= table_data;
    end
  end

  // share the table between mapper read and table access
  assign table_enable      = read_slot ? map_enable : access_pending;
  assign table_write_pin   = ~read_slot & access_pending & access_write;
  assign table_address_pin = read_slot ? entry : access_entry;

  dsctx_sram_64x21 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write_pin),
    .address    (table_address_pin),
    .write_data (access_data),
    .read_data  (table_read)
  );

  assign table_rdata = table_done ? access_result : 21'd0;

  // check the point and hold it for the symbol vector
  assign point_good = ~(^table_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      point              <= '0;
      table_parity_error <= 1'b0;
    end else if (~read_slot) begin
      point              <= (point_enable & point_good) ? table_read[19:0] : 20'd0;
      table_parity_error <= point_enable & ~point_good;
    end else begin
      table_parity_error <= 1'b0;
    end
  end

endmodule
