`timescale 1ps / 1ps

// Checkers bound into the RTL. Each prints "error:" on a violation, which the
// test runner counts as a failure, and "note:" lines that the checks read.

// Every pixel of the opened mask lies in a 3x3 square of mask pixels inside
// the frame. The last five rows are kept, and row r - 2 is checked when row r
// has arrived, because the squares that may cover it reach two rows down.
module tb_mask_check
  import lamp_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input tag_t             tag,
  input logic [LANES-1:0] mask,
  input frame_cfg_t       cfg
);
  localparam int COLUMNS = 4 * MAX_GROUPS;

  // entry x + 1 holds column x, so the border columns read as background
  bit     rows [5][COLUMNS + 2];
  bit     three [5][COLUMNS + 2];
  bit     current [COLUMNS + 2];
  longint pixels_checked = 0;
  bit     reported = 1'b0;

  function automatic bit full(input int centre_row, input int x);
    return three[centre_row - 1][x] && three[centre_row][x] && three[centre_row + 1][x];
  endfunction

  task automatic check_row(input int r, input int width);
    for (int x = 1; x <= 4 * width; x++) begin
      if (rows[2][x]) begin
        bit covered;
        covered = 1'b0;
        for (int c = 1; c <= 3 && !covered; c++)
          for (int dx = -1; dx <= 1; dx++)
            if (full(c, x + dx)) covered = 1'b1;
        if (!covered && !reported) begin
          $display("%0t ps: error: opened mask pixel at row %0d column %0d is in no 3x3 square",
                   $time, r, x - 1);
          reported = 1'b1;
        end
      end
    end
    pixels_checked += 4 * width;
  endtask

  always @(posedge clk) begin
    if (!rst && tag.valid) begin
      if (tag.sol) begin
        for (int x = 0; x < COLUMNS + 2; x++) current[x] = 1'b0;
        if (tag.row == 0)
          for (int i = 0; i < 5; i++)
            for (int x = 0; x < COLUMNS + 2; x++) begin
              rows[i][x] = 1'b0;
              three[i][x] = 1'b0;
            end
      end
      for (int l = 0; l < LANES; l++) current[4 * tag.group + l + 1] = mask[l];
      if (tag.row >= cfg.height && mask != '0)
        $display("%0t ps: error: opened mask set in flush row %0d", $time, tag.row);
      if (tag.eol) begin
        // rows below the frame read as background
        for (int i = 0; i < 4; i++) begin
          rows[i] = rows[i + 1];
          three[i] = three[i + 1];
        end
        for (int x = 0; x < COLUMNS + 2; x++) begin
          rows[4][x] = tag.row < cfg.height ? current[x] : 1'b0;
          three[4][x] = 1'b0;
        end
        for (int x = 1; x <= COLUMNS; x++)
          three[4][x] = rows[4][x - 1] && rows[4][x] && rows[4][x + 1];
        if (tag.row >= 2 && tag.row <= cfg.height + 1) check_row(int'(tag.row) - 2, int'(cfg.width));
      end
    end
  end

  final $display("note: mask check covered %0d pixels", pixels_checked);
endmodule

// A pair pushed into a full pair queue, or a halo update offered to a full
// lane queue, is dropped. The overflow output must follow within four clocks,
// and the test checks require the frame's list to carry the queue overflow
// flag.
module tb_drop_check #(
  parameter int LANES = 1,
  parameter string WHAT = "pair"
) (
  input logic             clk,
  input logic             rst,
  input logic [LANES-1:0] offered,
  input logic [LANES-1:0] full,
  input logic             overflow
);
  int pending = 0;

  always @(posedge clk) begin
    if (rst) begin
      pending = 0;
    end else begin
      if (pending != 0) begin
        if (overflow) pending = 0;
        else if (--pending == 0) $display("%0t ps: error: %s dropped in %m without overflow", $time, WHAT);
      end
      if ((offered & full) != '0) begin
        $display("%0t ps: note: queue_drop %s", $time, WHAT);
        if (pending == 0) pending = 4;
      end
    end
  end
endmodule

// When the frame-start sweep ends, every record that no update has reached
// since the sweep began reads as cleared. The same checker counts updates to
// one address at distances of one to three clocks, the forwarding cases.
module tb_accum_check #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CLEARED = '0,
  parameter bit CORE = 1'b0
) (
  input logic             clk,
  input logic             rst,
  input logic             sweep_start,
  input logic             sweeping,
  input logic             upd_valid,
  input logic [8:0]       upd_addr,
  input logic [WIDTH-1:0] mem [0:511]
);
  bit          updated [512];
  logic        was_sweeping = 1'b0;
  logic [3:1]  valid_history = '0;
  logic [8:0]  addr_history [4];
  longint      same_address [4];
  int          sweeps_checked = 0;
  int          settle = 0;

  initial for (int d = 0; d < 4; d++) same_address[d] = 0;

  always @(posedge clk) begin
    if (rst) begin
      was_sweeping <= 1'b0;
      valid_history <= '0;
    end else begin
      if (sweep_start)
        for (int a = 0; a < 512; a++) updated[a] = 1'b0;
      if (upd_valid) updated[upd_addr] = 1'b1;
      for (int d = 1; d <= 3; d++)
        if (upd_valid && valid_history[d] && addr_history[d] == upd_addr) same_address[d]++;
      valid_history <= {valid_history[2:1], upd_valid};
      addr_history[1] <= upd_addr;
      addr_history[2] <= addr_history[1];
      addr_history[3] <= addr_history[2];

      // the last sweep write lands a few clocks after the sweep flag falls
      was_sweeping <= sweeping;
      if (was_sweeping && !sweeping) settle = 4;
      else if (settle != 0) settle--;
      if (settle == 1) begin
        sweeps_checked++;
        for (int a = 0; a < 512; a++)
          if (!updated[a] && mem[a] !== CLEARED) begin
            $display("%0t ps: error: %m record %0d not cleared after the sweep", $time, a);
            break;
          end
      end
    end
  end

  final $display("note: forwarding %s %m distance1=%0d distance2=%0d distance3=%0d sweeps=%0d",
                 CORE ? "core" : "halo", same_address[1], same_address[2], same_address[3],
                 sweeps_checked);
endmodule

bind fritillary_top tb_mask_check u_tb_mask_check (
  .clk (clk_pix),
  .rst (rst_pix),
  .tag (mask_tag),
  .mask(mask),
  .cfg (cfg)
);

bind merge_engine tb_drop_check #(.LANES(1), .WHAT("pair")) u_tb_drop_check (
  .clk     (clk),
  .rst     (rst),
  .offered (pair_valid),
  .full    (queue_full),
  .overflow(pair_overflow)
);

bind accum_halo_queue tb_drop_check #(.LANES(4), .WHAT("halo update")) u_tb_drop_check (
  .clk     (clk),
  .rst     (rst),
  .offered (hit),
  .full    (full),
  .overflow(overflow)
);

bind accum_rmw tb_accum_check #(
  .WIDTH  (WIDTH),
  .CLEARED(CLEARED),
  .CORE   (CORE)
) u_tb_accum_check (
  .clk        (clk),
  .rst        (rst),
  .sweep_start(sweep_start),
  .sweeping   (sweeping),
  .upd_valid  (upd_valid),
  .upd_addr   (upd_addr),
  .mem        (mem)
);
