module tb_truncation_count;
  import lamp_pkg::*;

  localparam int OBJECTS = 65_600;
  localparam int LIMIT   = 65_535;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic               frame_start, object_valid;
  logic [9:0]         max_records;
  core_record_t       object_core;
  halo_record_t       object_halo;
  logic [9:0]         records;
  logic [COUNT_W-1:0] tainted, untainted, truncated_white, truncated_red, truncated_amber;

  /* verilator lint_off UNUSEDSIGNAL */
  logic               rd_valid, rd_low_confidence, rd_in_band, busy;
  logic [1:0]         rd_class;
  core_record_t       rd_core;
  halo_record_t       rd_halo;
  /* verilator lint_on UNUSEDSIGNAL */

  object_store u_store (
    .clk               (clk),
    .rst               (rst),
    .frame_start       (frame_start),
    .object_valid      (object_valid),
    .object_taint      (1'b0),
    .object_core       (object_core),
    .object_halo       (object_halo),
    .max_records       (max_records),
    .red_threshold     (9'd181),
    .amber_low         (9'd107),
    .amber_high        (9'd127),
    .fit_threshold     (9'd176),
    .min_halo          (16'd8),
    .band_top          (12'd960),
    .band_bottom       (12'd1200),
    .rd_en             (1'b0),
    .rd_index          (10'd0),
    .rd_valid          (rd_valid),
    .rd_class          (rd_class),
    .rd_low_confidence (rd_low_confidence),
    .rd_in_band        (rd_in_band),
    .rd_core           (rd_core),
    .rd_halo           (rd_halo),
    .records           (records),
    .tainted           (tainted),
    .untainted         (untainted),
    .truncated_white   (truncated_white),
    .truncated_red     (truncated_red),
    .truncated_amber   (truncated_amber),
    .busy              (busy)
  );

  int errors = 0;

  // halo sums of one class: slope rc / cc, fit rc * rc / (cc * rr)
  function automatic halo_record_t halo_of(input logic [1:0] kind);
    halo_record_t halo = '0;
    halo.count  = 23'd100;
    halo.sum_cc = 47'd1000;
    case (kind)
      CLASS_RED: begin
        halo.sum_rc = 47'd900;
        halo.sum_rr = 47'd810;
      end
      CLASS_AMBER: begin
        halo.sum_rc = 47'd450;
        halo.sum_rr = 47'd203;
      end
      default: begin
        halo.sum_rc = 47'd100;
        halo.sum_rr = 47'd10;
      end
    endcase
    return halo;
  endfunction

  task automatic start_frame(input logic [9:0] limit);
    max_records <= limit;
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // one object every four clocks, the collector's highest set rate
  task automatic send(input logic [1:0] kind, input logic in_band);
    object_core      <= CORE_CLEARED;
    object_core.ymin <= in_band ? 12'd1000 : 12'd100;
    object_halo      <= halo_of(kind);
    object_valid     <= 1'b1;
    @(posedge clk);
    object_valid     <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic expect_counts(input string step, input int white, input int red, input int amber);
    repeat (12) @(posedge clk);
    if (truncated_white != COUNT_W'(white) || truncated_red != COUNT_W'(red)
        || truncated_amber != COUNT_W'(amber)) begin
      $display("FAIL %s: white %0d red %0d amber %0d, expected %0d %0d %0d", step,
               truncated_white, truncated_red, truncated_amber, white, red, amber);
      errors++;
    end
  endtask

  // count of one class after every object, and its limit
  task automatic flood(input logic [1:0] kind);
    logic [COUNT_W-1:0] count;
    start_frame(10'd0);
    for (int sent = 1; sent <= OBJECTS; sent++) begin
      send(kind, 1'b0);
      repeat (4) @(posedge clk);
      count = kind == CLASS_RED ? truncated_red : kind == CLASS_AMBER ? truncated_amber : truncated_white;
      if (int'(count) != (sent < LIMIT ? sent : LIMIT)) begin
        $display("FAIL class %0d: count %0d after %0d truncated objects", kind, count, sent);
        errors++;
        break;
      end
    end
    expect_counts($sformatf("class %0d at the end", kind),
                  kind == CLASS_WHITE ? LIMIT : 0, kind == CLASS_RED ? LIMIT : 0,
                  kind == CLASS_AMBER ? LIMIT : 0);
  endtask

  initial begin
    frame_start  = 1'b0;
    object_valid = 1'b0;
    max_records  = '0;
    object_core  = CORE_CLEARED;
    object_halo  = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    flood(CLASS_AMBER);
    flood(CLASS_RED);
    flood(CLASS_WHITE);

    // displaced objects count by their own class
    start_frame(10'd2);
    send(CLASS_AMBER, 1'b0);
    send(CLASS_RED, 1'b0);
    send(CLASS_WHITE, 1'b1);
    send(CLASS_WHITE, 1'b1);
    send(CLASS_WHITE, 1'b1);
    send(CLASS_AMBER, 1'b0);
    expect_counts("displacement", 1, 1, 2);

    // a new frame starts from zero
    start_frame(10'd0);
    expect_counts("frame start", 0, 0, 0);

    if (errors == 0) $display("truncation_count: PASS");
    else             $fatal(1, "truncation_count: %0d failures", errors);
    $finish;
  end

endmodule
