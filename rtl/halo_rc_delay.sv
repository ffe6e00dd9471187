module halo_rc_delay
  import lamp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        frame_start,
  input  logic [ROW_W-1:0]            height,
  input  logic                        rc_valid,
  input  logic                        rc_sol,
  input  logic [ROW_W-1:0]            rc_row,
  input  logic [GROUP_W-1:0]          rc_group,
  input  logic [LANES-1:0][PIX_W-1:0] rc_r,
  input  logic [LANES-1:0][PIX_W-1:0] rc_c,
  input  logic [LANES-1:0]            rc_flag,
  input  logic                        pop,
  output logic [LANES-1:0][PIX_W-1:0] out_r,
  output logic [LANES-1:0][PIX_W-1:0] out_c,
  output logic [LANES-1:0]            out_flag
);

  localparam int DELAY_ROWS = 5;
  localparam int SLOT_W     = $clog2(DELAY_ROWS);
  localparam int FIFO_DEPTH = 512;
  localparam int FIFO_W     = $clog2(FIFO_DEPTH);

  typedef struct packed {
    logic [LANES-1:0]            flag;
    logic [LANES-1:0][PIX_W-1:0] c;
    logic [LANES-1:0][PIX_W-1:0] r;
  } sample_t;

  // row slot, restarted by row 0
  logic [SLOT_W-1:0] row_slot;
  logic [SLOT_W-1:0] next_slot;

  always_comb begin
    if (rc_row == '0 || row_slot == SLOT_W'(DELAY_ROWS - 1)) next_slot = '0;
    else next_slot = row_slot + 1'b1;
  end

  // input register
  logic               in_valid;
  logic               in_keep;
  logic [GROUP_W-1:0] in_group;
  logic [SLOT_W-1:0]  in_slot;
  sample_t            in_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      row_slot <= '0;
      in_valid <= 1'b0;
    end else begin
      in_valid <= rc_valid;
      if (rc_valid && rc_sol) row_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    in_group <= rc_group;
    in_slot  <= rc_sol ? next_slot : row_slot;
    in_data  <= {rc_flag, rc_c, rc_r};
    in_keep  <= rc_row >= ROW_W'(DELAY_ROWS) && rc_row - ROW_W'(DELAY_ROWS) < height;
  end

  // five-row delay, each group read one clock before it is overwritten
  logic               write_valid;
  logic               write_keep;
  logic [GROUP_W-1:0] write_group;
  logic [SLOT_W-1:0]  write_slot;
  sample_t            write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_valid <= 1'b0;
    else     write_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    write_keep  <= in_keep;
    write_group <= in_group;
    write_slot  <= in_slot;
    write_data  <= in_data;
  end

  // one memory per slot, so the slot select sits behind a register and not
  // behind the slow memory output
  sample_t [DELAY_ROWS-1:0] ram_data;
  sample_t [DELAY_ROWS-1:0] slot_data;

  for (genvar s = 0; s < DELAY_ROWS; s++) begin : g_slot
    halo_ram #(
      .WIDTH ($bits(sample_t)),
      .DEPTH (MAX_GROUPS)
    ) row (
      .clk        (clk),
      .write_en   (write_valid && write_slot == SLOT_W'(s)),
      .write_addr (write_group),
      .write_data (write_data),
      .read_addr  (in_group),
      .read_data  (ram_data[s])
    );
  end

  logic               select_valid;
  logic               select_keep;
  logic [SLOT_W-1:0]  select_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) select_valid <= 1'b0;
    else     select_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    select_keep <= write_keep;
    select_slot <= write_slot;
    slot_data   <= ram_data;
  end

  // offset fifo towards the label stream
  logic              push;
  sample_t           push_data;
  logic [FIFO_W-1:0] write_ptr;
  logic [FIFO_W-1:0] read_ptr;
  sample_t           fifo_data;
  sample_t           out_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) push <= 1'b0;
    else     push <= select_valid && select_keep;
  end

  // the slot select drives a 5:1 mux on every bit, so each group of SLICE
  // bits has its own registered copy
  localparam int SAMPLE_W = $bits(sample_t);
  localparam int SLICE    = 32;
  localparam int GROUPS   = (SAMPLE_W + SLICE - 1) / SLICE;

  logic [SAMPLE_W-1:0] push_bits;

  for (genvar g = 0; g < GROUPS; g++) begin : g_slice
    localparam int LOW  = g * SLICE;
    localparam int BITS = SAMPLE_W - LOW < SLICE ? SAMPLE_W - LOW : SLICE;

    logic [SLOT_W-1:0] slot_copy;

    select_copy #(.WIDTH(SLOT_W)) slot_select (
      .clk  (clk),
      .rst  (rst),
      .next (write_slot),
      .copy (slot_copy)
    );

    always_ff @(posedge clk) push_bits[LOW +: BITS] <= slot_data[slot_copy][LOW +: BITS];

`ifndef SYNTHESIS
    always @(posedge clk)
      assert (slot_copy == select_slot)
        else $error("halo_rc_delay: slot select copy differs");
`endif
  end

  assign push_data = push_bits;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (frame_start) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + 1'b1;
    end
  end

  halo_ram #(
    .WIDTH ($bits(sample_t)),
    .DEPTH (FIFO_DEPTH)
  ) fifo (
    .clk        (clk),
    .write_en   (push),
    .write_addr (write_ptr),
    .write_data (push_data),
    .read_addr  (read_ptr),
    .read_data  (fifo_data)
  );

  always_ff @(posedge clk) out_data <= fifo_data;

  assign out_r    = out_data.r;
  assign out_c    = out_data.c;
  assign out_flag = out_data.flag;

endmodule
