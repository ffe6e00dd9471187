module accum_rmw import lamp_pkg::*; #(
  parameter bit CORE  = 1'b1,
  parameter int WIDTH = CORE ? $bits(core_record_t) : $bits(halo_record_t)
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             sweep_start,
  output logic             sweeping,

  input  logic             upd_valid,
  input  logic [8:0]       upd_addr,
  input  logic [WIDTH-1:0] upd_delta,

  input  logic             clear_valid,
  input  logic [8:0]       clear_addr,
  output logic [WIDTH-1:0] clear_data,

  output logic             busy
);

  localparam logic [WIDTH-1:0] CLEARED = CORE ? WIDTH'(CORE_CLEARED) : '0;

  (* no_rw_check *) logic [WIDTH-1:0] mem [0:511];

  // the pipeline selects fan out to every bit of the record, so each group of
  // SLICE bits has its own registered copy (flow/synth.tcl keeps the copies)
  localparam int SLICE  = 32;
  localparam int GROUPS = (WIDTH + SLICE - 1) / SLICE;

  logic             valid0, valid1, valid2, write2;
  logic             clear0, clear1, clear2;
  logic [8:0]       addr0, addr1, addr2;
  logic [WIDTH-1:0] delta0, delta1, delta2;
  logic [WIDTH-1:0] base2, found2, result, res3, prev;
  logic             fwd1;
  logic [WIDTH-1:0] q;
  logic [8:0]       sweep_addr;
  logic             sweep_slot, cleared_slot, sweeping_next;
  logic [GROUPS-1:0] fwd1_copy, fwd2_copy, near2_copy, clear2_copy, cleared_copy;

  // memory ports
  always_ff @(posedge clk) q <= mem[addr0];

  always_ff @(posedge clk)
    if (write2) mem[addr2] <= result;

  // pipeline control
  // a read-clear is offered only in clocks without an update, so it rides
  // the update pipeline and needs no port of its own
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid0       <= 1'b0;
      valid1       <= 1'b0;
      valid2       <= 1'b0;
      write2       <= 1'b0;
      clear0       <= 1'b0;
      clear1       <= 1'b0;
      clear2       <= 1'b0;
      sweep_slot   <= 1'b0;
      cleared_slot <= 1'b0;
    end else begin
      valid0       <= upd_valid | clear_valid;
      valid1       <= valid0;
      valid2       <= valid1;
      write2       <= valid1 | sweep_slot;
      clear0       <= clear_valid && !upd_valid;
      clear1       <= clear0;
      clear2       <= clear1;
      sweep_slot   <= sweeping_next && !valid0;
      cleared_slot <= (sweeping_next && !valid0) || clear0;
    end
  end

  // an update reads at the end of c0 and writes its sum at the end of c2.
  // the next update reads before that write and takes the sum from res3 in
  // its own c2. the one after reads in the same clock as the write, which
  // gives no defined data, so it takes res3 into base2 in its c1 instead.
  // the compares are made a clock early so that every mux select is a
  // register and the accumulate loop holds one 2:1 mux and the adders.
  always_ff @(posedge clk) begin
    addr0 <= upd_valid ? upd_addr : clear_addr;
    delta0 <= upd_delta;
    addr1 <= addr0;
    delta1 <= delta0;
    fwd1  <= valid2 && addr2 == addr1 && !cleared_slot;
    res3  <= result;
  end

  // the sweep takes c2 whenever no update is entering it, and a read-clear
  // takes its own c2. clearing both operands makes the combine produce the
  // cleared record, so the write port needs no data mux.
  always_ff @(posedge clk)
    addr2 <= sweep_slot ? sweep_addr : addr1;

  for (genvar g = 0; g < GROUPS; g++) begin : g_slice
    localparam int LOW  = g * SLICE;
    localparam int BITS = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

    logic copy_fwd1, copy_fwd2, copy_near2, copy_clear2, copy_cleared;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        copy_clear2  <= 1'b0;
        copy_cleared <= 1'b0;
      end else begin
        copy_clear2  <= clear1;
        copy_cleared <= (sweeping_next && !valid0) || clear0;
      end

    always_ff @(posedge clk) begin
      copy_fwd1  <= valid2 && addr2 == addr1 && !cleared_slot;
      copy_fwd2  <= valid2 && addr2 == addr0;
      copy_near2 <= valid2 && addr2 == addr1;
    end

    assign fwd1_copy[g]    = copy_fwd1;
    assign fwd2_copy[g]    = copy_fwd2;
    assign near2_copy[g]   = copy_near2;
    assign clear2_copy[g]  = copy_clear2;
    assign cleared_copy[g] = copy_cleared;

    always_ff @(posedge clk) begin
      found2[LOW +: BITS] <= copy_fwd2 ? res3[LOW +: BITS] : q[LOW +: BITS];
      if (copy_cleared) begin
        base2[LOW +: BITS]  <= CLEARED[LOW +: BITS];
        delta2[LOW +: BITS] <= CLEARED[LOW +: BITS];
      end else begin
        base2[LOW +: BITS]  <= copy_fwd2 ? res3[LOW +: BITS] : q[LOW +: BITS];
        delta2[LOW +: BITS] <= delta1[LOW +: BITS];
      end
    end

    // record before the read-clear, forwarded like an update
    always_ff @(posedge clk)
      if (copy_clear2)
        clear_data[LOW +: BITS] <= copy_near2 ? res3[LOW +: BITS] : found2[LOW +: BITS];

    assign prev[LOW +: BITS] = copy_fwd1 ? res3[LOW +: BITS] : base2[LOW +: BITS];
  end

  // combine
  generate
    if (CORE) begin : g_core
      core_record_t prev_record, delta, sum;

      assign prev_record = prev;
      assign delta       = delta2;

      always_comb begin
        sum.xmin   = delta.xmin < prev_record.xmin ? delta.xmin : prev_record.xmin;
        sum.ymin   = delta.ymin < prev_record.ymin ? delta.ymin : prev_record.ymin;
        sum.xmax   = delta.xmax > prev_record.xmax ? delta.xmax : prev_record.xmax;
        sum.ymax   = delta.ymax > prev_record.ymax ? delta.ymax : prev_record.ymax;
        sum.area   = prev_record.area   + delta.area;
        sum.sum_x  = prev_record.sum_x  + delta.sum_x;
        sum.sum_y  = prev_record.sum_y  + delta.sum_y;
        sum.sum_xx = prev_record.sum_xx + delta.sum_xx;
        sum.sum_yy = prev_record.sum_yy + delta.sum_yy;
        sum.sum_xy = prev_record.sum_xy + delta.sum_xy;
      end

      assign result = sum;
    end else begin : g_halo
      halo_record_t prev_record, delta, sum;

      assign prev_record = prev;
      assign delta       = delta2;

      always_comb begin
        sum.count  = prev_record.count  + delta.count;
        sum.sum_r  = prev_record.sum_r  + delta.sum_r;
        sum.sum_c  = prev_record.sum_c  + delta.sum_c;
        sum.sum_rc = prev_record.sum_rc + delta.sum_rc;
        sum.sum_cc = prev_record.sum_cc + delta.sum_cc;
      end

      assign result = sum;
    end
  endgenerate

  // frame-start sweep, yielding the write port to updates
  always_comb begin
    sweeping_next = sweeping;
    if (sweep_start) sweeping_next = 1'b1;
    else if (sweep_slot && sweep_addr == 9'd511) sweeping_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweeping   <= 1'b0;
      sweep_addr <= '0;
    end else begin
      sweeping <= sweeping_next;
      if (sweep_start) sweep_addr <= '0;
      else if (sweep_slot) sweep_addr <= sweep_addr + 9'd1;
    end
  end

  assign busy = valid0 | valid1 | valid2;

`ifndef SYNTHESIS
  logic [511:0] touched;

  always_ff @(posedge clk) begin
    if (sweep_start) touched <= '0;
    else if (valid2) touched[addr2] <= 1'b1;
  end

  // every record must read as cleared when its first update of the frame
  // arrives, or a fold would inherit a stale bounding box
  always @(posedge clk) begin
    if (valid2 && !clear2 && !touched[addr2])
      assert (base2 == CLEARED && !fwd1)
        else $error("accum_rmw: first read of address %0d is not cleared", addr2);
    if (valid0 && sweeping)
      assert (addr0 + 9'd1 < sweep_addr)
        else $error("accum_rmw: update to address %0d ahead of the sweep", addr0);
    if (clear_valid)
      assert (!upd_valid)
        else $error("accum_rmw: read-clear offered with an update");
  end

  // the registered slot selects and their copies match the combinational
  // definitions they replace
  always @(posedge clk)
    if (!rst) begin
      assert (sweep_slot == (sweeping && !valid1) && cleared_slot == (sweep_slot || clear1))
        else $error("accum_rmw: sweep slot select out of step");
      assert (cleared_copy == {GROUPS{cleared_slot}} && clear2_copy == {GROUPS{clear2}}
              && fwd1_copy == {GROUPS{fwd1}} && (&fwd2_copy || !(|fwd2_copy))
              && (&near2_copy || !(|near2_copy)))
        else $error("accum_rmw: select copies differ");
    end
`endif

endmodule
