package brora_pkg;

  // sizing parameter: correlator lag lanes, 4, 8 or 16
  localparam int LAG_LANES = 4;

  // samples the bank crossbar returns per request
  localparam int XBAR_WINDOW = (LAG_LANES > 5) ? LAG_LANES : 5;
  localparam int XBAR_WORDS = (XBAR_WINDOW + 14) / 8;

  // revision register: the base field changes with the base layers, the
  // metal field with a metal-only change
  localparam logic [7:0] BASE_REVISION = 8'd2;
  localparam logic [3:0] METAL_REVISION = 4'd0;

  // stream
  localparam int LANES = 8;
  localparam int PHASES = 4;
  localparam int SAMPLE_W = 16;
  localparam int GAIN_W = 18;
  localparam int DELAY_W = 16;
  localparam int OFFSET_W = 18;
  localparam logic [GAIN_W-1:0] GAIN_ONE = 18'h20000;

  // one phase's coefficients
  typedef struct packed {
    logic [GAIN_W-1:0] gain;
    logic signed [DELAY_W-1:0] delay;
    logic signed [OFFSET_W-1:0] offset;
  } coef_t;

  typedef coef_t [PHASES-1:0] coef_set_t;

  // capture sizes
  localparam int REF_WORDS = 2048;
  localparam int REF_SAMPLES = 16384;
  localparam int OBS_WORDS = 384;
  localparam int OBS_SAMPLES = 1536;
  localparam int ORX_W = 12;
  localparam int OBS_ENERGY_W = 2 * ORX_W + 5;

  // calibration arithmetic
  localparam int SUM_W = 40;
  localparam int CORR_W = 34;
  localparam int LAG_W = 10;
  localparam int FIT_W = 32;
  localparam int STEP_W = 9;

  // least-squares sums of one phase, in this order
  localparam int SUM_XX = 0;
  localparam int SUM_XD = 1;
  localparam int SUM_DD = 2;
  localparam int SUM_X = 3;
  localparam int SUM_D = 4;
  localparam int SUM_XY = 5;
  localparam int SUM_DY = 6;
  localparam int SUM_Y = 7;
  localparam int SUMS = 8;

  typedef logic signed [SUM_W-1:0] sum_t;
  typedef sum_t [SUMS-1:0] phase_sums_t;
  typedef phase_sums_t [PHASES-1:0] all_sums_t;

  // fitted parameters of one phase
  typedef struct packed {
    logic signed [FIT_W-1:0] alpha;
    logic signed [FIT_W-1:0] beta;
    logic signed [FIT_W-1:0] gamma;
  } fit_t;

  typedef fit_t [PHASES-1:0] fit_set_t;

  // read latencies, request to data
  localparam int XBAR_LATENCY = 3;
  localparam int OBS_RD_LATENCY = 2;

  // update stages, as STATUS.stage reads them
  typedef enum logic [2:0] {
    STAGE_IDLE = 3'd0,
    STAGE_CAPTURE = 3'd1,
    STAGE_LAG = 3'd2,
    STAGE_ACCUM = 3'd3,
    STAGE_SOLVE = 3'd4,
    STAGE_WRITE = 3'd5
  } stage_t;

  // update results
  localparam logic [2:0] RESULT_NONE = 3'd0;
  localparam logic [2:0] RESULT_WRITTEN = 3'd1;
  localparam logic [2:0] RESULT_ABORTED = 3'd2;
  localparam logic [2:0] RESULT_FAILED = 3'd3;

endpackage
