// Bench constants, vector layout and the synthetic embedding table
package sge_tb_pkg;

  // Memory image window; every other address reads the synthetic table
  localparam logic [39:0] IMAGE_BASE = 40'h00_4000_0000;
  localparam int IMAGE_WORDS = 8192;

  // Vector files
  localparam int CFG_WORDS = 2048;
  localparam int EXP_BAGS = 4096;
  localparam int CFG_DESC = 128;
  localparam int CFG_READ_ERR = 16;
  localparam int CFG_WRITE_ERR = 48;

  // Bag flags
  localparam int FLAG_MUST = 0;
  localparam int FLAG_MAY = 1;
  localparam int FLAG_ERR = 2;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_DONE_COUNT = 12'h014;
  localparam logic [11:0] REG_ERR_COUNT = 12'h018;
  localparam logic [11:0] REG_ERR_INFO = 12'h01C;
  localparam logic [11:0] REG_DESC_STAGE = 12'h020;
  localparam logic [11:0] REG_PUSH = 12'h040;
  localparam logic [11:0] REG_PWR_CMD = 12'h044;
  localparam logic [11:0] REG_QUEUE_HEAD = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5347_4531;

  // Power states
  localparam int PWR_OFF = 0;
  localparam int PWR_WAIT_RAIL = 1;
  localparam int PWR_RESET = 2;
  localparam int PWR_ON = 3;
  localparam int PWR_DRAIN = 4;
  localparam int PWR_ISOLATE = 5;

  // Failure causes
  localparam int CAUSE_LIST = 1;
  localparam int CAUSE_ROW = 2;
  localparam int CAUSE_WRITE = 3;
  localparam int CAUSE_RAIL = 4;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Filler for data lines while their valid is low, the same in every run and drawn without $urandom
  function automatic logic [511:0] idle_junk(input longint seed);
    logic [511:0] junk;
    for (int word = 0; word < 16; word++) begin
      junk[32 * word +: 32] = mix32(32'(seed) ^ (32'(word) * 32'h9E37_79B9));
    end
    return junk;
  endfunction

  // One BF16 element of the table, from its beat address and lane.
  // Rare codes give subnormals, infinities, NaNs, zeros, tiny and huge values.
  function automatic logic [15:0] table_element(input logic [39:0] address, input int lane);
    logic [34:0] beat_index;
    logic [31:0] high_mix;
    logic [31:0] hash;
    logic [9:0]  kind;
    logic        sign;
    logic [6:0]  mantissa;
    logic [13:0] spread;
    logic [7:0]  exponent;

    beat_index = address[39:5];
    high_mix = mix32({25'd0, beat_index[34:28]} + 32'h9E37_79B9);
    hash = mix32({beat_index[27:0], lane[3:0]} ^ high_mix);
    kind = hash[9:0];
    sign = hash[10];
    mantissa = hash[17:11];
    spread = hash[31:18];

    if (kind < 10'd6) begin
      exponent = 8'd0;
      mantissa = mantissa | 7'd1;
    end else if (kind < 10'd8) begin
      exponent = 8'd255;
      mantissa = 7'd0;
    end else if (kind == 10'd8) begin
      exponent = 8'd255;
      mantissa = mantissa | 7'd1;
    end else if (kind < 10'd40) begin
      exponent = 8'd0;
      mantissa = 7'd0;
    end else if (kind < 10'd52) begin
      exponent = 8'(32'd1 + 32'(spread) % 32'd3);
    end else if (kind < 10'd56) begin
      exponent = 8'(32'd250 + 32'(spread) % 32'd5);
    end else begin
      exponent = 8'(32'd112 + 32'(spread) % 32'd31);
    end

    return {sign, exponent, mantissa};
  endfunction

  function automatic logic [255:0] table_beat(input logic [39:0] address);
    logic [255:0] beat;
    for (int lane = 0; lane < 16; lane++) begin
      beat[16 * lane +: 16] = table_element(address, lane);
    end
    return beat;
  endfunction

  function automatic bit in_image(input logic [39:0] address);
    return address >= IMAGE_BASE && address < IMAGE_BASE + 40'(IMAGE_WORDS * 32);
  endfunction

  function automatic int image_index(input logic [39:0] address);
    return int'((address - IMAGE_BASE) >> 5);
  endfunction

endpackage
