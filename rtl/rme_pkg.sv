// -----------------------------------------------------------------------------
// rme_pkg.sv : shared sizes, encodings and field positions
// -----------------------------------------------------------------------------

package rme_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // Start slots per state. The opcode word needs SLOTS*(SLOTS+8) bits, so
  // 6 to 8 fit the 128-bit opcode macro. Six comes nearest the planned
  // partition size.
  localparam int SLOTS          = 6;

  localparam int LANES          = 8;
  localparam int CLUSTERS       = 4;
  localparam int LANE_SLOTS     = 4;
  localparam int SLOT_ENTRIES   = 4;
  localparam int GROUPS         = 8;
  localparam int FLOWS          = 256;

  localparam int STATE_W        = 7;
  localparam int GROUP_W        = 3;
  localparam int OFFSET_W       = 16;
  localparam int FLOW_W         = 8;
  localparam int RULE_W         = 6;
  localparam int CLASS_W        = 4;
  localparam int OPIDX_W        = 8;
  localparam int FIELD_W        = SLOTS + 8;
  localparam int OPCODE_W       = SLOTS * FIELD_W;
  localparam int CONTEXT_W      = 256;
  localparam int REPORT_W       = 64;
  localparam int LINK_W         = 64;

  // ---------------------------------------------------------------------------
  // In-link beat types
  // ---------------------------------------------------------------------------

  localparam logic [1:0] IN_PAYLOAD = 2'd0;
  localparam logic [1:0] IN_CONTEXT = 2'd1;
  localparam logic [1:0] IN_START   = 2'd2;
  localparam logic [1:0] IN_EVICT   = 2'd3;

  // ---------------------------------------------------------------------------
  // Out-link beat types
  // ---------------------------------------------------------------------------

  localparam logic OUT_REPORT  = 1'b0;
  localparam logic OUT_CONTEXT = 1'b1;

  // ---------------------------------------------------------------------------
  // Config-link operations and tables
  // ---------------------------------------------------------------------------

  localparam logic [1:0] CFG_DATA     = 2'd0;
  localparam logic [1:0] CFG_WRITE    = 2'd1;
  localparam logic [1:0] CFG_READ     = 2'd2;
  localparam logic [1:0] CFG_REGISTER = 2'd3;

  localparam logic [1:0] TABLE_CLASS  = 2'd0;
  localparam logic [1:0] TABLE_NEXT   = 2'd1;
  localparam logic [1:0] TABLE_OPIDX  = 2'd2;
  localparam logic [1:0] TABLE_OPCODE = 2'd3;

  // ---------------------------------------------------------------------------
  // Context word fields
  // ---------------------------------------------------------------------------

  localparam int CTX_STATE      = 0;
  localparam int CTX_GROUP      = 7;
  localparam int CTX_OFFSET     = 10;
  localparam int CTX_FLOW       = 26;
  localparam int CTX_WRAP       = 34;
  localparam int CTX_SAT        = 35;
  localparam int CTX_LOST       = 36;
  localparam int CTX_HVALID     = 37;
  localparam int CTX_HRULE      = 38;
  localparam int CTX_HSTART     = 44;
  localparam int CTX_HEND       = 60;
  localparam int CTX_PVALID     = 76;
  localparam int CTX_PRULE      = 77;
  localparam int CTX_PSTART     = 83;
  localparam int CTX_PEND       = 99;
  localparam int CTX_SLOT       = 115;
  localparam int CTX_SLOT_W     = 17;
  localparam int CTX_ENDED      = CTX_SLOT + SLOTS * CTX_SLOT_W;

  // ---------------------------------------------------------------------------
  // Report word fields
  // ---------------------------------------------------------------------------

  localparam int RPT_END        = 0;
  localparam int RPT_START      = 16;
  localparam int RPT_RULE       = 32;
  localparam int RPT_GROUP      = 38;
  localparam int RPT_FLOW       = 41;
  localparam int RPT_LOST       = 49;
  localparam int RPT_SAT        = 50;
  localparam int RPT_LANE       = 51;
  localparam int RPT_SLOT       = 54;
  localparam int RPT_EOS        = 56;

endpackage
