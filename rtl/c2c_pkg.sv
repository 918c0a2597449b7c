// Shared sizes of the Susak-C2C lanes and tracker.
package c2c_pkg;

  // INTERPOLATOR
  localparam int TAPS = 6;                    // even, 2 to 6
  localparam int HALF = TAPS / 2;
  localparam int COEF_W = 8;
  localparam int COEF_BITS = COEF_W * TAPS;

  // PIXELS AND PITCH
  localparam int PIX_W = 12;
  localparam int PITCH_INT_W = 12;
  localparam int PITCH_FRAC_W = 16;
  localparam int PITCH_W = PITCH_INT_W + PITCH_FRAC_W;
  localparam int PHASE_W = 7;
  localparam int P_MIN = 16;
  localparam int P_MAX = 2048;
  localparam int P_RESET = 64;

  // ROW DELAY
  // Reach of the windows around the row delay, in pixels. With TAPS = 4 the
  // worst pair alignment then costs three beats, and 3 + L_OUT = 11 cycles.
  localparam int REACH = 2;
  localparam int L_OUT = 8;

  // Window widths in pixels for any pitch within the reach.
  localparam int NEXT_WIN = 2 * REACH + TAPS + 2;
  localparam int PREV_WIN = 2 * REACH + TAPS + 1;

  // LINE BUFFER
  localparam int WORD_W = 64;
  localparam int BANKS = 4;
  localparam int BANK_DEPTH = 256;
  localparam int WORD_ADDR_W = 10;            // 1,024 words per group

  // Far read-ahead in words. At D = P_MAX the oldest tap of a pair lies
  // 2*P_MAX + 2*REACH + TAPS + 2 pixels behind the newest pixel, up to
  // 14 more than a group stores at TAPS = 6, so words are fetched ahead of
  // need and held in registers.
  //
  // A far read is usable three cycles after it is requested, and a write to
  // the same bank can cost one more. Four pairs move the window start by two
  // words, so the reader must hold the window and the next three words.
  localparam int FAR_AHEAD = 3;

  // Line buffer words and rings
  localparam int LINE_W = 4 * (PIX_W + 1);               // pixels and parity, upper bits 0
  localparam int TAP_SPAN = TAPS + 1;                     // pixels feeding one interpolated pair
  localparam int FAR_WIN_WORDS = (PREV_WIN + 6) / 4;      // words one far window can touch
  localparam int FAR_SEL_WORDS = (TAPS + 6) / 4;          // words one set of far taps can touch
  localparam int FAR_SLOTS = 1 << $clog2(FAR_WIN_WORDS + FAR_AHEAD);
  localparam int NEAR_SLOTS = 4;

  // Row position
  localparam int PAIR_W = 12;
  localparam int DELTA_W = $clog2(2 * REACH + 2);
  localparam int GAP_W = PITCH_INT_W + 1;

  // Input register window, newest pixel first. The correlator's oldest lag
  // sets the width at TAPS = 2.
  localparam int HIST_NEED = (2 * REACH + HALF + 4 > NEXT_WIN) ? 2 * REACH + HALF + 4 : NEXT_WIN;
  localparam int HIST_PIX = HIST_NEED + (HIST_NEED % 2);
  localparam int HIST_BEATS = HIST_PIX / 2;

  // EPOCHS AND TRACKER
  localparam int EPOCH = 64;
  localparam int K_TRK = 2;
  localparam int GEN_W = 2;
  localparam int SUM_W = 32;
  localparam int COUNT_W = 8;
  localparam int TSUM_W = 34;
  localparam int TCOUNT_W = 10;
  localparam int Q_W = 10;

  // RING
  localparam int RING_W = 16;
  localparam int REGION_W = 8;

  // REGIONS AND THE LOOP
  // A recipe is kept in its memory layout, with the pitch range already
  // limited to P_MIN and P_MAX and the lowest pitch at most the highest.
  localparam int RECIPE_W = 42;
  localparam int LEAD = 16;
  localparam int LOOP_LIMIT = 20;

endpackage
