module cfg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         config_keep_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         xreq,
  output logic         xdone,
  output logic         cross_rst_n,
  input  logic         fifo_empty,
  input  logic [47:0]  fifo_data,
  output logic         fifo_pop,
  output logic [31:0]  read_data,
  output logic         read_toggle,
  output logic [2:0]   error_toggle,
  output logic         main_switch_wait,

  input  logic         event_len,
  input  logic         event_stream,
  input  logic         event_overlap,
  input  logic         swap,
  input  logic         switch_wait,
  output logic         active_set,
  output logic         shadow_ready,
  input  logic [3:0]   row_code,
  output logic [9:0]   row_overlap,
  output logic [3:0]   row_oshift,
  output logic [29:0]  row_shift,
  output logic [3:0]   row_set_length,

  input  logic         eng_ce,
  input  logic [7:0]   eng_addr,
  output logic [127:0] eng_rdata,

  output logic         store0_ce,
  output logic         store0_we,
  output logic [7:0]   store0_addr,
  output logic [127:0] store0_wdata,
  input  logic [127:0] store0_rdata,
  output logic         store1_ce,
  output logic         store1_we,
  output logic [7:0]   store1_addr,
  output logic [127:0] store1_wdata,
  input  logic [127:0] store1_rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    MERGE,
    WRITE_BACK,
    CAPTURE
  } step_t;

  step_t        step;
  logic         xreq_c;
  logic [1:0]   xreq_primed;
  logic         xreq_seen;
  logic         end_reset;
  logic         toggle_clear;
  logic         config_keep_sync_n;
  logic         config_reset;
  logic         entry_load;
  logic         entry_clk;
  logic [1:0]   entry_op;
  logic [13:0]  entry_word;
  logic [31:0]  entry_data;
  logic         is_set_length;
  logic         is_coef;
  logic         coef_access;
  logic [13:0]  fifo_word;
  logic [8:0]   length_select [2];
  logic [8:0]   shift_select [2];
  logic [2:0]   entry_slot;
  logic         shadow;
  logic         executing;
  logic         table_write;
  logic         table_read;
  logic         commit_done;
  logic         read_done;
  logic         rmw_ce;
  logic         rmw_we;
  logic [127:0] rmw_rdata;
  logic [127:0] merged;
  logic         merge_clk;
  logic [23:0]  slot_value;
  logic [23:0]  slot_read;
  logic         read_select;
  logic [31:0]  table_value;
  logic         read_clk;
  logic [3:0]   row_index;
  logic [3:0]   set_length [2];
  logic [7:0]   overlap [2][9];
  logic [3:0]   oshift [2][9];
  logic [29:0]  shift [2][9];
  logic         unused_bits;

  // main end of the crossings
  sync_2ff #(.RESET_VALUE(1'b1)) u_xreq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (xreq_c)
  );

  // After its own reset the main end waits until the synchronizer, past its
  // reset value, shows the fabric end's request, so that a short rst_n
  // cannot let it read the FIFO before the fabric end has reset it. The test
  // mode bypasses the fabric end's capture of rst_n, so there it does not
  // wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq_primed <= 2'b00;
      xreq_seen <= 1'b0;
    end else begin
      xreq_primed <= {xreq_primed[0], 1'b1};
      if (test_mode || (xreq_primed[1] && xreq_c)) begin
        xreq_seen <= 1'b1;
      end
    end
  end

  assign end_reset = ~rst_n | xreq_c | ~(xreq_seen | test_mode);
  assign cross_rst_n = ~end_reset;

  // The return toggles keep their value through the main end's own reset
  // and are cleared only while the synchronizer, past its reset value, shows
  // the fabric end's request. The fabric end then holds its edge detectors
  // clear, and it releases them only after xdone, which follows the clear,
  // so a change made by a reset is never taken as an event or a read. In the
  // test mode both ends take rst_n from the port, so the fabric end raises
  // xreq at the first hclk edge of the reset and clears its detectors at the
  // next; there the toggles are cleared from the second clk edge of the
  // reset on, when the synchronizer shows its reset value, since xreq may
  // fall again before xreq_primed is set.
  assign toggle_clear = (xreq_primed[1] | test_mode) & xreq_c;

  always_ff @(posedge clk) begin
    xdone <= ~end_reset;
  end

  // configuration reset, both resets asserted, as the fabric end judges it
  sync_2ff u_config_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_keep_n),
    .q     (config_keep_sync_n)
  );

  assign config_reset = test_mode ? ~rst_n & ~hresetn : ~config_keep_sync_n;

  // entry register
  assign entry_load = step == IDLE & ~fifo_empty & ~end_reset;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .clk_gated   (entry_clk)
  );

  // The address and the shadow set are decoded on their way in, so that the
  // table muxes start from one-hot registers.
  assign fifo_word = fifo_data[45:32];

  always_ff @(posedge entry_clk) begin
    {entry_op, entry_word, entry_data} <= fifo_data;
    shadow <= ~active_set;
    is_set_length <= fifo_word == 14'h0004;
    is_coef <= fifo_word[13:11] == 3'b001;
    for (int set = 0; set < 2; set++) begin
      for (int row = 0; row < 9; row++) begin
        length_select[set][row] <= fifo_word == 14'h0040 + 14'(row) && active_set != 1'(set);
        shift_select[set][row] <= fifo_word == 14'h0050 + 14'(row) && active_set != 1'(set);
      end
    end
  end

  assign unused_bits = ^{entry_data[31:30], entry_word[13:11]};
  assign coef_access = is_coef & (entry_op == OP_WRITE | entry_op == OP_READ);
  assign entry_slot = entry_word[2:0];

  // sequencer
  // nothing takes effect in the first cycle of a crossing reset, when step may not be idle yet
  assign executing = step == EXECUTE & ~end_reset;
  assign table_write = executing & entry_op == OP_WRITE & ~is_coef;
  assign table_read = executing & entry_op == OP_READ & ~is_coef;
  assign commit_done = executing & entry_op == OP_COMMIT;
  assign read_done = table_read | (step == CAPTURE & ~end_reset);
  assign fifo_pop = (executing & ~coef_access) | (~end_reset & (step == WRITE_BACK | step == CAPTURE));

  always_ff @(posedge clk) begin
    if (end_reset) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (!fifo_empty) begin
            step <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (coef_access && entry_op == OP_WRITE) begin
            step <= MERGE;
          end else if (coef_access) begin
            step <= CAPTURE;
          end else begin
            step <= IDLE;
          end
        end
        MERGE: begin
          step <= WRITE_BACK;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // shadow store read-modify-write
  assign rmw_ce = (executing & coef_access) | (~end_reset & step == WRITE_BACK);
  assign rmw_we = ~end_reset & step == WRITE_BACK;
  assign rmw_rdata = read_select ? store0_rdata : store1_rdata;
  assign slot_value = {entry_data[27:16], entry_data[11:0]};

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (step == MERGE),
    .test_enable (scan_en),
    .clk_gated   (merge_clk)
  );

  // the top eight bits are written as zero
  always_ff @(posedge merge_clk) begin
    for (int slot = 0; slot < 5; slot++) begin
      merged[24 * slot +: 24] <= entry_slot == 3'(slot) ? slot_value : rmw_rdata[24 * slot +: 24];
    end
    merged[127:120] <= 8'd0;
  end

  always_comb begin
    slot_read = 24'd0;
    for (int slot = 0; slot < 5; slot++) begin
      if (entry_slot == 3'(slot)) begin
        slot_read = rmw_rdata[24 * slot +: 24];
      end
    end
  end

  // store ports
  // The engine reads the active store and the sequencer the shadow one. The
  // read data select follows active_set one cycle late, as the data does.
  always_ff @(posedge clk) begin
    read_select <= active_set;
  end

  assign store0_ce = active_set ? rmw_ce : eng_ce;
  assign store0_we = active_set & rmw_we;
  assign store0_addr = active_set ? entry_word[10:3] : eng_addr;
  assign store0_wdata = merged;
  assign store1_ce = active_set ? eng_ce : rmw_ce;
  assign store1_we = ~active_set & rmw_we;
  assign store1_addr = active_set ? eng_addr : entry_word[10:3];
  assign store1_wdata = merged;
  assign eng_rdata = read_select ? store1_rdata : store0_rdata;

  // read data
  always_comb begin
    table_value = 32'd0;
    if (is_set_length) begin
      table_value[3:0] = set_length[shadow];
    end
    for (int set = 0; set < 2; set++) begin
      for (int row = 0; row < 9; row++) begin
        if (length_select[set][row]) begin
          table_value[9:2] = table_value[9:2] | overlap[set][row];
          table_value[19:16] = table_value[19:16] | oshift[set][row];
        end
        if (shift_select[set][row]) begin
          table_value[29:0] = table_value[29:0] | shift[set][row];
        end
      end
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= step == CAPTURE ? {4'd0, slot_read[23:12], 4'd0, slot_read[11:0]} : table_value;
  end

  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      read_toggle <= 1'b0;
    end else if (!end_reset && read_done) begin
      read_toggle <= ~read_toggle;
    end
  end

  // set registers
  for (genvar set = 0; set < 2; set++) begin : gen_set
    always_ff @(posedge clk) begin
      if (config_reset) begin
        set_length[set] <= 4'd0;
      end else if (table_write && is_set_length && shadow == 1'(set)) begin
        set_length[set] <= entry_data[3:0];
      end
    end

    for (genvar row = 0; row < 9; row++) begin : gen_row
      logic       length_load;
      logic       length_clk;
      logic       shift_load;
      logic       shift_clk;
      logic [7:0] overlap_value;
      logic [3:0] oshift_value;
      logic [29:0] shift_value;

      assign length_load = table_write & length_select[set][row];
      assign shift_load = table_write & shift_select[set][row];

      clock_gate u_length_gate (
        .clk         (clk),
        .enable      (length_load | config_reset),
        .test_enable (scan_en),
        .clk_gated   (length_clk)
      );

      always_ff @(posedge length_clk) begin
        if (config_reset) begin
          overlap_value <= 8'd0;
          oshift_value <= 4'd0;
        end else begin
          overlap_value <= entry_data[9:2];
          oshift_value <= entry_data[19:16];
        end
      end

      clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_load | config_reset),
        .test_enable (scan_en),
        .clk_gated   (shift_clk)
      );

      always_ff @(posedge shift_clk) begin
        if (config_reset) begin
          shift_value <= 30'd0;
        end else begin
          shift_value <= entry_data[29:0];
        end
      end

      assign overlap[set][row] = overlap_value;
      assign oshift[set][row] = oshift_value;
      assign shift[set][row] = shift_value;
    end
  end

  // set select and ready mark
  always_ff @(posedge clk) begin
    if (config_reset) begin
      active_set <= 1'b0;
    end else if (swap && shadow_ready) begin
      active_set <= ~active_set;
    end
  end

  always_ff @(posedge clk) begin
    if (end_reset || swap) begin
      shadow_ready <= 1'b0;
    end else if (commit_done) begin
      shadow_ready <= 1'b1;
    end
  end

  // sticky flag events
  // Each toggle changes at most once in four clk cycles, more than one hclk
  // period, so that the fabric end's synchronizer sees every change. Events
  // of a flag that come while its toggle is held make one change at the end
  // of the hold.
  logic [2:0] error_event;
  logic [2:0] error_pending;
  logic [1:0] error_hold [3];

  assign error_event = {event_overlap, event_stream, event_len};

  always_ff @(posedge clk) begin
    for (int flag = 0; flag < 3; flag++) begin
      if (end_reset) begin
        if (toggle_clear) begin
          error_toggle[flag] <= 1'b0;
        end
        error_pending[flag] <= 1'b0;
        error_hold[flag] <= 2'd0;
      end else if (error_hold[flag] != 2'd0) begin
        error_pending[flag] <= error_pending[flag] | error_event[flag];
        error_hold[flag] <= error_hold[flag] - 2'd1;
      end else if (error_pending[flag] | error_event[flag]) begin
        error_toggle[flag] <= ~error_toggle[flag];
        error_pending[flag] <= 1'b0;
        error_hold[flag] <= 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    main_switch_wait <= switch_wait;
  end

  // active row for block_ctrl, codes above 8 read row 8
  assign row_index = row_code > 4'd8 ? 4'd8 : row_code;
  assign row_overlap = {active_set ? overlap[1][row_index] : overlap[0][row_index], 2'b00};
  assign row_oshift = active_set ? oshift[1][row_index] : oshift[0][row_index];
  assign row_shift = active_set ? shift[1][row_index] : shift[0][row_index];
  assign row_set_length = active_set ? set_length[1] : set_length[0];

endmodule
