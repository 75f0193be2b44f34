package lazarette_jd_pkg;

  // lane count, see the specification's lane count section
  parameter int LANES = 12;

  parameter int CHANNELS = 32;
  parameter int SYMBOLS = 22;
  parameter int FIELD_CHIPS = 367;
  parameter int SLOT_BEATS = 735;
  parameter int DESCRIPTOR_BEATS = 34;
  parameter int REGION_BASE_1 = 768;

  // noise-loading floor in LSB of Q1.14
  parameter int NOISE_FLOOR = 32;

  parameter logic [5:0] RING_NODE = 6'h15;
  parameter logic [7:0] BLOCK_ID = 8'h4A;

endpackage
