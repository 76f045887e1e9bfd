`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer MARGIN = 16;
  localparam integer HISTORY = 32768;

  // shift clocks at 100 MHz, hclk offset from clk
  reg clk = 1'b0;
  reg hclk = 1'b0;

  always #5 clk = !clk;

  initial begin
    #3.3;
    forever begin
      hclk = 1'b1;
      #5;
      hclk = 1'b0;
      #5;
    end
  end

  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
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

  cdeq_slice dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .hresetn(1'b1),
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and clocks from the chain list
  integer length [0:CHAINS-1];
  reg [CHAINS-1:0] on_hclk = '0;
  reg configured = 1'b0;

  // results
  integer found [0:CHAINS-1];
  reg [CHAINS-1:0] background;
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];
  integer done = 0;

  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain++) begin : gen_chain

      // Each chain runs the same schedule on its own clock: a flush of zeros,
      // a single one as the marker, then a PRBS31 sequence longer than the chain.
      // After edge n, scan_out carries the bit taken at edge n - length + 1,
      // inverted once per stage.
      wire shift_clock = on_hclk[chain] ? hclk : clk;
      integer flush_end = 0;
      integer pattern_end = 0;
      integer check_end = 0;
      integer edges = 0;
      reg parity = 1'b0;
      reg [30:0] prbs = 31'h5a5a0001 ^ chain;
      reg taken [0:HISTORY-1];
      reg shift_bit = 1'b0;
      reg finished = 1'b0;

      initial begin
        wait (configured);
        flush_end = length[chain] + MARGIN;
        pattern_end = flush_end + 1 + length[chain] + MARGIN;
        check_end = pattern_end + length[chain] + MARGIN;
        parity = length[chain][0];
        taken[1] = 1'b0;
        found[chain] = -1;
        background[chain] = 1'bx;
        checked[chain] = 0;
        mismatches[chain] = 0;
        unknown[chain] = 0;
        first_bad[chain] = -1;
      end

      assign scan_in[chain] = shift_bit;

      always @(posedge shift_clock)
        if (configured)
          edges <= edges + 1;

      // sample the edge's result, then drive the next bit
      always @(negedge shift_clock) begin
        if (configured && !finished && edges >= flush_end) begin
          reg observed;
          observed = scan_out[chain];
          checked[chain] = checked[chain] + 1;
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (first_bad[chain] < 0)
              first_bad[chain] = edges;
          end else if (observed !== (taken[edges - length[chain] + 1] ^ parity)) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0)
              first_bad[chain] = edges;
          end
          if (edges == flush_end)
            background[chain] = observed;
          else if (found[chain] < 0 && (background[chain] === 1'b0 || background[chain] === 1'b1) &&
                   observed === !background[chain])
            found[chain] = edges - flush_end;
        end

        if (!configured || finished) begin
        end else if (edges >= check_end) begin
          finished = 1'b1;
          done = done + 1;
        end else if (edges + 1 <= flush_end) begin
          shift_bit <= 1'b0;
          taken[edges + 1] = 1'b0;
        end else if (edges + 1 == flush_end + 1) begin
          shift_bit <= 1'b1;
          taken[edges + 1] = 1'b1;
        end else if (edges + 1 <= pattern_end) begin
          shift_bit <= prbs[30];
          taken[edges + 1] = prbs[30];
          prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        end else begin
          shift_bit <= 1'b0;
          taken[edges + 1] = 1'b0;
        end
      end

    end
  endgenerate

  // plusargs, then wait for every chain or the time limit
  integer longest = 0;
  integer failures = 0;

  initial begin
    for (int index = 0; index < CHAINS; index++) begin
      integer value;
      if (!$value$plusargs($sformatf("length%0d=%%d", index), value)) begin
        $display("SCAN-SHIFT FAIL: no +length%0d", index);
        $finish;
      end
      length[index] = value;
      if (!$value$plusargs($sformatf("clock%0d=%%d", index), value)) begin
        $display("SCAN-SHIFT FAIL: no +clock%0d", index);
        $finish;
      end
      if (length[index] < 1 || 3 * (length[index] + MARGIN) + 2 >= HISTORY) begin
        $display("SCAN-SHIFT FAIL: chain %0d length %0d is outside 1 to %0d", index, length[index],
                 HISTORY / 3 - MARGIN - 1);
        $finish;
      end
      on_hclk[index] = value[0];
      if (length[index] > longest)
        longest = length[index];
    end
    configured = 1'b1;

    fork
      wait (done == CHAINS);
      repeat (3 * (longest + MARGIN) + 100)
        @(posedge clk);
    join_any

    // one line per chain
    for (int index = 0; index < CHAINS; index++) begin
      reg passed;
      passed = found[index] == length[index] && mismatches[index] == 0 && unknown[index] == 0 &&
               background[index] === length[index][0];
      if (!passed)
        failures = failures + 1;
      $write("chain %0d clock %0s length %0d cycles ", index, on_hclk[index] ? "hclk" : "clk", length[index]);
      if (found[index] < 0)
        $write("none");
      else
        $write("%0d", found[index]);
      $write(" inversion %0s checked %0d mismatches %0d unknown %0d",
             background[index] === 1'b1 ? "odd" : background[index] === 1'b0 ? "even" : "unknown",
             checked[index], mismatches[index], unknown[index]);
      if (first_bad[index] >= 0)
        $write(" first_bad_edge %0d", first_bad[index]);
      $display(" %0s", passed ? "PASS" : "FAIL");
    end

    if (done != CHAINS)
      $display("SCAN-SHIFT FAIL: time-out, %0d of %0d chains finished", done, CHAINS);
    else if (failures == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
