module in_stage
  import cdeq_pkg::length_of;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic [3:0]  in_len,
  input  logic        in_switch,

  input  logic        fill_ready,
  input  logic        fill_buffer,
  output logic        fill_done,
  output logic [3:0]  fill_len,
  output logic        fill_switch,
  output logic        event_stream,

  output logic        wr_req [2],
  output logic [2:0]  wr_bank [2],
  output logic [6:0]  wr_word [2],
  output logic [63:0] wr_data [2],
  input  logic        wr_grant [2]
);

  localparam int DEPTH = 4;

  // landing registers
  logic        land_valid;
  logic        land_ready;
  logic [63:0] land_data;
  logic        land_first;
  logic [3:0]  land_len;
  logic        land_switch;
  logic        land_clk;
  logic        accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_ready <= 1'b0;
    end else begin
      land_valid <= in_valid;
      land_ready <= in_ready;
    end
  end

  clock_gate u_land_gate (
    .clk(clk),
    .enable(in_ready),
    .test_enable(scan_en),
    .clk_gated(land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_data <= in_data;
    land_first <= in_first;
    land_len <= in_len;
    land_switch <= in_switch;
  end

  assign accept = land_valid & land_ready;

  // block tag and position
  logic [7:0] beat;
  logic [2:0] beat_bank;
  logic [7:0] last_beat;
  logic       block_start;
  logic       block_end;
  logic       block_buffer;
  logic [2:0] zero_digit [3];

  assign zero_digit = '{default: 3'd0};
  assign last_beat = 8'((length_of(fill_len) >> 2) - 11'd1);
  assign block_start = accept && (beat == 8'd0);
  assign block_end = accept && (beat == last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_len <= '0;
      fill_switch <= 1'b0;
      block_buffer <= 1'b0;
    end else if (block_start) begin
      fill_len <= (land_len > 4'd8) ? 4'd8 : land_len;
      fill_switch <= land_switch;
      block_buffer <= fill_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stream <= 1'b0;
    end else if (block_start) begin
      event_stream <= !land_first || (land_len > 4'd8);
    end else begin
      event_stream <= accept && land_first;
    end
  end

  beat_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .len(fill_len),
    .load(block_end),
    .load_beat(8'd0),
    .load_digit(zero_digit),
    .step(accept),
    .beat(beat),
    .bank(beat_bank)
  );

  // beat fifo, one read pointer per word slot
  logic [63:0] entry_data [DEPTH];
  logic [2:0]  entry_bank [DEPTH];
  logic [5:0]  entry_word [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer [2];
  logic [2:0]  next_write_pointer;
  logic [2:0]  next_read_pointer [2];
  logic [2:0]  used [2];
  logic [2:0]  fill_level;
  logic        fifo_empty;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [2:0]  bank;
    logic [5:0]  word;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept && (write_pointer[1:0] == 2'(e))),
      .test_enable(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= land_data;
      bank <= beat_bank;
      word <= beat[7:2];
    end

    assign entry_data[e] = data;
    assign entry_bank[e] = bank;
    assign entry_word[e] = word;
  end

  // word slots: each holds its next word in a register and reloads from the
  // fifo when granted, so a grant only steers the final load select
  logic        front_valid [2];
  logic        front_load [2];
  logic [2:0]  pointer_granted [2];
  logic [2:0]  pointer_waiting [2];
  logic        slots_empty;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        available;
    logic [1:0]  head;
    logic        front_clk;
    logic [2:0]  bank;
    logic [5:0]  word;
    logic [31:0] lanes;

    assign available = read_pointer[s] != write_pointer;
    assign head = read_pointer[s][1:0];
    assign front_load[s] = available && (!front_valid[s] || wr_grant[s]);

    clock_gate u_front_gate (
      .clk(clk),
      .enable(front_load[s]),
      .test_enable(scan_en),
      .clk_gated(front_clk)
    );

    always_ff @(posedge front_clk) begin
      bank <= entry_bank[head] + 3'(s);
      word <= entry_word[head];
      lanes <= entry_data[head][32 * s +: 32];
    end

    assign pointer_granted[s] = read_pointer[s] + {2'b0, available};
    assign pointer_waiting[s] = read_pointer[s] + {2'b0, available && !front_valid[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_valid[s] <= 1'b0;
      end else begin
        front_valid[s] <= wr_grant[s] ? available : (available || front_valid[s]);
      end
    end

    // widened by 256
    assign wr_req[s] = front_valid[s];
    assign wr_bank[s] = bank;
    assign wr_word[s] = {block_buffer, word};
    assign wr_data[s] = {lanes[31:24], 8'h00, lanes[23:16], 8'h00, lanes[15:8], 8'h00, lanes[7:0], 8'h00};
  end

  always_comb begin
    next_write_pointer = write_pointer + {2'b0, accept};
    for (int s = 0; s < 2; s++) begin
      next_read_pointer[s] = wr_grant[s] ? pointer_granted[s] : pointer_waiting[s];
      used[s] = write_pointer - read_pointer[s];
    end
    fill_level = (used[0] > used[1]) ? used[0] : used[1];
    fifo_empty = (read_pointer[0] == write_pointer) && (read_pointer[1] == write_pointer);
    slots_empty = fifo_empty && !front_valid[0] && !front_valid[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '{default: '0};
    end else begin
      write_pointer <= next_write_pointer;
      read_pointer <= next_read_pointer;
    end
  end

  // block hand-over
  logic closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= closing && slots_empty;
      if (block_end) begin
        closing <= 1'b1;
      end else if (slots_empty) begin
        closing <= 1'b0;
      end
    end
  end

  // ready for the next beat, counting the beat that lands now and the beat
  // that transfers now; in_valid only selects between two terms worked out
  // beforehand, and this cycle's writes are left out to keep the grants off
  // this path
  logic       taken_now;
  logic [8:0] beats_landed;
  logic [3:0] level_landed;
  logic       room;
  logic       beats_left;

  assign taken_now = in_ready & in_valid;
  assign beats_landed = {1'b0, beat} + {8'b0, accept};
  assign level_landed = {1'b0, fill_level} + {3'b0, accept};
  assign room = taken_now ? level_landed <= 4'd2 : level_landed <= 4'd3;
  assign beats_left = taken_now ? beats_landed < {1'b0, last_beat} : beats_landed <= {1'b0, last_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= fill_ready && !closing && !fill_done && room && beats_left;
    end
  end

endmodule
