package lamp_pkg;

  // frame geometry
  localparam int LANES       = 4;
  localparam int PIX_W       = 12;
  localparam int MAX_GROUPS  = 960;
  localparam int MAX_ROWS    = 2160;
  localparam int GROUP_W     = 10;
  localparam int ROW_W       = 12;
  localparam int COL_W       = 12;
  localparam int FLUSH_ROWS  = 7;
  localparam int FLUSH_BLANK = 140;

  // labels
  localparam int LABEL_W = 11;
  localparam logic [LABEL_W-1:0] LABEL_NONE     = '0;
  localparam logic [LABEL_W-1:0] LABEL_OVERFLOW = 11'd2047;
  localparam int LAST_LABEL = 2046;
  localparam int BANKS      = 4;
  localparam int BANK_DEPTH = 512;

  // label recycling
  localparam int RELEASE_ROWS = 16;
  localparam int COUNT_W      = 16;

  // record field widths
  localparam int AREA_W = 23;
  localparam int SX_W   = 34;
  localparam int SY_W   = 34;
  localparam int SXX_W  = 46;
  localparam int SYY_W  = 44;
  localparam int SXY_W  = 44;
  localparam int HCNT_W = 23;
  localparam int HSUM_W = 35;
  localparam int HPRD_W = 47;

  // coalesced halo update widths, one lane over one row
  localparam int LCNT_W = 10;
  localparam int LSUM_W = 22;
  localparam int LPRD_W = 34;

  localparam int MAX_RECORDS = 512;
  localparam int RECORDS_PER_DGRAM = 22;

  // one group of the pixel stream
  typedef struct packed {
    logic               valid;
    logic               sol;
    logic               eol;
    logic [ROW_W-1:0]   row;
    logic [GROUP_W-1:0] group;
  } tag_t;

  // frame configuration, shadowed in the pixel domain at frame start
  typedef struct packed {
    logic [GROUP_W-1:0] width;
    logic [ROW_W-1:0]   height;
    logic [1:0]         cfa_phase;
    logic [11:0]        black_r;
    logic [11:0]        black_c;
    logic [13:0]        gain_r;
    logic [13:0]        gain_c;
    logic [15:0]        shade;
    logic [5:0]         grad_gain;
    logic [11:0]        core_threshold;
    logic [11:0]        sat_level;
    logic [11:0]        halo_floor;
    logic [8:0]         red_threshold;
    logic [8:0]         amber_low;
    logic [8:0]         amber_high;
    logic [8:0]         fit_threshold;
    logic [15:0]        min_halo;
    logic [ROW_W-1:0]   band_top;
    logic [ROW_W-1:0]   band_bottom;
    logic [9:0]         max_records;
    logic [15:0]        list_deadline;
    logic [GROUP_W-1:0] raw_x;
    logic [ROW_W-1:0]   raw_y;
    logic [GROUP_W-1:0] raw_width;
    logic [ROW_W-1:0]   raw_height;
  } frame_cfg_t;

  // core update, one per run, issued when the run ends
  typedef struct packed {
    logic               valid;
    logic [LABEL_W-1:0] label;
    logic [ROW_W-1:0]   row;
    logic [COL_W-1:0]   x_start;
    logic [COL_W-1:0]   x_end;
  } core_update_t;

  // halo update, one lane's coalesced halo pixels of one label
  typedef struct packed {
    logic               valid;
    logic [LABEL_W-1:0] label;
    logic [LCNT_W-1:0]  count;
    logic [LSUM_W-1:0]  sum_r;
    logic [LSUM_W-1:0]  sum_c;
    logic [LPRD_W-1:0]  sum_rc;
    logic [LPRD_W-1:0]  sum_cc;
    logic [LPRD_W-1:0]  sum_rr;
  } halo_update_t;

  typedef struct packed {
    logic [COL_W-1:0]  xmin;
    logic [ROW_W-1:0]  ymin;
    logic [COL_W-1:0]  xmax;
    logic [ROW_W-1:0]  ymax;
    logic [AREA_W-1:0] area;
    logic [SX_W-1:0]   sum_x;
    logic [SY_W-1:0]   sum_y;
    logic [SXX_W-1:0]  sum_xx;
    logic [SYY_W-1:0]  sum_yy;
    logic [SXY_W-1:0]  sum_xy;
  } core_record_t;

  typedef struct packed {
    logic [HCNT_W-1:0] count;
    logic [HSUM_W-1:0] sum_r;
    logic [HSUM_W-1:0] sum_c;
    logic [HPRD_W-1:0] sum_rc;
    logic [HPRD_W-1:0] sum_cc;
    logic [HPRD_W-1:0] sum_rr;
  } halo_record_t;

  localparam core_record_t CORE_CLEARED = {
    {COL_W{1'b1}}, {ROW_W{1'b1}}, {COL_W{1'b0}}, {ROW_W{1'b0}},
    {(AREA_W + SX_W + SY_W + SXX_W + SYY_W + SXY_W){1'b0}}
  };

  // record of two parts of one object, in the accumulators and the fold
  function automatic core_record_t core_merge(core_record_t a, core_record_t b);
    core_record_t sum;
    sum.xmin   = a.xmin < b.xmin ? a.xmin : b.xmin;
    sum.ymin   = a.ymin < b.ymin ? a.ymin : b.ymin;
    sum.xmax   = a.xmax > b.xmax ? a.xmax : b.xmax;
    sum.ymax   = a.ymax > b.ymax ? a.ymax : b.ymax;
    sum.area   = a.area   + b.area;
    sum.sum_x  = a.sum_x  + b.sum_x;
    sum.sum_y  = a.sum_y  + b.sum_y;
    sum.sum_xx = a.sum_xx + b.sum_xx;
    sum.sum_yy = a.sum_yy + b.sum_yy;
    sum.sum_xy = a.sum_xy + b.sum_xy;
    return sum;
  endfunction

  function automatic halo_record_t halo_merge(halo_record_t a, halo_record_t b);
    halo_record_t sum;
    sum.count  = a.count  + b.count;
    sum.sum_r  = a.sum_r  + b.sum_r;
    sum.sum_c  = a.sum_c  + b.sum_c;
    sum.sum_rc = a.sum_rc + b.sum_rc;
    sum.sum_cc = a.sum_cc + b.sum_cc;
    sum.sum_rr = a.sum_rr + b.sum_rr;
    return sum;
  endfunction

  // one label of an ended set, from the collector walk to the fold
  typedef struct packed {
    logic               valid;
    logic               first;
    logic               last;
    logic               taint;
    logic [LABEL_W-1:0] label;
  } member_t;

  // object classes
  localparam logic [1:0] CLASS_WHITE = 2'd0;
  localparam logic [1:0] CLASS_RED   = 2'd1;
  localparam logic [1:0] CLASS_AMBER = 2'd2;

  // datagram types
  localparam logic [7:0] DGRAM_OBJECTS = 8'd1;
  localparam logic [7:0] DGRAM_STATUS  = 8'd2;
  localparam logic [7:0] DGRAM_RAW     = 8'd3;
  localparam logic [7:0] DGRAM_VERSION = 8'd1;

  // 64-bit words of the status datagram payload
  localparam int STATUS_WORDS = 10;

endpackage
