module out_stage
  import cdeq_pkg::length_of;
  import cdeq_pkg::digit_radix;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [79:0] out_data,
  output logic        out_first,
  output logic        out_last,

  input  logic        drain_start,
  input  logic        drain_buffer,
  input  logic [3:0]  drain_len,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  drain_overlap,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  drain_oshift,
  output logic        drain_done,

  output logic        rd_req [2],
  output logic [2:0]  rd_bank [2],
  output logic [6:0]  rd_word [2],
  input  logic        rd_grant [2],
  input  logic        rd_ret [2],
  input  logic [63:0] rd_ret_data [2]
);

  localparam int DEPTH = 4;
  localparam int COMPONENTS = 8;

  function automatic logic [5:0] divide(input logic [5:0] value, input logic [2:0] radix);
    case (radix)
      3'd2: divide = value >> 1;
      3'd3: divide = value / 6'd3;
      3'd5: divide = value / 6'd5;
      default: divide = value >> 2;
    endcase
  endfunction

  // first half of R(x, s, 10): the quotient and the round-up bit
  function automatic logic [16:0] shift_round(input logic [15:0] value, input logic [3:0] shift);
    logic [16:0] scaled;
    logic [15:0] below_half;
    logic        half;
    logic        sticky;
    scaled = 17'($signed({value, 1'b0}) >>> shift);
    below_half = 16'(((17'd1 << shift) - 17'd1) >> 1);
    half = scaled[0];
    sticky = |(value & below_half);
    shift_round = {scaled[16:1], half & (sticky | scaled[1])};
  endfunction

  // second half of R(x, s, 10): round up and saturate, with the range checks
  // taken from the quotient bits to keep the adder off the saturation path
  // (rounding up from -513 lands on -512, the same as saturating)
  function automatic logic [9:0] saturate(input logic [15:0] quotient, input logic up);
    logic [9:0] rounded_low;
    logic       top_edge;
    logic       above;
    logic       below;
    rounded_low = quotient[9:0] + {9'b0, up};
    top_edge = (quotient[15:9] == 7'h00) && (quotient[8:0] == 9'h1ff);
    above = (!quotient[15] && (quotient[14:9] != 6'h00)) || (top_edge && up);
    below = quotient[15] && (quotient[14:9] != 6'h3f);
    if (above) begin
      saturate = 10'h1ff;
    end else if (below) begin
      saturate = 10'h200;
    end else begin
      saturate = rounded_low;
    end
  endfunction

  // drain parameters
  logic       issue_buffer;
  logic [3:0] issue_len;
  logic [3:0] issue_oshift;
  logic [7:0] first_beat;
  logic [7:0] last_beat;
  logic       parameter_clk;

  clock_gate u_parameter_gate (
    .clk(clk),
    .enable(drain_start),
    .test_enable(scan_en),
    .clk_gated(parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    issue_buffer <= drain_buffer;
    issue_len <= drain_len;
    issue_oshift <= drain_oshift;
    first_beat <= drain_overlap[9:2];
    last_beat <= 8'((length_of(drain_len) >> 2) - 11'd1);
  end

  // digits of the first word, split over two cycles
  logic [2:0] setup;
  logic [2:0] radix [2];
  logic [5:0] upper;
  logic [5:0] upper_q;
  logic [5:0] top;
  logic [2:0] low_digit;
  logic [2:0] start_digit [3];
  logic       upper_clk;
  logic       digit_clk;

  assign radix[0] = digit_radix(issue_len, 3'd2);
  assign radix[1] = digit_radix(issue_len, 3'd3);
  assign upper = divide(first_beat[7:2], radix[0]);
  assign top = divide(upper_q, radix[1]);

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(setup[0]),
    .test_enable(scan_en),
    .clk_gated(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_q <= upper;
    low_digit <= 3'(first_beat[7:2] - upper * 6'(radix[0]));
  end

  clock_gate u_digit_gate (
    .clk(clk),
    .enable(setup[1]),
    .test_enable(scan_en),
    .clk_gated(digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    start_digit[0] <= low_digit;
    start_digit[1] <= 3'(upper_q - top * 6'(radix[1]));
    start_digit[2] <= 3'(top);
  end

  // word slots
  logic       busy [2];
  logic [7:0] slot_beat [2];
  logic [2:0] alloc_pointer [2];
  logic [2:0] fill_pointer [2];
  logic [2:0] pop_pointer;
  logic [2:0] next_pop_pointer;
  logic       pop;

  assign next_pop_pointer = pop_pointer + {2'b0, pop};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       finishing;
    logic       busy_granted;
    logic       busy_waiting;
    logic [2:0] pending_granted;
    logic [2:0] pending_waiting;
    logic       request_granted;
    logic       request_waiting;

    beat_walker #(
      .BANK_OFFSET(3'(s))
    ) u_walker (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .len(issue_len),
      .load(setup[2]),
      .load_beat(first_beat),
      .load_digit(start_digit),
      .step(rd_grant[s]),
      .beat(slot_beat[s]),
      .bank(rd_bank[s])
    );

    assign rd_word[s] = {issue_buffer, slot_beat[s][7:2]};

    // both outcomes of this cycle's grant are formed first, the grant picks one
    always_comb begin
      finishing = slot_beat[s] == last_beat;
      busy_granted = setup[2] || (busy[s] && !finishing);
      busy_waiting = setup[2] || busy[s];
      pending_granted = alloc_pointer[s] + 3'd1 - next_pop_pointer;
      pending_waiting = alloc_pointer[s] - next_pop_pointer;
      request_granted = busy_granted && (pending_granted != 3'(DEPTH));
      request_waiting = busy_waiting && (pending_waiting != 3'(DEPTH));
    end

    // a slot asks only while its return fifo has a free entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
        rd_req[s] <= 1'b0;
        alloc_pointer[s] <= '0;
        fill_pointer[s] <= '0;
      end else begin
        busy[s] <= rd_grant[s] ? busy_granted : busy_waiting;
        rd_req[s] <= rd_grant[s] ? request_granted : request_waiting;
        alloc_pointer[s] <= rd_grant[s] ? alloc_pointer[s] + 3'd1 : alloc_pointer[s];
        fill_pointer[s] <= fill_pointer[s] + {2'b0, rd_ret[s]};
      end
    end
  end

  // drain sequence
  logic draining;
  logic slots_idle;

  assign slots_idle = (setup == 3'b000) && !busy[0] && !busy[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= '0;
      draining <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      setup <= {setup[1:0], drain_start};
      drain_done <= draining && slots_idle;
      if (drain_start) begin
        draining <= 1'b1;
      end else if (slots_idle) begin
        draining <= 1'b0;
      end
    end
  end

  // returned words, shifted on arrival with the drain's own oshift
  // the last word of a drain returns before drain_done, so a new drain_start
  // never changes issue_oshift under it
  logic [67:0] return_data [2][DEPTH];
  logic        return_first [DEPTH];
  logic        return_last [DEPTH];

  for (genvar s = 0; s < 2; s++) begin : g_return
    logic [67:0] shifted;

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        shifted[17 * c +: 17] = shift_round(rd_ret_data[s][16 * c +: 16], issue_oshift);
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [67:0] data;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(rd_ret[s] && (fill_pointer[s][1:0] == 2'(e))),
        .test_enable(scan_en),
        .clk_gated(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= shifted;
      end

      assign return_data[s][e] = data;
    end
  end

  // beat tags ride with slot 0
  always_ff @(posedge clk) begin
    if (rd_grant[0]) begin
      return_first[alloc_pointer[0][1:0]] <= (slot_beat[0] == first_beat);
      return_last[alloc_pointer[0][1:0]] <= (slot_beat[0] == last_beat);
    end
  end

  // head beat
  logic         beat_valid;
  logic [135:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         beat_clk;
  logic [1:0]   head;
  logic [79:0]  rounded;
  logic         skid_valid;

  assign head = pop_pointer[1:0];
  assign pop = (fill_pointer[0] != pop_pointer) && (fill_pointer[1] != pop_pointer)
             && (!beat_valid || !skid_valid);

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .clk_gated(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {return_data[1][head], return_data[0][head]};
    beat_first <= return_first[head];
    beat_last <= return_last[head];
  end

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      rounded[10 * c +: 10] = saturate(beat_data[17 * c + 1 +: 16], beat_data[17 * c]);
    end
  end

  // skid buffer, out_ready steers only the output load
  logic        fire;
  logic        load_out;
  logic [79:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic        skid_clk;
  logic        out_clk;

  assign fire = beat_valid && !skid_valid;
  assign load_out = !out_valid || out_ready;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(fire),
    .test_enable(scan_en),
    .clk_gated(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= rounded;
    skid_first <= beat_first;
    skid_last <= beat_last;
  end

  // the gate also opens in reset, so that the beat flags leave reset low
  clock_gate u_out_gate (
    .clk(clk),
    .enable((load_out && (skid_valid || beat_valid)) || !rst_n),
    .test_enable(scan_en),
    .clk_gated(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (skid_valid) begin
      out_data <= skid_data;
      out_first <= skid_first;
      out_last <= skid_last;
    end else begin
      out_data <= rounded;
      out_first <= beat_first;
      out_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pointer <= '0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pop_pointer <= next_pop_pointer;
      beat_valid <= pop || (beat_valid && !fire);
      if (skid_valid) begin
        skid_valid <= !load_out;
      end else begin
        skid_valid <= fire && !load_out;
      end
      if (load_out) begin
        out_valid <= skid_valid || beat_valid;
      end
    end
  end

endmodule
