`timescale 1ns/1ps

module four_state_tb;

  // checked span after each reset ends, in clk cycles
  integer cycles = 1000;
  real clk_half_ns = 0.44445;
  integer main_edges = 0;
  integer fabric_edges = 0;
  integer main_checks = 0;
  integer fabric_checks = 0;
  integer failures = 0;
  reg main_window = 1'b0;
  reg fabric_window = 1'b0;

  // clocks
  reg clk = 1'b0;
  reg hclk = 1'b0;

  always #(clk_half_ns) clk = !clk;

  // hclk starts at an offset unrelated to the clk period
  initial begin
    #(1.3137);
    forever begin
      hclk = 1'b1;
      #(1.25);
      hclk = 1'b0;
      #(1.25);
    end
  end

  // idle inputs
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  wire in_ready;
  wire out_valid;
  wire [79:0] out_data;
  wire out_first;
  wire out_last;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire status_clk_req;
  wire status_active_set;
  wire status_shadow_ready;
  wire status_switch_wait;
  wire [2:0] status_error;
  wire status_set_broken;
  wire [7:0] scan_out;

  cdeq_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'd0),
    .in_first(1'b0),
    .in_len(4'd0),
    .in_switch(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .status_clk_req(status_clk_req),
    .status_active_set(status_active_set),
    .status_shadow_ready(status_shadow_ready),
    .status_switch_wait(status_switch_wait),
    .status_error(status_error),
    .status_set_broken(status_set_broken),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // control outputs
  localparam integer MAIN_COUNT = 4;
  localparam integer FABRIC_COUNT = 10;

  wire [MAIN_COUNT-1:0] main_outputs = {out_last, out_first, out_valid, in_ready};
  wire [FABRIC_COUNT-1:0] fabric_outputs = {status_error, status_set_broken, status_switch_wait,
                                            status_shadow_ready, status_active_set, status_clk_req,
                                            hresp, hreadyout};

  function [8*20-1:0] main_name(input integer index);
    case (index)
      0: main_name = "in_ready";
      1: main_name = "out_valid";
      2: main_name = "out_first";
      default: main_name = "out_last";
    endcase
  endfunction

  function [8*20-1:0] fabric_name(input integer index);
    case (index)
      0: fabric_name = "hreadyout";
      1: fabric_name = "hresp";
      2: fabric_name = "status_clk_req";
      3: fabric_name = "status_active_set";
      4: fabric_name = "status_shadow_ready";
      5: fabric_name = "status_switch_wait";
      6: fabric_name = "status_set_broken";
      7: fabric_name = "status_error[0]";
      8: fabric_name = "status_error[1]";
      default: fabric_name = "status_error[2]";
    endcase
  endfunction

  integer main_unknown [0:MAIN_COUNT-1];
  integer fabric_unknown [0:FABRIC_COUNT-1];
  real main_first [0:MAIN_COUNT-1];
  real fabric_first [0:FABRIC_COUNT-1];
  real clk_req_low_ns = -1.0;

  initial begin
    for (int index = 0; index < MAIN_COUNT; index++) begin
      main_unknown[index] = 0;
      main_first[index] = 0.0;
    end
    for (int index = 0; index < FABRIC_COUNT; index++) begin
      fabric_unknown[index] = 0;
      fabric_first[index] = 0.0;
    end
  end

  // outputs are sampled half a cycle after the edge that launches them
  always @(negedge clk) begin
    if (main_window) begin
      main_checks = main_checks + 1;
      for (int index = 0; index < MAIN_COUNT; index++)
        if (main_outputs[index] !== 1'b0 && main_outputs[index] !== 1'b1) begin
          if (main_unknown[index] == 0)
            main_first[index] = $realtime;
          main_unknown[index] = main_unknown[index] + 1;
        end
    end
  end

  always @(negedge hclk) begin
    if (fabric_window) begin
      fabric_checks = fabric_checks + 1;
      for (int index = 0; index < FABRIC_COUNT; index++)
        if (fabric_outputs[index] !== 1'b0 && fabric_outputs[index] !== 1'b1) begin
          if (fabric_unknown[index] == 0)
            fabric_first[index] = $realtime;
          fabric_unknown[index] = fabric_unknown[index] + 1;
        end
      if (clk_req_low_ns < 0.0 && status_clk_req === 1'b0)
        clk_req_low_ns = $realtime;
    end
  end

  always @(posedge clk)
    if (main_window)
      main_edges = main_edges + 1;

  always @(posedge hclk)
    if (fabric_window)
      fabric_edges = fabric_edges + 1;

  // power-on: both resets, rst_n released first and off any clock edge
  initial begin
    if ($value$plusargs("cycles=%d", cycles))
      $display("checked span: %0d clk cycles", cycles);
    repeat (16)
      @(posedge hclk);
    #(0.37);
    rst_n = 1'b1;
    @(posedge clk);
    main_window = 1'b1;
    repeat (6)
      @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    @(posedge hclk);
    fabric_window = 1'b1;
    repeat (cycles)
      @(posedge clk);
    #(0.5);
    main_window = 1'b0;
    fabric_window = 1'b0;

    // one line per output
    for (int index = 0; index < MAIN_COUNT; index++)
      if (main_unknown[index] == 0)
        $display("PASS %0s: 0 or 1 on all %0d clk cycles after rst_n rose", main_name(index), main_checks);
      else begin
        $display("FAIL %0s: X or Z on %0d of %0d clk cycles, first at %0.3f ns", main_name(index),
                 main_unknown[index], main_checks, main_first[index]);
        failures = failures + 1;
      end
    for (int index = 0; index < FABRIC_COUNT; index++)
      if (fabric_unknown[index] == 0)
        $display("PASS %0s: 0 or 1 on all %0d hclk cycles after hresetn rose", fabric_name(index), fabric_checks);
      else begin
        $display("FAIL %0s: X or Z on %0d of %0d hclk cycles, first at %0.3f ns", fabric_name(index),
                 fabric_unknown[index], fabric_checks, fabric_first[index]);
        failures = failures + 1;
      end

    // a slice that never leaves reset would pass the lines above on constants
    if (clk_req_low_ns < 0.0) begin
      $display("FAIL status_clk_req: never fell, so the main end did not report its reset done");
      failures = failures + 1;
    end
    else
      $display("PASS status_clk_req: fell at %0.3f ns, the main end reported its reset done", clk_req_low_ns);
    if (main_checks < cycles || fabric_checks < cycles / 3) begin
      $display("FAIL span: only %0d clk and %0d hclk cycles checked", main_checks, fabric_checks);
      failures = failures + 1;
    end

    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
