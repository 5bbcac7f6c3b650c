// FP32 adder of one lane in five stages: order the operands, align, add, normalise, round.
// Rounding is to nearest even. Subnormal inputs read as zero and a subnormal result is flushed to zero of its sign.
// NaN results are 0x7FC00000, and an exact zero from operands of opposite sign is +0.
// The result appears five cycles after the operands, with no stall and no reset.
module sge_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Results that bypass the datapath
  localparam logic [1:0] CLASS_NUMBER = 2'd0;
  localparam logic [1:0] CLASS_NAN = 2'd1;
  localparam logic [1:0] CLASS_INFINITY = 2'd2;
  localparam logic [1:0] CLASS_ZERO = 2'd3;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Leading zeros of a 32-bit word, by nibbles
  function automatic logic [4:0] leading_zero_count(input logic [31:0] value);
    logic [7:0] nibble_set;
    logic [1:0] nibble_zeros [8];
    logic [2:0] first_nibble;
    logic [3:0] nibble;

    for (int n = 0; n < 8; n++) begin
      nibble = value[31 - 4 * n -: 4];
      nibble_set[n] = nibble != 4'd0;
      if (nibble[3]) begin
        nibble_zeros[n] = 2'd0;
      end else if (nibble[2]) begin
        nibble_zeros[n] = 2'd1;
      end else if (nibble[1]) begin
        nibble_zeros[n] = 2'd2;
      end else begin
        nibble_zeros[n] = 2'd3;
      end
    end

    first_nibble = 3'd7;
    for (int n = 7; n >= 0; n--) begin
      if (nibble_set[n]) begin
        first_nibble = 3'(n);
      end
    end

    return {first_nibble, nibble_zeros[first_nibble]};
  endfunction

  // Stage 1: classify and order the operands
  logic       a_sign;
  logic       b_sign;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       a_zero;
  logic       b_zero;
  logic       a_nan;
  logic       b_nan;
  logic       a_infinity;
  logic       b_infinity;
  logic       swap;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [4:0] shift_a_larger;
  logic [4:0] shift_b_larger;
  logic [1:0] class_next;
  logic       class_sign_next;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];

  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
  assign a_infinity = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_infinity = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);

  // Larger magnitude first, so the difference is never negative
  assign swap = a[30:0] < b[30:0];

  // Alignment distance, saturated at 31
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign shift_a_larger = (a_minus_b[7:5] != 3'd0) ? 5'd31 : a_minus_b[4:0];
  assign shift_b_larger = (b_minus_a[7:5] != 3'd0) ? 5'd31 : b_minus_a[4:0];

  // Special results
  always_comb begin
    class_next = CLASS_NUMBER;
    class_sign_next = 1'b0;
    if (a_nan || b_nan || (a_infinity && b_infinity && (a_sign != b_sign))) begin
      class_next = CLASS_NAN;
    end else if (a_infinity || b_infinity) begin
      class_next = CLASS_INFINITY;
      class_sign_next = a_infinity ? a_sign : b_sign;
    end else if (a_zero && b_zero) begin
      class_next = CLASS_ZERO;
      class_sign_next = a_sign && b_sign;
    end
  end

  logic        stage1_sign;
  logic [7:0]  stage1_exponent;
  logic [22:0] stage1_large_fraction;
  logic [23:0] stage1_small_significand;
  logic [4:0]  stage1_shift;
  logic        stage1_subtract;
  logic [1:0]  stage1_class;
  logic        stage1_class_sign;

  // A zero larger operand means both are zero, which CLASS_ZERO covers, so its hidden bit is taken as 1.
  always_ff @(posedge clk) begin
    if (swap) begin
      stage1_sign <= b_sign;
      stage1_exponent <= b_exponent;
      stage1_large_fraction <= b[22:0];
      stage1_small_significand <= a_zero ? 24'd0 : {1'b1, a[22:0]};
      stage1_shift <= shift_b_larger;
    end else begin
      stage1_sign <= a_sign;
      stage1_exponent <= a_exponent;
      stage1_large_fraction <= a[22:0];
      stage1_small_significand <= b_zero ? 24'd0 : {1'b1, b[22:0]};
      stage1_shift <= shift_a_larger;
    end

    stage1_subtract <= a_sign ^ b_sign;
    stage1_class <= class_next;
    stage1_class_sign <= class_sign_next;
  end

  // Stage 2: align the smaller operand
  // Two guard places and a sticky bit below the significand
  logic [25:0] aligned;
  logic [23:0] lost_mask;
  logic        sticky;
  logic [26:0] addend;

  assign aligned = {stage1_small_significand, 2'b00} >> stage1_shift;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = stage1_shift > 5'(i + 2);
    end
  end

  assign sticky = |(stage1_small_significand & lost_mask);
  assign addend = {aligned, sticky} ^ {27{stage1_subtract}};

  logic        stage2_sign;
  logic [7:0]  stage2_exponent;
  logic [22:0] stage2_large_fraction;
  logic [26:0] stage2_addend;
  logic        stage2_subtract;
  logic [1:0]  stage2_class;
  logic        stage2_class_sign;

  always_ff @(posedge clk) begin
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_large_fraction <= stage1_large_fraction;
    stage2_addend <= addend;
    stage2_subtract <= stage1_subtract;
    stage2_class <= stage1_class;
    stage2_class_sign <= stage1_class_sign;
  end

  // Stage 3: add, or subtract in two's complement
  // Bit 27 is the carry of an addition; a difference is never negative.
  logic [27:0] total;

  assign total = {2'b01, stage2_large_fraction, 3'b000} + {stage2_subtract, stage2_addend} + 28'(stage2_subtract);

  logic [27:0] stage3_total;
  logic        stage3_sign;
  logic [7:0]  stage3_exponent;
  logic [1:0]  stage3_class;
  logic        stage3_class_sign;

  always_ff @(posedge clk) begin
    stage3_total <= total;
    stage3_sign <= stage2_sign;
    stage3_exponent <= stage2_exponent;
    stage3_class <= stage2_class;
    stage3_class_sign <= stage2_class_sign;
  end

  // Stage 4: normalise to bit 27
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;

  assign leading_zeros = leading_zero_count({stage3_total, 4'hF});
  assign normalized = stage3_total << leading_zeros;

  logic [26:0] stage4_fraction;
  logic        stage4_zero;
  logic [4:0]  stage4_shift;
  logic        stage4_sign;
  logic [7:0]  stage4_exponent;
  logic [1:0]  stage4_class;
  logic        stage4_class_sign;

  always_ff @(posedge clk) begin
    stage4_fraction <= normalized[26:0];
    stage4_zero <= stage3_total == 28'd0;
    stage4_shift <= leading_zeros;
    stage4_sign <= stage3_sign;
    stage4_exponent <= stage3_exponent;
    stage4_class <= stage3_class;
    stage4_class_sign <= stage3_class_sign;
  end

  // Stage 5: round to nearest even and pack
  // A sum below the smallest normal is exact, since both operands are multiples of 2^-149, so rounding
  // never lifts a flushed result.
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent_base;
  logic [9:0]  exponent_final;
  logic        tiny;
  logic        overflow;

  assign round_up = stage4_fraction[3] && ((stage4_fraction[2:0] != 3'd0) || stage4_fraction[4]);
  assign rounded = {1'b0, stage4_fraction[26:4]} + 24'(round_up);
  assign exponent_base = {2'b00, stage4_exponent} + 10'd1 - {5'd0, stage4_shift};
  assign exponent_final = exponent_base + {9'd0, rounded[23]};
  assign tiny = $signed(exponent_base) <= 10'sd0;
  assign overflow = $signed(exponent_final) >= 10'sd255;

  always_ff @(posedge clk) begin
    if (stage4_class == CLASS_NAN) begin
      sum <= CANONICAL_NAN;
    end else if (stage4_class == CLASS_INFINITY) begin
      sum <= {stage4_class_sign, 8'hFF, 23'd0};
    end else if (stage4_class == CLASS_ZERO) begin
      sum <= {stage4_class_sign, 31'd0};
    end else if (stage4_zero) begin
      sum <= 32'd0;
    end else if (tiny) begin
      sum <= {stage4_sign, 31'd0};
    end else if (overflow) begin
      sum <= {stage4_sign, 8'hFF, 23'd0};
    end else begin
      sum <= {stage4_sign, exponent_final[7:0], rounded[22:0]};
    end
  end

endmodule
