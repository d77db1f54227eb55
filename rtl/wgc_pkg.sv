// Constants and the sweep key shared by the checker's units.
package wgc_pkg;

  // verilator lint_off UNUSEDPARAM

  // RECORD TYPES
  localparam logic [1:0] RECORD_DEFECT = 2'd0;
  localparam logic [1:0] RECORD_FLAG = 2'd1;
  localparam logic [1:0] RECORD_SUMMARY = 2'd2;

  // RULE WORD
  localparam int RULE_BITS = 15;
  localparam int RULE_ENABLE = 14;
  localparam int RULE_KIND = 13;
  localparam int RULE_MASK_MSB = 12;
  localparam int RULE_MASK_LSB = 9;
  localparam int RULE_MINIMUM_MSB = 8;
  localparam int RULE_MINIMUM_LSB = 0;

  // SEGMENT WORD
  localparam int SEGMENT_CLASS_MSB = 62;
  localparam int SEGMENT_CLASS_LSB = 61;
  localparam int SEGMENT_POLARITY = 60;
  localparam int SEGMENT_PARITY = 59;
  localparam int SEGMENT_FIRST_LINE_MSB = 58;
  localparam int SEGMENT_FIRST_LINE_LSB = 55;
  localparam int SEGMENT_LAST_LINE_MSB = 54;
  localparam int SEGMENT_LAST_LINE_LSB = 51;
  localparam int SEGMENT_X16_MSB = 50;
  localparam int SEGMENT_X16_LSB = 35;
  localparam int SEGMENT_FRACTION_MSB = 50;
  localparam int SEGMENT_FRACTION_LSB = 47;
  localparam int SEGMENT_FIRST_PIXEL_MSB = 46;
  localparam int SEGMENT_FIRST_PIXEL_LSB = 35;
  localparam int SEGMENT_LAST_PIXEL_MSB = 34;
  localparam int SEGMENT_LAST_PIXEL_LSB = 23;
  localparam int SEGMENT_KEY_MSB = 22;
  localparam int SEGMENT_KEY_LSB = 7;

  // MEASUREMENT WORD
  localparam int MEASURE_BITS = 55;
  localparam int MEASURE_CLASS_MSB = 54;
  localparam int MEASURE_CLASS_LSB = 53;
  localparam int MEASURE_KIND = 52;
  localparam int MEASURE_VALUE_MSB = 51;
  localparam int MEASURE_VALUE_LSB = 36;
  localparam int MEASURE_X_MSB = 35;
  localparam int MEASURE_X_LSB = 24;
  localparam int MEASURE_LINE_MSB = 23;
  localparam int MEASURE_LINE_LSB = 8;
  localparam int MEASURE_FRAME_MSB = 7;
  localparam int MEASURE_FRAME_LSB = 0;

  // SWEEP LIST ITEMS
  localparam int ITEM_BITS = 41;
  localparam int ITEM_END = 40;
  localparam int ITEM_DUMP = 39;
  localparam int KEYED_KEY_MSB = 15;
  localparam int KEYED_KEY_LSB = 0;
  localparam int KEYED_POLARITY = 16;
  localparam int KEYED_PARITY = 17;
  localparam int KEYED_FIRST_MSB = 22;
  localparam int KEYED_FIRST_LSB = 18;
  localparam int KEYED_LAST_MSB = 27;
  localparam int KEYED_LAST_LSB = 23;
  localparam int KEYED_CORE = 28;
  localparam int KEYED_REFERENCE_MSB = 37;
  localparam int KEYED_REFERENCE_LSB = 29;
  localparam int KEYED_CARRIED = 38;
  localparam int RANGE_START_MSB = 11;
  localparam int RANGE_START_LSB = 0;
  localparam int RANGE_STOP_MSB = 23;
  localparam int RANGE_STOP_LSB = 12;
  localparam int RANGE_Y16_MSB = 32;
  localparam int RANGE_Y16_LSB = 24;
  localparam int RANGE_POLARITY = 33;
  localparam int RANGE_PARITY = 34;
  localparam int RANGE_CARRIED = 35;

  // LIST MEASUREMENTS
  localparam int PAIR_BITS = 34;
  localparam int PAIR_KIND = 0;
  localparam int PAIR_VALUE_MSB = 16;
  localparam int PAIR_VALUE_LSB = 1;
  localparam int PAIR_X_MSB = 28;
  localparam int PAIR_X_LSB = 17;
  localparam int PAIR_LINE_MSB = 33;
  localparam int PAIR_LINE_LSB = 29;

  // CARRIED EDGES
  localparam int CARRY_BITS = 34;
  localparam int CARRY_START_MSB = 11;
  localparam int CARRY_START_LSB = 0;
  localparam int CARRY_STOP_MSB = 23;
  localparam int CARRY_STOP_LSB = 12;
  localparam int CARRY_Y16_MSB = 31;
  localparam int CARRY_Y16_LSB = 24;
  localparam int CARRY_POLARITY = 32;
  localparam int CARRY_PARITY = 33;

  // CARRIED DIAGONAL ENTRIES
  localparam int DIAGONAL_CARRY_BITS = 36;
  localparam int DIAGONAL_KEY_MSB = 15;
  localparam int DIAGONAL_KEY_LSB = 0;
  localparam int DIAGONAL_POLARITY = 16;
  localparam int DIAGONAL_PARITY = 17;
  localparam int DIAGONAL_FIRST_MSB = 21;
  localparam int DIAGONAL_FIRST_LSB = 18;
  localparam int DIAGONAL_LAST_MSB = 25;
  localparam int DIAGONAL_LAST_LSB = 22;
  localparam int DIAGONAL_CORE = 26;
  localparam int DIAGONAL_REFERENCE_MSB = 35;
  localparam int DIAGONAL_REFERENCE_LSB = 27;
  localparam logic [15:0] DIAGONAL_KEY_SHIFT = 16'd181;   // 16 lines of a diagonal key
  localparam logic [3:0] DIAGONAL_CARRY_LINE = 4'd4;      // lowest last line that is carried

  // SWEEP KEY
  // Class 0 takes the run's fraction in x16[3:0].
  function automatic logic [15:0] segment_key(
    input logic [1:0]  class_code,
    input logic [15:0] x16,
    input logic [3:0]  band_line
  );
    logic [24:0] offset;
    logic [15:0] key;

    case (class_code)
      2'd0: begin
        offset = 25'd0;
        key = {8'd0, band_line, x16[3:0]};
      end
      2'd1: begin
        offset = {9'd0, x16} + 25'd256 - {17'd0, band_line, 4'd0};
        key = 16'((offset * 25'd181) >> 8);
      end
      2'd2: begin
        offset = 25'd0;
        key = x16;
      end
      default: begin
        offset = {9'd0, x16} + {17'd0, band_line, 4'd0};
        key = 16'((offset * 25'd181) >> 8);
      end
    endcase
    return key;
  endfunction

  // verilator lint_on UNUSEDPARAM

endpackage
