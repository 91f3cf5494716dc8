// Shared sizes and codes of the Basketry-LLC slice.
/* verilator lint_off UNUSEDPARAM */
package llc_stack_pkg;

  // SIZING
  parameter int MISS_ENTRIES = 12;  // planned 16, allowed 12 to 32
  parameter int ENTRY_BITS = 5;
  parameter int COUNT_BITS = $clog2(MISS_ENTRIES + 1);
  parameter int WAYS = 12;
  parameter int SETS = 256;
  parameter int BANKS = 4;
  parameter int CHANNELS = 4;
  parameter int TAG_BITS = 27;
  parameter int ECC_BITS = 7;
  parameter int ENTRY_WIDTH = 42;

  // REQUEST OPCODES
  typedef enum logic [2:0] {
    OP_PROBE        = 3'd0,
    OP_READ         = 3'd1,
    OP_WRITE        = 3'd2,
    OP_UPDATE       = 3'd3,
    OP_CONFIG_WRITE = 3'd4,
    OP_CONFIG_READ  = 3'd5
  } opcode_t;

  // BANK OPERATIONS
  parameter logic [2:0] BANK_PROBE = 3'd0;
  parameter logic [2:0] BANK_READ = 3'd1;
  parameter logic [2:0] BANK_WRITE = 3'd2;
  parameter logic [2:0] BANK_UPDATE = 3'd3;
  parameter logic [2:0] BANK_FILL = 3'd4;

  // RESPONSE CODES
  parameter logic [2:0] RSP_HIT = 3'd0;
  parameter logic [2:0] RSP_MISS = 3'd1;
  parameter logic [2:0] RSP_GRANT = 3'd2;
  parameter logic [2:0] RSP_DONE = 3'd3;
  parameter logic [2:0] RSP_DATA = 3'd4;
  parameter logic [2:0] RSP_ERROR = 3'd7;

  // SECTOR STATES
  parameter logic [1:0] STATE_I = 2'd0;
  parameter logic [1:0] STATE_S = 2'd1;
  parameter logic [1:0] STATE_E = 2'd2;
  parameter logic [1:0] STATE_M = 2'd3;

  // TOP QUEUES
  parameter int RESULT_DEPTH = 6;   // bank results in flight, the router's result credits
  parameter int QUEUE_DEPTH = 12;   // commands per channel queue
  parameter int VICTIM_SLOTS = 32;  // sectors in the victim buffer

  // BANK OPERATION
  typedef struct packed {
    logic [2:0]            kind;
    logic [7:0]            id;
    logic [ENTRY_BITS-1:0] entry;
    logic [TAG_BITS-1:0]   tag;
    logic [7:0]            set;
    logic [1:0]            sector;
    logic [1:0]            state;
    logic [3:0]            way;
    logic                  pass;     // READ issued behind older READs of its line
  } bank_op_t;

  // BANK RESULT
  typedef struct packed {
    logic [2:0]            kind;
    logic [7:0]            id;
    logic [ENTRY_BITS-1:0] entry;
    logic [7:0]            set;
    logic [1:0]            sector;
    logic                  conflict;
    logic                  error;
    logic                  line_hit;
    logic                  sector_hit;
    logic [3:0]            way;
    logic [3:0]            channel;
    logic [7:0]            states;
    logic                  victim_valid;
    logic [TAG_BITS-1:0]   victim_tag;
    logic [3:0]            victim_dirty;
  } bank_result_t;

  // CHANNEL COMMAND
  typedef struct packed {
    logic                  write;
    logic                  victim;   // read into the victim buffer, else a hit read
    logic [1:0]            bank;
    logic [7:0]            set;
    logic [3:0]            way;
    logic [1:0]            sector;
    logic [7:0]            owner;    // request id of a hit read, else the entry
  } channel_command_t;

endpackage
/* verilator lint_on UNUSEDPARAM */
