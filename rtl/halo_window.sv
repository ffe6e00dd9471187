module halo_window
  import lamp_pkg::*;
#(
  localparam int ROWS    = 7,
  localparam int COLUMNS = 3 * LANES
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic [ROW_W-1:0]                          height,
  input  logic                                      lab_valid,
  input  logic                                      lab_eol,
  input  logic [ROW_W-1:0]                          lab_row,
  input  logic [GROUP_W-1:0]                        lab_group,
  input  logic [LANES-1:0][LABEL_W-1:0]             lab_label,
  output logic                                      win_valid,
  output logic                                      win_eol,
  output logic [ROW_W-1:0]                          win_row,
  output logic                                      win_active,
  output logic [ROWS-1:0][COLUMNS-1:0][LABEL_W-1:0] win_label,
  output logic [ROWS-1:0][COLUMNS-1:0]              win_nz
);

  localparam int BUFFERS = ROWS - 1;
  localparam int CENTRE  = ROWS / 2;

  typedef logic [LANES-1:0][LABEL_W-1:0] group_t;

  typedef struct packed {
    logic               valid;
    logic               eol;
    logic [ROW_W-1:0]   row;
    logic [GROUP_W-1:0] group;
  } position_t;

  // input register
  position_t          in_tag;
  group_t             in_label;
  logic               in_frame;
  logic [BUFFERS-1:0] in_above;
  logic               in_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_tag <= '0;
    else     in_tag <= {lab_valid, lab_eol, lab_row, lab_group};
  end

  always_ff @(posedge clk) begin
    in_label  <= lab_label;
    in_frame  <= lab_valid && lab_row < height;
    in_active <= lab_row >= ROW_W'(CENTRE) && lab_row - ROW_W'(CENTRE) < height;
    for (int i = 0; i < BUFFERS; i++) in_above[i] <= lab_row <= ROW_W'(i);
  end

  // read stage
  position_t          read_tag;
  group_t             read_label;
  logic [BUFFERS-1:0] read_above;
  logic               read_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_tag <= '0;
    else     read_tag <= in_tag;
  end

  // rows from height on are forced to background
  always_ff @(posedge clk) begin
    read_label  <= in_frame ? in_label : '0;
    read_above  <= in_above;
    read_active <= in_active;
  end

  // line buffers, cascaded so that buffer i holds row (current - 1 - i)
  position_t          column_tag;
  group_t             column_label;
  logic [BUFFERS-1:0] column_above;
  logic               column_active;
  group_t [BUFFERS-1:0] ram_data;
  group_t [BUFFERS-1:0] line;
  group_t [BUFFERS-1:0] buffer_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) column_tag <= '0;
    else     column_tag <= read_tag;
  end

  always_ff @(posedge clk) begin
    column_label  <= read_label;
    column_above  <= read_above;
    column_active <= read_active;
    line          <= ram_data;
  end

  assign buffer_in[0] = column_label;
  for (genvar i = 1; i < BUFFERS; i++) begin : g_cascade
    assign buffer_in[i] = line[i-1];
  end

  for (genvar i = 0; i < BUFFERS; i++) begin : g_buffer
    halo_ram #(
      .WIDTH ($bits(group_t)),
      .DEPTH (MAX_GROUPS)
    ) buffer (
      .clk        (clk),
      .write_en   (column_tag.valid),
      .write_addr (column_tag.group),
      .write_data (buffer_in[i]),
      .read_addr  (in_tag.group),
      .read_data  (ram_data[i])
    );
  end

  // one column of seven rows, rows above the frame as background
  group_t [ROWS-1:0]           column;
  logic   [ROWS-1:0][LANES-1:0] column_nz;

  assign column[ROWS-1] = column_label;
  for (genvar i = 0; i < BUFFERS; i++) begin : g_column
    assign column[BUFFERS-1-i] = (column_tag.valid && !column_above[i]) ? line[i] : '0;
  end

  for (genvar j = 0; j < ROWS; j++) begin : g_row_nz
    for (genvar l = 0; l < LANES; l++) begin : g_lane_nz
      assign column_nz[j][l] = |column[j][l];
    end
  end

  // three-group shift, idle clocks between rows shift in background
  logic                                        next_valid;
  logic                                        next_eol;
  logic [ROW_W-1:0]                            next_row;
  logic                                        next_active;
  group_t [ROWS-1:0]                           next_label;
  logic   [ROWS-1:0][LANES-1:0]                next_nz;
  group_t [ROWS-1:0]                           cur_label;
  logic   [ROWS-1:0][LANES-1:0]                cur_nz;
  group_t [ROWS-1:0]                           prev_label;
  logic   [ROWS-1:0][LANES-1:0]                prev_nz;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_valid <= 1'b0;
      win_valid  <= 1'b0;
    end else begin
      next_valid <= column_tag.valid;
      win_valid  <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    next_eol    <= column_tag.eol;
    next_row    <= column_tag.row;
    next_active <= column_active;
    win_eol     <= next_eol;
    win_row     <= next_row;
    win_active  <= next_active;
    next_label  <= column;
    next_nz     <= column_nz;
    cur_label   <= next_label;
    cur_nz      <= next_nz;
    prev_label  <= cur_label;
    prev_nz     <= cur_nz;
  end

  // window columns from 4 pixels left of lane 0
  for (genvar j = 0; j < ROWS; j++) begin : g_row
    assign win_label[j] = {next_label[j], cur_label[j], prev_label[j]};
    assign win_nz[j]    = {next_nz[j], cur_nz[j], prev_nz[j]};
  end

endmodule
