// Common sizes and codes of the Lomami-SGS tile
package lomami_pkg;

  // sizing
  localparam int MULTS = 2;
  localparam int LANES = 4;
  localparam int REQUESTERS = 5;
  localparam int ROW_BITS = 10;
  localparam int ADDR_BITS = 8;
  localparam int WORD_BITS = 128;

  // scan chains per level
  localparam int LANE_CHAINS = 5;
  localparam int SWEEP_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int MGMT_CHAINS = 1;
  localparam int TILE_CHAINS = LANES * LANE_CHAINS + SWEEP_CHAINS + TOP_CHAINS + MGMT_CHAINS;

  // arithmetic latencies, inputs to registered output
  localparam int ADD_LATENCY = 4;
  localparam int MUL_LATENCY = 3;

  // descriptor kinds
  localparam logic [1:0] KIND_OFFDIAG = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_BACKWARD = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // descriptor fields
  localparam int DESC_KIND = 0;
  localparam int DESC_ROW_END = 2;
  localparam int DESC_SEG_END = 3;
  localparam int DESC_PASS_END = 4;
  localparam int DESC_NO_SUM = 5;
  localparam int DESC_ROW = 16;
  localparam int DESC_COL = 32;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_ERROR = 12'h003;
  localparam logic [11:0] REG_VEC_BASE = 12'h004;
  localparam logic [11:0] REG_VEC_COUNT = 12'h005;
  localparam logic [11:0] REG_VEC_CMD = 12'h006;
  localparam logic [11:0] REG_PERF_OFFDIAG = 12'h008;
  localparam logic [11:0] REG_PERF_DIAG = 12'h009;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h00A;
  localparam logic [11:0] REG_PERF_BUSY = 12'h00B;
  localparam logic [11:0] REG_READ_MON0 = 12'h010;
  localparam logic [11:0] REG_ROW_INTERVAL = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4C53_0000 | MULTS;

  // internal reset stretch after the synchronizer releases
  localparam int RESET_STRETCH = 16;

endpackage
