module core_open
  import lamp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  tag_t                        rc_tag,
  input  logic [LANES-1:0][PIX_W-1:0] rc_c,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output tag_t                        mask_tag,
  output logic [LANES-1:0]            mask
);

  // tag pipeline: 1 mask, 2 and 3 erosion columns, 4 erosion, 5 and 6
  // dilation columns, then the registered output
  tag_t [6:1] tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tag <= '0;
    else     tag <= {tag[5:1], rc_tag};
  end

  // stage 1: core mask
  logic [LANES-1:0] core1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) core1 <= '0;
    else for (int l = 0; l < LANES; l++)
      core1[l] <= rc_tag.valid && rc_tag.row < cfg.height && rc_c[l] >= cfg.core_threshold;
  end

  // mask rows y-1 and y-2; a word holds two rows and is written back one row
  // down from registered copies, a clock after the read data arrives
  logic [1:0][LANES-1:0] core_above;
  logic [LANES-1:0]      core2;
  logic [LANES-1:0]      core_above2;

  front_line_buffer #(
    .WIDTH(2 * LANES),
    .DEPTH(MAX_GROUPS)
  ) u_core_rows (
    .clk        (clk),
    .write_en   (tag[2].valid),
    .write_addr (tag[2].group),
    .write_data ({core_above2, core2}),
    .read_addr  (rc_tag.group),
    .read_data  (core_above)
  );

  // stage 2 and 3: vertical AND over rows y-2 to y, the previous frame's rows
  // above row 0 read as zero
  logic [LANES-1:0] erode_col_next;
  logic [LANES-1:0] erode_col_cur;
  logic [LANES-1:0] erode_col_prev;

  always_ff @(posedge clk) begin
    core2          <= core1;
    core_above2    <= core_above[0];
    erode_col_next <= core1
                    & (tag[1].row >= ROW_W'(1) ? core_above[0] : '0)
                    & (tag[1].row >= ROW_W'(2) ? core_above[1] : '0);
    erode_col_cur  <= erode_col_next;
    erode_col_prev <= erode_col_cur;
  end

  // stage 4: horizontal AND, erosion row y-1
  logic [LANES+1:0] erode_span;
  logic [LANES-1:0] erode4;

  assign erode_span = {tag[3].eol ? 1'b0 : erode_col_next[0],
                       erode_col_cur,
                       tag[3].sol ? 1'b0 : erode_col_prev[LANES-1]};

  always_ff @(posedge clk) begin
    erode4 <= erode_span[LANES+1:2] & erode_span[LANES:1] & erode_span[LANES-1:0];
  end

  // erosion rows y-2 and y-3, read one clock ahead with the stage 3 address
  logic [1:0][LANES-1:0] erode_above;
  logic [LANES-1:0]      erode5;
  logic [LANES-1:0]      erode_above5;
  logic                  erode_valid5;

  assign erode_valid5 = tag[5].valid && tag[5].row >= ROW_W'(1);

  front_line_buffer #(
    .WIDTH(2 * LANES),
    .DEPTH(MAX_GROUPS)
  ) u_erode_rows (
    .clk        (clk),
    .write_en   (erode_valid5),
    .write_addr (tag[5].group),
    .write_data ({erode_above5, erode5}),
    .read_addr  (tag[3].group),
    .read_data  (erode_above)
  );

  // stage 5 and 6: vertical OR over erosion rows y-3 to y-1
  logic [LANES-1:0] dilate_col_next;
  logic [LANES-1:0] dilate_col_cur;
  logic [LANES-1:0] dilate_col_prev;

  always_ff @(posedge clk) begin
    erode5          <= erode4;
    erode_above5    <= erode_above[0];
    dilate_col_next <= erode4
                     | (tag[4].row >= ROW_W'(2) ? erode_above[0] : '0)
                     | (tag[4].row >= ROW_W'(3) ? erode_above[1] : '0);
    dilate_col_cur  <= dilate_col_next;
    dilate_col_prev <= dilate_col_cur;
  end

  // stage 7: horizontal OR, opened row y-2
  logic [LANES+1:0] dilate_span;
  logic             open_valid;

  assign dilate_span = {tag[6].eol ? 1'b0 : dilate_col_next[0],
                        dilate_col_cur,
                        tag[6].sol ? 1'b0 : dilate_col_prev[LANES-1]};
  assign open_valid  = tag[6].valid && tag[6].row >= ROW_W'(2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mask     <= '0;
      mask_tag <= '0;
    end else begin
      mask           <= open_valid ? dilate_span[LANES+1:2] | dilate_span[LANES:1]
                                     | dilate_span[LANES-1:0] : '0;
      mask_tag.valid <= open_valid;
      mask_tag.sol   <= open_valid && tag[6].sol;
      mask_tag.eol   <= open_valid && tag[6].eol;
      mask_tag.row   <= open_valid ? tag[6].row - ROW_W'(2) : '0;
      mask_tag.group <= open_valid ? tag[6].group : '0;
    end
  end

endmodule
