module accum_bank import lamp_pkg::*; #(
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     sweep_start,
  output logic                     sweeping,

  input  logic                     core_valid,
  input  logic [8:0]               core_addr,
  input  logic                     core_root,
  input  core_record_t             core_delta,

  input  halo_update_t [LANES-1:0] halo_upd,

  input  logic                     fold_valid,
  input  logic [8:0]               fold_addr,
  input  halo_record_t             fold_halo,

  input  logic                     rd_en,
  input  logic [8:0]               rd_addr,
  output logic                     rd_root,
  output core_record_t             rd_core,
  output halo_record_t             rd_halo,

  output logic                     busy,
  output logic                     overflow
);

  logic         queue_valid, queue_empty;
  logic [8:0]   queue_addr;
  halo_record_t queue_delta;
  logic         halo_valid;
  logic [8:0]   halo_addr;
  halo_record_t halo_delta;
  logic         core_sweeping, halo_sweeping, core_busy, halo_busy;

  accum_halo_queue #(.BANK(BANK)) u_queue (
    .clk       (clk),
    .rst       (rst),
    .halo_upd  (halo_upd),
    .out_valid (queue_valid),
    .out_addr  (queue_addr),
    .out_delta (queue_delta),
    .overflow  (overflow),
    .empty     (queue_empty)
  );

  // the queues are empty while records are folded
  assign halo_valid = queue_valid | fold_valid;
  assign halo_addr  = fold_valid ? fold_addr : queue_addr;
  assign halo_delta = fold_valid ? fold_halo : queue_delta;

  accum_rmw #(.CORE(1'b1)) u_core (
    .clk         (clk),
    .rst         (rst),
    .sweep_start (sweep_start),
    .sweeping    (core_sweeping),
    .upd_valid   (core_valid),
    .upd_addr    (core_addr),
    .upd_delta   ({core_root, core_delta}),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     ({rd_root, rd_core}),
    .busy        (core_busy)
  );

  accum_rmw #(.CORE(1'b0)) u_halo (
    .clk         (clk),
    .rst         (rst),
    .sweep_start (sweep_start),
    .sweeping    (halo_sweeping),
    .upd_valid   (halo_valid),
    .upd_addr    (halo_addr),
    .upd_delta   (halo_delta),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_halo),
    .busy        (halo_busy)
  );

  assign sweeping = core_sweeping | halo_sweeping;

  // registered for the end-of-frame control across the die
  always_ff @(posedge clk or posedge rst) begin
    if (rst) busy <= 1'b0;
    else     busy <= core_busy | halo_busy | !queue_empty;
  end

endmodule
