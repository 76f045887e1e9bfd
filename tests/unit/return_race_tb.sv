`timescale 1ns/1ps

module return_race_tb;

  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime CLK_HALF = 0.444;
  localparam realtime HOLD = 3.0;

  // clocks
  logic hclk = 1'b0;
  logic clk = 1'b0;
  bit clk_run = 1'b1;
  bit clk_stopped = 1'b0;

  initial begin
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  initial begin
    forever begin
      if (!clk_run) begin
        clk_stopped = 1'b1;
        wait (clk_run);
        clk_stopped = 1'b0;
      end
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  // ports
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = 16'd0;
  logic [1:0]   htrans = 2'd0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = 32'd0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         status_clk_req;
  logic         status_active_set;
  logic         status_shadow_ready;
  logic         status_switch_wait;
  logic [2:0]   status_error;
  logic         status_set_broken;
  logic         event_len = 1'b0;
  logic         event_stream = 1'b0;
  logic         event_overlap = 1'b0;
  logic         test_mode = 1'b0;

  assign hready = hreadyout;

  // crossing wires between the two ends
  logic         main_rst_n;
  logic         xreq;
  logic         xdone;
  logic         cross_rst_n;
  logic         config_keep_n;
  logic         fifo_pop;
  logic         fifo_empty;
  logic [47:0]  fifo_data;
  logic [31:0]  read_data;
  logic         read_toggle;
  logic [2:0]   error_toggle;
  logic         active_set;
  logic         shadow_ready;
  logic         main_switch_wait;

  // skewed views of the returns
  // A positive skew makes the fabric end's view of xdone late against its
  // views of the toggles, a negative one makes the toggle views late.
  realtime xdone_lag = 0.0;
  realtime toggle_lag = 0.0;
  logic    xdone_view = 1'b0;
  logic    read_toggle_view = 1'b0;
  logic [2:0] error_toggle_view = 3'd0;

  realtime xdone_change = 0.0;
  realtime toggle_change = 0.0;

  always @(xdone) begin
    xdone_change = $realtime;
    if (xdone_lag > 0.0) begin
      xdone_view <= #(xdone_lag) xdone;
    end else begin
      xdone_view <= xdone;
    end
  end

  always @(read_toggle or error_toggle) begin
    toggle_change = $realtime;
    if (toggle_lag > 0.0) begin
      read_toggle_view <= #(toggle_lag) read_toggle;
      error_toggle_view <= #(toggle_lag) error_toggle;
    end else begin
      read_toggle_view <= read_toggle;
      error_toggle_view <= error_toggle;
    end
  end

  ahb_if u_ahb_if (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .main_arst_n         (rst_n),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (3'd2),
    .hburst              (3'd0),
    .hprot               (4'd0),
    .hmastlock           (1'b0),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .status_clk_req      (status_clk_req),
    .status_active_set   (status_active_set),
    .status_shadow_ready (status_shadow_ready),
    .status_switch_wait  (status_switch_wait),
    .status_error        (status_error),
    .status_set_broken   (status_set_broken),
    .clk                 (clk),
    .cross_rst_n         (cross_rst_n),
    .config_keep_n       (config_keep_n),
    .xreq                (xreq),
    .xdone               (xdone_view),
    .fifo_pop            (fifo_pop),
    .fifo_empty          (fifo_empty),
    .fifo_data           (fifo_data),
    .read_data           (read_data),
    .read_toggle         (read_toggle_view),
    .error_toggle        (error_toggle_view),
    .active_set          (active_set),
    .shadow_ready        (shadow_ready),
    .main_switch_wait    (main_switch_wait)
  );

  // main end, with the main reset synchronizer of the top
  reset_sync #(.SYNC_STAGES(2)) u_main_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  // the shadow stores read as zero, only table registers are read here
  cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .hresetn          (hresetn),
    .config_keep_n    (config_keep_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .xreq             (xreq),
    .xdone            (xdone),
    .cross_rst_n      (cross_rst_n),
    .fifo_empty       (fifo_empty),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .read_data        (read_data),
    .read_toggle      (read_toggle),
    .error_toggle     (error_toggle),
    .main_switch_wait (main_switch_wait),
    .event_len        (event_len),
    .event_stream     (event_stream),
    .event_overlap    (event_overlap),
    .swap             (1'b0),
    .switch_wait      (1'b0),
    .active_set       (active_set),
    .shadow_ready     (shadow_ready),
    .row_code         (4'd0),
    .row_overlap      (),
    .row_oshift       (),
    .row_shift        (),
    .row_set_length   (),
    .eng_ce           (1'b0),
    .eng_addr         (8'd0),
    .eng_rdata        (),
    .store0_ce        (),
    .store0_we        (),
    .store0_addr      (),
    .store0_wdata     (),
    .store0_rdata     (128'd0),
    .store1_ce        (),
    .store1_we        (),
    .store1_addr      (),
    .store1_wdata     (),
    .store1_rdata     (128'd0)
  );

  // skew monitor
  // Every change of a view must come exactly its lag after the change of
  // the wire, so that a simulator that drops the delay fails the run.
  int skew_errors = 0;

  always @(xdone_view) begin
    if ($realtime - xdone_change < xdone_lag - 0.0005 || $realtime - xdone_change > xdone_lag + 0.0005) begin
      skew_errors++;
      $display("xdone view changed %0.3f ns after xdone at %0.3f ns, lag %0.3f ns", $realtime - xdone_change,
               $realtime, xdone_lag);
    end
  end

  always @(read_toggle_view or error_toggle_view) begin
    if ($realtime - toggle_change < toggle_lag - 0.0005 || $realtime - toggle_change > toggle_lag + 0.0005) begin
      skew_errors++;
      $display("toggle view changed %0.3f ns after the toggles at %0.3f ns, lag %0.3f ns",
               $realtime - toggle_change, $realtime, toggle_lag);
    end
  end

  // reads executed by the main end
  bit read_watch = 1'b0;
  int reads_executed = 0;

  always @(posedge clk) begin
    if (read_watch && u_cfg_regs.read_done) begin
      reads_executed++;
    end
  end

  // register access
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] CLEAR_ADDR = 16'h0008;
  localparam logic [15:0] SET_LENGTH_ADDR = 16'h0010;
  localparam logic [15:0] LENGTH0_ADDR = 16'h0100;
  localparam logic [15:0] SHIFT0_ADDR = 16'h0140;
  localparam logic [31:0] LENGTH0_VALUE = 32'h0003_0154;
  localparam logic [31:0] SET_LENGTH_VALUE = 32'h0000_0005;
  localparam logic [31:0] SHIFT0_VALUE = 32'h1234_5678;
  localparam int MAIN_READY = 4;

  task automatic transfer(input logic [15:0] addr, input logic write, input logic [31:0] data,
                          output logic resp, output logic [31:0] rdata);
    int cycles;
    @(posedge hclk);
    #0.1;
    if (!hreadyout) begin
      $fatal(1, "return_race_tb: hreadyout low between transfers at %0.3f ns", $realtime);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cycles = 0;
    while (!hreadyout) begin
      @(posedge hclk);
      #0.1;
      cycles++;
      if (cycles > 200) begin
        $fatal(1, "return_race_tb: transfer to %h timed out at %0.3f ns", addr, $realtime);
      end
    end
    resp = hresp;
    rdata = hrdata;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic resp;
    logic [31:0] rdata;
    transfer(addr, 1'b1, data, resp, rdata);
    if (resp) begin
      $fatal(1, "return_race_tb: write of %h to %h ended with ERROR at %0.3f ns", data, addr, $realtime);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic resp;
    transfer(STATUS_ADDR, 1'b0, 32'd0, resp, status);
    if (resp) begin
      $fatal(1, "return_race_tb: STATUS read ended with ERROR at %0.3f ns", $realtime);
    end
  endtask

  task automatic wait_main_ready(output logic [31:0] status);
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (status[MAIN_READY]) begin
        return;
      end
    end
    $fatal(1, "return_race_tb: main_ready never returned, %0.3f ns", $realtime);
  endtask

  // status_clk_req rises within three hclk edges of the fall
  task automatic wait_reset_seen();
    int cycles = 0;
    while (status_clk_req !== 1'b1) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 8) begin
        $fatal(1, "return_race_tb: status_clk_req stayed low after rst_n fell, %0.3f ns", $realtime);
      end
    end
  endtask

  // clk is stopped low and restarted offset ns after an hclk edge
  task automatic phase_clk(input realtime offset);
    clk_run = 1'b0;
    wait (clk_stopped);
    @(posedge hclk);
    #(offset);
    clk_run = 1'b1;
  endtask

  function automatic string skew_text(input realtime skew);
    if (skew > 0.0) begin
      return $sformatf("+%.1f", skew);
    end
    return $sformatf("%.1f", skew);
  endfunction

  function automatic string mode_text();
    return test_mode ? "test mode" : "mission mode";
  endfunction

  task automatic set_skew(input realtime skew);
    xdone_lag = skew > 0.0 ? skew : 0.0;
    toggle_lag = skew < 0.0 ? -skew : 0.0;
  endtask

  // read trials
  int read_trials = 0;
  int read_failures = 0;
  int pending_reads = 0;
  int error_ends = 0;
  int data_ends = 0;

  task automatic read_trial(input realtime skew, input realtime clk_offset, input realtime fall);
    logic [31:0] status;
    logic [31:0] rdata;
    logic resp;
    logic [31:0] first_data;
    logic first_resp;

    transfer(SHIFT0_ADDR, 1'b0, 32'd0, first_resp, first_data);
    if (first_resp || first_data != SHIFT0_VALUE || u_cfg_regs.read_toggle !== 1'b1) begin
      $fatal(1, "return_race_tb: SHIFT[0] read %s %h, read toggle %b before the trial at %0.3f ns",
             first_resp ? "ERROR" : "OKAY", first_data, u_cfg_regs.read_toggle, $realtime);
    end

    phase_clk(clk_offset);
    reads_executed = 0;
    read_watch = 1'b1;
    fork
      transfer(LENGTH0_ADDR, 1'b0, 32'd0, resp, rdata);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(fall);
        rst_n = 1'b0;
        #(HOLD);
        rst_n = 1'b1;
      end
    join
    read_watch = 1'b0;

    read_trials++;
    if (reads_executed == 0) begin
      pending_reads++;
    end
    if (resp) begin
      error_ends++;
    end else if (rdata == LENGTH0_VALUE) begin
      data_ends++;
    end else begin
      read_failures++;
      $display("%s, skew %s ns  clk offset %0.3f ns  fall %0.3f ns  read executed %0d times: OKAY %h, LENGTH[0] holds %h  FAIL",
               mode_text(), skew_text(skew), clk_offset, fall, reads_executed, rdata, LENGTH0_VALUE);
    end

    wait_reset_seen();
    wait_main_ready(status);
    write_ok(CLEAR_ADDR, 32'h0000_0720);
  endtask

  // flag trials
  int flag_trials = 0;
  int flag_failures = 0;
  int armed_trials = 0;

  task automatic flag_trial(input realtime skew, input realtime clk_offset, input realtime fall,
                            input realtime hold, input logic [2:0] twice);
    logic [31:0] status;
    logic [2:0] armed;
    int cycles;

    // one event of each flag, a second one of the flags in twice
    @(posedge clk);
    #0.1;
    event_len = 1'b1;
    event_stream = 1'b1;
    event_overlap = 1'b1;
    if (twice != 3'b000) begin
      @(posedge clk);
      #0.1;
      {event_overlap, event_stream, event_len} = twice;
    end
    @(posedge clk);
    #0.1;
    event_len = 1'b0;
    event_stream = 1'b0;
    event_overlap = 1'b0;
    cycles = 0;
    while (status_error !== 3'b111) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 20) begin
        $fatal(1, "return_race_tb: status_error %b after one event of each flag at %0.3f ns", status_error, $realtime);
      end
    end

    // the second change of a toggle comes at the end of its hold and must
    // cross before the CLEAR
    if (twice != 3'b000) begin
      repeat (8) @(posedge hclk);
    end

    write_ok(CLEAR_ADDR, 32'h0000_0700);
    read_status(status);
    if (status[10:8] != 3'b000 || status_error !== 3'b000) begin
      $fatal(1, "return_race_tb: STATUS %h, status_error %b after CLEAR at %0.3f ns", status, status_error, $realtime);
    end

    phase_clk(clk_offset);
    @(posedge hclk);
    #(fall);
    armed = u_cfg_regs.error_toggle;
    rst_n = 1'b0;
    #(hold);
    rst_n = 1'b1;

    wait_reset_seen();
    wait_main_ready(status);
    repeat (40) @(posedge hclk);
    read_status(status);

    flag_trials++;
    if (armed != 3'b000) begin
      armed_trials++;
    end
    if (status[10:8] != 3'b000 || status_error !== 3'b000) begin
      flag_failures++;
      $display("%s, skew %s ns  clk offset %0.3f ns  fall %0.3f ns  hold %0.1f ns  toggles %b at the fall  flags %b, status_error %b  FAIL",
               mode_text(), skew_text(skew), clk_offset, fall, hold, armed, status[10:8], status_error);
    end
    write_ok(CLEAR_ADDR, 32'h0000_0720);
  endtask

  // retried reads
  int retry_trials = 0;
  int retry_failures = 0;
  int retry_errors = 0;
  int retry_data = 0;
  int retry_others = 0;

  task automatic expect_set_length();
    logic resp;
    logic [31:0] rdata;
    transfer(SET_LENGTH_ADDR, 1'b0, 32'd0, resp, rdata);
    if (resp || rdata != SET_LENGTH_VALUE) begin
      $fatal(1, "return_race_tb: SET_LENGTH read %s %h at %0.3f ns", resp ? "ERROR" : "OKAY", rdata, $realtime);
    end
  endtask

  // Reads of LENGTH[0] follow one another from the fall of rst_n on, each
  // address phase driven through the last cycle of the data phase before it.
  // The first one is taken at the hclk edge lag + 1 after the fall, so that
  // the three-cycle rhythm of the refused reads meets the return of
  // main_ready in each of its phases. They stop once three have ended with
  // OKAY after the rise, or at 100.
  task automatic retry_trial(input realtime skew, input realtime clk_offset, input realtime fall,
                             input realtime hold, input int lag);
    bit rose = 1'b0;
    int reads = 0;
    int errors = 0;
    int late = 0;
    int cycles;

    // an odd number of reads since the last handshake, the last of SET_LENGTH
    expect_set_length();
    if (u_cfg_regs.read_toggle !== 1'b1) begin
      expect_set_length();
    end
    if (u_cfg_regs.read_toggle !== 1'b1) begin
      $fatal(1, "return_race_tb: read toggle %b after two reads at %0.3f ns", u_cfg_regs.read_toggle, $realtime);
    end

    phase_clk(clk_offset);
    @(posedge hclk);
    fork
      begin
        #(fall);
        rst_n = 1'b0;
        #(hold);
        rst_n = 1'b1;
        rose = 1'b1;
      end
      begin
        repeat (lag) @(posedge hclk);
        #0.1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = LENGTH0_ADDR;
        hwrite = 1'b0;
        forever begin
          @(posedge hclk);
          #0.1;
          cycles = 0;
          while (!hreadyout) begin
            @(posedge hclk);
            #0.1;
            cycles++;
            if (cycles > 200) begin
              $fatal(1, "return_race_tb: retried read timed out at %0.3f ns", $realtime);
            end
          end
          reads++;
          if (hresp) begin
            errors++;
          end else if (hrdata == LENGTH0_VALUE) begin
            retry_data++;
            if (rose) begin
              late++;
            end
          end else begin
            retry_others++;
            retry_failures++;
            $display("%s, skew %s ns  clk offset %0.3f ns  fall %0.3f ns  hold %0.1f ns  lag %0d  read %0d: OKAY %h, LENGTH[0] holds %h  FAIL",
                     mode_text(), skew_text(skew), clk_offset, fall, hold, lag, reads, hrdata, LENGTH0_VALUE);
          end
          if (late == 3 || reads == 100) begin
            hsel = 1'b0;
            htrans = 2'b00;
            break;
          end
        end
      end
    join
    @(posedge hclk);

    retry_trials++;
    retry_errors += errors;
    if (errors == 0 || late < 3) begin
      retry_failures++;
      $display("%s, skew %s ns  clk offset %0.3f ns  fall %0.3f ns  hold %0.1f ns  lag %0d  %0d reads, %0d ERROR, %0d OKAY after the rise  FAIL",
               mode_text(), skew_text(skew), clk_offset, fall, hold, lag, reads, errors, late);
    end
    write_ok(CLEAR_ADDR, 32'h0000_0720);
  endtask

  // sequence
  // Skews are those of the fabric end's view of xdone against its views of
  // the toggles. Falls are counted from the hclk edge that takes the read's
  // address phase and cover its decode cycle and its first cycle of waiting.
  realtime skews [5] = '{0.0, 0.3, 0.6, -0.3, -0.6};
  localparam int CLK_OFFSETS = 8;
  localparam int FALLS = 24;
  localparam int FLAG_FALLS = 24;
  localparam int MIN_PENDING = 24;
  localparam int LONG_FALLS = 40;
  localparam int RETRY_FALLS = 40;
  realtime long_holds [2] = '{12.0, 20.0};

  initial begin
    logic [31:0] status;
    int trials;
    int failures;
    int pending;
    int errors;
    int data;
    int armed;
    int others;
    realtime clk_offset;

    repeat (4) @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_main_ready(status);
    write_ok(LENGTH0_ADDR, LENGTH0_VALUE);
    write_ok(SHIFT0_ADDR, SHIFT0_VALUE);
    write_ok(SET_LENGTH_ADDR, SET_LENGTH_VALUE);

    foreach (skews[index]) begin
      set_skew(skews[index]);
      trials = read_trials;
      failures = read_failures;
      pending = pending_reads;
      errors = error_ends;
      data = data_ends;
      for (int offset = 0; offset < CLK_OFFSETS; offset++) begin
        clk_offset = (offset + 0.5) * 2.0 * CLK_HALF / CLK_OFFSETS;
        for (int step = 0; step < FALLS; step++) begin
          read_trial(skews[index], clk_offset, (step + 0.5) * HCLK_PERIOD / 12.0);
        end
      end
      $display("reads, skew %s ns: %0d trials, %0d not executed before the reset, %0d ERROR, %0d OKAY with LENGTH[0], %0d OKAY with other data",
               skew_text(skews[index]), read_trials - trials, pending_reads - pending, error_ends - errors, data_ends - data,
               read_failures - failures);
      if (pending_reads - pending < MIN_PENDING) begin
        read_failures++;
        $display("reads, skew %s ns: fewer than %0d reads not executed before the reset", skew_text(skews[index]),
                 MIN_PENDING);
      end

      trials = flag_trials;
      failures = flag_failures;
      for (int step = 0; step < FLAG_FALLS; step++) begin
        clk_offset = ((step * 3) % CLK_OFFSETS + 0.5) * 2.0 * CLK_HALF / CLK_OFFSETS;
        flag_trial(skews[index], clk_offset, (step + 0.5) * HCLK_PERIOD / FLAG_FALLS, 2.0 + 2.0 * (step % 5), 3'b000);
      end
      $display("flags, skew %s ns: %0d trials, %0d with a flag set by rst_n", skew_text(skews[index]),
               flag_trials - trials, flag_failures - failures);

      // long resets, in the test mode and then in the mission mode
      // test_mode changes only between trials, with both ends out of reset.
      for (int mode = 1; mode >= 0; mode--) begin
        @(posedge hclk);
        #0.1;
        test_mode = mode[0];

        trials = flag_trials;
        failures = flag_failures;
        armed = armed_trials;
        foreach (long_holds[hold]) begin
          for (int step = 0; step < LONG_FALLS; step++) begin
            clk_offset = ((step * 3) % CLK_OFFSETS + 0.5) * 2.0 * CLK_HALF / CLK_OFFSETS;
            flag_trial(skews[index], clk_offset, (step + 0.5) * HCLK_PERIOD / LONG_FALLS, long_holds[hold],
                       step % 2 == 0 ? 3'b010 : 3'b101);
          end
        end
        $display("flags 12 and 20 ns, %s, skew %s ns: %0d trials, %0d with a toggle at 1 as rst_n fell, %0d with a flag set by rst_n",
                 mode_text(), skew_text(skews[index]), flag_trials - trials, armed_trials - armed, flag_failures - failures);
        if (armed_trials - armed < (flag_trials - trials) / 2) begin
          flag_failures++;
          $display("flags 12 and 20 ns, %s, skew %s ns: fewer than half the trials had a toggle at 1 as rst_n fell",
                   mode_text(), skew_text(skews[index]));
        end

        trials = retry_trials;
        failures = retry_failures;
        errors = retry_errors;
        data = retry_data;
        others = retry_others;
        for (int lag = 0; lag < 3; lag++) begin
          for (int step = 0; step < RETRY_FALLS; step++) begin
            clk_offset = ((step * 3) % CLK_OFFSETS + 0.5) * 2.0 * CLK_HALF / CLK_OFFSETS;
            retry_trial(skews[index], clk_offset, (step + 0.5) * HCLK_PERIOD / RETRY_FALLS, 20.0, lag);
          end
        end
        $display("retries, %s, skew %s ns: %0d trials, %0d ERROR, %0d OKAY with LENGTH[0], %0d OKAY with other data, %0d failures",
                 mode_text(), skew_text(skews[index]), retry_trials - trials, retry_errors - errors, retry_data - data,
                 retry_others - others, retry_failures - failures);
      end

      // the read trials of the next skew start with the read toggle at 0
      if (u_cfg_regs.read_toggle) begin
        expect_set_length();
      end
    end

    if (read_failures != 0 || flag_failures != 0 || retry_failures != 0 || skew_errors != 0) begin
      $display("return_race_tb FAILED: %0d read failures in %0d trials, %0d flag failures in %0d trials, %0d retry failures in %0d trials, %0d skew errors",
               read_failures, read_trials, flag_failures, flag_trials, retry_failures, retry_trials, skew_errors);
      $fatal(1, "return_race_tb FAILED");
    end
    $display("return_race_tb PASSED: %0d read trials, %0d flag trials, %0d retry trials", read_trials, flag_trials, retry_trials);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "return_race_tb timed out");
  end

endmodule
