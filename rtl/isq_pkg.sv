// Shared widths, field positions and internal records of the scheduler.
package isq_pkg;

  // SIZES
  localparam int SLOTS = 4;             // uops per group, queues, issue ports
  localparam int TAG_W = 8;
  localparam int TAGS = 240;
  localparam int FREE_DEPTH = 224;
  localparam int CKPTS = 32;
  localparam int CKPT_W = 5;
  localparam int LOAD_PORTS = 2;
  localparam int RETIRE_PORTS = 4;
  localparam int RELEASE_PORTS = 4;
  localparam int ARCH_REGS = 16;
  localparam int FLAG_GROUPS = 3;       // CF, OF, SZAP
  localparam int MAP_W = (ARCH_REGS + FLAG_GROUPS) * TAG_W;
  localparam int BUFFER_DEPTH = 4;      // dispatch buffer per queue
  localparam int UOP_W = 96;
  localparam int ISSUE_W = 110;
  localparam int PAYLOAD_W = 92;
  localparam int SRAM_W = 46;
  localparam int SRAM_DEPTH = 32;
  localparam int SRAM_ADDR_W = 5;
  localparam int SOURCES = 5;           // src1, src2, cf, of, szap

  // UOP FIELDS
  localparam int UOP_DST_REG = 0;
  localparam int UOP_DST_EN = 4;
  localparam int UOP_FLAG_WR = 5;
  localparam int UOP_SRC1_REG = 8;
  localparam int UOP_SRC1_EN = 12;
  localparam int UOP_SRC2_REG = 13;
  localparam int UOP_SRC2_EN = 17;
  localparam int UOP_FLAG_RD = 18;
  localparam int UOP_BRANCH = 21;
  localparam int UOP_FAST = 22;
  localparam int UOP_CTRL = 23;
  localparam int UOP_IMM = 43;
  localparam int CTRL_W = 20;
  localparam int IMM_W = 32;

  // ISSUE FIELDS
  localparam int ISSUE_DST_TAG = 0;
  localparam int ISSUE_DST_EN = 8;
  localparam int ISSUE_FLAG_WR = 9;
  localparam int ISSUE_BRANCH = 12;
  localparam int ISSUE_CKPT = 13;
  localparam int ISSUE_SRC_TAGS = 18;   // five tags: src1, src2, cf, of, szap
  localparam int ISSUE_CTRL = 58;
  localparam int ISSUE_IMM = 78;
  localparam int ISSUE_PAYLOAD = 18;    // bits 109:18 are the payload word

  // RENAMED UOP, RENAME TO DISPATCH
  typedef struct packed {
    logic [IMM_W-1:0] imm;
    logic [CTRL_W-1:0] ctrl;
    logic [SOURCES-1:0][TAG_W-1:0] src_tag;   // index 0 src1, 1 src2, 2 cf, 3 of, 4 szap
    logic [SOURCES-1:0] src_ready;            // unread sources read as ready
    logic [CKPT_W-1:0] own_ckpt;              // branch only
    logic [CKPT_W-1:0] ckpt;                  // youngest checkpoint taken before the uop
    logic nonspec;
    logic fast;
    logic branch;
    logic [2:0] flag_wr;
    logic dst_en;
    logic [TAG_W-1:0] dst_tag;                // 0 when the uop writes no tag
  } renamed_uop_t;

  // BIST ACCESS TO ONE MACRO
  typedef struct packed {
    logic enable;                             // wrapper takes the macro from the function
    logic write;
    logic read;
    logic [SRAM_ADDR_W-1:0] address;
    logic [SRAM_W-1:0] data;
  } bist_access_t;

  // QUEUE ENTRY STATE, DISPATCH BUFFER TO ENTRY
  typedef struct packed {
    logic [SOURCES-1:0] ready;
    logic [CKPT_W-1:0] ckpt;
    logic nonspec;
    logic broadcast;                          // tag goes out on the ALU broadcast at select
    logic branch;
    logic [2:0] flag_wr;
    logic dst_en;
    logic [TAG_W-1:0] dst_tag;
  } entry_fields_t;

  // BUFFERED UOP, PAYLOAD WORD AND ENTRY STATE
  typedef struct packed {
    logic [PAYLOAD_W-1:0] payload;            // issue bits 109:18, source tags in bits 39:0
    entry_fields_t fields;
  } queued_uop_t;

endpackage
