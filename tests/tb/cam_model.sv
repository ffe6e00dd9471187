`timescale 1ps / 1ps

// Deserializer output: pixel clock with a slow random drift, four RAW12
// pixels per clock, frame and line valid, lock. Outputs change a quarter
// period after the rising edge, so the image may capture on either edge.
module cam_model #(
  parameter int MAX_GROUPS = 960 * 2160
) (
  output logic        pclk,
  output logic [47:0] d,
  output logic        fv,
  output logic        lv,
  output logic        lock
);

  // clock
  real   nominal_ps = 13468.0;
  real   drift_ppm = 0.0;
  real   drift_limit_ppm = 2000.0;
  real   drift_step_ppm = 20.0;
  real   jitter_ps = 20.0;
  bit    running = 1'b1;
  integer seed = 1;
  longint unsigned edges = 0;
  longint unsigned seen = 0;
  real   edge_time = 0.0;

  function automatic real uniform(real low, real high);
    return low + (high - low) * ($unsigned($random(seed)) % 100000) / 100000.0;
  endfunction

  initial begin
    void'($value$plusargs("cam_seed=%d", seed));
    void'($value$plusargs("cam_drift_ppm=%f", drift_limit_ppm));
    pclk = 1'b0;
    forever begin
      real period;
      if (!running) begin
        pclk = 1'b0;
        wait (running);
      end
      drift_ppm += uniform(-drift_step_ppm, drift_step_ppm);
      if (drift_ppm > drift_limit_ppm) drift_ppm = drift_limit_ppm;
      if (drift_ppm < -drift_limit_ppm) drift_ppm = -drift_limit_ppm;
      period = nominal_ps * (1.0 + drift_ppm * 1.0e-6) + uniform(-jitter_ps, jitter_ps);
      pclk = 1'b1;
      edge_time = $realtime;
      edges++;
      #(period / 2.0);
      pclk = 1'b0;
      #(period / 2.0);
    end
  end

  // frame data, bit 48 marks a group that the file did not fill
  logic [48:0] pixels [MAX_GROUPS];

  task automatic load(input string path, input int groups);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cam_model: cannot open %s", path);
    $fclose(fd);
    if (groups > MAX_GROUPS) $fatal(1, "cam_model: %0d groups exceed the frame store", groups);
    for (int i = 0; i < groups; i++) pixels[i] = {1'b1, 48'h0};
    $readmemh(path, pixels, 0, groups - 1);
    for (int i = 0; i < groups; i++)
      if (pixels[i][48] !== 1'b0) $fatal(1, "cam_model: %s has fewer than %0d groups", path, groups);
  endtask

  task automatic fill(input logic [47:0] value, input int groups);
    for (int i = 0; i < groups; i++) pixels[i] = {1'b0, value};
  endtask

  // Every call drives a quarter period after a rising edge that no earlier
  // call has used. An edge that came in the same instant as a restart of the
  // clock still counts, so a pause never repeats a group.
  task automatic tick();
    if (edges == seen + 1 && $realtime - edge_time < nominal_ps / 8.0) begin
      seen = edges;
      #(edge_time + nominal_ps / 4.0 - $realtime);
    end else begin
      seen = edges;
      wait (edges > seen || aborts != frame_aborts);
      seen = edges;
      if (aborts == frame_aborts) #(nominal_ps / 4.0);
    end
  endtask

  // the next drive uses the rising edge of this instant
  task automatic use_current_edge();
    seen = edges - 1;
  endtask

  task automatic idle(input int clocks);
    for (int i = 0; i < clocks; i++) tick();
  endtask

  // Line blanking is `hblank` clocks, or random in [hblank_min, hblank_max]
  // when hblank_max is above hblank_min. A line listed in `short_line` ends
  // after `short_groups`, one in `long_line` carries an extra group, FV
  // falls after `cut_rows` lines when that is not negative, and `extra_lines`
  // lines of zeros follow the frame. lose_lock ends a frame at once.
  int  hblank = 140;
  int  hblank_min = 140;
  int  hblank_max = 140;
  int  front_porch = 140;
  int  back_porch = 140;
  int  short_line = -1;
  int  short_groups = 0;
  int  long_line = -1;
  int  cut_rows = -1;
  int  extra_lines = 0;
  int  pause_line = -1;
  int  pause_group = 0;
  real pause_ns = 0.0;
  int  aborts = 0;
  int  frame_aborts = 0;
  bit  in_frame = 1'b0;
  int  current_row = -1;
  real last_line_end = 0.0;
  event frame_started;
  event frame_ended;

  task automatic clear_faults();
    short_line = -1;
    long_line = -1;
    cut_rows = -1;
    extra_lines = 0;
    pause_line = -1;
  endtask

  // frames run in one process, started by send_frame
  int frames_asked = 0;
  int frames_done = 0;
  int frame_width;
  int frame_height;

  initial forever begin
    wait (frames_asked > frames_done);
    run_frame(frame_width, frame_height);
    frames_done++;
  end

  task automatic send_frame(input int width, input int height);
    frame_width = width;
    frame_height = height;
    frames_asked++;
    wait (frames_done == frames_asked);
  endtask

  task automatic run_frame(input int width, input int height);
    int lines;
    int start_aborts;
    bit aborted;
    start_aborts = aborts;
    frame_aborts = aborts;
    lines = cut_rows >= 0 && cut_rows < height ? cut_rows : height + extra_lines;
    tick();
    aborted = aborts != start_aborts;
    fv = 1'b1;
    in_frame = 1'b1;
    -> frame_started;
    for (int i = 0; i < front_porch && !aborted; i++) begin
      tick();
      aborted = aborts != start_aborts;
    end
    for (int row = 0; row < lines && !aborted; row++) begin
      int groups;
      current_row = row;
      groups = row == short_line ? short_groups : row == long_line ? width + 1 : width;
      for (int g = 0; g < groups && !aborted; g++) begin
        tick();
        aborted = aborts != start_aborts;
        if (aborted) break;
        lv = 1'b1;
        d = row < height && g < width ? pixels[row * width + g][47:0] : 48'h0;
        if (row == pause_line && g == pause_group) begin
          running = 1'b0;
          #(pause_ns * 1000.0);
          running = 1'b1;
        end
      end
      if (aborted) break;
      tick();
      aborted = aborts != start_aborts;
      if (aborted) break;
      lv = 1'b0;
      d = 48'h0;
      last_line_end = $realtime;
      if (row != lines - 1) begin
        int blank;
        blank = hblank_max > hblank_min ? hblank_min + $unsigned($random(seed)) % (hblank_max - hblank_min + 1) : hblank;
        for (int i = 1; i < blank && !aborted; i++) begin
          tick();
          aborted = aborts != start_aborts;
        end
      end
    end
    for (int i = 0; i < back_porch && !aborted; i++) begin
      tick();
      aborted = aborts != start_aborts;
    end
    if (!aborted) tick();
    fv = 1'b0;
    lv = 1'b0;
    in_frame = 1'b0;
    current_row = -1;
    -> frame_ended;
  endtask

  // Loss of lock stops the pixel clock with it. A frame in progress is cut
  // off, as the deserializer would leave it.
  task automatic lose_lock();
    aborts++;
    lock = 1'b0;
    running = 1'b0;
    fv = 1'b0;
    lv = 1'b0;
    d = 48'h0;
  endtask

  task automatic regain_lock();
    running = 1'b1;
    lock = 1'b1;
  endtask

  task automatic stop_clock();
    running = 1'b0;
  endtask

  task automatic start_clock();
    running = 1'b1;
  endtask

  initial begin
    d = '0;
    fv = 1'b0;
    lv = 1'b0;
    lock = 1'b1;
  end

endmodule
