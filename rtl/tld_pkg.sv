// Ephraim-TLD shared types
package tld_pkg;

  localparam int MaxChains = 10;
  localparam int LineMax = 3840;
  localparam int FrameMax = 2160;

  // registered pixel after the mark checks
  typedef struct packed {
    logic        valid;
    logic        stream;
    logic        sol;
    logic        eol;
    logic        sof;
    logic        eof;
    logic        abort;
    logic [11:0] x;
    logic [11:0] y;
    logic [9:0]  red;
    logic [9:0]  green;
    logic [9:0]  blue;
  } raw_pixel_t;

  // normalized pixel broadcast
  typedef struct packed {
    logic        valid;
    logic        stream;
    logic        sol;
    logic        eol;
    logic        sof;
    logic        eof;
    logic        abort;
    logic [11:0] x;
    logic [11:0] y;
    logic [9:0]  luma;
    logic [7:0]  chroma_r;
    logic [7:0]  chroma_g;
  } pixel_t;

  // labelled mask from a chain's front end
  typedef struct packed {
    logic        valid;
    logic        stream;
    logic        sol;
    logic        eol;
    logic        sof;
    logic        eof;
    logic        abort;
    logic [11:0] x;
    logic [11:0] y;
    logic        mask;
    logic        strong_bit;
  } mask_t;

  // blob size limits of a working band
  typedef struct packed {
    logic [7:0] min_width;
    logic [7:0] max_width;
    logic [7:0] min_height;
    logic [7:0] max_height;
  } limits_t;

  // chain output item: a closed blob or the end of a frame
  typedef struct packed {
    logic        frame_end;
    logic        stream;
    logic [11:0] x_min;
    logic [11:0] x_max;
    logic [11:0] y_min;
    logic [11:0] y_max;
    logic [7:0]  strong_count;
  } blob_t;

  // candidate queue entry; chain 15 marks a frame end
  typedef struct packed {
    logic [3:0]  chain;
    logic [11:0] x_min;
    logic [11:0] x_max;
    logic [11:0] y_min;
    logic [11:0] y_max;
    logic [7:0]  strong_count;
    logic [3:0]  frame;
  } cand_t;

  localparam logic [3:0] FrameEndChain = 4'hf;

  // verifier result to the tracker
  typedef struct packed {
    logic        frame_end;
    logic        stream;
    logic        verified;
    logic [3:0]  chain;
    logic [11:0] x_min;
    logic [11:0] x_max;
    logic [11:0] y_min;
    logic [11:0] y_max;
    logic [15:0] score;
  } verdict_t;

  // strip state of one stream, from the strip writer to the verifier
  typedef struct packed {
    logic [11:0] rows_done;
    logic        writing;
    logic [3:0]  frame;
    logic [11:0] base_row;
    logic        width_known;
    logic [9:0]  last_col;
    logic        ended;
    logic [11:0] prev_base_row;
    logic        prev_width_known;
    logic [9:0]  prev_last_col;
  } strip_state_t;

  // register addresses
  localparam logic [15:0] AddrId            = 16'h0000;
  localparam logic [15:0] AddrControl       = 16'h0001;
  localparam logic [15:0] AddrStatus        = 16'h0002;
  localparam logic [15:0] AddrMarkErrors    = 16'h0003;
  localparam logic [15:0] AddrCandDrops     = 16'h0004;
  localparam logic [15:0] AddrRunDrops      = 16'h0005;
  localparam logic [15:0] AddrUnverified    = 16'h0006;
  localparam logic [15:0] AddrTrackDrops    = 16'h0007;
  localparam logic [15:0] AddrFrameDrops    = 16'h0008;
  localparam logic [15:0] AddrTrackConfig   = 16'h0010;
  localparam logic [15:0] AddrTrackThresh   = 16'h0011;
  localparam logic [15:0] AddrVerifyRect    = 16'h0012;
  localparam logic [15:0] AddrCascadeLength = 16'h0013;
  localparam logic [15:0] AddrBandBase      = 16'h0100;
  localparam logic [15:0] AddrCascadeBase   = 16'h1000;

  localparam logic [31:0] TrackConfigReset = 32'h0000_0802;
  localparam logic [31:0] TrackThreshReset = 32'hC040_4080;

endpackage
