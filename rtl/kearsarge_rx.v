// Kearsarge-RX top: four lanes of elastic buffer, deskew, FFE, MLSE and
// traceback, the shared deskew control, LMS engine and coefficient copy, the
// AHB-Lite slave and the decision output. The top holds only instances and the
// reset synchronizers of every domain.

module kearsarge_rx #(
  parameter FFE_TAPS = 6
) (
  input         lane_clk0,
  input         lane_clk1,
  input         lane_clk2,
  input         lane_clk3,
  input  [23:0] lane_data0,
  input  [23:0] lane_data1,
  input  [23:0] lane_data2,
  input  [23:0] lane_data3,
  input         lane_rst_n0,
  input         lane_rst_n1,
  input         lane_rst_n2,
  input         lane_rst_n3,
  input         core_clk,
  input         core_rst_n,
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [11:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,
  output [7:0]  dec_data,
  output        dec_valid,
  input         scan_en,
  input         scan_mode,
  // scan_in reaches the chains only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  [12:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [12:0] scan_out
);

  localparam WINDOW_BITS = FFE_TAPS * 6;
  localparam DELTA_BITS = (FFE_TAPS + 2) * 13;

  // Chains are stitched after placement
  assign scan_out = 13'd0;

  // Lane resets into their own lane clock and into core_clk
  wire [3:0] lane_rst_lane;
  wire [3:0] lane_rst_core;

  reset_sync u_lane_rst_sync0 (
    .clk         (lane_clk0),
    .rst_n_async (lane_rst_n0),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_lane[0])
  );

  reset_sync u_lane_rst_sync1 (
    .clk         (lane_clk1),
    .rst_n_async (lane_rst_n1),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_lane[1])
  );

  reset_sync u_lane_rst_sync2 (
    .clk         (lane_clk2),
    .rst_n_async (lane_rst_n2),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_lane[2])
  );

  reset_sync u_lane_rst_sync3 (
    .clk         (lane_clk3),
    .rst_n_async (lane_rst_n3),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_lane[3])
  );

  reset_sync u_lane_rst_core_sync0 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n0),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_core[0])
  );

  reset_sync u_lane_rst_core_sync1 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n1),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_core[1])
  );

  reset_sync u_lane_rst_core_sync2 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n2),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_core[2])
  );

  reset_sync u_lane_rst_core_sync3 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n3),
    .scan_mode   (scan_mode),
    .rst         (lane_rst_core[3])
  );

  // Core reset into core_clk, every lane clock and hclk
  wire       core_rst;
  wire [3:0] core_rst_lane;
  wire       core_rst_hclk;

  reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  reset_sync u_core_rst_lane_sync0 (
    .clk         (lane_clk0),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_lane[0])
  );

  reset_sync u_core_rst_lane_sync1 (
    .clk         (lane_clk1),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_lane[1])
  );

  reset_sync u_core_rst_lane_sync2 (
    .clk         (lane_clk2),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_lane[2])
  );

  reset_sync u_core_rst_lane_sync3 (
    .clk         (lane_clk3),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_lane[3])
  );

  reset_sync u_core_rst_hclk_sync (
    .clk         (hclk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_hclk)
  );

  // hresetn is used directly in hclk and synchronized only into core_clk.
  // The synchronizer takes it from an hclk register, because the pin arrives
  // 2 ns into the hclk cycle and the crossing is bounded at 500 ps.
  reg  hresetn_hclk;
  wire hreset_core;

  always @(posedge hclk) begin
    hresetn_hclk <= hresetn;
  end

  reset_sync u_hreset_core_sync (
    .clk         (core_clk),
    .rst_n_async (hresetn_hclk),
    .scan_mode   (scan_mode),
    .rst         (hreset_core)
  );

  // Each side of an elastic buffer is cleared by either reset that touches it
  wire [3:0] eb_write_rst;
  wire [3:0] eb_read_rst;

  assign eb_write_rst = lane_rst_lane | core_rst_lane;
  assign eb_read_rst = lane_rst_core | {4{core_rst}};

  // Elastic buffers
  wire [3:0] eb_read;
  wire [3:0] eb_available;
  wire [23:0] eb_word0;
  wire [23:0] eb_word1;
  wire [23:0] eb_word2;
  wire [23:0] eb_word3;

  lane_eb u_eb0 (
    .lane_clk       (lane_clk0),
    .write_rst      (eb_write_rst[0]),
    .lane_data      (lane_data0),
    .core_clk       (core_clk),
    .read_rst       (eb_read_rst[0]),
    .read           (eb_read[0]),
    .word_available (eb_available[0]),
    .word           (eb_word0),
    .scan_en        (scan_en)
  );

  lane_eb u_eb1 (
    .lane_clk       (lane_clk1),
    .write_rst      (eb_write_rst[1]),
    .lane_data      (lane_data1),
    .core_clk       (core_clk),
    .read_rst       (eb_read_rst[1]),
    .read           (eb_read[1]),
    .word_available (eb_available[1]),
    .word           (eb_word1),
    .scan_en        (scan_en)
  );

  lane_eb u_eb2 (
    .lane_clk       (lane_clk2),
    .write_rst      (eb_write_rst[2]),
    .lane_data      (lane_data2),
    .core_clk       (core_clk),
    .read_rst       (eb_read_rst[2]),
    .read           (eb_read[2]),
    .word_available (eb_available[2]),
    .word           (eb_word2),
    .scan_en        (scan_en)
  );

  lane_eb u_eb3 (
    .lane_clk       (lane_clk3),
    .write_rst      (eb_write_rst[3]),
    .lane_data      (lane_data3),
    .core_clk       (core_clk),
    .read_rst       (eb_read_rst[3]),
    .read           (eb_read[3]),
    .word_available (eb_available[3]),
    .word           (eb_word3),
    .scan_en        (scan_en)
  );

  // Deskew
  wire [31:0] marker;
  wire        locked;
  wire  [3:0] advance_lane;
  wire        advance_shared;
  wire        flush;
  wire        load_first;
  wire        load_segment;
  wire [31:0] stage0_symbol;
  wire  [2:0] sticky_set;
  wire  [3:0] matched;
  wire  [3:0] has_symbol_next;
  wire  [3:0] overflow;
  wire  [3:0] dry;
  wire  [3:0] sym_valid;
  wire  [3:0] sym_first;
  wire  [3:0] sym_segment;
  wire  [5:0] sym_even0;
  wire  [5:0] sym_odd0;
  wire  [5:0] sym_even1;
  wire  [5:0] sym_odd1;
  wire  [5:0] sym_even2;
  wire  [5:0] sym_odd2;
  wire  [5:0] sym_even3;
  wire  [5:0] sym_odd3;

  lane_deskew u_deskew0 (
    .clk             (core_clk),
    .rst             (eb_read_rst[0]),
    .scan_en         (scan_en),
    .word_available  (eb_available[0]),
    .word            (eb_word0),
    .read            (eb_read[0]),
    .marker          (marker),
    .locked          (locked),
    .advance         (advance_lane[0]),
    .flush           (flush),
    .load_first      (load_first),
    .load_segment    (load_segment),
    .matched         (matched[0]),
    .has_symbol_next (has_symbol_next[0]),
    .overflow        (overflow[0]),
    .dry             (dry[0]),
    .sym_even        (sym_even0),
    .sym_odd         (sym_odd0),
    .sym_valid       (sym_valid[0]),
    .sym_first       (sym_first[0]),
    .sym_segment     (sym_segment[0])
  );

  lane_deskew u_deskew1 (
    .clk             (core_clk),
    .rst             (eb_read_rst[1]),
    .scan_en         (scan_en),
    .word_available  (eb_available[1]),
    .word            (eb_word1),
    .read            (eb_read[1]),
    .marker          (marker),
    .locked          (locked),
    .advance         (advance_lane[1]),
    .flush           (flush),
    .load_first      (load_first),
    .load_segment    (load_segment),
    .matched         (matched[1]),
    .has_symbol_next (has_symbol_next[1]),
    .overflow        (overflow[1]),
    .dry             (dry[1]),
    .sym_even        (sym_even1),
    .sym_odd         (sym_odd1),
    .sym_valid       (sym_valid[1]),
    .sym_first       (sym_first[1]),
    .sym_segment     (sym_segment[1])
  );

  lane_deskew u_deskew2 (
    .clk             (core_clk),
    .rst             (eb_read_rst[2]),
    .scan_en         (scan_en),
    .word_available  (eb_available[2]),
    .word            (eb_word2),
    .read            (eb_read[2]),
    .marker          (marker),
    .locked          (locked),
    .advance         (advance_lane[2]),
    .flush           (flush),
    .load_first      (load_first),
    .load_segment    (load_segment),
    .matched         (matched[2]),
    .has_symbol_next (has_symbol_next[2]),
    .overflow        (overflow[2]),
    .dry             (dry[2]),
    .sym_even        (sym_even2),
    .sym_odd         (sym_odd2),
    .sym_valid       (sym_valid[2]),
    .sym_first       (sym_first[2]),
    .sym_segment     (sym_segment[2])
  );

  lane_deskew u_deskew3 (
    .clk             (core_clk),
    .rst             (eb_read_rst[3]),
    .scan_en         (scan_en),
    .word_available  (eb_available[3]),
    .word            (eb_word3),
    .read            (eb_read[3]),
    .marker          (marker),
    .locked          (locked),
    .advance         (advance_lane[3]),
    .flush           (flush),
    .load_first      (load_first),
    .load_segment    (load_segment),
    .matched         (matched[3]),
    .has_symbol_next (has_symbol_next[3]),
    .overflow        (overflow[3]),
    .dry             (dry[3]),
    .sym_even        (sym_even3),
    .sym_odd         (sym_odd3),
    .sym_valid       (sym_valid[3]),
    .sym_first       (sym_first[3]),
    .sym_segment     (sym_segment[3])
  );

  deskew_ctrl u_deskew_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .lane_rst        (lane_rst_core),
    .matched         (matched),
    .has_symbol_next (has_symbol_next),
    .overflow        (overflow),
    .dry             (dry),
    .locked          (locked),
    .advance_lane    (advance_lane),
    .advance_shared  (advance_shared),
    .flush           (flush),
    .load_first      (load_first),
    .load_segment    (load_segment),
    .stage0_symbol   (stage0_symbol),
    .sticky_set      (sticky_set)
  );

  // Coefficient copy and readback
  wire  [3:0] shadow_write;
  wire  [4:0] shadow_addr;
  wire [15:0] shadow_data;
  wire  [3:0] switch_armed;
  wire  [3:0] switch_now;
  wire  [3:0] set_tag;
  wire  [3:0] references_pending;
  wire  [3:0] coef_read_addr;
  wire [63:0] coef_read_data;

  // LMS updates
  wire                  update_valid;
  wire            [1:0] update_lane;
  wire                  update_tag;
  wire [DELTA_BITS-1:0] update_delta;
  wire                  lms_pending;
  wire           [31:0] lms_symbol;
  wire            [3:0] lms_enable;
  wire            [3:0] lms_mu;
  wire                  lms_apply;

  // Lane pipelines
  wire                 [3:0] tree_valid;
  wire                 [3:0] tree_tag;
  wire                 [3:0] sum_valid;
  wire                 [3:0] sum_first;
  wire                 [3:0] sum_tag;
  wire                [39:0] sum_y;
  wire   [4*WINDOW_BITS-1:0] window;
  wire                 [3:0] survivor_valid;
  wire                 [3:0] survivor_first;
  wire                [31:0] survivor;
  wire                 [3:0] best_valid;
  wire                 [7:0] best_state;
  wire                 [3:0] error_valid;
  wire                 [3:0] error_first;
  wire                 [3:0] error_tag;
  wire                [23:0] error;
  wire                 [3:0] decision_valid;
  wire                 [7:0] decision;

  lane_ffe #(
    .LANE     (0),
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[0]),
    .flush          (flush),
    .sym_even       (sym_even0),
    .sym_odd        (sym_odd0),
    .sym_valid      (sym_valid[0]),
    .sym_first      (sym_first[0]),
    .sym_segment    (sym_segment[0]),
    .shadow_write   (shadow_write[0]),
    .shadow_addr    (shadow_addr),
    .shadow_data    (shadow_data),
    .switch_armed   (switch_armed[0]),
    .switch_now     (switch_now[0]),
    .set_tag        (set_tag[0]),
    .update_valid   (update_valid),
    .update_lane    (update_lane),
    .update_tag     (update_tag),
    .update_delta   (update_delta),
    .tree_valid     (tree_valid[0]),
    .tree_tag       (tree_tag[0]),
    .sum_y          (sum_y[9:0]),
    .sum_valid      (sum_valid[0]),
    .sum_first      (sum_first[0]),
    .sum_tag        (sum_tag[0]),
    .window_x       (window[0*WINDOW_BITS +: WINDOW_BITS]),
    .coef_read_addr (coef_read_addr),
    .coef_read_data (coef_read_data[15:0])
  );

  lane_ffe #(
    .LANE     (1),
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[1]),
    .flush          (flush),
    .sym_even       (sym_even1),
    .sym_odd        (sym_odd1),
    .sym_valid      (sym_valid[1]),
    .sym_first      (sym_first[1]),
    .sym_segment    (sym_segment[1]),
    .shadow_write   (shadow_write[1]),
    .shadow_addr    (shadow_addr),
    .shadow_data    (shadow_data),
    .switch_armed   (switch_armed[1]),
    .switch_now     (switch_now[1]),
    .set_tag        (set_tag[1]),
    .update_valid   (update_valid),
    .update_lane    (update_lane),
    .update_tag     (update_tag),
    .update_delta   (update_delta),
    .tree_valid     (tree_valid[1]),
    .tree_tag       (tree_tag[1]),
    .sum_y          (sum_y[19:10]),
    .sum_valid      (sum_valid[1]),
    .sum_first      (sum_first[1]),
    .sum_tag        (sum_tag[1]),
    .window_x       (window[1*WINDOW_BITS +: WINDOW_BITS]),
    .coef_read_addr (coef_read_addr),
    .coef_read_data (coef_read_data[31:16])
  );

  lane_ffe #(
    .LANE     (2),
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe2 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[2]),
    .flush          (flush),
    .sym_even       (sym_even2),
    .sym_odd        (sym_odd2),
    .sym_valid      (sym_valid[2]),
    .sym_first      (sym_first[2]),
    .sym_segment    (sym_segment[2]),
    .shadow_write   (shadow_write[2]),
    .shadow_addr    (shadow_addr),
    .shadow_data    (shadow_data),
    .switch_armed   (switch_armed[2]),
    .switch_now     (switch_now[2]),
    .set_tag        (set_tag[2]),
    .update_valid   (update_valid),
    .update_lane    (update_lane),
    .update_tag     (update_tag),
    .update_delta   (update_delta),
    .tree_valid     (tree_valid[2]),
    .tree_tag       (tree_tag[2]),
    .sum_y          (sum_y[29:20]),
    .sum_valid      (sum_valid[2]),
    .sum_first      (sum_first[2]),
    .sum_tag        (sum_tag[2]),
    .window_x       (window[2*WINDOW_BITS +: WINDOW_BITS]),
    .coef_read_addr (coef_read_addr),
    .coef_read_data (coef_read_data[47:32])
  );

  lane_ffe #(
    .LANE     (3),
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe3 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[3]),
    .flush          (flush),
    .sym_even       (sym_even3),
    .sym_odd        (sym_odd3),
    .sym_valid      (sym_valid[3]),
    .sym_first      (sym_first[3]),
    .sym_segment    (sym_segment[3]),
    .shadow_write   (shadow_write[3]),
    .shadow_addr    (shadow_addr),
    .shadow_data    (shadow_data),
    .switch_armed   (switch_armed[3]),
    .switch_now     (switch_now[3]),
    .set_tag        (set_tag[3]),
    .update_valid   (update_valid),
    .update_lane    (update_lane),
    .update_tag     (update_tag),
    .update_delta   (update_delta),
    .tree_valid     (tree_valid[3]),
    .tree_tag       (tree_tag[3]),
    .sum_y          (sum_y[39:30]),
    .sum_valid      (sum_valid[3]),
    .sum_first      (sum_first[3]),
    .sum_tag        (sum_tag[3]),
    .window_x       (window[3*WINDOW_BITS +: WINDOW_BITS]),
    .coef_read_addr (coef_read_addr),
    .coef_read_data (coef_read_data[63:48])
  );

  lane_mlse u_mlse0 (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .advance            (advance_lane[0]),
    .flush              (flush),
    .sum_y              (sum_y[9:0]),
    .sum_valid          (sum_valid[0]),
    .sum_first          (sum_first[0]),
    .sum_tag            (sum_tag[0]),
    .tree_valid         (tree_valid[0]),
    .tree_tag           (tree_tag[0]),
    .set_tag            (set_tag[0]),
    .shadow_write       (shadow_write[0]),
    .shadow_addr        (shadow_addr),
    .shadow_data        (shadow_data),
    .references_pending (references_pending[0]),
    .survivor_valid     (survivor_valid[0]),
    .survivor_first     (survivor_first[0]),
    .survivor           (survivor[7:0]),
    .best_valid         (best_valid[0]),
    .best_state         (best_state[1:0]),
    .error_valid        (error_valid[0]),
    .error_first        (error_first[0]),
    .error_tag          (error_tag[0]),
    .error              (error[5:0])
  );

  lane_mlse u_mlse1 (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .advance            (advance_lane[1]),
    .flush              (flush),
    .sum_y              (sum_y[19:10]),
    .sum_valid          (sum_valid[1]),
    .sum_first          (sum_first[1]),
    .sum_tag            (sum_tag[1]),
    .tree_valid         (tree_valid[1]),
    .tree_tag           (tree_tag[1]),
    .set_tag            (set_tag[1]),
    .shadow_write       (shadow_write[1]),
    .shadow_addr        (shadow_addr),
    .shadow_data        (shadow_data),
    .references_pending (references_pending[1]),
    .survivor_valid     (survivor_valid[1]),
    .survivor_first     (survivor_first[1]),
    .survivor           (survivor[15:8]),
    .best_valid         (best_valid[1]),
    .best_state         (best_state[3:2]),
    .error_valid        (error_valid[1]),
    .error_first        (error_first[1]),
    .error_tag          (error_tag[1]),
    .error              (error[11:6])
  );

  lane_mlse u_mlse2 (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .advance            (advance_lane[2]),
    .flush              (flush),
    .sum_y              (sum_y[29:20]),
    .sum_valid          (sum_valid[2]),
    .sum_first          (sum_first[2]),
    .sum_tag            (sum_tag[2]),
    .tree_valid         (tree_valid[2]),
    .tree_tag           (tree_tag[2]),
    .set_tag            (set_tag[2]),
    .shadow_write       (shadow_write[2]),
    .shadow_addr        (shadow_addr),
    .shadow_data        (shadow_data),
    .references_pending (references_pending[2]),
    .survivor_valid     (survivor_valid[2]),
    .survivor_first     (survivor_first[2]),
    .survivor           (survivor[23:16]),
    .best_valid         (best_valid[2]),
    .best_state         (best_state[5:4]),
    .error_valid        (error_valid[2]),
    .error_first        (error_first[2]),
    .error_tag          (error_tag[2]),
    .error              (error[17:12])
  );

  lane_mlse u_mlse3 (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .advance            (advance_lane[3]),
    .flush              (flush),
    .sum_y              (sum_y[39:30]),
    .sum_valid          (sum_valid[3]),
    .sum_first          (sum_first[3]),
    .sum_tag            (sum_tag[3]),
    .tree_valid         (tree_valid[3]),
    .tree_tag           (tree_tag[3]),
    .set_tag            (set_tag[3]),
    .shadow_write       (shadow_write[3]),
    .shadow_addr        (shadow_addr),
    .shadow_data        (shadow_data),
    .references_pending (references_pending[3]),
    .survivor_valid     (survivor_valid[3]),
    .survivor_first     (survivor_first[3]),
    .survivor           (survivor[31:24]),
    .best_valid         (best_valid[3]),
    .best_state         (best_state[7:6]),
    .error_valid        (error_valid[3]),
    .error_first        (error_first[3]),
    .error_tag          (error_tag[3]),
    .error              (error[23:18])
  );

  lane_traceback u_tb0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[0]),
    .flush          (flush),
    .survivor_valid (survivor_valid[0]),
    .survivor_first (survivor_first[0]),
    .survivor       (survivor[7:0]),
    .best_valid     (best_valid[0]),
    .best_state     (best_state[1:0]),
    .decision_valid (decision_valid[0]),
    .decision       (decision[1:0])
  );

  lane_traceback u_tb1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[1]),
    .flush          (flush),
    .survivor_valid (survivor_valid[1]),
    .survivor_first (survivor_first[1]),
    .survivor       (survivor[15:8]),
    .best_valid     (best_valid[1]),
    .best_state     (best_state[3:2]),
    .decision_valid (decision_valid[1]),
    .decision       (decision[3:2])
  );

  lane_traceback u_tb2 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[2]),
    .flush          (flush),
    .survivor_valid (survivor_valid[2]),
    .survivor_first (survivor_first[2]),
    .survivor       (survivor[23:16]),
    .best_valid     (best_valid[2]),
    .best_state     (best_state[5:4]),
    .decision_valid (decision_valid[2]),
    .decision       (decision[5:4])
  );

  lane_traceback u_tb3 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .advance        (advance_lane[3]),
    .flush          (flush),
    .survivor_valid (survivor_valid[3]),
    .survivor_first (survivor_first[3]),
    .survivor       (survivor[31:24]),
    .best_valid     (best_valid[3]),
    .best_state     (best_state[7:6]),
    .decision_valid (decision_valid[3]),
    .decision       (decision[7:6])
  );

  lms_engine #(
    .FFE_TAPS (FFE_TAPS)
  ) u_lms (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .advance      (advance_shared),
    .flush        (flush),
    .error_valid  (error_valid),
    .error_first  (error_first),
    .error_tag    (error_tag),
    .error        (error),
    .window_x     (window),
    .lms_enable   (lms_enable),
    .lms_mu       (lms_mu),
    .lms_apply    (lms_apply),
    .update_valid (update_valid),
    .update_lane  (update_lane),
    .update_tag   (update_tag),
    .update_delta (update_delta),
    .lms_pending  (lms_pending),
    .lms_symbol   (lms_symbol)
  );

  // Core-side accesses from the AHB bridge
  wire        access_request;
  wire        access_write;
  wire  [9:0] access_address;
  wire [31:0] access_write_data;
  wire        access_done;
  wire [31:0] access_read_data;
  wire  [3:0] switch_pending;
  wire        copy_busy;

  coef_ctrl u_coef (
    .clk                (core_clk),
    .rst                (core_rst),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .switch_pending     (switch_pending),
    .copy_busy          (copy_busy),
    .stage0_symbol      (stage0_symbol),
    .switch_now         (switch_now),
    .references_pending (references_pending),
    .shadow_write       (shadow_write),
    .shadow_addr        (shadow_addr),
    .shadow_data        (shadow_data),
    .switch_armed       (switch_armed),
    .coef_read_addr     (coef_read_addr),
    .coef_read_data     (coef_read_data)
  );

  ahb_regs u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .core_in_reset     (core_rst_hclk),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .host_reset        (hreset_core),
    .scan_en           (scan_en),
    .locked            (locked),
    .advance           (advance_shared),
    .sticky_events     (sticky_set),
    .switch_pending    (switch_pending),
    .copy_busy         (copy_busy),
    .lms_pending       (lms_pending),
    .lms_symbol        (lms_symbol),
    .marker            (marker),
    .lms_enable        (lms_enable),
    .lms_mu            (lms_mu),
    .lms_apply         (lms_apply),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Decisions
  dec_out u_dec (
    .clk            (core_clk),
    .rst            (core_rst),
    .decision_valid (decision_valid),
    .decision       (decision),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid)
  );

endmodule
