module halo_select
  import lamp_pkg::*;
#(
  parameter  int LANE    = 0,
  localparam int ROWS    = 7,
  localparam int COLUMNS = 3 * LANES
) (
  input  logic                                      clk,
  input  logic [ROWS-1:0][COLUMNS-1:0][LABEL_W-1:0] win_label,
  input  logic [ROWS-1:0][COLUMNS-1:0]              win_nz,
  output logic [LABEL_W-1:0]                        label,
  output logic                                      hit
);

  localparam int REACH   = ROWS / 2;
  localparam int OFFSETS = ROWS * ROWS - 1;
  localparam int CHUNKS  = OFFSETS / 4;
  localparam int GROUPS  = CHUNKS / 4;

  typedef logic [LABEL_W-1:0] label_t;

  function automatic int chebyshev(input int dy, input int dx);
    int ady;
    int adx;
    ady = dy < 0 ? -dy : dy;
    adx = dx < 0 ? -dx : dx;
    return ady > adx ? ady : adx;
  endfunction

  // window row or column (0 at -REACH) of the entry at a position of the
  // priority order: ring, then row, then column
  function automatic int ring_offset(input int position, input bit want_row);
    int n;
    int found;
    n = 0;
    found = 0;
    for (int ring = 1; ring <= REACH; ring++)
      for (int dy = -REACH; dy <= REACH; dy++)
        for (int dx = -REACH; dx <= REACH; dx++)
          if (chebyshev(dy, dx) == ring) begin
            if (n == position) found = want_row ? dy + REACH : dx + REACH;
            n++;
          end
    return found;
  endfunction

  function automatic label_t first_of(input logic [2:0] nz, input label_t [3:0] labels);
    if (nz[0]) return labels[0];
    if (nz[1]) return labels[1];
    if (nz[2]) return labels[2];
    return labels[3];
  endfunction

  // neighbours in priority order, window column 0 is 4 pixels left of lane 0
  label_t [OFFSETS-1:0] near_label;
  logic   [OFFSETS-1:0] near_nz;

  for (genvar n = 0; n < OFFSETS; n++) begin : g_near
    localparam int ROW    = ring_offset(n, 1'b1);
    localparam int COLUMN = LANE + LANES - REACH + ring_offset(n, 1'b0);
    assign near_label[n] = win_label[ROW][COLUMN];
    assign near_nz[n]    = win_nz[ROW][COLUMN];
  end

  // an entry without a label holds zero, so the last entry of a chunk needs no flag
  logic   [CHUNKS-1:0] chunk_any;
  label_t [CHUNKS-1:0] chunk_label;
  logic   [GROUPS-1:0] group_any;
  label_t [GROUPS-1:0] group_label;
  logic   [1:0]        own_empty;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHUNKS; k++) begin
      chunk_any[k]   <= |near_nz[4*k +: 4];
      chunk_label[k] <= first_of(near_nz[4*k +: 3], {near_label[4*k+3], near_label[4*k+2],
                                                     near_label[4*k+1], near_label[4*k]});
    end
    own_empty[0] <= !win_nz[REACH][LANE + LANES];

    for (int m = 0; m < GROUPS; m++) begin
      group_any[m]   <= |chunk_any[4*m +: 4];
      group_label[m] <= first_of(chunk_any[4*m +: 3], {chunk_label[4*m+3], chunk_label[4*m+2],
                                                       chunk_label[4*m+1], chunk_label[4*m]});
    end
    own_empty[1] <= own_empty[0];
  end

  // final choice, overflow labels dropped
  label_t chosen;

  assign chosen = group_any[0] ? group_label[0] : group_any[1] ? group_label[1] : group_label[2];

  always_ff @(posedge clk) begin
    label <= chosen;
    hit   <= own_empty[1] && |group_any && chosen != LABEL_OVERFLOW;
  end

endmodule
