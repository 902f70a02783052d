// Shared sizes, register map and memory maps of the equalizer.
package dfe_pkg;

  // SIZING
  parameter int LANES = 1;                  // MAC lanes, 1 to 3

  // BURST GEOMETRY
  parameter int BURST_SYMBOLS = 148;        // tail, data, training, data, tail
  parameter int DATA_SYMBOLS = 116;
  parameter int LLRS_PER_BURST = 348;
  parameter int TRAIN_FIRST = 61;           // burst symbol of training symbol 0
  parameter int TRAIN_LENGTH = 26;
  parameter int CHANNEL_TAPS = 5;           // symbol-spaced taps per stream
  parameter int FF_TAPS = 16;               // 4 streams x 4 symbol taps
  parameter int FB_TAPS = 4;
  parameter int SEARCH_START = 63;          // first stream position of the correlation
  parameter int SEARCH_OFFSETS = 8;
  parameter int MOVE_SHIFT = 3;             // timing moves when the last lag exceeds 2^3 times the first
  parameter int CORR_LAGS = SEARCH_OFFSETS + CHANNEL_TAPS - 1;
  parameter int RESIDUALS = TRAIN_LENGTH - CHANNEL_TAPS + 1;   // 22 per stream
  parameter int RESIDUAL_VECTORS = RESIDUALS - 3;              // 19 stacked vectors
  parameter int COV_ENTRIES = 136;

  // BURST BUFFER MAP (512 x 32, one per antenna and bank)
  parameter int BUF_RESIDUAL_BASE = 448;    // phase p, residual j at 448 + 32*p + j

  // COVARIANCE MEMORY MAP (512 x 32)
  parameter int COV_SCRATCH_BASE = 272;     // solver scratch above the 136 entries

  // TAP MEMORY MAP (256 x 32)
  parameter int TAPS_CHANNEL_BASE = 0;      // stream s, tap l at 5*s + l
  parameter int TAPS_FF_BASE = 20;          // FF tap i at 20 + i
  parameter int TAPS_FB_BASE = 36;          // FB tap q at 35 + q, q = 1..4
  parameter int TAPS_FF_SHIFT = 40;
  parameter int TAPS_RHO = 41;
  parameter int TAPS_LLR_SCALE = 42;
  parameter int TAPS_TIMING = 43;
  parameter int TAPS_NOISE = 44;
  parameter int TAPS_SYMBOL_BASE = 64;      // filtered symbol n at 64 + n

  // LLR MEMORY
  parameter int LLR_HALF_WORDS = 512;

  // REGISTER MAP (byte addresses on ahb_haddr[11:0])
  parameter logic [11:0] REG_ID            = 12'h000;
  parameter logic [11:0] REG_CTRL          = 12'h004;
  parameter logic [11:0] REG_TSC           = 12'h008;
  parameter logic [11:0] REG_BURST_SAMPLES = 12'h00C;
  parameter logic [11:0] REG_STATUS        = 12'h010;
  parameter logic [11:0] REG_IRQ_STATUS    = 12'h014;
  parameter logic [11:0] REG_IRQ_ENABLE    = 12'h018;
  parameter logic [11:0] REG_BURST_COUNT   = 12'h01C;
  parameter logic [11:0] REG_DROP_COUNT    = 12'h020;
  parameter logic [11:0] REG_LAST_BURST    = 12'h024;
  parameter logic [11:0] WINDOW_BASE       = 12'h400;   // TAPS word a at 0x400 + 4*a

  parameter logic [31:0] ID_VALUE = 32'h4446_4501;

  // reset values
  parameter logic [2:0] TSC_RESET = 3'd0;
  parameter logic [8:0] BURST_SAMPLES_RESET = 9'd312;
  parameter logic [8:0] BURST_SAMPLES_MIN = 9'd312;
  parameter logic [8:0] BURST_SAMPLES_MAX = 9'd448;

  // interrupt and status event bits
  parameter int EVENT_BURST_DONE = 0;
  parameter int EVENT_BURST_DROPPED = 1;
  parameter int EVENT_DSP_RESET = 2;

  // MEMORY REQUESTS
  typedef struct packed {
    logic       enable;
    logic       write;
    logic [9:0] address;
    logic [31:0] data;
  } mem_req_t;

  typedef struct packed {
    logic       enable;
    logic [9:0] address;
  } mem_read_t;

endpackage
