// Ongara-HTR shared widths and record formats
package htr_pkg;

  // sizing
  parameter int HOP_KERNELS = 4;
  parameter int SLICES = 4;
  parameter int LANES_PER_SLICE = 4;
  parameter int LANES = SLICES * LANES_PER_SLICE;

  // field widths
  parameter int CLK_W = 28;
  parameter int ADDR_W = 28;
  parameter int CHAN_W = 7;
  parameter int MAP_W = 79;
  parameter int PICO_W = 6;
  parameter int SAMPLE_W = 11;
  parameter int CYCLE_W = 6;
  parameter int MARGIN_W = 5;
  parameter int COUNT_W = 9;
  parameter int SURVIVE_W = 4;
  parameter int RAM_ADDR_W = 8;
  parameter int CFG_ADDR_W = 12;

  // memory word widths
  parameter int PICO_WORD_W = 64;
  parameter int HIT_WORD_W = 48;
  parameter int HYP_WORD_W = 32;

  // tuning advance in samples: a tracking lane loads its tuning word this many
  // samples before its piconet's slot begins (specification, Tuning)
  parameter int TUNE_ADVANCE = 24;

  // samples of the preamble and sync word, from a slot's start to its detect
  parameter int ACCESS_SAMPLES = 272;

  // piconet states, table entry 4p bits 57:56
  parameter logic [1:0] PICO_EMPTY = 2'd0;
  parameter logic [1:0] PICO_SEARCH = 2'd1;
  parameter logic [1:0] PICO_TRACK = 2'd2;

  // event word types, bits 63:60
  parameter logic [3:0] EVT_DETECT = 4'h1;
  parameter logic [3:0] EVT_SURVIVOR = 4'h2;
  parameter logic [3:0] EVT_SEARCH_DONE = 4'h3;

  // timebase value carried on the time bus
  typedef struct packed {
    logic [CLK_W-1:0] clkn;
    logic [SAMPLE_W-1:0] sample;
    logic [CYCLE_W-1:0] cycle;
  } timestamp_t;

  // hit log word, 48 bits
  typedef struct packed {
    logic [MARGIN_W-1:0] margin;
    logic [1:0] lane;
    logic [PICO_W-1:0] pico;
    logic [CHAN_W-1:0] chan;
    logic [CLK_W-1:0] clkn;
  } hit_word_t;

  // hypothesis store word, 32 bits
  typedef struct packed {
    logic [SURVIVE_W-1:0] survive;
    logic [CLK_W-1:0] offset;
  } hyp_word_t;

endpackage
