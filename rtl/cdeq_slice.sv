module cdeq_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic [3:0]  in_len,
  input  logic        in_switch,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [79:0] out_data,
  output logic        out_first,
  output logic        out_last,

  input  logic        hclk,
  input  logic        hresetn,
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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // main reset
  logic main_rst_n;

  reset_sync #(.SYNC_STAGES(2)) u_main_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  // block control
  logic        fill_ready;
  logic        fill_buffer;
  logic        fill_done;
  logic [3:0]  fill_len;
  logic        fill_switch;
  logic        drain_start;
  logic        drain_buffer;
  logic [3:0]  drain_len;
  logic [9:0]  drain_overlap;
  logic [3:0]  drain_oshift;
  logic        drain_done;
  logic        active_set;
  logic        shadow_ready;
  logic [3:0]  row_code;
  logic [9:0]  row_overlap;
  logic [3:0]  row_oshift;
  logic [29:0] row_shift;
  logic [3:0]  row_set_length;
  logic        swap;
  logic        rd_start;
  logic [3:0]  rd_pass;
  logic        tw_start;
  logic [3:0]  tw_pass;
  logic        wr_start;
  logic [3:0]  wr_pass;
  logic [3:0]  block_len;
  logic        block_buffer;
  logic [29:0] block_shift;
  logic        engine_active;
  logic        switch_wait;
  logic        event_len;
  logic        event_overlap;
  logic        event_stream;

  block_ctrl u_block_ctrl (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .fill_ready     (fill_ready),
    .fill_buffer    (fill_buffer),
    .fill_done      (fill_done),
    .fill_len       (fill_len),
    .fill_switch    (fill_switch),
    .drain_start    (drain_start),
    .drain_buffer   (drain_buffer),
    .drain_len      (drain_len),
    .drain_overlap  (drain_overlap),
    .drain_oshift   (drain_oshift),
    .drain_done     (drain_done),
    .active_set     (active_set),
    .shadow_ready   (shadow_ready),
    .row_code       (row_code),
    .row_overlap    (row_overlap),
    .row_oshift     (row_oshift),
    .row_shift      (row_shift),
    .row_set_length (row_set_length),
    .swap           (swap),
    .rd_start       (rd_start),
    .rd_pass        (rd_pass),
    .tw_start       (tw_start),
    .tw_pass        (tw_pass),
    .wr_start       (wr_start),
    .wr_pass        (wr_pass),
    .block_len      (block_len),
    .block_buffer   (block_buffer),
    .block_shift    (block_shift),
    .engine_active  (engine_active),
    .switch_wait    (switch_wait),
    .event_len      (event_len),
    .event_overlap  (event_overlap)
  );

  // engine clock
  // the enable also covers the start pulses and reset, so that the sequencers see both on a running clock
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = engine_active | tw_start | rd_start | wr_start | ~main_rst_n;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .clk_gated   (engine_clk)
  );

  // address sequencers
  logic        tw_valid_seq;
  logic        tw_inverse;
  logic        tw_filter;
  logic [1:0]  tw_q;
  logic [7:0]  tw_w;
  logic [7:0]  tw_bf_index;
  logic [3:0]  tw_len;

  logic        rd_valid;
  logic [2:0]  rd_radix;
  logic        rd_inverse;
  logic        rd_filter;
  logic [3:0]  rd_shift_sel;
  logic        rd_op_valid [5];
  logic [2:0]  rd_op_bank [5];
  logic [6:0]  rd_op_word [5];
  logic        rd_op_half [5];

  logic        wr_valid;
  logic        wr_op_valid [5];
  logic [2:0]  wr_op_bank [5];
  logic [6:0]  wr_op_word [5];
  logic        wr_op_half [5];

  addr_gen u_twiddle_seq (
    .clk       (engine_clk),
    .rst_n     (main_rst_n),
    .start     (tw_start),
    .len       (block_len),
    .pass      (tw_pass),
    .buffer    (block_buffer),
    .valid     (tw_valid_seq),
    .last      (),
    .radix     (),
    .inverse   (tw_inverse),
    .filter    (tw_filter),
    .shift_sel (),
    .op_valid  (),
    .op_bank   (),
    .op_word   (),
    .op_half   (),
    .tw_q      (tw_q),
    .tw_w      (tw_w),
    .bf_index  (tw_bf_index)
  );

  addr_gen u_read_seq (
    .clk       (engine_clk),
    .rst_n     (main_rst_n),
    .start     (rd_start),
    .len       (block_len),
    .pass      (rd_pass),
    .buffer    (block_buffer),
    .valid     (rd_valid),
    .last      (),
    .radix     (rd_radix),
    .inverse   (rd_inverse),
    .filter    (rd_filter),
    .shift_sel (rd_shift_sel),
    .op_valid  (rd_op_valid),
    .op_bank   (rd_op_bank),
    .op_word   (rd_op_word),
    .op_half   (rd_op_half),
    .tw_q      (),
    .tw_w      (),
    .bf_index  ()
  );

  addr_gen u_write_seq (
    .clk       (engine_clk),
    .rst_n     (main_rst_n),
    .start     (wr_start),
    .len       (block_len),
    .pass      (wr_pass),
    .buffer    (block_buffer),
    .valid     (wr_valid),
    .last      (),
    .radix     (),
    .inverse   (),
    .filter    (),
    .shift_sel (),
    .op_valid  (wr_op_valid),
    .op_bank   (wr_op_bank),
    .op_word   (wr_op_word),
    .op_half   (wr_op_half),
    .tw_q      (),
    .tw_w      (),
    .bf_index  ()
  );

  assign tw_len = block_len;

  // twiddles
  logic         coef_ce;
  logic [7:0]   coef_addr;
  logic [127:0] coef_rdata;
  logic         twiddle_valid;
  logic signed [12:0]  twiddle_re [5];
  logic signed [12:0]  twiddle_im [5];

  twiddle_gen u_twiddle_gen (
    .clk        (engine_clk),
    .rst_n      (main_rst_n),
    .valid      (tw_valid_seq),
    .len        (tw_len),
    .inverse    (tw_inverse),
    .filter     (tw_filter),
    .tw_q       (tw_q),
    .tw_w       (tw_w),
    .bf_index   (tw_bf_index),
    .coef_ce    (coef_ce),
    .coef_addr  (coef_addr),
    .coef_rdata (coef_rdata),
    .tw_valid   (twiddle_valid),
    .tw_re      (twiddle_re),
    .tw_im      (twiddle_im)
  );

  // datapath
  // a forward pass runs butterfly then multiplier, an inverse pass multiplier then butterfly
  logic [31:0] operand [5];
  logic signed [29:0] butterfly_in_re [5];
  logic signed [29:0] butterfly_in_im [5];
  logic signed [43:0] butterfly_out_re [5];
  logic signed [43:0] butterfly_out_im [5];
  logic signed [29:0] mult_in_re [5];
  logic signed [29:0] mult_in_im [5];
  logic signed [43:0] mult_out_re [5];
  logic signed [43:0] mult_out_im [5];
  logic signed [43:0] round_in_re [5];
  logic signed [43:0] round_in_im [5];
  logic signed [15:0] result_re [5];
  logic signed [15:0] result_im [5];
  logic [31:0] result [5];
  logic [2:0]  pass_shift;
  logic        mult_from_stream;
  logic        butterfly_from_mult;
  logic        round_from_butterfly;
  logic [2:0]  butterfly_radix;
  logic        butterfly_inverse;
  logic        mult_filter;

  // pass controls
  // registered copies, one per mux group, since rd_inverse alone would drive about 2,000 mux bits;
  // they are constant for a pass and settle before its first operand reaches the units
  always_ff @(posedge engine_clk) begin
    mult_from_stream <= rd_inverse;
    butterfly_from_mult <= rd_inverse;
    round_from_butterfly <= rd_inverse;
    butterfly_radix <= rd_radix;
    butterfly_inverse <= rd_inverse;
    mult_filter <= rd_filter;
    pass_shift <= block_shift[3 * rd_shift_sel +: 3];
  end

  for (genvar m = 0; m < 5; m++) begin : gen_operand
    logic signed [29:0] sample_re;
    logic signed [29:0] sample_im;

    assign sample_re = {{14{operand[m][15]}}, operand[m][15:0]};
    assign sample_im = {{14{operand[m][31]}}, operand[m][31:16]};

    assign butterfly_in_re[m] = butterfly_from_mult ? mult_out_re[m][29:0] : sample_re;
    assign butterfly_in_im[m] = butterfly_from_mult ? mult_out_im[m][29:0] : sample_im;
    assign mult_in_re[m] = mult_from_stream ? sample_re : butterfly_out_re[m][29:0];
    assign mult_in_im[m] = mult_from_stream ? sample_im : butterfly_out_im[m][29:0];
    assign round_in_re[m] = round_from_butterfly ? butterfly_out_re[m] : mult_out_re[m];
    assign round_in_im[m] = round_from_butterfly ? butterfly_out_im[m] : mult_out_im[m];

    assign result[m] = {result_im[m], result_re[m]};
  end

  butterfly u_butterfly (
    .clk     (engine_clk),
    .in_re   (butterfly_in_re),
    .in_im   (butterfly_in_im),
    .radix   (butterfly_radix),
    .inverse (butterfly_inverse),
    .out_re  (butterfly_out_re),
    .out_im  (butterfly_out_im)
  );

  post_mult u_post_mult (
    .clk    (engine_clk),
    .in_re  (mult_in_re),
    .in_im  (mult_in_im),
    .tw_re  (twiddle_re),
    .tw_im  (twiddle_im),
    .filter (mult_filter),
    .out_re (mult_out_re),
    .out_im (mult_out_im)
  );

  round_sat u_round_sat (
    .clk    (engine_clk),
    .in_re  (round_in_re),
    .in_im  (round_in_im),
    .shift  (pass_shift),
    .out_re (result_re),
    .out_im (result_im)
  );

  // streams
  logic        stream_wr_req [2];
  logic [2:0]  stream_wr_bank [2];
  logic [6:0]  stream_wr_word [2];
  logic [63:0] stream_wr_data [2];
  logic        stream_wr_grant [2];
  logic        stream_rd_req [2];
  logic [2:0]  stream_rd_bank [2];
  logic [6:0]  stream_rd_word [2];
  logic        stream_rd_grant [2];
  logic        stream_rd_ret [2];
  logic [63:0] stream_rd_ret_data [2];

  in_stage u_in_stage (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_first     (in_first),
    .in_len       (in_len),
    .in_switch    (in_switch),
    .fill_ready   (fill_ready),
    .fill_buffer  (fill_buffer),
    .fill_done    (fill_done),
    .fill_len     (fill_len),
    .fill_switch  (fill_switch),
    .event_stream (event_stream),
    .wr_req       (stream_wr_req),
    .wr_bank      (stream_wr_bank),
    .wr_word      (stream_wr_word),
    .wr_data      (stream_wr_data),
    .wr_grant     (stream_wr_grant)
  );

  out_stage u_out_stage (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .drain_start   (drain_start),
    .drain_buffer  (drain_buffer),
    .drain_len     (drain_len),
    .drain_overlap (drain_overlap),
    .drain_oshift  (drain_oshift),
    .drain_done    (drain_done),
    .rd_req        (stream_rd_req),
    .rd_bank       (stream_rd_bank),
    .rd_word       (stream_rd_word),
    .rd_grant      (stream_rd_grant),
    .rd_ret        (stream_rd_ret),
    .rd_ret_data   (stream_rd_ret_data)
  );

  // data banks
  logic        bank_rd_en [8];
  logic [6:0]  bank_rd_addr [8];
  logic [63:0] bank_rd_data [8];
  logic        bank_wr_en [8];
  logic [6:0]  bank_wr_addr [8];
  logic [63:0] bank_wr_data [8];
  logic [63:0] bank_wr_mask [8];
  logic        eng_rd_op_valid [5];

  for (genvar m = 0; m < 5; m++) begin : gen_read_valid
    assign eng_rd_op_valid[m] = rd_op_valid[m] & rd_valid;
  end

  bank_xbar u_bank_xbar (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .eng_rd_valid    (rd_valid),
    .eng_rd_op_valid (eng_rd_op_valid),
    .eng_rd_bank     (rd_op_bank),
    .eng_rd_word     (rd_op_word),
    .eng_rd_half     (rd_op_half),
    .eng_x           (operand),
    .eng_wr_valid    (wr_valid),
    .eng_wr_op_valid (wr_op_valid),
    .eng_wr_bank     (wr_op_bank),
    .eng_wr_word     (wr_op_word),
    .eng_wr_half     (wr_op_half),
    .eng_wr_data     (result),
    .wr_req          (stream_wr_req),
    .wr_bank         (stream_wr_bank),
    .wr_word         (stream_wr_word),
    .wr_data         (stream_wr_data),
    .wr_grant        (stream_wr_grant),
    .rd_req          (stream_rd_req),
    .rd_bank         (stream_rd_bank),
    .rd_word         (stream_rd_word),
    .rd_grant        (stream_rd_grant),
    .rd_ret          (stream_rd_ret),
    .rd_ret_data     (stream_rd_ret_data),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .bank_rd_data    (bank_rd_data),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_mask    (bank_wr_mask)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    bank_ram u_bank_ram (
      .clk     (clk),
      .rd_en   (bank_rd_en[bank]),
      .rd_addr (bank_rd_addr[bank]),
      .rd_data (bank_rd_data[bank]),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (bank_wr_addr[bank]),
      .wr_data (bank_wr_data[bank]),
      .wr_mask (bank_wr_mask[bank])
    );
  end

  // configuration
  logic         xreq;
  logic         config_keep_n;
  logic         xdone;
  logic         cross_rst_n;
  logic         fifo_pop;
  logic         fifo_empty;
  logic [47:0]  fifo_data;
  logic [31:0]  read_data;
  logic         read_toggle;
  logic [2:0]   error_toggle;
  logic         main_switch_wait;
  logic         store0_ce;
  logic         store0_we;
  logic [7:0]   store0_addr;
  logic [127:0] store0_wdata;
  logic [127:0] store0_rdata;
  logic         store1_ce;
  logic         store1_we;
  logic [7:0]   store1_addr;
  logic [127:0] store1_wdata;
  logic [127:0] store1_rdata;

  ahb_if u_ahb_if (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .main_arst_n         (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hmastlock           (hmastlock),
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
    .xdone               (xdone),
    .fifo_pop            (fifo_pop),
    .fifo_empty          (fifo_empty),
    .fifo_data           (fifo_data),
    .read_data           (read_data),
    .read_toggle         (read_toggle),
    .error_toggle        (error_toggle),
    .active_set          (active_set),
    .shadow_ready        (shadow_ready),
    .main_switch_wait    (main_switch_wait)
  );

  cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .hresetn          (hresetn),
    .config_keep_n    (config_keep_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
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
    .swap             (swap),
    .switch_wait      (switch_wait),
    .active_set       (active_set),
    .shadow_ready     (shadow_ready),
    .row_code         (row_code),
    .row_overlap      (row_overlap),
    .row_oshift       (row_oshift),
    .row_shift        (row_shift),
    .row_set_length   (row_set_length),
    .eng_ce           (coef_ce),
    .eng_addr         (coef_addr),
    .eng_rdata        (coef_rdata),
    .store0_ce        (store0_ce),
    .store0_we        (store0_we),
    .store0_addr      (store0_addr),
    .store0_wdata     (store0_wdata),
    .store0_rdata     (store0_rdata),
    .store1_ce        (store1_ce),
    .store1_we        (store1_we),
    .store1_addr      (store1_addr),
    .store1_wdata     (store1_wdata),
    .store1_rdata     (store1_rdata)
  );

  coef_ram u_coef_ram0 (
    .clk   (clk),
    .ce    (store0_ce),
    .we    (store0_we),
    .addr  (store0_addr),
    .wdata (store0_wdata),
    .rdata (store0_rdata)
  );

  coef_ram u_coef_ram1 (
    .clk   (clk),
    .ce    (store1_ce),
    .we    (store1_we),
    .addr  (store1_addr),
    .wdata (store1_wdata),
    .rdata (store1_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
