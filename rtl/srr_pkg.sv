package srr_pkg;

  // sizing
  parameter int SLOTS = 11;
  parameter int SECTORS = 64;
  parameter int LAYERS = 8;
  parameter int CONTEXTS = 64;
  parameter int PUNT_DEPTH = 4;
  parameter int TABLE_ENTRIES = 256;

  // command fields
  parameter int CMD_HOST_TAG_LSB = 0;
  parameter int CMD_VOLUME_LSB = 16;
  parameter int CMD_START_LSB = 26;
  parameter int CMD_COUNT_LSB = 58;
  parameter int CMD_BUFFER_LSB = 65;
  parameter int CMD_USED_BITS = 105;

  // sub-read fields
  parameter int SUB_CONTEXT_LSB = 0;
  parameter int SUB_INDEX_LSB = 6;
  parameter int SUB_LAYER_LSB = 12;
  parameter int SUB_ZERO_BIT = 15;
  parameter int SUB_DEVICE_LSB = 16;
  parameter int SUB_SECTOR_LSB = 28;
  parameter int SUB_COUNT_LSB = 76;
  parameter int SUB_BUFFER_LSB = 83;

  // sub-read completion fields
  parameter int SUBCPL_CONTEXT_LSB = 0;
  parameter int SUBCPL_INDEX_LSB = 6;
  parameter int SUBCPL_ERROR_BIT = 12;

  // read completion fields
  parameter int CPL_HOST_TAG_LSB = 0;
  parameter int CPL_STATUS_LSB = 16;
  parameter int CPL_COUNT_LSB = 18;

  // punt fields
  parameter int PUNT_INDEX_LSB = 105;

  // fill header fields
  parameter int FILL_INDEX_LSB = 0;
  parameter int FILL_TAG_LSB = 8;
  parameter int FILL_DEPTH_LSB = 36;

  // tag word fields
  parameter int TAG_VALID_BIT = 31;
  parameter int TAG_DEPTH_LSB = 28;

  // extent record fields
  parameter int EXTENT_DEVICE_LSB = 48;
  parameter int EXTENT_BITS = 60;

  // read completion status
  parameter logic [1:0] STATUS_OK = 2'd0;
  parameter logic [1:0] STATUS_PUNTED = 2'd1;
  parameter logic [1:0] STATUS_RANGE = 2'd2;
  parameter logic [1:0] STATUS_BACKEND = 2'd3;

  // macro numbers for bist mask and pass bits
  parameter int MACROS = 10;
  parameter int MACRO_BITMAP0 = 0;
  parameter int MACRO_EXTENT0 = 4;
  parameter int MACRO_TAG = 8;
  parameter int MACRO_CONTEXT = 9;

  // identification
  parameter logic [31:0] ID_VALUE = 32'h5352_0100;
  parameter logic [31:0] IDCODE_VALUE = 32'h1535_2001;

endpackage
