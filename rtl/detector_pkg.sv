// Lane commands, distribution words and pipeline offsets of the detector core

package detector_pkg;

  // pipeline offsets from the cycle a command leaves the sequencer
  parameter int OWN_DELAY = 4;

  // own operand
  parameter logic [1:0] OWN_FACTOR = 2'd0;
  parameter logic [1:0] OWN_DELAYED = 2'd1;
  parameter logic [1:0] OWN_VECTOR = 2'd2;

  // second operand
  parameter logic [1:0] OTHER_BROADCAST = 2'd0;
  parameter logic [1:0] OTHER_VECTOR = 2'd1;
  parameter logic [1:0] OTHER_PIVOT = 2'd2;
  parameter logic [1:0] OTHER_SELF = 2'd3;

  // transfer and distribution targets
  parameter logic [1:0] TARGET_VECTOR = 2'd1;
  parameter logic [1:0] TARGET_WRITE = 2'd2;
  parameter logic [1:0] TARGET_INIT = 2'd3;

  // factor-store access, used in cycle 1
  typedef struct packed {
    logic        read;
    logic        write;
    logic [8:0]  address;
    logic [11:0] slots;
    // a second single-slot write into another macro, for the copies
    logic        write_other;
    logic [8:0]  address_other;
    logic [3:0]  slot_other;
  } factor_access_t;

  typedef struct packed {
    // collection of the factor read, in cycle 3
    logic        collect_read;
    logic        collect_next;
    logic [3:0]  collect_slot;
    // multiply-accumulate, operands in cycle 3, accumulate in cycle 5
    logic        mac;
    logic [1:0]  own;
    logic [1:0]  other;
    logic        conj_own;
    logic        conj_other;
    logic        subtract;
    logic [1:0]  group;
    logic        bank;
    logic [5:0]  row_low;
    logic [5:0]  row_high;
    logic        to_sum;
    logic [1:0]  acc;
    logic        start;
    logic        init;
    logic        plain;
    logic        latch;
    logic [4:0]  latch_row;
    // accumulator transfer, pivot launch and collection, in cycle 3
    logic        transfer;
    logic [1:0]  transfer_acc;
    logic [4:0]  transfer_shift;
    logic [1:0]  transfer_target;
    logic [1:0]  transfer_group;
    logic        transfer_bank;
    logic [5:0]  transfer_row_low;
    logic        pivot;
    logic [4:0]  pivot_row;
    logic        collect;
    logic [3:0]  collect_pair;
    logic        collect_bank;
  } lane_command_t;

  // hub to lanes: two entries, each for one row (or one slot for TARGET_WRITE)
  typedef struct packed {
    logic [1:0]  valid;
    logic [1:0]  target;
    logic        bank;
    logic [4:0]  row_high;
    logic [4:0]  row_low;
    logic [63:0] data;
  } lane_distribution_t;

endpackage
