module accum_bank import lamp_pkg::*; #(
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     sweep_start,
  output logic                     sweeping,

  input  logic                     core_valid,
  input  logic [8:0]               core_addr,
  input  core_record_t             core_delta,

  input  halo_update_t [LANES-1:0] halo_upd,
  output logic                     halo_entering,
  output logic [8:0]               halo_addr,

  input  logic                     clear_valid,
  input  logic [8:0]               clear_addr,
  output core_record_t             clear_core,
  output halo_record_t             clear_halo,

  input  logic                     mark,
  output logic                     mark_passed,

  output logic                     halo_idle,
  output logic                     overflow
);

  logic         queue_valid, queue_empty;
  logic [8:0]   queue_addr;
  halo_record_t queue_delta;
  logic         core_sweeping, halo_sweeping, halo_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         core_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  accum_halo_queue #(.BANK(BANK)) u_queue (
    .clk         (clk),
    .rst         (rst),
    .halo_upd    (halo_upd),
    .out_valid   (queue_valid),
    .out_addr    (queue_addr),
    .out_delta   (queue_delta),
    .mark        (mark),
    .mark_passed (mark_passed),
    .overflow    (overflow),
    .empty       (queue_empty)
  );

  // a register, so the collector's slot test stays off the drain
  assign halo_entering = queue_valid;
  assign halo_addr     = queue_addr;

  accum_rmw #(.CORE(1'b1)) u_core (
    .clk         (clk),
    .rst         (rst),
    .sweep_start (sweep_start),
    .sweeping    (core_sweeping),
    .upd_valid   (core_valid),
    .upd_addr    (core_addr),
    .upd_delta   (core_delta),
    .clear_valid (clear_valid),
    .clear_addr  (clear_addr),
    .clear_data  (clear_core),
    .busy        (core_busy)
  );

  accum_rmw #(.CORE(1'b0), .LATE(1'b1)) u_halo (
    .clk         (clk),
    .rst         (rst),
    .sweep_start (sweep_start),
    .sweeping    (halo_sweeping),
    .upd_valid   (queue_valid),
    .upd_addr    (queue_addr),
    .upd_delta   (queue_delta),
    .clear_valid (clear_valid),
    .clear_addr  (clear_addr),
    .clear_data  (clear_halo),
    .busy        (halo_busy)
  );

  assign sweeping = core_sweeping | halo_sweeping;

  // registered for the end-of-frame control across the die
  always_ff @(posedge clk or posedge rst) begin
    if (rst) halo_idle <= 1'b1;
    else     halo_idle <= !halo_busy && queue_empty;
  end

endmodule
