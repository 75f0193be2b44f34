// Constants and helpers of the Lazarette-JD testbench
package lazarette_jd_tb_pkg;

  // stream sizes
  localparam int SAMPLE_BEATS = 735;
  localparam int DESCRIPTOR_BEATS = 34;
  localparam int LLR_BEATS_MAX = 705;

  // ring node and registers
  localparam logic [5:0] NODE = 6'h15;
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SLOT_COUNT = 8'h03;
  localparam logic [7:0] REG_LAST_SLOT = 8'h04;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h05;
  localparam logic [7:0] ID_VALUE = 8'h4A;
  localparam logic [7:0] RING_ACK = 8'h01;
  localparam logic [7:0] RING_ERR = 8'h02;

  // STATUS bits
  localparam logic [7:0] CORE_READY = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] FRAME_ERR = 8'h04;
  localparam logic [7:0] DSC_ERR = 8'h08;
  localparam logic [7:0] PAIR_DROP = 8'h10;
  localparam logic [7:0] PIVOT_FLOOR = 8'h20;

  // clocks in ns
  localparam real CLK_PERIOD = 7.8125;
  localparam real RING_PERIOD = 50.0;

  // Framing of a packet as the bench sends it. EARLY ends the packet with
  // _last on an earlier beat, MISSING leaves _last off the final beat and
  // ends with a short tail, ALIGN is a single beat with _last.
  typedef enum int {
    FRAMING_NORMAL,
    FRAMING_EARLY,
    FRAMING_MISSING,
    FRAMING_ALIGN
  } framing_t;

  // Sample beats between the header and the first chip after field 1 and
  // the midamble (chip 496), where the channel estimate is ready on air.
  localparam int MIDAMBLE_END_BEAT = 497;

  function automatic bit is_known_register(input logic [7:0] address);
    return address <= REG_ERROR_COUNT;
  endfunction

  function automatic bit is_writable_register(input logic [7:0] address);
    return address == REG_CONTROL;
  endfunction

  // xorshift32, so that both simulators draw the same sequence
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
