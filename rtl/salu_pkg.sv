// Surat-SALU shared definitions
package salu_pkg;

  // Sizes
  localparam int UNIT_COUNT = 4;
  localparam int SLOT_COUNT = 12;
  localparam int SLOT_BITS = (SLOT_COUNT > 1) ? $clog2(SLOT_COUNT) : 1;
  localparam int UNIT_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = UNIT_COUNT * UNIT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Instruction store words
  localparam logic [1:0] WORD_CONDITION = 2'd0;
  localparam logic [1:0] WORD_UPDATE_LOW = 2'd1;
  localparam logic [1:0] WORD_UPDATE_HIGH = 2'd2;

  // Compare sources
  localparam logic [2:0] SOURCE_OLD_LOW = 3'd0;
  localparam logic [2:0] SOURCE_OLD_HIGH = 3'd1;
  localparam logic [2:0] SOURCE_A = 3'd2;
  localparam logic [2:0] SOURCE_B = 3'd3;
  localparam logic [2:0] SOURCE_IMMEDIATE_LOW = 3'd4;
  localparam logic [2:0] SOURCE_IMMEDIATE_HIGH = 3'd5;

  // Compare operations
  localparam logic [2:0] COMPARE_EQUAL = 3'd0;
  localparam logic [2:0] COMPARE_NOT_EQUAL = 3'd1;
  localparam logic [2:0] COMPARE_SIGNED_LESS = 3'd2;
  localparam logic [2:0] COMPARE_SIGNED_GREATER_EQUAL = 3'd3;
  localparam logic [2:0] COMPARE_UNSIGNED_LESS = 3'd4;
  localparam logic [2:0] COMPARE_UNSIGNED_GREATER_EQUAL = 3'd5;

  // Update operations
  localparam logic [3:0] UPDATE_ADD = 4'd0;
  localparam logic [3:0] UPDATE_SUBTRACT = 4'd1;
  localparam logic [3:0] UPDATE_SIGNED_MIN = 4'd2;
  localparam logic [3:0] UPDATE_SIGNED_MAX = 4'd3;
  localparam logic [3:0] UPDATE_UNSIGNED_MIN = 4'd4;
  localparam logic [3:0] UPDATE_UNSIGNED_MAX = 4'd5;
  localparam logic [3:0] UPDATE_AND = 4'd6;
  localparam logic [3:0] UPDATE_OR = 4'd7;
  localparam logic [3:0] UPDATE_XOR = 4'd8;
  localparam logic [3:0] UPDATE_SET = 4'd9;
  localparam logic [3:0] UPDATE_SATURATING_ADD = 4'd10;
  localparam logic [3:0] UPDATE_SATURATING_SUBTRACT = 4'd11;

  // Update operands
  localparam logic [1:0] OPERAND_A = 2'd0;
  localparam logic [1:0] OPERAND_B = 2'd1;
  localparam logic [1:0] OPERAND_IMMEDIATE_LOW = 2'd2;
  localparam logic [1:0] OPERAND_IMMEDIATE_HIGH = 2'd3;

  // Result selects
  localparam logic [2:0] RESULT_OLD_LOW = 3'd0;
  localparam logic [2:0] RESULT_OLD_HIGH = 3'd1;
  localparam logic [2:0] RESULT_NEW_LOW = 3'd2;
  localparam logic [2:0] RESULT_NEW_HIGH = 3'd3;
  localparam logic [2:0] RESULT_A = 3'd4;
  localparam logic [2:0] RESULT_B = 3'd5;
  localparam logic [2:0] RESULT_IMMEDIATE_LOW = 3'd6;
  localparam logic [2:0] RESULT_IMMEDIATE_HIGH = 3'd7;

  // Stored instruction fields
  typedef struct packed {
    logic [2:0] operation;
    logic [2:0] source_b;
    logic [2:0] source_a;
  } compare_field_t;

  typedef struct packed {
    logic [3:0] predicate_table;
    logic [2:0] result_select;
    compare_field_t [1:0] compare;
  } condition_word_t;

  typedef struct packed {
    logic [3:0] enable_table;
    logic [1:0] operand_select;
    logic [3:0] operation;
  } update_field_t;

  typedef update_field_t [1:0] update_word_t;

  // Decoded instruction
  // Every select below is one-hot or all zero, so the update stage needs no decoder.
  typedef struct packed {
    logic signed_compare;
    logic test_equal;
    logic test_not_equal;
    logic test_less;
    logic test_greater_equal;
    logic [5:0] source_b;
    logic [5:0] source_a;
  } compare_t;

  typedef struct packed {
    logic [3:0] enable_table;
    logic [3:0] operand;
    logic signed_compare;
    logic add;
    logic subtract;
    logic minimum;
    logic maximum;
    logic bitwise_and;
    logic bitwise_or;
    logic bitwise_xor;
    logic set;
    logic keep;
  } operation_t;

  typedef struct packed {
    logic [3:0] predicate_table;
    logic [7:0] result;
    operation_t [1:0] high;
    operation_t [1:0] low;
    compare_t [1:0] compare;
  } instruction_t;

endpackage
