`timescale 1ns/1ps

module race_tb;

  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime LATE = 0.05;

  // clocks
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  initial begin
    forever begin
      #0.444;
      clk = ~clk;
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
  logic         xreq;
  logic         xdone;
  logic         cross_rst_n;
  logic         fifo_empty;
  logic [47:0]  fifo_data;

  assign hready = hreadyout;

  // config_keep_n is left open, so the bench also builds on RTL that names
  // that output fabric_reset_n
  ahb_if u_ahb_if (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .main_arst_n         (rst_n),
    .test_mode           (1'b0),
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
    .xreq                (xreq),
    .xdone               (xdone),
    .fifo_pop            (1'b0),
    .fifo_empty          (fifo_empty),
    .fifo_data           (fifo_data),
    .read_data           (32'd0),
    .read_toggle         (1'b0),
    .error_toggle        (3'd0),
    .active_set          (1'b0),
    .shadow_ready        (1'b0),
    .main_switch_wait    (1'b0)
  );

  // main end of the crossings, as cfg_regs builds it
  logic main_rst_n;
  logic xreq_c;
  logic xreq_seen;
  logic end_reset;

  reset_sync #(.SYNC_STAGES(2)) u_main_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n_out (main_rst_n)
  );

  sync_2ff u_xreq_sync (
    .clk   (clk),
    .rst_n (main_rst_n),
    .d     (xreq),
    .q     (xreq_c)
  );

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      xreq_seen <= 1'b0;
    end else if (xreq_c) begin
      xreq_seen <= 1'b1;
    end
  end

  assign end_reset = ~main_rst_n | xreq_c | ~xreq_seen;
  assign cross_rst_n = ~end_reset;

  always_ff @(posedge clk) begin
    xdone <= ~end_reset;
  end

  // late view monitor
  // The bench runs only on the copy of ahb_if whose set_broken register reads
  // main_copy_late. Every fall of the late view is checked to come LATE after
  // the fall of main_copy, so that a simulator that drops the delay fails.
  realtime copy_fall = 0.0;
  int late_falls = 0;
  int errors = 0;

  always @(negedge u_ahb_if.main_copy) begin
    copy_fall = $realtime;
  end

  always @(negedge u_ahb_if.main_copy_late) begin
    late_falls++;
    if ($realtime - copy_fall < LATE - 0.0005 || $realtime - copy_fall > LATE + 0.0005) begin
      errors++;
      $display("late view fell %0.3f ns after main_copy at %0.3f ns", $realtime - copy_fall, $realtime);
    end
  end

  // register access
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] CLEAR_ADDR = 16'h0008;
  localparam logic [15:0] COMMIT_ADDR = 16'h000C;
  localparam int MAIN_READY = 4;
  localparam int SET_BROKEN = 5;

  task automatic transfer(input logic [15:0] addr, input logic write, input logic [31:0] data,
                          output logic resp, output logic [31:0] rdata);
    int cycles;
    @(posedge hclk);
    #0.1;
    if (!hreadyout) begin
      $fatal(1, "race_tb: hreadyout low between transfers at %0.3f ns", $realtime);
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
      if (cycles > 100) begin
        $fatal(1, "race_tb: transfer to %h timed out at %0.3f ns", addr, $realtime);
      end
    end
    resp = hresp;
    rdata = hrdata;
  endtask

  task automatic read_status(output logic [31:0] status);
    logic resp;
    transfer(STATUS_ADDR, 1'b0, 32'd0, resp, status);
    if (resp) begin
      $fatal(1, "race_tb: STATUS read ended with ERROR at %0.3f ns", $realtime);
    end
  endtask

  task automatic wait_main_ready(output logic [31:0] status);
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (status[MAIN_READY]) begin
        return;
      end
    end
    $fatal(1, "race_tb: main_ready never returned, %0.3f ns", $realtime);
  endtask

  task automatic clear_set_broken();
    logic resp;
    logic [31:0] status;
    transfer(CLEAR_ADDR, 1'b1, 32'h0000_0020, resp, status);
    read_status(status);
    if (resp || status[SET_BROKEN]) begin
      $fatal(1, "race_tb: CLEAR left set_broken set at %0.3f ns", $realtime);
    end
  endtask

  // one lone rst_n
  // rst_n falls offset ns ahead of an hclk edge and stays low for hold ns.
  // A COMMIT after main_ready returns must end with ERROR.
  int trials = 0;
  int failures = 0;

  task automatic trial(input realtime offset, input realtime hold);
    logic [31:0] status;
    logic [31:0] rdata;
    logic commit_resp;
    int falls;
    bit pass;

    falls = late_falls;
    @(posedge hclk);
    #(HCLK_PERIOD - offset);
    if (!u_ahb_if.main_ready) begin
      $fatal(1, "race_tb: main_ready low before the fall of rst_n at %0.3f ns", $realtime);
    end
    rst_n = 1'b0;
    #(hold);
    rst_n = 1'b1;

    wait_main_ready(status);
    transfer(COMMIT_ADDR, 1'b1, 32'd0, commit_resp, rdata);
    pass = status[SET_BROKEN] && commit_resp && late_falls == falls + 1;
    trials++;
    if (!pass) begin
      failures++;
    end
    $display("offset %5.3f ns  hold %5.1f ns  set_broken %b  COMMIT %s  %s", offset, hold,
             status[SET_BROKEN], commit_resp ? "ERROR" : "OKAY ", pass ? "ok" : "FAIL");

    clear_set_broken();
  endtask

  // sequence
  realtime coarse [5] = '{1.0, 0.2, 0.06, 0.03, 0.01};

  initial begin
    logic [31:0] status;

    repeat (4) @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_main_ready(status);
    if (status[SET_BROKEN]) begin
      $fatal(1, "race_tb: set_broken set after both resets");
    end

    foreach (coarse[index]) begin
      trial(coarse[index], 3.0);
      trial(coarse[index], 100.0);
    end

    // offsets stay 25 ps clear of the edges, where the bench's own drive
    // would race the clock
    for (int step = 0; step < 50; step++) begin
      trial(0.025 + step * HCLK_PERIOD / 50, 3.0);
    end

    if (failures != 0 || errors != 0) begin
      $display("race_tb FAILED: %0d of %0d trials left set_broken clear, %0d late view errors",
               failures, trials, errors);
      $fatal(1, "race_tb FAILED");
    end
    $display("race_tb PASSED: %0d trials", trials);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "race_tb timed out");
  end

endmodule
