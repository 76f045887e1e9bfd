module ahb_if (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        main_arst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        status_clk_req,
  output logic        status_active_set,
  output logic        status_shadow_ready,
  output logic        status_switch_wait,
  output logic [2:0]  status_error,
  output logic        status_set_broken,

  input  logic        clk,
  input  logic        cross_rst_n,
  output logic        config_keep_n,
  output logic        xreq,
  input  logic        xdone,
  input  logic        fifo_pop,
  output logic        fifo_empty,
  output logic [47:0] fifo_data,
  input  logic [31:0] read_data,
  input  logic        read_toggle,
  input  logic [2:0]  error_toggle,
  input  logic        active_set,
  input  logic        shadow_ready,
  input  logic        main_switch_wait
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h0CDE_0100;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_ROOM,
    WAIT_READ,
    ERROR_FIRST,
    RESPOND,
    PUSH,
    LOCAL_WRITE
  } phase_t;

  phase_t      phase;
  logic        ready_q;
  logic        resp_q;
  logic        capture;
  logic        phase_clk;
  logic [15:0] phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic [13:0] word;
  logic        is_id;
  logic        is_status;
  logic        is_clear;
  logic        is_commit;
  logic        is_set_length;
  logic        is_length;
  logic        is_shift;
  logic        is_coef;
  logic        is_shadow;
  logic        is_local;
  logic        is_main;
  logic        legal;
  logic        refused;
  logic        decode_error;
  logic        main_copy;
  logic        main_view_n;
  logic [1:0]  fabric_view_n;
  logic        xdone_h;
  logic        main_ready;
  logic        cross_reset;
  logic        fifo_full;
  logic        fifo_drained;
  logic        room;
  logic        issue;
  logic        push;
  logic [1:0]  push_op;
  logic        commit_push;
  logic        read_toggle_h;
  logic        read_seen;
  logic        read_back;
  logic [2:0]  error_toggle_h;
  logic [2:0]  error_seen;
  logic [2:0]  error_event;
  logic [2:0]  error_flag;
  logic        set_broken;
  logic        locked;
  logic        locked_set;
  logic        clear_write;
  logic [31:0] status_word;
  logic [31:0] local_value;
  logic        rdata_load;
  logic        rdata_clk;
  logic        unused_inputs;

  assign unused_inputs = ^{hburst, hprot, hmastlock, htrans[0]};

  // configuration reset, judged here from views of the two resets that are
  // delayed alike (two hclk edges each, for both edges of both resets), so
  // that lone resets of the two domains in either order never meet here;
  // the main domain synchronizes this register
  sync_2ff u_main_view (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (main_arst_n),
    .q     (main_view_n)
  );

  always_ff @(posedge hclk) begin
    fabric_view_n <= {fabric_view_n[0], hresetn};
    config_keep_n <= main_view_n | fabric_view_n[1];
  end

  // crossing reset handshake
  // main_copy is synchronous: every register that takes it sees one view of
  // the fall of rst_n
  reset_sync #(.SYNC_STAGES(2)) u_main_copy (
    .clk       (hclk),
    .arst_n    (main_arst_n),
    .test_mode (test_mode),
    .rst_n_out (main_copy)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_xdone_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (xdone),
    .q     (xdone_h)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn || !main_copy) begin
      xreq <= 1'b1;
    end else if (!xdone_h) begin
      xreq <= 1'b0;
    end
  end

  assign main_ready = ~xreq & xdone_h;
  assign cross_reset = ~hresetn | ~main_ready;

  // write fifo
  // The write side is reset from main_ready, one cycle after xreq rises and
  // never by hresetn directly. The main end then sees xreq at least one hclk
  // cycle before the write pointer jumps back to zero.
  cdc_fifo #(.WIDTH(48)) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (hclk),
    .wr_rst_n (main_ready),
    .wr_en    (push),
    .wr_data  ({push_op, word, hwdata}),
    .wr_full  (fifo_full),
    .wr_empty (fifo_drained),
    .rd_clk   (clk),
    .rd_rst_n (cross_rst_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  assign room = ~fifo_full;

  // main domain returns
  sync_2ff u_read_sync (
    .clk   (hclk),
    .rst_n (~cross_reset),
    .d     (read_toggle),
    .q     (read_toggle_h)
  );

  for (genvar flag = 0; flag < 3; flag++) begin : gen_error_sync
    sync_2ff u_error_sync (
      .clk   (hclk),
      .rst_n (~cross_reset),
      .d     (error_toggle[flag]),
      .q     (error_toggle_h[flag])
    );
  end

  always_ff @(posedge hclk) begin
    if (cross_reset) begin
      read_seen <= 1'b0;
      error_seen <= 3'd0;
    end else begin
      read_seen <= read_toggle_h;
      error_seen <= error_toggle_h;
    end
  end

  assign read_back = read_toggle_h ^ read_seen;
  assign error_event = error_toggle_h ^ error_seen;

  // status synchronizers
  sync_2ff u_active_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (active_set),
    .q     (status_active_set)
  );

  sync_2ff u_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (shadow_ready),
    .q     (status_shadow_ready)
  );

  sync_2ff u_wait_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_switch_wait),
    .q     (status_switch_wait)
  );

  // address phase
  assign capture = hsel & hready & htrans[1] & ready_q;

  clock_gate u_phase_gate (
    .clk         (hclk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_gated   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_addr <= haddr;
    phase_write <= hwrite;
    phase_size <= hsize;
  end

  // decode
  assign word = phase_addr[15:2];
  assign is_id = word == 14'h0000;
  assign is_status = word == 14'h0001;
  assign is_clear = word == 14'h0002;
  assign is_commit = word == 14'h0003;
  assign is_set_length = word == 14'h0004;
  assign is_length = word[13:4] == 10'h004 && word[3:0] <= 4'd8;
  assign is_shift = word[13:4] == 10'h005 && word[3:0] <= 4'd8;
  assign is_coef = word[13:11] == 3'b001 && word[2:0] <= 3'd4;
  assign is_shadow = is_set_length | is_length | is_shift | is_coef;
  assign is_local = is_id | is_status | is_clear | (is_commit & ~phase_write);
  assign is_main = is_shadow | (is_commit & phase_write);
  assign legal = phase_size == 3'd2 && phase_addr[1:0] == 2'b00 && (is_local || is_main);
  assign refused = (is_main & ~main_ready)
                 | (phase_write & is_main & locked)
                 | (phase_write & is_commit & set_broken);
  assign decode_error = ~legal | refused;

  // fifo entries
  assign issue = room & ((phase == DECODE & ~decode_error & ~is_local) | (phase == WAIT_ROOM & main_ready));
  assign push_op = ~phase_write ? OP_READ : (is_commit ? OP_COMMIT : OP_WRITE);
  assign push = ~cross_reset & ((issue & ~phase_write) | (phase == PUSH & ready_q));
  assign commit_push = push & phase_write & is_commit;

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
    end else if (ready_q) begin
      resp_q <= 1'b0;
      if (capture) begin
        phase <= DECODE;
        ready_q <= 1'b0;
      end else begin
        phase <= IDLE;
      end
    end else begin
      case (phase)
        DECODE: begin
          if (decode_error) begin
            phase <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (is_local) begin
            phase <= phase_write ? LOCAL_WRITE : RESPOND;
            ready_q <= 1'b1;
          end else if (!room) begin
            phase <= WAIT_ROOM;
          end else if (phase_write) begin
            phase <= PUSH;
            ready_q <= 1'b1;
          end else begin
            phase <= WAIT_READ;
          end
        end
        WAIT_ROOM: begin
          if (!main_ready) begin
            phase <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (room && phase_write) begin
            phase <= PUSH;
            ready_q <= 1'b1;
          end else if (room) begin
            phase <= WAIT_READ;
          end
        end
        WAIT_READ: begin
          if (!main_ready) begin
            phase <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (read_back) begin
            phase <= RESPOND;
            ready_q <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          phase <= RESPOND;
          ready_q <= 1'b1;
        end
        default: begin
          phase <= IDLE;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  assign hreadyout = ready_q;
  assign hresp = resp_q;

  // read data
  assign status_word = {21'd0, error_flag, 1'b0, locked, set_broken, main_ready, status_clk_req,
                        status_switch_wait, status_shadow_ready, status_active_set};
  assign local_value = is_id ? ID_VALUE : (is_status ? status_word : 32'd0);
  assign rdata_load = ~ready_q & ((phase == DECODE & ~decode_error & is_local & ~phase_write)
                                | (phase == WAIT_READ & main_ready & read_back));

  clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .clk_gated   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    hrdata <= phase == WAIT_READ ? read_data : local_value;
  end

  // local registers
  assign clear_write = ready_q & phase == LOCAL_WRITE & is_clear;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_flag <= 3'd0;
    end else begin
      error_flag <= (error_flag & ~(clear_write ? hwdata[10:8] : 3'd0)) | error_event;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      set_broken <= 1'b0;
    end else if (!main_copy && !xreq) begin
      set_broken <= 1'b1;
    end else if (clear_write && hwdata[5]) begin
      set_broken <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || xreq) begin
      locked <= 1'b0;
    end else if (commit_push) begin
      locked <= 1'b1;
    end else if (status_active_set != locked_set) begin
      locked <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (commit_push) begin
      locked_set <= status_active_set;
    end
  end

  assign status_error = error_flag;
  assign status_set_broken = set_broken;

  // clock request
  always_ff @(posedge hclk) begin
    status_clk_req <= ~hresetn | ~main_copy | ~main_ready | ~fifo_drained | phase == WAIT_READ;
  end

endmodule
