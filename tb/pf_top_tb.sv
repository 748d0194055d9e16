// Self-checking testbench of pf_top against the reference model.
`timescale 1ns/1ps

module pf_top_tb;
  import pf_ref_pkg::*;
  import pf_tb_pkg::*;

  localparam int RESET_LAG     = 8;     // edges until a reset has reached every output
  localparam int LOOKUP_LATENCY = 6;
  localparam int PROBE_BOUND   = 8;
  localparam int PROBE_PLACES  = 9;     // probe queue of 8 and the output register
  localparam int LATE_DONE     = 7;     // extra cycles in flight of a line delivered beside another
  localparam int TRANSIT_ENTRIES = 8;   // in-flight entries kept for lines on their way to ready slices
  localparam int STALL_WINDOW  = 400;
  localparam int STALL_LINE_CAP = N_INFLIGHT / 2;   // lines a core gives up for stalled slices before it turns to others
  localparam int REMOVAL_CYCLES = 32;   // cycles allowed from delivery until a line's removal is written
  localparam int RATE_SPAN     = 40;    // cycles of the sliding window for the lowest victim rate
  localparam int BACKLOG_STALL = 24;    // cycles for which every slice stops in stride_backlog
  localparam int ERROR_LIMIT   = 30;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_ERR_INJECT = 12'h008;
  localparam logic [11:0] REG_ERR_LOG    = 12'h010;
  localparam logic [11:0] REG_DIAG_SEL   = 12'h020;
  localparam logic [11:0] REG_DIAG_DATA  = 12'h024;
  localparam logic [11:0] REG_LOOKUPS    = 12'h040;
  localparam logic [11:0] REG_HOLDS      = 12'h044;
  localparam logic [31:0] ID_VALUE       = 32'h4950_4601;

  function automatic logic [11:0] reg_victims(int core);
    return 12'h100 + 12'(16 * core);
  endfunction

  // RUN SETTINGS
  real    period_ns = 1.176;
  string  test_name = "workload";
  int     seed = 1;
  int     last_seed = 1;     // slice_stall repeats on every seed up to this one (+seed_count=N)
  logic   clk = 1'b0;
  logic [37:0] watch_address = '1;   // +watch=HEX prints the history of one line

  // PORTS
  logic [7:0]   core_vic_valid;
  logic [7:0]   core_vic_ready;
  logic [37:0]  core_vic_addr [8];
  logic [7:0]   core_vic_dirty;
  logic [127:0] core_vic_data [8];
  logic [7:0]   core_fill_valid;
  logic [9:0]   core_fill_set [8];
  logic [2:0]   core_fill_way [8];
  logic [27:0]  core_fill_tag [8];
  logic [7:0]   core_fill_install;
  logic [7:0]   core_fill_credit;
  logic [7:0]   core_bp_valid;
  logic [7:0]   core_bp_ready;
  logic [37:0]  core_bp_addr [8];
  logic [7:0]   core_bp_perr;

  logic [7:0]   slice_lk_valid;
  logic [7:0]   slice_lk_ready;
  logic [37:0]  slice_lk_addr [8];
  logic [7:0]   slice_lk_id [8];
  logic [2:0]   slice_lk_src [8];
  logic [7:0]   slice_lr_valid;
  logic [7:0]   slice_lr_id [8];
  logic [7:0]   slice_lr_probed [8];
  logic [7:0]   slice_lr_inflight [8];
  logic [7:0]   slice_vic_valid;
  logic [7:0]   slice_vic_ready;
  logic [37:0]  slice_vic_addr [8];
  logic [7:0]   slice_vic_dirty;
  logic [2:0]   slice_vic_src [8];
  logic [255:0] slice_vic_data [8];
  logic [7:0]   slice_vic_last;

  logic         rst_n;
  logic         reg_rst_n;
  logic         reg_phase;
  logic         scan_en;
  logic         test_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  // DESIGN
  pf_top dut (
    .core0_vic_valid    (core_vic_valid[0]),
    .core0_vic_ready    (core_vic_ready[0]),
    .core0_vic_addr     (core_vic_addr[0]),
    .core0_vic_dirty    (core_vic_dirty[0]),
    .core0_vic_data     (core_vic_data[0]),
    .core0_fill_valid   (core_fill_valid[0]),
    .core0_fill_set     (core_fill_set[0]),
    .core0_fill_way     (core_fill_way[0]),
    .core0_fill_tag     (core_fill_tag[0]),
    .core0_fill_install (core_fill_install[0]),
    .core0_fill_credit  (core_fill_credit[0]),
    .core0_bp_valid     (core_bp_valid[0]),
    .core0_bp_ready     (core_bp_ready[0]),
    .core0_bp_addr      (core_bp_addr[0]),
    .core0_bp_perr      (core_bp_perr[0]),

    .core1_vic_valid    (core_vic_valid[1]),
    .core1_vic_ready    (core_vic_ready[1]),
    .core1_vic_addr     (core_vic_addr[1]),
    .core1_vic_dirty    (core_vic_dirty[1]),
    .core1_vic_data     (core_vic_data[1]),
    .core1_fill_valid   (core_fill_valid[1]),
    .core1_fill_set     (core_fill_set[1]),
    .core1_fill_way     (core_fill_way[1]),
    .core1_fill_tag     (core_fill_tag[1]),
    .core1_fill_install (core_fill_install[1]),
    .core1_fill_credit  (core_fill_credit[1]),
    .core1_bp_valid     (core_bp_valid[1]),
    .core1_bp_ready     (core_bp_ready[1]),
    .core1_bp_addr      (core_bp_addr[1]),
    .core1_bp_perr      (core_bp_perr[1]),

    .core2_vic_valid    (core_vic_valid[2]),
    .core2_vic_ready    (core_vic_ready[2]),
    .core2_vic_addr     (core_vic_addr[2]),
    .core2_vic_dirty    (core_vic_dirty[2]),
    .core2_vic_data     (core_vic_data[2]),
    .core2_fill_valid   (core_fill_valid[2]),
    .core2_fill_set     (core_fill_set[2]),
    .core2_fill_way     (core_fill_way[2]),
    .core2_fill_tag     (core_fill_tag[2]),
    .core2_fill_install (core_fill_install[2]),
    .core2_fill_credit  (core_fill_credit[2]),
    .core2_bp_valid     (core_bp_valid[2]),
    .core2_bp_ready     (core_bp_ready[2]),
    .core2_bp_addr      (core_bp_addr[2]),
    .core2_bp_perr      (core_bp_perr[2]),

    .core3_vic_valid    (core_vic_valid[3]),
    .core3_vic_ready    (core_vic_ready[3]),
    .core3_vic_addr     (core_vic_addr[3]),
    .core3_vic_dirty    (core_vic_dirty[3]),
    .core3_vic_data     (core_vic_data[3]),
    .core3_fill_valid   (core_fill_valid[3]),
    .core3_fill_set     (core_fill_set[3]),
    .core3_fill_way     (core_fill_way[3]),
    .core3_fill_tag     (core_fill_tag[3]),
    .core3_fill_install (core_fill_install[3]),
    .core3_fill_credit  (core_fill_credit[3]),
    .core3_bp_valid     (core_bp_valid[3]),
    .core3_bp_ready     (core_bp_ready[3]),
    .core3_bp_addr      (core_bp_addr[3]),
    .core3_bp_perr      (core_bp_perr[3]),

    .core4_vic_valid    (core_vic_valid[4]),
    .core4_vic_ready    (core_vic_ready[4]),
    .core4_vic_addr     (core_vic_addr[4]),
    .core4_vic_dirty    (core_vic_dirty[4]),
    .core4_vic_data     (core_vic_data[4]),
    .core4_fill_valid   (core_fill_valid[4]),
    .core4_fill_set     (core_fill_set[4]),
    .core4_fill_way     (core_fill_way[4]),
    .core4_fill_tag     (core_fill_tag[4]),
    .core4_fill_install (core_fill_install[4]),
    .core4_fill_credit  (core_fill_credit[4]),
    .core4_bp_valid     (core_bp_valid[4]),
    .core4_bp_ready     (core_bp_ready[4]),
    .core4_bp_addr      (core_bp_addr[4]),
    .core4_bp_perr      (core_bp_perr[4]),

    .core5_vic_valid    (core_vic_valid[5]),
    .core5_vic_ready    (core_vic_ready[5]),
    .core5_vic_addr     (core_vic_addr[5]),
    .core5_vic_dirty    (core_vic_dirty[5]),
    .core5_vic_data     (core_vic_data[5]),
    .core5_fill_valid   (core_fill_valid[5]),
    .core5_fill_set     (core_fill_set[5]),
    .core5_fill_way     (core_fill_way[5]),
    .core5_fill_tag     (core_fill_tag[5]),
    .core5_fill_install (core_fill_install[5]),
    .core5_fill_credit  (core_fill_credit[5]),
    .core5_bp_valid     (core_bp_valid[5]),
    .core5_bp_ready     (core_bp_ready[5]),
    .core5_bp_addr      (core_bp_addr[5]),
    .core5_bp_perr      (core_bp_perr[5]),

    .core6_vic_valid    (core_vic_valid[6]),
    .core6_vic_ready    (core_vic_ready[6]),
    .core6_vic_addr     (core_vic_addr[6]),
    .core6_vic_dirty    (core_vic_dirty[6]),
    .core6_vic_data     (core_vic_data[6]),
    .core6_fill_valid   (core_fill_valid[6]),
    .core6_fill_set     (core_fill_set[6]),
    .core6_fill_way     (core_fill_way[6]),
    .core6_fill_tag     (core_fill_tag[6]),
    .core6_fill_install (core_fill_install[6]),
    .core6_fill_credit  (core_fill_credit[6]),
    .core6_bp_valid     (core_bp_valid[6]),
    .core6_bp_ready     (core_bp_ready[6]),
    .core6_bp_addr      (core_bp_addr[6]),
    .core6_bp_perr      (core_bp_perr[6]),

    .core7_vic_valid    (core_vic_valid[7]),
    .core7_vic_ready    (core_vic_ready[7]),
    .core7_vic_addr     (core_vic_addr[7]),
    .core7_vic_dirty    (core_vic_dirty[7]),
    .core7_vic_data     (core_vic_data[7]),
    .core7_fill_valid   (core_fill_valid[7]),
    .core7_fill_set     (core_fill_set[7]),
    .core7_fill_way     (core_fill_way[7]),
    .core7_fill_tag     (core_fill_tag[7]),
    .core7_fill_install (core_fill_install[7]),
    .core7_fill_credit  (core_fill_credit[7]),
    .core7_bp_valid     (core_bp_valid[7]),
    .core7_bp_ready     (core_bp_ready[7]),
    .core7_bp_addr      (core_bp_addr[7]),
    .core7_bp_perr      (core_bp_perr[7]),

    .l3s0_lk_valid    (slice_lk_valid[0]),
    .l3s0_lk_ready    (slice_lk_ready[0]),
    .l3s0_lk_addr     (slice_lk_addr[0]),
    .l3s0_lk_id       (slice_lk_id[0]),
    .l3s0_lk_src      (slice_lk_src[0]),
    .l3s0_lr_valid    (slice_lr_valid[0]),
    .l3s0_lr_id       (slice_lr_id[0]),
    .l3s0_lr_probed   (slice_lr_probed[0]),
    .l3s0_lr_inflight (slice_lr_inflight[0]),
    .l3s0_vic_valid   (slice_vic_valid[0]),
    .l3s0_vic_ready   (slice_vic_ready[0]),
    .l3s0_vic_addr    (slice_vic_addr[0]),
    .l3s0_vic_dirty   (slice_vic_dirty[0]),
    .l3s0_vic_src     (slice_vic_src[0]),
    .l3s0_vic_data    (slice_vic_data[0]),
    .l3s0_vic_last    (slice_vic_last[0]),

    .l3s1_lk_valid    (slice_lk_valid[1]),
    .l3s1_lk_ready    (slice_lk_ready[1]),
    .l3s1_lk_addr     (slice_lk_addr[1]),
    .l3s1_lk_id       (slice_lk_id[1]),
    .l3s1_lk_src      (slice_lk_src[1]),
    .l3s1_lr_valid    (slice_lr_valid[1]),
    .l3s1_lr_id       (slice_lr_id[1]),
    .l3s1_lr_probed   (slice_lr_probed[1]),
    .l3s1_lr_inflight (slice_lr_inflight[1]),
    .l3s1_vic_valid   (slice_vic_valid[1]),
    .l3s1_vic_ready   (slice_vic_ready[1]),
    .l3s1_vic_addr    (slice_vic_addr[1]),
    .l3s1_vic_dirty   (slice_vic_dirty[1]),
    .l3s1_vic_src     (slice_vic_src[1]),
    .l3s1_vic_data    (slice_vic_data[1]),
    .l3s1_vic_last    (slice_vic_last[1]),

    .l3s2_lk_valid    (slice_lk_valid[2]),
    .l3s2_lk_ready    (slice_lk_ready[2]),
    .l3s2_lk_addr     (slice_lk_addr[2]),
    .l3s2_lk_id       (slice_lk_id[2]),
    .l3s2_lk_src      (slice_lk_src[2]),
    .l3s2_lr_valid    (slice_lr_valid[2]),
    .l3s2_lr_id       (slice_lr_id[2]),
    .l3s2_lr_probed   (slice_lr_probed[2]),
    .l3s2_lr_inflight (slice_lr_inflight[2]),
    .l3s2_vic_valid   (slice_vic_valid[2]),
    .l3s2_vic_ready   (slice_vic_ready[2]),
    .l3s2_vic_addr    (slice_vic_addr[2]),
    .l3s2_vic_dirty   (slice_vic_dirty[2]),
    .l3s2_vic_src     (slice_vic_src[2]),
    .l3s2_vic_data    (slice_vic_data[2]),
    .l3s2_vic_last    (slice_vic_last[2]),

    .l3s3_lk_valid    (slice_lk_valid[3]),
    .l3s3_lk_ready    (slice_lk_ready[3]),
    .l3s3_lk_addr     (slice_lk_addr[3]),
    .l3s3_lk_id       (slice_lk_id[3]),
    .l3s3_lk_src      (slice_lk_src[3]),
    .l3s3_lr_valid    (slice_lr_valid[3]),
    .l3s3_lr_id       (slice_lr_id[3]),
    .l3s3_lr_probed   (slice_lr_probed[3]),
    .l3s3_lr_inflight (slice_lr_inflight[3]),
    .l3s3_vic_valid   (slice_vic_valid[3]),
    .l3s3_vic_ready   (slice_vic_ready[3]),
    .l3s3_vic_addr    (slice_vic_addr[3]),
    .l3s3_vic_dirty   (slice_vic_dirty[3]),
    .l3s3_vic_src     (slice_vic_src[3]),
    .l3s3_vic_data    (slice_vic_data[3]),
    .l3s3_vic_last    (slice_vic_last[3]),

    .l3s4_lk_valid    (slice_lk_valid[4]),
    .l3s4_lk_ready    (slice_lk_ready[4]),
    .l3s4_lk_addr     (slice_lk_addr[4]),
    .l3s4_lk_id       (slice_lk_id[4]),
    .l3s4_lk_src      (slice_lk_src[4]),
    .l3s4_lr_valid    (slice_lr_valid[4]),
    .l3s4_lr_id       (slice_lr_id[4]),
    .l3s4_lr_probed   (slice_lr_probed[4]),
    .l3s4_lr_inflight (slice_lr_inflight[4]),
    .l3s4_vic_valid   (slice_vic_valid[4]),
    .l3s4_vic_ready   (slice_vic_ready[4]),
    .l3s4_vic_addr    (slice_vic_addr[4]),
    .l3s4_vic_dirty   (slice_vic_dirty[4]),
    .l3s4_vic_src     (slice_vic_src[4]),
    .l3s4_vic_data    (slice_vic_data[4]),
    .l3s4_vic_last    (slice_vic_last[4]),

    .l3s5_lk_valid    (slice_lk_valid[5]),
    .l3s5_lk_ready    (slice_lk_ready[5]),
    .l3s5_lk_addr     (slice_lk_addr[5]),
    .l3s5_lk_id       (slice_lk_id[5]),
    .l3s5_lk_src      (slice_lk_src[5]),
    .l3s5_lr_valid    (slice_lr_valid[5]),
    .l3s5_lr_id       (slice_lr_id[5]),
    .l3s5_lr_probed   (slice_lr_probed[5]),
    .l3s5_lr_inflight (slice_lr_inflight[5]),
    .l3s5_vic_valid   (slice_vic_valid[5]),
    .l3s5_vic_ready   (slice_vic_ready[5]),
    .l3s5_vic_addr    (slice_vic_addr[5]),
    .l3s5_vic_dirty   (slice_vic_dirty[5]),
    .l3s5_vic_src     (slice_vic_src[5]),
    .l3s5_vic_data    (slice_vic_data[5]),
    .l3s5_vic_last    (slice_vic_last[5]),

    .l3s6_lk_valid    (slice_lk_valid[6]),
    .l3s6_lk_ready    (slice_lk_ready[6]),
    .l3s6_lk_addr     (slice_lk_addr[6]),
    .l3s6_lk_id       (slice_lk_id[6]),
    .l3s6_lk_src      (slice_lk_src[6]),
    .l3s6_lr_valid    (slice_lr_valid[6]),
    .l3s6_lr_id       (slice_lr_id[6]),
    .l3s6_lr_probed   (slice_lr_probed[6]),
    .l3s6_lr_inflight (slice_lr_inflight[6]),
    .l3s6_vic_valid   (slice_vic_valid[6]),
    .l3s6_vic_ready   (slice_vic_ready[6]),
    .l3s6_vic_addr    (slice_vic_addr[6]),
    .l3s6_vic_dirty   (slice_vic_dirty[6]),
    .l3s6_vic_src     (slice_vic_src[6]),
    .l3s6_vic_data    (slice_vic_data[6]),
    .l3s6_vic_last    (slice_vic_last[6]),

    .l3s7_lk_valid    (slice_lk_valid[7]),
    .l3s7_lk_ready    (slice_lk_ready[7]),
    .l3s7_lk_addr     (slice_lk_addr[7]),
    .l3s7_lk_id       (slice_lk_id[7]),
    .l3s7_lk_src      (slice_lk_src[7]),
    .l3s7_lr_valid    (slice_lr_valid[7]),
    .l3s7_lr_id       (slice_lr_id[7]),
    .l3s7_lr_probed   (slice_lr_probed[7]),
    .l3s7_lr_inflight (slice_lr_inflight[7]),
    .l3s7_vic_valid   (slice_vic_valid[7]),
    .l3s7_vic_ready   (slice_vic_ready[7]),
    .l3s7_vic_addr    (slice_vic_addr[7]),
    .l3s7_vic_dirty   (slice_vic_dirty[7]),
    .l3s7_vic_src     (slice_vic_src[7]),
    .l3s7_vic_data    (slice_vic_data[7]),
    .l3s7_vic_last    (slice_vic_last[7]),

    .clk                (clk),
    .rst_n              (rst_n),
    .reg_rst_n          (reg_rst_n),
    .reg_phase          (reg_phase),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // BOOKKEEPING
  // A slice's miss of one line, from the tag miss until the slice has the data
  typedef enum int {MISS_OPEN, MISS_CORE, MISS_INFLIGHT, MISS_VICTIM, MISS_MEMORY} miss_end_t;

  class miss_item;
    addr_t      address;
    int         slice;
    int         src;
    longint     miss_edge;
    int         responses;
    longint     base;           // B of the latest response
    logic [7:0] arrived;        // cores whose victim of the line reached the slice since the miss
    logic [7:0] crossing;       // probed cores that gave the line up after the first lookup's B+2
    int         answers_due;
    bit         held;           // a probed core answered with the line
    miss_end_t  finish;
  endclass

  class lookup_item;
    int         slice;
    logic [7:0] id;
    addr_t      address;
    int         src;            // core whose miss the lookup serves
    longint     not_before;
    longint     accept_edge;
    logic [7:0] must_cover;     // cores whose probed or in-flight bit must be 1
    logic [7:0] must_probe;     // directed cases: cores that must be probed
    logic [7:0] must_inflight;
    logic [7:0] must_settle;    // directed cases: cores with neither bit
    miss_item   miss;
    bit         overdue;
    longint     base;           // B, once answered
    logic [7:0] inflight;       // in-flight bits of the answer
  endclass

  class answer_item;
    miss_item miss;
    addr_t    address;
  endclass

  class probe_item;
    addr_t    address;
    miss_item miss;
    pf_expect outcome;
    longint   accept_edge;
    longint   response_edge;
    bit       timed;            // queue empty at the response, so the probe is due at once
    bit       uncontended;      // and the lookup met nothing on its way
    bit       shown;
  endclass

  class axi_item;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] read_data;
    logic [1:0]  response;
    bit          address_done;
    bit          data_done;
    bit          done;
    bit          aborted;
    longint      start_edge;
    longint      offer_edge;       // first clk_reg edge with the request offered, -1 before
    longint      accept_edge;
    longint      data_edge;        // W handshake of a write
    longint      answer_edge;
  endclass

  pf_random     random;
  pf_random     src_random;
  pf_core_model model [NUM_CORES];
  pf_core_side  side [NUM_CORES];

  lookup_item   slice_queue [NUM_SLICES][$];
  lookup_item   outstanding[$];
  logic [7:0]   next_id [NUM_SLICES];
  probe_item    probes [NUM_CORES][$];
  pf_line       xbar_lines [NUM_CORES * NUM_SLICES][$];
  pf_line       slice_line [NUM_SLICES];
  pf_line       core_line [NUM_CORES];
  int           core_beat [NUM_CORES];
  bit           core_waiting [NUM_CORES];   // first beat offered and refused
  bit           core_holding [NUM_CORES];   // a beat offered and refused
  pf_notice     core_notice [NUM_CORES];
  bit           inject_next [NUM_CORES];
  bit           notice_flip [NUM_CORES];
  axi_item      axi_queue[$];
  axi_item      axi_now;
  miss_item     misses[$];                     // misses still open
  pf_line       slice_delivered [NUM_SLICES][$];  // lines lately delivered, oldest first
  longint       held_since [NUM_CORES][addr_t]; // acceptance of the install of a line the core holds
  longint       given_up_edge [NUM_CORES][addr_t]; // first beat of the core's latest victim of a line
  answer_item   answers_waiting [NUM_CORES][$]; // back-probes of lines whose victim waits at the port

  // STIMULUS KNOBS
  int  slice_ready_percent [NUM_SLICES];
  int  midline_core [NUM_SLICES];       // slice stops right after a first beat of this core, -1 for none
  bit  midline_hold [NUM_SLICES];       // and then refuses only the last beat, instead of every beat
  longint midline_edge [NUM_SLICES];    // edge at which that first beat was taken, -1 before
  pf_line midline_line [3];             // lines held by the slices stopped inside a line
  longint midline_released [3];         // edge at which each of those slices let go
  int  stall_line_cap;                  // lines a core keeps waiting for stalled slices, 0 for no cap
  bit  stall_excuse;                    // a core may stall once its table is full of such lines
  bit  table_rule;                      // a core may stall only with every in-flight entry taken
  bit  slice_stalled [NUM_SLICES];
  bit  slice_hold_last [NUM_SLICES];    // the slice refuses last beats
  int  last_held [NUM_SLICES];          // cycles for which the slice has refused the last beat shown
  int  join_slice;                     // held slices let go when this one shows a last beat, -1 for none
  int  join_core;                      // of this core
  bit  slice_toggle;                    // each slice alternates ready and stalled stretches
  bit  slice_state [NUM_SLICES];
  longint slice_flip_edge [NUM_SLICES];
  int  bp_ready_percent [NUM_CORES];
  bit  bp_stalled [NUM_CORES];
  int  victim_gap_percent;
  int  axi_ready_percent;
  bit  traffic_on;
  bit  victims_on;
  bit  lookups_on;
  int  lookup_backlog;
  int  lookup_held_percent;
  int  lookup_recent_percent;
  bit  expect_no_stall;
  bit  lookup_bank_only;                // traffic lookups only in lookup_bank
  logic [1:0] lookup_bank;
  addr_t lookup_list[$];                 // traffic lookups of these lines in turn
  int  lookup_turn;
  int  lookup_not_src;                  // traffic lookups serve any core but this one
  int  lookup_chance;                   // percent of cycles in which traffic tops up the lookups
  bit  watch_stable;
  bit  stable_line [NUM_CORES][addr_t];
  longint reset_at_edge;                // a core reset of four cycles starts at this edge, -1 for none
  longint axi_not_before;               // the register master starts no request before this edge

  // RUN STATE
  longint edge_next;
  int     errors;
  bit     core_in_reset;
  longint core_fall_edge;
  longint core_release_edge;
  int     core_reset_request;
  bit     reg_in_reset;
  longint reg_fall_edge;
  longint reg_release_edge;
  int     reg_reset_request;
  bit     reg_edge_behind;      // the edge just passed was a clk_reg edge
  bit     axi_seen_valid;
  logic   reg_phase_before;
  bit     read_held;
  bit     write_held;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  logic [1:0]  held_bresp;
  logic [31:0] axi_last_outputs [2];

  // FIGURES AND COUNTS
  longint count_lookups;
  longint count_victims [NUM_CORES];
  longint count_notices [NUM_CORES];
  longint count_probes [NUM_CORES];
  longint count_perr_low [NUM_CORES];
  longint count_perr_high [NUM_CORES];
  longint count_lines_delivered;
  longint count_responses;
  longint count_bp;
  longint count_slow_responses;
  longint total_lookups;
  longint total_probes;
  longint total_lines;
  longint total_notices;
  int     credits_since_reset [NUM_CORES];
  int     notices_since_reset [NUM_CORES];
  int     port_credits [NUM_CORES];        // credits held, counted at the port alone
  longint ready_rise_edge [NUM_CORES];     // first edge with vic_ready 1 after a reset, -1 before
  longint count_own;                       // own lookups that another core's lookup would have probed
  longint count_own_perr;
  longint count_own_inflight;
  longint count_miss_ends [5];            // by miss_end_t
  longint count_repeats;
  longint count_slice_rule;                // empty responses whose line had reached the slice
  longint count_crossings;
  longint count_false_hits;                // memory read after two responses that probed
  int     bank_notices [NUM_CORES][4];     // notices accepted per bank since reset
  longint last_credit_edge [NUM_CORES];
  longint last_bp_take [NUM_CORES];
  int     worst_probe_latency;
  longint window_start;
  longint window_end;
  longint window_lookups;
  longint window_beats;
  bit     window_open;
  longint window_beats_last;
  int     window_trace[$];      // victim beats taken at each edge of the window
  int     table_most;           // most lines of one core between first beat and delivery
  int     table_most_stalled;   // of them, most waiting for stalled slices
  longint window_core_beats [NUM_CORES];
  longint delivered_recent [NUM_CORES][$];   // delivery edges of the last REMOVAL_CYCLES
  int     table_waits;          // cycles in which a core's first beat was refused under table_rule
  int     table_waits_running;  // most lines for running slices undelivered in such a cycle
  bit     bp_prev_valid [NUM_CORES];
  bit     bp_prev_ready [NUM_CORES];
  logic [38:0] bp_prev_value [NUM_CORES];
  int     stall_accepted [NUM_SLICES];
  int     done_wait_bound;      // cycles a done report may wait after the last beat, LATE_DONE
  int     removal_window;       // REMOVAL_CYCLES
  int     max_slack;            // response delay allowed behind other lookups and holds
  longint broadcast_edges[$];   // edge at which each answered lookup was broadcast, since reset
  longint probed_edges [NUM_CORES][$];   // edges of responses with probed[K] 1

  // HOLD GAP WATCH
  // Broadcast edges are counted as the bench counts them: a response sampled at edge e belongs to
  // the broadcast of edge e - LOOKUP_LATENCY.
  bit     gap_watch;
  longint gap_from;                      // first broadcast edge of the watched stretch
  longint gap_stream_end;                // first broadcast edge with no lookup waiting, -1 before
  longint gap_starts[$];                 // first broadcast edge of each run of empty cycles
  int     gap_lengths[$];
  longint gap_responses;
  longint gap_credit_edges [NUM_CORES][$];
  longint gap_notice_edges [NUM_CORES][$];

  // CHECK REPORTING
  // Every kind of failure is shown at least once, however many came before it.
  bit error_kinds [string];

  function void fail(string text);
    string kind;
    kind = "";
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {["0":"9"], ["a":"f"]}))
        kind = {kind, string'(text[i])};
    errors++;
    if (errors <= ERROR_LIMIT || !error_kinds.exists(kind))
      $display("ERROR edge %0d: %s", edge_next, text);
    error_kinds[kind] = 1;
  endfunction

  // CLOCK
  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Stimulus changes away from both clock edges, so that their order against the traffic
  // process is the same in every simulator.
  event quarter_edge;
  initial begin : quarter
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      -> quarter_edge;
    end
  end

  // WATCHDOG
  longint watchdog_limit;
  int     watchdog_seeds;
  initial begin : watchdog
    watchdog_limit = 40000;
    if ($value$plusargs("seed_count=%d", watchdog_seeds))
      watchdog_limit += 6000 * (watchdog_seeds - 1);
    forever begin
      @(posedge clk);
      if (edge_next > watchdog_limit) begin
        fail($sformatf("watchdog: run did not finish in %0d edges", watchdog_limit));
        finish_run();
      end
    end
  end

  // RESET CONTROL
  function bit core_quiet_window();
    if (core_in_reset)
      return edge_next >= core_fall_edge + RESET_LAG;
    return edge_next < core_release_edge + 250;
  endfunction

  // A reset shorter than the lag is still on its way to the outputs after rst_n rises.
  function bit core_lag_window();
    return edge_next >= core_fall_edge && edge_next < core_fall_edge + RESET_LAG;
  endfunction

  function bit reg_quiet_window();
    return reg_in_reset && edge_next >= reg_fall_edge + RESET_LAG;
  endfunction

  function void flush_core_domain();
    foreach (side[k]) begin
      side[k].reset();
      model[k].reset();
      probes[k].delete();
      core_line[k] = null;
      core_beat[k] = 0;
      core_waiting[k] = 0;
      core_holding[k] = 0;
      core_notice[k] = null;
      inject_next[k] = 0;
      count_victims[k] = 0;
      count_notices[k] = 0;
      count_probes[k] = 0;
      count_perr_low[k] = 0;
      count_perr_high[k] = 0;
      credits_since_reset[k] = 0;
      notices_since_reset[k] = 0;
      port_credits[k] = 0;
      ready_rise_edge[k] = -1;
      held_since[k].delete();
      given_up_edge[k].delete();
      delivered_recent[k].delete();
      answers_waiting[k].delete();
      foreach (bank_notices[k][b])
        bank_notices[k][b] = 0;
      bp_prev_valid[k] = 0;
      stable_line[k].delete();
    end
    foreach (slice_queue[j]) begin
      slice_queue[j].delete();
      slice_delivered[j].delete();
      slice_line[j] = null;
    end
    foreach (xbar_lines[i])
      xbar_lines[i].delete();
    outstanding.delete();
    misses.delete();
    broadcast_edges.delete();
    count_lookups = 0;
  endfunction

  // DRIVE
  // Inputs change at the falling edge and are judged just before the next rising edge.
  function void drive_resets();
    if (edge_next == reset_at_edge) begin
      core_reset_request = 4;
      reset_at_edge = -1;
    end
    if (core_reset_request > 0) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_fall_edge = edge_next;
        flush_core_domain();
        if (axi_now != null && !axi_now.write && axi_now.address == REG_DIAG_DATA && axi_now.address_done)
          axi_now.strobe = 4'hf;       // marks a diagnostic read caught by the reset
      end
      core_reset_request--;
      rst_n = 1'b0;
    end
    else if (core_in_reset) begin
      core_in_reset = 0;
      core_release_edge = edge_next;
      rst_n = 1'b1;
    end

    if (reg_reset_request > 0) begin
      if (!reg_in_reset) begin
        reg_in_reset = 1;
        reg_fall_edge = edge_next;
        read_held = 0;
        write_held = 0;
        if (axi_now != null) begin
          axi_now.aborted = 1;
          axi_now = null;
        end
      end
      reg_reset_request--;
      reg_rst_n = 1'b0;
    end
    else if (reg_in_reset) begin
      reg_in_reset = 0;
      reg_release_edge = edge_next;
      reg_rst_n = 1'b1;
    end
  endfunction

  function void drive_cores();
    for (int k = 0; k < NUM_CORES; k++) begin
      core_vic_valid[k] = 1'b0;
      core_fill_valid[k] = 1'b0;
      core_notice[k] = null;
      if (core_in_reset) begin
        core_bp_ready[k] = 1'b0;
        continue;
      end

      // victim beats
      if (core_line[k] == null && side[k].lines.size() > 0 && side[k].lines[0].not_before <= edge_next
          && (side[k].lines[0].after_notice == null || side[k].lines[0].after_notice.sent)
          && !random.chance(victim_gap_percent)) begin
        core_line[k] = side[k].lines.pop_front();
        core_beat[k] = 0;
      end
      if (core_line[k] != null) begin
        if (core_holding[k] || core_beat[k] == 0 || !random.chance(victim_gap_percent)) begin
          core_vic_valid[k] = 1'b1;
          core_vic_addr[k] = core_line[k].address;
          core_vic_dirty[k] = core_line[k].dirty;
          core_vic_data[k] = core_line[k].beats[core_beat[k]];
          if (core_beat[k] == 0 && core_line[k].first_offer < 0) begin
            core_line[k].first_offer = edge_next;
            side[k].offered_serial = core_line[k].serial;
          end
        end
      end
      if (!core_vic_valid[k]) begin
        core_vic_addr[k] = side[k].random.address();
        core_vic_data[k] = {side[k].random.word(), side[k].random.word(), side[k].random.word(), side[k].random.word()};
        core_vic_dirty[k] = side[k].random.chance(50);
      end

      // fill notices
      if (side[k].notices.size() > 0 && side[k].credits > 0 && side[k].notices[0].not_before <= edge_next
          && (side[k].notices[0].after_line == 0 || side[k].offered_serial >= side[k].notices[0].after_line)) begin
        core_notice[k] = side[k].notices.pop_front();
        core_notice[k].sent = 1;
        side[k].credits--;
        core_fill_valid[k] = 1'b1;
        core_fill_set[k] = core_notice[k].set;
        core_fill_way[k] = core_notice[k].way;
        core_fill_tag[k] = core_notice[k].tag;
        core_fill_install[k] = core_notice[k].install;
      end
      else begin
        core_fill_set[k] = 10'(side[k].random.word());
        core_fill_way[k] = 3'(side[k].random.word());
        core_fill_tag[k] = 28'(side[k].random.word());
        core_fill_install[k] = side[k].random.chance(50);
      end

      core_bp_ready[k] = !bp_stalled[k] && random.chance(bp_ready_percent[k]);
    end
  endfunction

  function void drive_slices();
    if (join_slice >= 0 && slice_vic_valid[join_slice] && slice_vic_last[join_slice]
        && slice_vic_src[join_slice] == 3'(join_core)) begin
      foreach (slice_hold_last[j])
        slice_hold_last[j] = 0;
      join_slice = -1;
    end
    for (int j = 0; j < NUM_SLICES; j++) begin
      slice_lk_valid[j] = 1'b0;
      slice_vic_ready[j] = 1'b0;
      if (core_in_reset)
        continue;
      if (slice_queue[j].size() > 0 && slice_queue[j][0].not_before <= edge_next) begin
        slice_lk_valid[j] = 1'b1;
        slice_lk_addr[j] = slice_queue[j][0].address;
        slice_lk_id[j] = slice_queue[j][0].id;
        slice_lk_src[j] = 3'(slice_queue[j][0].src);
      end
      else begin
        slice_lk_addr[j] = random.address();
        slice_lk_id[j] = 8'(random.word());
        slice_lk_src[j] = 3'(src_random.word());
      end
      if (slice_toggle && edge_next >= slice_flip_edge[j]) begin
        slice_state[j] = !slice_state[j];
        slice_flip_edge[j] = edge_next + 2 + random.below(15);
      end
      if (midline_core[j] >= 0 && midline_edge[j] >= 0) begin
        if (midline_hold[j])
          slice_hold_last[j] = 1;
        else
          slice_stalled[j] = 1;
      end
      slice_vic_ready[j] = !slice_stalled[j] && random.chance(slice_ready_percent[j])
                           && (!slice_toggle || slice_state[j])
                           && !(slice_hold_last[j] && slice_vic_valid[j] && slice_vic_last[j]);

      // the slice stops from the edge after it takes the first beat of the chosen core's line
      if (midline_core[j] >= 0 && midline_edge[j] < 0 && slice_vic_ready[j] && slice_vic_valid[j]
          && !slice_vic_last[j] && slice_vic_src[j] == 3'(midline_core[j]))
        midline_edge[j] = edge_next;
    end
  endfunction

  // Register-side inputs change only right after a clk_reg edge.
  function void drive_axi();
    if (!reg_edge_behind)
      return;
    if (reg_in_reset) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end
    if (axi_now == null && axi_queue.size() > 0 && edge_next >= axi_not_before) begin
      axi_now = axi_queue.pop_front();
      axi_now.start_edge = edge_next;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = 12'(random.word());
    s_axil_araddr = 12'(random.word());
    s_axil_wdata = random.word();
    s_axil_wstrb = 4'(random.word());
    if (axi_now != null) begin
      if (axi_now.write) begin
        s_axil_awvalid = !axi_now.address_done;
        s_axil_awaddr = axi_now.address;
        s_axil_wvalid = !axi_now.data_done;
        s_axil_wdata = axi_now.data;
        s_axil_wstrb = axi_now.strobe;
      end
      else begin
        s_axil_arvalid = !axi_now.address_done;
        s_axil_araddr = axi_now.address;
      end
    end
    s_axil_bready = random.chance(axi_ready_percent);
    s_axil_rready = random.chance(axi_ready_percent);
  endfunction

  // STALLED SLICES
  function logic [7:0] stalled_slices();
    logic [7:0] stalled;
    for (int j = 0; j < NUM_SLICES; j++)
      stalled[j] = slice_stalled[j] || slice_hold_last[j];
    return stalled;
  endfunction

  // Lines of a core between first beat and delivery whose slice is stalled
  function int lines_for_stalled(int core);
    int         count;
    logic [7:0] stalled;
    count = 0;
    stalled = stalled_slices();
    for (int j = 0; j < NUM_SLICES; j++)
      if (stalled[j])
        count += xbar_lines[core * NUM_SLICES + j].size();
    return count;
  endfunction

  // SAMPLE: VICTIM INTAKE
  function void sample_cores();
    for (int k = 0; k < NUM_CORES; k++) begin
      bit quiet;
      quiet = core_quiet_window();
      if (core_lag_window())
        continue;
      if (quiet && core_vic_ready[k])
        fail($sformatf("core %0d vic_ready is 1 in reset or sweep", k));
      if (quiet && core_fill_credit[k])
        fail($sformatf("core %0d fill_credit is 1 in reset or sweep", k));
      if (quiet && core_bp_valid[k])
        fail($sformatf("core %0d bp_valid is 1 in reset or sweep", k));
      if (core_in_reset)
        continue;
      if (core_vic_ready[k] && ready_rise_edge[k] < 0)
        ready_rise_edge[k] = edge_next - 1;
      if (core_fill_credit[k] && ready_rise_edge[k] < 0)
        fail($sformatf("core %0d fill_credit before vic_ready rose after the reset", k));

      // The core sends a notice only on a credit that it already holds.
      notice_on_credit: assert (!core_fill_valid[k] || port_credits[k] > 0)
        else fail($sformatf("core %0d sent a notice without a credit", k));
      port_credits[k] += int'(core_fill_credit[k]) - int'(core_fill_valid[k]);

      core_waiting[k] = 0;
      core_holding[k] = 0;
      if (core_line[k] != null && core_beat[k] > 0 && !core_vic_ready[k])
        fail($sformatf("core %0d vic_ready fell inside a line", k));
      if (expect_no_stall && !core_vic_ready[k]) begin
        int    waiting;
        int    held_up;
        string stalled;
        waiting = 0;
        held_up = lines_for_stalled(k);
        stalled = "";
        for (int j = 0; j < NUM_SLICES; j++) begin
          waiting += xbar_lines[k * NUM_SLICES + j].size();
          if (stalled_slices()[j])
            stalled = {stalled, $sformatf(" %0d", j)};
        end
        // A table full of lines for stalled slices is the one reason the core may wait.
        if (!stall_excuse || held_up < N_INFLIGHT - TRANSIT_ENTRIES)
          fail($sformatf("core %0d stalled, %0d of its lines undelivered (%0d for stalled slices), with %s", k,
                         waiting, held_up, stalled == "" ? "every slice ready" : {"only these slices stalled:", stalled}));
      end
      // Whatever the slices do, a first beat is refused only while every entry may be taken.
      if (table_rule && core_vic_valid[k] && core_beat[k] == 0 && !core_vic_ready[k]) begin
        int undelivered;
        int held_up;
        while (delivered_recent[k].size() > 0 && delivered_recent[k][0] < edge_next - removal_window)
          void'(delivered_recent[k].pop_front());
        undelivered = 0;
        for (int j = 0; j < NUM_SLICES; j++)
          undelivered += xbar_lines[k * NUM_SLICES + j].size();
        held_up = lines_for_stalled(k);
        table_waits++;
        if (undelivered - held_up > table_waits_running)
          table_waits_running = undelivered - held_up;
        if (undelivered + delivered_recent[k].size() < N_INFLIGHT)
          fail($sformatf("core %0d first beat refused with %0d lines undelivered and %0d delivered in the last %0d cycles",
                         k, undelivered, delivered_recent[k].size(), removal_window));
      end

      if (core_vic_valid[k]) begin
        if (core_vic_ready[k]) begin
          core_line[k].beat_edges[core_beat[k]] = edge_next;
          if (core_beat[k] == 0) begin
            if (core_line[k].address == watch_address)
              $display("edge %0d: core %0d victim %h first beat", edge_next, k, watch_address);
            model[k].victim_first(core_line[k].address, edge_next);
            xbar_lines[k * NUM_SLICES + home_of(core_line[k].address)].push_back(core_line[k]);
            victim_taken(k, core_line[k].address);
          end
          if (window_open) begin
            window_beats++;
            window_core_beats[k]++;
          end
          if (core_beat[k] == 3) begin
            count_victims[k]++;
            total_lines++;
            core_line[k] = null;
            core_beat[k] = 0;
          end
          else begin
            core_beat[k]++;
          end
        end
        else begin
          core_holding[k] = 1;
          core_waiting[k] = core_beat[k] == 0;
        end
      end

      // notices go after the victim of the same edge
      if (core_notice[k] != null) begin
        bit flip;
        flip = 0;
        if (core_notice[k].install && inject_next[k]) begin
          flip = 1;
          inject_next[k] = 0;
        end
        model[k].notice(core_notice[k].set, core_notice[k].way, core_notice[k].tag, core_notice[k].install,
                        flip, edge_next, core_waiting[k]);
        if (core_notice[k].set == set_of(watch_address))
          $display("edge %0d: core %0d notice set %03x way %0d tag %07x install %0d%s", edge_next, k,
                   core_notice[k].set, core_notice[k].way, core_notice[k].tag, core_notice[k].install,
                   core_waiting[k] ? " behind a waiting victim" : "");
        if (core_notice[k].install)
          held_since[k][core_notice[k].line] = edge_next;
        else
          held_since[k].delete(core_notice[k].line);
        count_notices[k]++;
        notices_since_reset[k]++;
        total_notices++;
        bank_notices[k][bank_of({28'd0, core_notice[k].set})]++;
      end

      if (core_fill_credit[k]) begin
        side[k].credits++;
        credits_since_reset[k]++;
        last_credit_edge[k] = edge_next;
        model[k].credit(edge_next);
        if (side[k].credits > NUM_CREDITS)
          fail($sformatf("core %0d holds %0d credits", k, side[k].credits));
        if (credits_since_reset[k] > NUM_CREDITS + notices_since_reset[k])
          fail($sformatf("core %0d got %0d credits since the reset for %0d notices", k, credits_since_reset[k],
                         notices_since_reset[k]));
      end
    end
  endfunction

  // SAMPLE: LOOKUPS AND RESPONSES
  function void sample_lookups();
    int         accepted;
    int         responders;
    bit         quiet;
    lookup_item answered[$];
    logic [7:0] answered_probed[$];
    logic [7:0] answered_inflight[$];
    longint     answered_base[$];
    answered.delete();
    answered_probed.delete();
    answered_inflight.delete();
    answered_base.delete();
    quiet = core_quiet_window();
    if (core_lag_window())
      return;
    accepted = 0;

    // a slice with fewer than two lookups unanswered has room in its input buffer
    if (!core_in_reset && edge_next > core_release_edge + SWEEP_LIMIT + 1)
      for (int j = 0; j < NUM_SLICES; j++) begin
        int unanswered;
        unanswered = 0;
        foreach (outstanding[i])
          if (outstanding[i].slice == j)
            unanswered++;
        if (unanswered < 2 && !slice_lk_ready[j])
          fail($sformatf("slice %0d lk_ready is 0 with %0d lookups unanswered", j, unanswered));
      end

    for (int j = 0; j < NUM_SLICES; j++) begin
      if (quiet && slice_lk_ready[j] && slice_lk_valid[j])
        fail($sformatf("slice %0d lookup accepted in reset or sweep", j));
      if (quiet && slice_lr_valid[j])
        fail($sformatf("slice %0d lr_valid is 1 in reset or sweep", j));
      if (core_in_reset)
        continue;
      if (slice_lk_valid[j] && slice_lk_ready[j]) begin
        lookup_item item;
        item = slice_queue[j].pop_front();
        item.accept_edge = edge_next;
        outstanding.push_back(item);
        accepted++;
        count_lookups++;
        total_lookups++;
      end
    end
    if (core_in_reset)
      return;
    responders = 0;
    for (int j = 0; j < NUM_SLICES; j++) begin
      lookup_item item;
      int         latency;
      longint     base;
      int         found;
      if (!slice_lr_valid[j])
        continue;
      responders++;
      // responses of one slice come in the order of its lookups
      found = -1;
      foreach (outstanding[i]) begin
        if (outstanding[i].slice == j) begin
          found = i;
          break;
        end
      end
      if (found >= 0 && outstanding[found].id != slice_lr_id[j]) begin
        fail($sformatf("slice %0d response id %02x, expected id %02x", j, slice_lr_id[j], outstanding[found].id));
        found = -1;
        foreach (outstanding[i])
          if (outstanding[i].slice == j && outstanding[i].id == slice_lr_id[j] && found < 0)
            found = i;
      end
      if (found < 0) begin
        fail($sformatf("slice %0d response id %02x answers no lookup", j, slice_lr_id[j]));
        continue;
      end
      item = outstanding[found];
      outstanding.delete(found);
      item.base = edge_next - 1 - LOOKUP_LATENCY;
      item.inflight = slice_lr_inflight[j];
      if ((item.must_probe & ~slice_lr_probed[j]) != 0 || (item.must_inflight & ~slice_lr_inflight[j]) != 0
          || (item.must_settle & (slice_lr_probed[j] | slice_lr_inflight[j])) != 0)
        fail($sformatf("lookup %h (E0 %0d) probed %02x inflight %02x, the case needs probed %02x, in flight %02x and neither %02x",
                       item.address, item.accept_edge, slice_lr_probed[j], slice_lr_inflight[j], item.must_probe,
                       item.must_inflight, item.must_settle));
      answered.push_back(item);
      answered_probed.push_back(slice_lr_probed[j]);
      answered_inflight.push_back(slice_lr_inflight[j]);
      answered_base.push_back(edge_next - 1 - LOOKUP_LATENCY);
      // The rules count from B, the edge at which an uncontended lookup would have been accepted.
      latency = int'(edge_next - 1 - item.accept_edge);
      base = edge_next - 1 - LOOKUP_LATENCY;
      count_responses++;
      broadcast_edges.push_back(base + 1);
      if (window_open)
        window_lookups++;
      if (latency != LOOKUP_LATENCY)
        count_slow_responses++;
      if (latency < LOOKUP_LATENCY || latency > LOOKUP_LATENCY + max_slack)
        fail($sformatf("slice %0d response after %0d cycles", j, latency));
      for (int k = 0; k < NUM_CORES; k++) begin
        pf_expect outcome;
        bit       own;
        own = k == item.src;
        outcome = model[k].expect_lookup(item.address, base + 2, 0, base);
        if (item.address == watch_address)
          $display("edge %0d: lookup E0 %0d B %0d src %0d core %0d probed %0d inflight %0d, model %s", edge_next - 1,
                   item.accept_edge, base, item.src, k, slice_lr_probed[j][k], slice_lr_inflight[j][k],
                   outcome.describe());
        if (own && slice_lr_probed[j][k])
          fail($sformatf("lookup %h (E0 %0d B %0d) probes core %0d, the core that asked for it", item.address,
                         item.accept_edge, base, k));
        else if (!outcome.top_ok(slice_lr_probed[j][k], slice_lr_inflight[j][k], own))
          fail($sformatf("lookup %h (E0 %0d B %0d) core %0d: probed %0d inflight %0d, model %s", item.address,
                         item.accept_edge, base, k, slice_lr_probed[j][k], slice_lr_inflight[j][k], outcome.describe()));
        if (slice_lr_inflight[j][k]) begin
          longint last_taken;
          last_taken = report_overdue(k, item.address, base);
          done_report_bound: assert (last_taken < 0)
            else fail($sformatf("done report of line %h from core %0d waited over %0d cycles: in flight for the lookup with B %0d, last beat taken at edge %0d",
                                item.address, k, done_wait_bound, base, last_taken));
        end
        if (item.must_cover[k] && !own && !slice_lr_probed[j][k] && !slice_lr_inflight[j][k])
          fail($sformatf("lookup %h (E0 %0d): core %0d holds the line, neither probed nor in flight",
                         item.address, item.accept_edge, k));
        if (own) begin
          if (outcome.inflight_must)
            count_own_inflight++;
          else if (!outcome.top_ok(0, 0))
            count_own++;
          if (!outcome.perr_can(0))
            count_own_perr++;
        end
        if (outcome.perr_can(1)) begin
          count_perr_high[k]++;
          if (!outcome.perr_can(0))
            count_perr_low[k]++;
        end
        if (slice_lr_probed[j][k]) begin
          probe_item probe;
          probe = new();
          probe.address = item.address;
          probe.miss = item.miss;
          probe.outcome = outcome;
          probe.accept_edge = item.accept_edge;
          probe.response_edge = edge_next - 1;
          probe.timed = probes[k].size() == 0 && last_bp_take[k] <= edge_next - 3;
          probe.uncontended = probe.timed && latency == LOOKUP_LATENCY;
          probes[k].push_back(probe);
          probed_edges[k].push_back(edge_next - 1);
          count_probes[k]++;
          total_probes++;
        end
      end
    end
    if (responders > 1)
      fail($sformatf("%0d responses in one cycle", responders));
    foreach (answered[i])
      slice_response(answered[i], answered_probed[i], answered_inflight[i], answered_base[i]);
    foreach (outstanding[i]) begin
      if (!outstanding[i].overdue && edge_next - 1 - outstanding[i].accept_edge > LOOKUP_LATENCY + max_slack) begin
        fail($sformatf("lookup %h of slice %0d (E0 %0d) has no response after %0d cycles", outstanding[i].address,
                       outstanding[i].slice, outstanding[i].accept_edge, LOOKUP_LATENCY + max_slack));
        outstanding[i].overdue = 1;
      end
    end
  endfunction

  // A victim leaves flight for lookups when its slice takes the last beat, or at most done_wait_bound
  // cycles later while its done report waits its turn. Gives the edge of that last beat when every
  // victim of the line counted by a lookup at base is past the bound, and -1 otherwise.
  function longint report_overdue(int core, addr_t address, longint base);
    longint last_taken;
    int     slice;
    slice = home_of(address);
    last_taken = -1;
    foreach (xbar_lines[core * NUM_SLICES + slice][i])
      if (xbar_lines[core * NUM_SLICES + slice][i].address == address
          && xbar_lines[core * NUM_SLICES + slice][i].beat_edges[0] <= base + 2)
        return -1;
    foreach (slice_delivered[slice][i]) begin
      pf_line line;
      line = slice_delivered[slice][i];
      if (line.core != core || line.address != address || line.beat_edges[0] > base + 2)
        continue;
      if (line.delivered_edge + done_wait_bound > base)
        return -1;
      if (line.delivered_edge > last_taken)
        last_taken = line.delivered_edge;
    end
    return last_taken;
  endfunction

  // SAMPLE: BACK-PROBES
  function void sample_probes();
    if (core_lag_window() || core_in_reset)
      return;
    for (int k = 0; k < NUM_CORES; k++) begin
      if (core_bp_valid[k]) begin
        if (bp_prev_valid[k] && !bp_prev_ready[k] && bp_prev_value[k] != {core_bp_perr[k], core_bp_addr[k]})
          fail($sformatf("core %0d back-probe changed before it was taken", k));
        if (probes[k].size() == 0) begin
          fail($sformatf("core %0d extra back-probe %h", k, core_bp_addr[k]));
        end
        else begin
          probe_item head;
          head = probes[k][0];
          if (head.address != core_bp_addr[k])
            fail($sformatf("core %0d back-probe %h, expected %h", k, core_bp_addr[k], head.address));
          else if (!head.outcome.perr_ok(core_bp_perr[k]))
            fail($sformatf("core %0d back-probe %h perr %0d, model %s", k, core_bp_addr[k], core_bp_perr[k],
                           head.outcome.describe()));
          if (!head.shown) begin
            int latency;
            head.shown = 1;
            latency = int'(edge_next - 1 - head.accept_edge);
            if (head.uncontended && latency > worst_probe_latency)
              worst_probe_latency = latency;
          end
          if (core_bp_ready[k]) begin
            void'(probes[k].pop_front());
            last_bp_take[k] = edge_next;
            count_bp++;
            core_answer(k, head);
          end
        end
      end
      else begin
        if (bp_prev_valid[k] && !bp_prev_ready[k])
          fail($sformatf("core %0d back-probe withdrawn before it was taken", k));
        if (probes[k].size() > 0 && !probes[k][0].shown) begin
          if (probes[k][0].timed && probes[k][0].response_edge == edge_next - 1)
            fail($sformatf("core %0d back-probe %h not issued with its response", k, probes[k][0].address));
          if (edge_next - 1 - probes[k][0].response_edge > 4 && edge_next - 1 - last_bp_take[k] > 4)
            fail($sformatf("core %0d back-probe %h missing", k, probes[k][0].address));
        end
      end
      bp_prev_valid[k] = core_bp_valid[k];
      bp_prev_ready[k] = core_bp_ready[k];
      bp_prev_value[k] = {core_bp_perr[k], core_bp_addr[k]};
    end
  endfunction

  // SAMPLE: VICTIMS TO THE SLICES
  function void sample_slices();
    int delivered [NUM_CORES];
    if (core_lag_window())
      return;
    foreach (delivered[k])
      delivered[k] = 0;
    for (int j = 0; j < NUM_SLICES; j++) begin
      if (core_quiet_window() && slice_vic_valid[j])
        fail($sformatf("slice %0d vic_valid is 1 in reset or sweep", j));
      if (core_in_reset)
        continue;
      if (slice_stalled[j] && slice_vic_valid[j])
        stall_accepted[j]++;
      last_held[j] = slice_vic_valid[j] && slice_vic_last[j] && !slice_vic_ready[j] ? last_held[j] + 1 : 0;
      if (!(slice_vic_valid[j] && slice_vic_ready[j]))
        continue;
      if (slice_line[j] == null) begin
        int source;
        source = slice_vic_src[j];
        if (slice_vic_last[j])
          fail($sformatf("slice %0d beat with last 1 opens a line", j));
        if (home_of(slice_vic_addr[j]) != 3'(j))
          fail($sformatf("slice %0d got line %h of another home", j, slice_vic_addr[j]));
        if (xbar_lines[source * NUM_SLICES + j].size() == 0) begin
          fail($sformatf("slice %0d extra line %h from core %0d", j, slice_vic_addr[j], source));
          continue;
        end
        slice_line[j] = xbar_lines[source * NUM_SLICES + j][0];
        if (slice_line[j].address != slice_vic_addr[j])
          fail($sformatf("slice %0d line %h from core %0d, expected %h next", j, slice_vic_addr[j], source,
                         slice_line[j].address));
        if (slice_line[j].dirty != slice_vic_dirty[j])
          fail($sformatf("slice %0d line %h dirty %0d", j, slice_vic_addr[j], slice_vic_dirty[j]));
        if (!slice_line[j].l3_beat_known(0, edge_next))
          fail($sformatf("slice %0d line %h beat 0 leaves before its data came", j, slice_vic_addr[j]));
        else if (slice_line[j].l3_beat(0) != slice_vic_data[j])
          fail($sformatf("slice %0d line %h beat 0 data differs", j, slice_vic_addr[j]));
      end
      else begin
        pf_line line;
        line = slice_line[j];
        if (!slice_vic_last[j])
          fail($sformatf("slice %0d second beat of %h without last", j, line.address));
        if (slice_vic_addr[j] != line.address || slice_vic_src[j] != 3'(line.core) || slice_vic_dirty[j] != line.dirty)
          fail($sformatf("slice %0d second beat %h src %0d does not match %h src %0d", j, slice_vic_addr[j],
                         slice_vic_src[j], line.address, line.core));
        if (!line.l3_beat_known(1, edge_next))
          fail($sformatf("slice %0d line %h beat 1 leaves before its data came", j, line.address));
        else if (line.l3_beat(1) != slice_vic_data[j])
          fail($sformatf("slice %0d line %h beat 1 data differs", j, line.address));
        void'(xbar_lines[line.core * NUM_SLICES + j].pop_front());
        // Lines of one core that reach their slices at one edge are reported one a cycle in
        // slice order, so each after the first may stay in flight a few cycles longer.
        model[line.core].victim_done(line.address, edge_next, delivered[line.core] > 0 ? LATE_DONE : 0);
        delivered[line.core]++;
        line.delivered_edge = edge_next;
        while (delivered_recent[line.core].size() > 0 && delivered_recent[line.core][0] < edge_next - REMOVAL_CYCLES)
          void'(delivered_recent[line.core].pop_front());
        delivered_recent[line.core].push_back(edge_next);
        slice_delivered[j].push_back(line);
        if (slice_delivered[j].size() > 64) begin
          longint oldest;
          oldest = edge_next;
          foreach (misses[i])
            if (misses[i].miss_edge < oldest)
              oldest = misses[i].miss_edge;
          while (slice_delivered[j][0].delivered_edge < oldest)
            void'(slice_delivered[j].pop_front());
        end
        foreach (misses[i])
          if (misses[i].slice == j && misses[i].address == line.address && misses[i].miss_edge <= edge_next)
            misses[i].arrived[line.core] = 1;
        if (line.address == watch_address)
          $display("edge %0d: core %0d line %h delivered to slice %0d", edge_next, line.core, line.address, j);
        slice_line[j] = null;
        count_lines_delivered++;
      end
    end
  endfunction

  // SAMPLE: REGISTER PORT
  function void sample_axi();
    logic [31:0] outputs [2];
    bit          quiet;
    outputs[0] = {25'(0), s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid};
    outputs[1] = s_axil_rdata ^ {30'(0), s_axil_rresp};
    // The port takes no request from the fourth edge after the first edge that samples rst_n low.
    quiet = core_in_reset ? edge_next >= core_fall_edge + 4 : edge_next < core_release_edge + 250;

    if (reg_quiet_window() && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("register port ready while its reset is asserted");

    if (reg_phase && axi_seen_valid && !reg_in_reset && !core_in_reset && edge_next > reg_release_edge + RESET_LAG
        && (outputs[0] != axi_last_outputs[0] || outputs[1] != axi_last_outputs[1]))
      fail("register port outputs changed between clk_reg edges");
    axi_last_outputs = outputs;
    axi_seen_valid = !reg_phase;

    // clk_reg is clk divided by two, so reg_phase alternates
    if (!core_in_reset && !reg_in_reset && edge_next > core_release_edge + 16 && edge_next > reg_release_edge + 16
        && reg_phase === reg_phase_before)
      fail("reg_phase did not alternate");
    reg_phase_before = reg_phase;

    reg_edge_behind = reg_phase;
    if (!reg_phase || reg_in_reset)
      return;

    // a response stays until it is taken
    if (read_held && (!s_axil_rvalid || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp))
      fail("read response changed before it was taken");
    if (write_held && (!s_axil_bvalid || s_axil_bresp !== held_bresp))
      fail("write response changed before it was taken");
    read_held = s_axil_rvalid && !s_axil_rready;
    write_held = s_axil_bvalid && !s_axil_bready;
    held_rdata = s_axil_rdata;
    held_rresp = s_axil_rresp;
    held_bresp = s_axil_bresp;

    if (quiet && ((s_axil_arvalid && s_axil_arready) || (s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)))
      fail("register request accepted in core reset or sweep");
    if (axi_now == null) begin
      if (s_axil_rvalid && s_axil_rready)
        fail("read data without a request");
      if (s_axil_bvalid && s_axil_bready)
        fail("write response without a request");
      return;
    end
    if (axi_now.offer_edge < 0 && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid))
      axi_now.offer_edge = edge_next;
    if (axi_now.write) begin
      if (s_axil_awvalid && s_axil_awready) begin
        axi_now.address_done = 1;
        axi_now.accept_edge = edge_next;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        axi_now.data_done = 1;
        axi_now.data_edge = edge_next;
      end
      if (s_axil_rvalid && s_axil_rready)
        fail("read data during a write");
      if (s_axil_bvalid && s_axil_bready) begin
        if (!axi_now.address_done || !axi_now.data_done)
          fail("write response before address and data");
        axi_now.response = s_axil_bresp;
        axi_now.answer_edge = edge_next;
        axi_now.done = 1;
        axi_now = null;
      end
    end
    else begin
      if (s_axil_arvalid && s_axil_arready) begin
        axi_now.address_done = 1;
        axi_now.accept_edge = edge_next;
      end
      if (s_axil_bvalid && s_axil_bready)
        fail("write response during a read");
      if (s_axil_rvalid && s_axil_rready) begin
        if (!axi_now.address_done)
          fail("read data before the address");
        axi_now.read_data = s_axil_rdata;
        axi_now.response = s_axil_rresp;
        axi_now.answer_edge = edge_next;
        axi_now.done = 1;
        axi_now = null;
      end
    end
  endfunction

  // SLICE AND CORE MODELS
  // Each lookup serves a miss of its slice. The slice takes the line from a probed core that holds
  // it, from a victim in flight or one that reached it since the miss, and else repeats the lookup
  // once after every probed core answered "not held". Memory is read only when no core and no
  // victim has the line, which the bench checks against what the cores have done.
  localparam int MISS_LIMIT = 3000;

  function bit victim_waiting(int core, addr_t address);
    if (core_line[core] != null && core_line[core].address == address && core_line[core].beat_edges[0] < 0)
      return 1;
    foreach (side[core].lines[i])
      if (side[core].lines[i].address == address)
        return 1;
    return 0;
  endfunction

  function void miss_end(miss_item miss, miss_end_t how);
    miss.finish = how;
    count_miss_ends[int'(how)]++;
    foreach (misses[i])
      if (misses[i] == miss) begin
        misses.delete(i);
        break;
      end
    if (how != MISS_MEMORY)
      return;

    // memory is stale if another core has held the line since before the miss, or a victim of the
    // line is still on its way or has reached the slice since the miss
    foreach (slice_delivered[miss.slice][i])
      if (slice_delivered[miss.slice][i].address == miss.address
          && slice_delivered[miss.slice][i].delivered_edge >= miss.miss_edge)
        fail($sformatf("slice %0d reads stale memory for %h (miss at %0d): the victim of core %0d reached it at %0d",
                       miss.slice, miss.address, miss.miss_edge, slice_delivered[miss.slice][i].core,
                       slice_delivered[miss.slice][i].delivered_edge));
    for (int k = 0; k < NUM_CORES; k++) begin
      if (k != miss.src && held_since[k].exists(miss.address) && held_since[k][miss.address] <= miss.miss_edge)
        fail($sformatf("slice %0d reads memory for %h (miss at %0d), which core %0d holds", miss.slice,
                       miss.address, miss.miss_edge, k));
      foreach (xbar_lines[k * NUM_SLICES + miss.slice][i]) begin
        pf_line line;
        line = xbar_lines[k * NUM_SLICES + miss.slice][i];
        if (line.address == miss.address && (k != miss.src || line.beat_edges[0] <= miss.miss_edge))
          fail($sformatf("slice %0d reads stale memory for %h (miss at %0d): the victim of core %0d is on its way",
                         miss.slice, miss.address, miss.miss_edge, k));
      end
    end
  endfunction

  function void slice_response(lookup_item item, logic [7:0] probed, logic [7:0] inflight, longint base);
    miss_item miss;
    miss = item.miss;
    if (miss == null || miss.finish != MISS_OPEN)
      return;
    miss.responses++;
    miss.base = base;

    // a victim that crossed the first lookup is in flight for the second, or has arrived
    if (miss.responses == 2)
      for (int k = 0; k < NUM_CORES; k++)
        if (miss.crossing[k] && !inflight[k] && !miss.arrived[k])
          fail($sformatf("repeated lookup of %h (B %0d) sees the victim of core %0d neither in flight nor arrived",
                         miss.address, base, k));

    if (miss.arrived != 0) begin
      if (probed == 0 && inflight == 0)
        count_slice_rule++;
      miss_end(miss, MISS_VICTIM);
    end
    else if (inflight != 0) begin
      miss_end(miss, MISS_INFLIGHT);
    end
    else if (probed != 0) begin
      miss.answers_due = $countones(probed);
      miss.held = 0;
    end
    else begin
      miss_end(miss, MISS_MEMORY);
    end
  endfunction

  function void miss_answer(miss_item miss, bit held);
    if (miss == null || miss.finish != MISS_OPEN)
      return;
    miss.held |= held;
    miss.answers_due--;
    if (miss.answers_due > 0)
      return;
    if (miss.held) begin
      miss_end(miss, MISS_CORE);
    end
    else if (miss.arrived != 0) begin
      miss_end(miss, MISS_VICTIM);
    end
    else if (miss.responses == 1) begin
      count_repeats++;
      push_lookup(miss.address, edge_next + 1, '0, miss.src, miss);
    end
    else begin
      count_false_hits++;
      miss_end(miss, MISS_MEMORY);
    end
  endfunction

  // A core answers "not held" for a line it gave up only once the first beat of its victim is taken.
  function void core_answer(int core, probe_item probe);
    answer_item answer;
    if (probe.miss == null)
      return;
    if (victim_waiting(core, probe.address)) begin
      answer = new();
      answer.miss = probe.miss;
      answer.address = probe.address;
      answers_waiting[core].push_back(answer);
      return;
    end
    if (held_since[core].exists(probe.address)) begin
      miss_answer(probe.miss, 1);
      return;
    end
    if (given_up_edge[core].exists(probe.address) && given_up_edge[core][probe.address] > probe.miss.base + 2) begin
      probe.miss.crossing[core] = 1;
      count_crossings++;
    end
    miss_answer(probe.miss, 0);
  endfunction

  function void victim_taken(int core, addr_t address);
    held_since[core].delete(address);
    given_up_edge[core][address] = edge_next;
    for (int i = answers_waiting[core].size() - 1; i >= 0; i--) begin
      answer_item answer;
      answer = answers_waiting[core][i];
      if (answer.address != address)
        continue;
      answers_waiting[core].delete(i);
      if (edge_next > answer.miss.base + 2) begin
        answer.miss.crossing[core] = 1;
        count_crossings++;
      end
      miss_answer(answer.miss, 0);
    end
  endfunction

  function void check_misses();
    foreach (misses[i])
      if (misses[i].finish == MISS_OPEN && edge_next - misses[i].miss_edge == MISS_LIMIT)
        fail($sformatf("miss of %h at slice %0d (at edge %0d) still open after %0d cycles", misses[i].address,
                       misses[i].slice, misses[i].miss_edge, MISS_LIMIT));
  endfunction

  // SAMPLE: CREDIT RETURN AFTER RESET
  function void sample_sweep_end();
    if (core_in_reset || edge_next != core_release_edge + SWEEP_LIMIT + NUM_CREDITS + 2)
      return;
    for (int k = 0; k < NUM_CORES; k++)
      if (credits_since_reset[k] < NUM_CREDITS)
        fail($sformatf("core %0d got %0d credits by R+%0d", k, credits_since_reset[k], SWEEP_LIMIT + NUM_CREDITS + 2));
  endfunction

  // SAMPLE: PORTS FROM THE FIRST EDGE AFTER A FOUR-CYCLE RESET
  // A neighbour that resets its side with rst_n may offer a transfer from A+5, inside the lag
  // window that the other checks skip, so a watched reset is checked here edge by edge. No port
  // may open before R plus the sweep's 256 words.
  longint watch_fall;                        // A of the watched reset, -1 for none
  longint watch_ready [NUM_CORES];           // first edge with vic_ready 1 after the sweep, -1 before
  longint watch_lk_ready [NUM_SLICES];       // the same for lk_ready
  int     watch_credits [NUM_CORES];         // credit pulses from A+5
  int     watch_notices [NUM_CORES];         // notices sent from A+5
  int     watch_most [NUM_CORES];            // most credits held from A+5
  longint notice_edge [NUM_CORES];           // latest notice sent

  function void watch_reset(longint fall);
    watch_fall = fall;
    foreach (watch_ready[k]) begin
      watch_ready[k] = -1;
      watch_credits[k] = 0;
      watch_notices[k] = 0;
      watch_most[k] = 0;
    end
    foreach (watch_lk_ready[j])
      watch_lk_ready[j] = -1;
  endfunction

  function void sample_reset_edges();
    longint open_edge;
    int     offset;
    for (int k = 0; k < NUM_CORES; k++)
      if (core_fill_valid[k])
        notice_edge[k] = edge_next;
    if (watch_fall < 0 || edge_next < watch_fall + 5)
      return;
    open_edge = watch_fall + 4 + SWEEP_WORDS;
    offset = int'(edge_next - watch_fall);

    for (int k = 0; k < NUM_CORES; k++) begin
      if (watch_ready[k] < 0 && core_vic_ready[k]) begin
        if (edge_next >= open_edge)
          watch_ready[k] = edge_next;
        else
          fail($sformatf("core %0d vic_ready is 1 at A+%0d, before the sweep ends%s", k, offset,
                         core_vic_valid[k] ? ", and a victim beat is accepted" : ""));
      end
      if (watch_ready[k] < 0) begin
        if (core_fill_credit[k])
          fail($sformatf("core %0d fill_credit is 1 at A+%0d, before vic_ready rises after the sweep", k, offset));
        if (core_bp_valid[k])
          fail($sformatf("core %0d bp_valid is 1 at A+%0d, before the sweep ends", k, offset));
      end
      watch_credits[k] += int'(core_fill_credit[k]);
      watch_notices[k] += int'(core_fill_valid[k]);
      if (watch_credits[k] - watch_notices[k] > watch_most[k])
        watch_most[k] = watch_credits[k] - watch_notices[k];
      if (core_fill_credit[k] && watch_credits[k] - watch_notices[k] > NUM_CREDITS)
        fail($sformatf("core %0d holds %0d credits at A+%0d, counted from A+5", k, watch_credits[k] - watch_notices[k],
                       offset));
    end

    for (int j = 0; j < NUM_SLICES; j++) begin
      if (watch_lk_ready[j] >= 0)
        continue;
      if (slice_lk_ready[j] && edge_next >= open_edge) begin
        watch_lk_ready[j] = edge_next;
        continue;
      end
      if (slice_lk_ready[j])
        fail($sformatf("slice %0d lk_ready is 1 at A+%0d, before the sweep ends", j, offset));
      if (slice_lr_valid[j])
        fail($sformatf("slice %0d lr_valid is 1 at A+%0d, before the sweep ends", j, offset));
      if (slice_vic_valid[j])
        fail($sformatf("slice %0d vic_valid is 1 at A+%0d, before the sweep ends", j, offset));
    end
  endfunction

  // SAMPLE: BROADCAST GAPS
  // A broadcast edge without a lookup, while an accepted lookup could have taken it, is a gap cycle.
  function void sample_gaps();
    longint broadcast;
    bit     waiting;
    if (!gap_watch || core_in_reset)
      return;
    for (int k = 0; k < NUM_CORES; k++) begin
      if (core_fill_credit[k])
        gap_credit_edges[k].push_back(edge_next);
      if (core_notice[k] != null)
        gap_notice_edges[k].push_back(edge_next);
    end
    broadcast = edge_next - LOOKUP_LATENCY;
    if (gap_stream_end >= 0 || broadcast < gap_from)
      return;
    if (slice_lr_valid != '0) begin
      gap_responses++;
      return;
    end
    waiting = 0;
    foreach (outstanding[i])
      if (outstanding[i].accept_edge <= edge_next - 1 - LOOKUP_LATENCY)
        waiting = 1;
    if (!waiting) begin
      gap_stream_end = broadcast;
      return;
    end
    if (gap_starts.size() > 0 && gap_starts[gap_starts.size() - 1] + gap_lengths[gap_lengths.size() - 1] == broadcast)
      gap_lengths[gap_lengths.size() - 1]++;
    else begin
      gap_starts.push_back(broadcast);
      gap_lengths.push_back(1);
    end
  endfunction

  function void sample_all();
    sample_axi();
    sample_cores();
    if (window_open) begin
      window_trace.push_back(int'(window_beats - window_beats_last));
      window_beats_last = window_beats;
      for (int k = 0; k < NUM_CORES; k++) begin
        int lines;
        lines = 0;
        for (int j = 0; j < NUM_SLICES; j++)
          lines += xbar_lines[k * NUM_SLICES + j].size();
        if (lines > table_most)
          table_most = lines;
        if (lines_for_stalled(k) > table_most_stalled)
          table_most_stalled = lines_for_stalled(k);
      end
    end
    sample_lookups();
    sample_gaps();
    sample_probes();
    sample_slices();
    sample_sweep_end();
    sample_reset_edges();
    check_misses();
    if (!core_in_reset) begin
      longint cutoff;
      cutoff = (outstanding.size() > 0 ? outstanding[0].accept_edge : edge_next) + 2;
      foreach (model[k])
        model[k].commit(cutoff);
    end
    if (!core_in_reset && edge_next == core_release_edge + SWEEP_LIMIT)
      for (int k = 0; k < NUM_CORES; k++)
        if (!core_vic_ready[k] && !core_lag_window())
          fail($sformatf("core %0d vic_ready still 0 at R+%0d", k, SWEEP_LIMIT));
  endfunction

  // MAIN LOOP
  initial begin : cycle_loop
    @(posedge clk);
    forever begin
      @(negedge clk);
      drive_resets();
      drive_cores();
      drive_slices();
      drive_axi();
      #(period_ns * 0.3);
      sample_all();
      edge_next++;
    end
  end

  // LOOKUP TRAFFIC
  function addr_t address_in_bank(logic [1:0] bank);
    addr_t address;
    address = random.address();
    address[8:7] = address[4:3] ^ address[6:5] ^ bank;
    return address;
  endfunction

  // The requester is drawn from a generator of its own, so the rest of the traffic stays as it was.
  function void push_lookup(addr_t address, longint not_before, logic [7:0] must_cover, int src = -1,
                            miss_item miss = null);
    lookup_item item;
    item = new();
    item.slice = home_of(address);
    item.id = next_id[item.slice];
    next_id[item.slice]++;
    item.address = address;
    item.src = src < 0 ? src_random.below(NUM_CORES) : src;
    item.not_before = not_before;
    item.must_cover = must_cover;
    item.must_probe = '0;
    item.must_inflight = '0;
    item.must_settle = '0;
    if (miss == null) begin
      miss = new();
      miss.address = address;
      miss.slice = item.slice;
      miss.src = item.src;
      miss.miss_edge = not_before > edge_next ? not_before : edge_next;
      miss.arrived = '0;
      miss.crossing = '0;
      miss.finish = MISS_OPEN;
      misses.push_back(miss);
    end
    item.miss = miss;
    slice_queue[item.slice].push_back(item);
  endfunction

  function lookup_item last_lookup(addr_t address);
    return slice_queue[home_of(address)][slice_queue[home_of(address)].size() - 1];
  endfunction

  function int queued_lookups();
    int total;
    total = 0;
    foreach (slice_queue[j])
      total += slice_queue[j].size();
    return total;
  endfunction

  // A lookup of a line that a core holds serves that core's miss in about half the cases, so that
  // both own and other cores' tags are found.
  function addr_t pick_lookup_address(output logic [7:0] must_cover, output int src);
    int choice;
    int core;
    must_cover = '0;
    src = src_random.below(NUM_CORES);
    if (lookup_list.size() > 0) begin
      lookup_turn = (lookup_turn + 1) % lookup_list.size();
      return lookup_list[lookup_turn];
    end
    if (lookup_bank_only)
      return address_in_bank(lookup_bank);
    choice = random.below(100);
    core = random.below(NUM_CORES);
    if (src_random.chance(50))
      src = core;
    if (choice < lookup_held_percent && side[core].held.size() > 0) begin
      addr_t address;
      address = side[core].any_held();
      if (watch_stable)
        for (int k = 0; k < NUM_CORES; k++)
          if (stable_line[k].exists(address))
            must_cover[k] = 1;
      return address;
    end
    if (choice < lookup_held_percent + lookup_recent_percent && side[core].recent.size() > 0) begin
      addr_t address;
      address = side[core].any_recent();
      if (watch_stable)
        for (int k = 0; k < NUM_CORES; k++)
          if (stable_line[k].exists(address))
            must_cover[k] = 1;
      return address;
    end
    if (side[core].mode == ADDRESS_RANDOM)
      return random.address();
    return side[core].fresh_address() ^ 38'(random.below(4) << 3);
  endfunction

  function void traffic_step();
    if (victims_on)
      for (int k = 0; k < NUM_CORES; k++) begin
        side[k].avoid_homes = '0;
        if (stall_line_cap > 0) begin
          logic [7:0] stalled;
          int         waiting;
          stalled = stalled_slices();
          waiting = lines_for_stalled(k);
          foreach (side[k].lines[i])
            waiting += int'(stalled[home_of(side[k].lines[i].address)]);
          if (core_line[k] != null && core_line[k].beat_edges[0] < 0)
            waiting += int'(stalled[home_of(core_line[k].address)]);
          if (waiting >= stall_line_cap)
            side[k].avoid_homes = stalled;
        end
      end
    if (victims_on)
      for (int k = 0; k < NUM_CORES; k++)
        if (side[k].lines.size() < 2 && side[k].notices.size() < 24) begin
          if (side[k].held.size() < 8) begin
            void'(side[k].fill_one());
          end
          else begin
            int offered;
            offered = side[k].lines.size();
            side[k].replace_one('0, 0);
            // a victim drawn for a stalled slice is drawn again
            for (int attempt = 0; attempt < 8 && side[k].avoid_homes != 0 && side[k].lines.size() == offered; attempt++)
              side[k].replace_one('0, 0);
          end
        end
    if (lookups_on && (lookup_chance >= 100 || random.chance(lookup_chance)))
      while (queued_lookups() < lookup_backlog) begin
        logic [7:0] must_cover;
        addr_t      address;
        int         src;
        address = pick_lookup_address(must_cover, src);
        if (src == lookup_not_src)
          src = (src + 1) % NUM_CORES;
        push_lookup(address, 0, must_cover, src);
      end
  endfunction

  initial begin : traffic
    forever begin
      @(posedge clk);
      if (traffic_on && !core_in_reset)
        traffic_step();
    end
  end

  // RUN TASKS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function void all_ready();
    for (int j = 0; j < NUM_SLICES; j++) begin
      slice_ready_percent[j] = 100;
      slice_stalled[j] = 0;
      midline_core[j] = -1;
      midline_edge[j] = -1;
      midline_hold[j] = 0;
    end
    for (int k = 0; k < NUM_CORES; k++) begin
      bp_ready_percent[k] = 100;
      bp_stalled[k] = 0;
    end
    victim_gap_percent = 0;
    lookup_bank_only = 0;
    lookup_chance = 100;
    slice_toggle = 0;
  endfunction

  function bit idle();
    if (outstanding.size() > 0 || queued_lookups() > 0 || axi_now != null || axi_queue.size() > 0)
      return 0;
    for (int k = 0; k < NUM_CORES; k++) begin
      if (probes[k].size() > 0 || core_line[k] != null || side[k].lines.size() > 0 || side[k].notices.size() > 0)
        return 0;
      if (side[k].credits != NUM_CREDITS)
        return 0;
    end
    for (int j = 0; j < NUM_SLICES; j++)
      if (slice_line[j] != null)
        return 0;
    foreach (xbar_lines[i])
      if (xbar_lines[i].size() > 0)
        return 0;
    return 1;
  endfunction

  function string busy_list();
    string text;
    text = $sformatf("lookups queued %0d outstanding %0d;", queued_lookups(), outstanding.size());
    for (int k = 0; k < NUM_CORES; k++)
      text = {text, $sformatf(" core %0d: probes %0d lines %0d notices %0d credits %0d;", k, probes[k].size(),
                              side[k].lines.size() + (core_line[k] != null), side[k].notices.size(), side[k].credits)};
    foreach (xbar_lines[i])
      if (xbar_lines[i].size() > 0)
        text = {text, $sformatf(" core %0d to slice %0d: %0d undelivered;", i / NUM_SLICES, i % NUM_SLICES,
                                xbar_lines[i].size())};
    return text;
  endfunction

  task automatic settle(int limit);
    longint start;
    traffic_on = 0;
    all_ready();
    start = edge_next;
    while (!idle() && edge_next - start < limit)
      @(posedge clk);
    if (!idle())
      fail({"traffic did not drain: ", busy_list()});
    cycles(12);
  endtask

  task automatic wait_sweep();
    while (core_in_reset || core_reset_request > 0)
      @(posedge clk);
    while (edge_next <= core_release_edge + SWEEP_LIMIT + NUM_CREDITS + 4)
      @(posedge clk);
  endtask

  task automatic reset_core(int length);
    core_reset_request = length;
    while (!core_in_reset)
      @(posedge clk);
  endtask

  task automatic reset_registers(int length);
    reg_reset_request = length;
    while (!reg_in_reset)
      @(posedge clk);
    while (reg_in_reset || reg_reset_request > 0)
      @(posedge clk);
  endtask

  task automatic start_up();
    reset_core(16);
    reg_reset_request = 16;
    wait_sweep();
  endtask

  // REGISTER ACCESS
  function axi_item reg_post(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_item item;
    item = new();
    item.write = write;
    item.address = address;
    item.data = data;
    item.strobe = strobe;
    item.offer_edge = -1;
    item.accept_edge = -1;
    item.data_edge = -1;
    axi_queue.push_back(item);
    return item;
  endfunction

  task automatic reg_wait(axi_item item);
    longint start;
    start = edge_next;
    while (!item.done && !item.aborted && edge_next - start < 600)
      @(posedge clk);
    if (!item.done && !item.aborted) begin
      fail($sformatf("register %s of %03x got no answer", item.write ? "write" : "read", item.address));
      item.aborted = 1;
      if (axi_now == item)
        axi_now = null;
      foreach (axi_queue[i])
        if (axi_queue[i] == item)
          axi_queue.delete(i);
    end
  endtask

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output axi_item item);
    item = reg_post(write, address, data, strobe);
    reg_wait(item);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_item item;
    reg_access(0, address, '0, 4'hf, item);
    data = item.read_data;
    response = item.done ? item.response : 2'bxx;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    axi_item item;
    reg_access(1, address, data, 4'hf, item);
    response = item.done ? item.response : 2'bxx;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic [1:0] response,
                            string what);
    logic [31:0] data;
    logic [1:0]  answer;
    reg_read(address, data, answer);
    if (answer !== response)
      fail($sformatf("%s: read of %03x answered %b", what, address, answer));
    else if (response == OKAY && (data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03x gave %08x, expected %08x", what, address, data & mask, expected & mask));
  endtask

  task automatic reg_expect_write(logic [11:0] address, logic [31:0] data, logic [1:0] response, string what);
    logic [1:0] answer;
    reg_write(address, data, answer);
    if (answer !== response)
      fail($sformatf("%s: write of %03x answered %b", what, address, answer));
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    logic [1:0]  answer;
    reg_expect(REG_LOOKUPS, 32'(count_lookups), '1, OKAY, {what, " LOOKUPS"});
    for (int k = 0; k < NUM_CORES; k++) begin
      reg_expect(reg_victims(k), 32'(count_victims[k]), '1, OKAY, $sformatf("%s VICTIMS_%0d", what, k));
      reg_expect(reg_victims(k) + 12'h4, 32'(count_notices[k]), '1, OKAY, $sformatf("%s NOTICES_%0d", what, k));
      reg_expect(reg_victims(k) + 12'h8, 32'(count_probes[k]), '1, OKAY, $sformatf("%s PROBES_%0d", what, k));
      reg_read(reg_victims(k) + 12'hc, data, answer);
      if (answer !== OKAY || data < 32'(count_perr_low[k]) || data > 32'(count_perr_high[k]))
        fail($sformatf("%s PERRS_%0d read %0d, expected %0d to %0d", what, k, data, count_perr_low[k],
                       count_perr_high[k]));
    end
  endtask

  function void print_counts();
    $display("SUMMARY test=%s seed=%0d edges=%0d lookups=%0d responses=%0d (%0d later than %0d cycles) probes=%0d back-probes=%0d lines=%0d delivered=%0d notices=%0d errors=%0d",
             test_name, seed, edge_next, total_lookups, count_responses, count_slow_responses, LOOKUP_LATENCY,
             total_probes, count_bp, total_lines, count_lines_delivered, total_notices, errors);
    $display("MISSES from a core %0d, in flight %0d, from a victim %0d (%0d on an empty response), from memory %0d (%0d after a false hit); %0d repeated, %0d crossed back-probes, %0d open; %0d own lookups spared a probe",
             count_miss_ends[MISS_CORE], count_miss_ends[MISS_INFLIGHT], count_miss_ends[MISS_VICTIM], count_slice_rule,
             count_miss_ends[MISS_MEMORY], count_false_hits, count_repeats, count_crossings, misses.size(),
             count_own);
  endfunction

  task automatic finish_run();
    print_counts();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Lines that each core holds, installed and written before the run goes on
  task automatic warm_up(int lines_per_core);
    for (int k = 0; k < NUM_CORES; k++) begin
      int tries;
      tries = 0;
      while (side[k].held.size() < lines_per_core && tries < 4 * lines_per_core) begin
        void'(side[k].fill_one());
        tries++;
      end
    end
    settle(400);
  endtask

  function void open_window();
    window_open = 1;
    window_start = edge_next;
    window_lookups = 0;
    window_beats = 0;
    window_beats_last = 0;
    window_trace.delete();
    table_most = 0;
    table_most_stalled = 0;
    table_waits = 0;
    table_waits_running = 0;
    foreach (window_core_beats[k])
      window_core_beats[k] = 0;
  endfunction

  function void close_window();
    window_open = 0;
    window_end = edge_next;
  endfunction

  function real window_rate(longint count);
    return real'(count) / real'(window_end - window_start);
  endfunction

  // Lowest victim rate over any span of the window, with its first and last edge
  function real lowest_rate(int span, output longint first_edge, output longint last_edge);
    int sum;
    int lowest;
    first_edge = window_start;
    last_edge = window_start + span - 1;
    if (window_trace.size() < span)
      return 0.0;
    sum = 0;
    for (int i = 0; i < span; i++)
      sum += window_trace[i];
    lowest = sum;
    for (int i = span; i < window_trace.size(); i++) begin
      sum += window_trace[i] - window_trace[i - span];
      if (sum < lowest) begin
        lowest = sum;
        first_edge = window_start + i - span + 1;
        last_edge = window_start + i;
      end
    end
    return real'(lowest) / real'(span);
  endfunction

  // RUN: WORKLOAD AND STRIDES
  task automatic workload_phase(address_mode_t mode, int length, output real lookup_rate, output real victim_rate);
    start_up();
    for (int k = 0; k < NUM_CORES; k++)
      side[k].mode = mode;
    all_ready();
    warm_up(24);
    worst_probe_latency = 0;
    lookup_backlog = 3;
    lookup_held_percent = 45;
    lookup_recent_percent = 15;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(80);
    expect_no_stall = 1;
    open_window();
    cycles(length);
    close_window();
    expect_no_stall = 0;
    settle(800);
    check_counters("after the workload");
    lookup_rate = window_rate(window_lookups);
    victim_rate = window_rate(window_beats);
    $display("window of %0d cycles: %0d lookups, %0d victim beats", window_end - window_start, window_lookups,
             window_beats);
    if (lookup_rate < 0.99)
      fail($sformatf("lookup rate %0.3f", lookup_rate));
    if (victim_rate < 7.99)
      fail($sformatf("victim rate %0.3f", victim_rate));
    if (worst_probe_latency > PROBE_BOUND)
      fail($sformatf("probe latency %0d", worst_probe_latency));
  endtask

  // The workload run also repeats both strides, so that their rates are figures of the same run.
  task automatic run_workload(address_mode_t mode, int length, bit figures);
    real lookup_rate;
    real victim_rate;
    workload_phase(mode, length, lookup_rate, victim_rate);
    if (!figures) begin
      $display("stride lookup_rate %0.3f victim_rate %0.3f probe_latency %0d", lookup_rate, victim_rate,
               worst_probe_latency);
      return;
    end
    $display("FIGURE lookup_rate %0.3f", lookup_rate);
    $display("FIGURE victim_rate %0.3f", victim_rate);
    $display("FIGURE probe_latency %0d", worst_probe_latency);
    workload_phase(ADDRESS_STRIDE_2K, 800, lookup_rate, victim_rate);
    $display("FIGURE stride2k_lookup_rate %0.3f", lookup_rate);
    $display("FIGURE stride2k_victim_rate %0.3f", victim_rate);
    workload_phase(ADDRESS_STRIDE_4K, 800, lookup_rate, victim_rate);
    $display("FIGURE stride4k_lookup_rate %0.3f", lookup_rate);
    $display("FIGURE stride4k_victim_rate %0.3f", victim_rate);
  endtask

  // RUN: STRIDED BACKLOG
  // Each core sends every line to its own slice, one every four cycles, and every slice stops for
  // a short while. The partitions are then left with lines for slices that are ready again, and
  // new lines of the same slice queue behind them. With far fewer lines undelivered than entries,
  // no core may be stalled, so that backlog must go out at least as fast as the core adds to it.
  task automatic run_stride_backlog();
    real rate;
    start_up();
    for (int k = 0; k < NUM_CORES; k++)
      side[k].mode = ADDRESS_STRIDE_2K;
    all_ready();
    warm_up(24);
    lookup_backlog = 2;
    lookup_held_percent = 40;
    lookup_recent_percent = 20;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(80);

    @(quarter_edge);
    foreach (slice_stalled[j])
      slice_stalled[j] = 1;
    cycles(BACKLOG_STALL);
    @(quarter_edge);
    foreach (slice_stalled[j])
      slice_stalled[j] = 0;
    count_lines_delivered = 0;
    expect_no_stall = 1;
    open_window();
    cycles(800);
    close_window();
    expect_no_stall = 0;
    rate = window_rate(window_beats);
    $display("stride_backlog: every slice stalled for %0d cycles, then %0d cycles with %0d lines delivered, victim rate %0.3f, at most %0d lines of one core undelivered",
             BACKLOG_STALL, window_end - window_start, count_lines_delivered, rate, table_most);
    if (rate < 7.99)
      fail($sformatf("stride_backlog: victim rate %0.3f with every slice ready again", rate));
    settle(800);
    check_counters("after the strided backlog");
  endtask

  // RUN: ONE SLICE STALLED
  task automatic stall_traffic();
    start_up();
    all_ready();
    warm_up(24);
    lookup_backlog = 2;
    lookup_held_percent = 40;
    lookup_recent_percent = 20;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(60);
  endtask

  task automatic report_stall_window(string name, int others_needed);
    longint first_edge;
    longint last_edge;
    real    lowest;
    real    rate;
    rate = window_rate(window_beats);
    lowest = lowest_rate(RATE_SPAN, first_edge, last_edge);
    $display("%s: %0d cycles, %0d lines delivered to the other slices, victim rate %0.3f", name,
             window_end - window_start, count_lines_delivered, rate);
    $display("%s minimum rate %0.3f over cycles %0d to %0d", name, lowest, first_edge, last_edge);
    $display("%s: at most %0d lines of one core between first beat and delivery, %0d of them for stalled slices",
             name, table_most, table_most_stalled);
    if (rate < 7.99)
      fail($sformatf("%s: victim rate %0.3f with stalled slices", name, rate));
    if (count_lines_delivered < others_needed)
      fail($sformatf("%s: only %0d lines reached the other slices", name, count_lines_delivered));
  endtask

  // A core's lines for the stalled slice are kept to half the table, since random homes over many
  // seeds would otherwise fill a table now and then, and a full table may stall the core.
  task automatic run_slice_stall();
    int stalled;
    stall_traffic();
    stalled = 3;
    count_lines_delivered = 0;
    stall_line_cap = STALL_LINE_CAP;
    stall_excuse = 1;
    slice_stalled[stalled] = 1;
    expect_no_stall = 1;
    open_window();
    cycles(STALL_WINDOW);
    close_window();
    expect_no_stall = 0;
    stall_excuse = 0;
    for (int k = 0; k < NUM_CORES; k++)
      $display("core %0d: %0d lines waiting for slice %0d, %0d lines still to offer", k,
               xbar_lines[k * NUM_SLICES + stalled].size(), stalled, side[k].lines.size());
    $display("slice_stall seed %0d:", seed);
    report_stall_window("slice_stall", 600);
    slice_stalled[stalled] = 0;
    cycles(100);
    stall_line_cap = 0;
    settle(800);
    check_counters("after the slice stall");
  endtask

  // RUN: TWO SLICES STALLED
  // A core gives at most one line every four cycles. Over this window that is at most
  // N_INFLIGHT - TRANSIT_ENTRIES lines, so even if all were for the stalled slices the table keeps
  // room for the lines on their way, and no core may stall.
  task automatic run_slice_stall_two();
    int first;
    int second;
    int length;
    stall_traffic();
    first = random.below(NUM_SLICES);
    second = (first + 1 + random.below(NUM_SLICES - 1)) % NUM_SLICES;
    length = 4 * (N_INFLIGHT - TRANSIT_ENTRIES) - 4;
    $display("slice_stall_two: slices %0d and %0d stalled for %0d cycles, at most %0d first beats of a core",
             first, second, length, (length + 3) / 4);
    count_lines_delivered = 0;
    slice_stalled[first] = 1;
    slice_stalled[second] = 1;
    expect_no_stall = 1;
    open_window();
    cycles(length);
    close_window();
    expect_no_stall = 0;
    report_stall_window("slice_stall_two", 60);
    if (table_most_stalled >= N_INFLIGHT)
      fail($sformatf("slice_stall_two: %0d lines waiting for the stalled slices", table_most_stalled));
    slice_stalled[first] = 0;
    slice_stalled[second] = 0;
    settle(800);
    check_counters("after the two slices stalled");
  endtask

  // RUN: SLICE STALLED INSIDE A LINE
  // Slices stop right after taking the first beat of a line of a chosen core: the first two stop
  // taking any beat, the third refuses only the last beat. Lookups of the caught lines while they
  // are held must find them in flight, since a line's done report waits for its last beat.
  task automatic stop_inside_lines(string name, int slices [3], int cores [3], int first, int count);
    lookup_item item;
    longint start;
    longint released;
    bit     all_caught;
    for (int i = first; i < first + count; i++) begin
      midline_core[slices[i]] = cores[i];
      midline_hold[slices[i]] = i == 2;
      midline_edge[slices[i]] = -1;
    end

    start = edge_next;
    do begin
      @(posedge clk);
      all_caught = 1;
      for (int i = first; i < first + count; i++)
        all_caught &= midline_edge[slices[i]] >= 0 && midline_edge[slices[i]] < edge_next - 1;
    end while (!all_caught && edge_next - start < 300);

    @(quarter_edge);
    for (int i = first; i < first + count; i++) begin
      midline_line[i] = slice_line[slices[i]];
      if (midline_edge[slices[i]] < 0 || midline_line[i] == null || midline_line[i].core != cores[i]) begin
        fail($sformatf("%s: slice %0d did not stop inside a line of core %0d", name, slices[i], cores[i]));
        midline_line[i] = null;
      end
      else begin
        $display("%s: slice %0d holds line %h of core %0d after its first beat at edge %0d%s", name,
                 slices[i], midline_line[i].address, cores[i], midline_edge[slices[i]],
                 midline_hold[slices[i]] ? ", refusing only the last beat" : "");
      end
    end

    for (int round = 0; round < 3; round++) begin
      for (int i = first; i < first + count; i++)
        if (midline_line[i] != null) begin
          push_lookup(midline_line[i].address, 0, '0, (cores[i] + 1) % NUM_CORES);
          item = last_lookup(midline_line[i].address);
          item.must_inflight[cores[i]] = 1;
        end
      cycles(100);
      @(quarter_edge);
    end

    released = edge_next;
    for (int i = first; i < first + count; i++) begin
      midline_core[slices[i]] = -1;
      midline_edge[slices[i]] = -1;
      slice_stalled[slices[i]] = 0;
      slice_hold_last[slices[i]] = 0;
      midline_released[i] = released;
    end
    for (int d = 0; d < 12; d += 3)
      for (int i = first; i < first + count; i++)
        if (midline_line[i] != null)
          push_lookup(midline_line[i].address, released + d, '0, (cores[i] + 1) % NUM_CORES);
  endtask

  // With one slice stopped at a time the rule for one stalled slice holds. With all three at once
  // no rate is promised, and the run shows how long the cores wait. A core's first beat may then
  // be refused only while every entry may be taken.
  task automatic run_slice_stall_midline(bit together);
    int     slices [3];
    int     cores [3];
    string  name;
    longint first_edge;
    longint last_edge;
    real    lowest;
    name = together ? "slice_stall_midline_three" : "slice_stall_midline";
    stall_traffic();
    slices[0] = random.below(NUM_SLICES);
    slices[1] = (slices[0] + 1 + random.below(NUM_SLICES - 1)) % NUM_SLICES;
    do
      slices[2] = random.below(NUM_SLICES);
    while (slices[2] == slices[0] || slices[2] == slices[1]);
    cores[0] = random.below(NUM_CORES);
    cores[1] = (cores[0] + 1 + random.below(NUM_CORES - 1)) % NUM_CORES;
    do
      cores[2] = random.below(NUM_CORES);
    while (cores[2] == cores[0] || cores[2] == cores[1]);
    stall_line_cap = STALL_LINE_CAP;
    count_lines_delivered = 0;
    foreach (midline_line[i])
      midline_line[i] = null;
    if (together)
      table_rule = 1;
    else begin
      stall_excuse = 1;
      expect_no_stall = 1;
    end
    open_window();

    if (together) begin
      stop_inside_lines(name, slices, cores, 0, 3);
      cycles(30);
    end
    else begin
      // A released slice is left to work off its backlog before the next one stops, since the
      // lines of every core that queued for it still hold entries while it drains.
      for (int i = 0; i < 3; i++) begin
        longint start;
        int     backlog;
        stop_inside_lines(name, slices, cores, i, 1);
        start = edge_next;
        do begin
          @(posedge clk);
          backlog = 0;
          for (int k = 0; k < NUM_CORES; k++)
            backlog += xbar_lines[k * NUM_SLICES + slices[i]].size();
        end while (backlog > NUM_CORES && edge_next - start < 600);
        $display("%s: slice %0d worked off its backlog in %0d cycles", name, slices[i], edge_next - start);
        cycles(30);
      end
    end

    close_window();
    expect_no_stall = 0;
    stall_excuse = 0;
    table_rule = 0;
    if (together) begin
      lowest = lowest_rate(RATE_SPAN, first_edge, last_edge);
      $display("%s: %0d cycles, %0d lines delivered, victim rate %0.3f, lowest %0.3f over cycles %0d to %0d", name,
               window_end - window_start, count_lines_delivered, window_rate(window_beats), lowest, first_edge,
               last_edge);
      $display("%s: at most %0d lines of one core undelivered, %0d of them for stalled slices", name, table_most,
               table_most_stalled);
      $display("%s: first beats refused in %0d core cycles, with up to %0d lines for running slices undelivered",
               name, table_waits, table_waits_running);
      if (count_lines_delivered < 300)
        fail($sformatf("%s: only %0d lines reached the other slices", name, count_lines_delivered));
    end
    else begin
      report_stall_window(name, 600);
    end

    cycles(100);
    stall_line_cap = 0;
    settle(800);
    for (int i = 0; i < 3; i++)
      if (midline_line[i] != null && midline_line[i].delivered_edge < midline_released[i])
        fail($sformatf("%s: line %h delivered at edge %0d while its slice was held", name, midline_line[i].address,
                       midline_line[i].delivered_edge));
    check_counters("after the stalls inside lines");
  endtask

  // RUN: SLICE BUSY, THEN STALLED
  // Slice J stays ready while the other cores send it only their own lines, so that it serves
  // them in turn and core P's lines for J queue behind theirs. J then stalls, and P, whose later
  // lines go to the other slices, must go on taking a line every four cycles. Which of P's
  // undelivered lines are held by the crossbar and which by P's partition is not seen at the
  // ports, so the run checks P's rate and not the crossbar's count.
  task automatic run_slice_busy_then_stalled();
    int     slice;
    int     core;
    int     queued;
    addr_t  busy [NUM_CORES][$];
    addr_t  own [$];
    pf_line own_victims [$];
    pf_line last_for_slice;
    longint start;
    real    rate;
    start_up();
    all_ready();
    slice = random.below(NUM_SLICES);
    core = random.below(NUM_CORES);

    // installs
    for (int k = 0; k < NUM_CORES; k++)
      if (k != core)
        for (int i = 0; i < 24; i++) begin
          busy[k].push_back(line_for_slice(k, slice));
          void'(side[k].take(busy[k][i], side[k].free_way(set_of(busy[k][i])), 0));
        end
    for (int i = 0; i < 56; i++) begin
      bit for_slice;
      for_slice = i < 4 || (i < 12 && i % 2 == 0);
      own.push_back(line_for_slice(core, for_slice ? slice : (slice + 1 + random.below(NUM_SLICES - 1)) % NUM_SLICES));
      void'(side[core].take(own[i], side[core].free_way(set_of(own[i])), 0));
    end
    settle(1500);

    // busy slice
    expect_no_stall = 1;
    stall_excuse = 1;
    for (int k = 0; k < NUM_CORES; k++)
      foreach (busy[k][i])
        void'(side[k].give_up(busy[k][i], random.chance(50)));
    foreach (own[i]) begin
      own_victims.push_back(side[core].give_up(own[i], random.chance(50)));
      if (home_of(own[i]) == 3'(slice))
        last_for_slice = own_victims[i];
    end
    start = edge_next;
    while (last_for_slice.beat_edges[0] < 0 && edge_next - start < 400)
      @(posedge clk);
    cycles(2 + random.below(4));

    // stalled slice
    @(quarter_edge);
    slice_stalled[slice] = 1;
    queued = xbar_lines[core * NUM_SLICES + slice].size();
    $display("slice_busy_then_stalled: slice %0d stalls at edge %0d with %0d lines of core %0d undelivered", slice,
             edge_next, queued, core);
    if (queued < 4)
      fail($sformatf("slice_busy_then_stalled: only %0d lines of core %0d queued for slice %0d", queued, core, slice));
    open_window();
    start = edge_next;
    while (own_victims[own_victims.size() - 1].beat_edges[3] < 0 && edge_next - start < 600)
      @(posedge clk);
    close_window();
    expect_no_stall = 0;
    stall_excuse = 0;
    rate = window_rate(window_core_beats[core]);
    $display("slice_busy_then_stalled: core %0d took %0d beats in %0d cycles, %0.3f a cycle, with %0d lines for slice %0d",
             core, window_core_beats[core], window_end - window_start, rate,
             xbar_lines[core * NUM_SLICES + slice].size(), slice);
    if (rate < 0.99)
      fail($sformatf("slice_busy_then_stalled: core %0d took %0.3f beats a cycle", core, rate));

    cycles(20);
    slice_stalled[slice] = 0;
    settle(1500);
    check_counters("after the busy slice stalled");
  endtask

  // RUN: LANDING ORDER
  // Core P and three other cores send only lines for slice J, which takes a beat in 60% of cycles.
  // J then often owes a second beat to another partition while a line W of P waits for it, and
  // P's next line L for J lands soon after. The order check of every run compares each line that
  // opens at a slice with the oldest undelivered line of its core for that slice.
  task automatic run_landing_order();
    int     slice;
    int     core;
    int     others [3];
    int     owed;
    int     pairs;
    addr_t  lines [NUM_CORES][$];
    pf_line victims [$];
    longint start;
    bit     done;
    start_up();
    all_ready();
    slice = random.below(NUM_SLICES);
    core = random.below(NUM_CORES);
    for (int i = 0; i < 3; i++)
      others[i] = (core + 1 + 2 * i) % NUM_CORES;

    // installs
    for (int i = 0; i < 20; i++) begin
      lines[core].push_back(line_for_slice(core, slice));
      void'(side[core].take(lines[core][i], side[core].free_way(set_of(lines[core][i])), 0));
      foreach (others[o]) begin
        lines[others[o]].push_back(line_for_slice(others[o], slice));
        void'(side[others[o]].take(lines[others[o]][i], side[others[o]].free_way(set_of(lines[others[o]][i])), 0));
      end
    end
    settle(1000);

    slice_ready_percent[slice] = 60;
    foreach (lines[core][i])
      victims.push_back(side[core].give_up(lines[core][i], random.chance(50)));
    foreach (others[o])
      foreach (lines[others[o]][i])
        void'(side[others[o]].give_up(lines[others[o]][i], random.chance(50)));

    // A second beat of another core refused while two lines of P for J are undelivered
    owed = 0;
    start = edge_next;
    do begin
      @(posedge clk);
      if (slice_vic_valid[slice] && slice_vic_last[slice] && !slice_vic_ready[slice]
          && slice_vic_src[slice] != 3'(core) && xbar_lines[core * NUM_SLICES + slice].size() >= 2)
        owed++;
      done = 1;
      foreach (victims[i])
        done &= victims[i].delivered_edge >= 0;
    end while (!done && edge_next - start < 1500);

    pairs = 0;
    for (int i = 1; i < victims.size(); i++) begin
      if (victims[i].beat_edges[0] >= 0 && victims[i].beat_edges[0] < victims[i - 1].delivered_edge)
        pairs++;
      if (victims[i].delivered_edge >= 0 && victims[i].delivered_edge <= victims[i - 1].delivered_edge)
        fail($sformatf("landing_order: line %h of core %0d reached slice %0d before line %h", victims[i].address, core,
                       slice, victims[i - 1].address));
    end
    $display("landing_order: %0d lines of core %0d to slice %0d, %0d taken from the core while the previous one waited, %0d cycles with a second beat owed to another core",
             victims.size(), core, slice, pairs, owed);
    if (pairs == 0 || owed == 0)
      fail("landing_order: no line of the core landed while the slice owed another core a second beat");
    settle(1500);
    check_counters("after the landing order");
  endtask

  // RUN: CORE RESET WITH LINES IN THE CROSSBAR
  // With every slice stalled, one core gives up a line for each of seven slices, so the crossbar
  // holds as many of its lines as it has room for and the rest wait in the partition. Either a
  // core-domain reset drops them, or the slices resume and every line must arrive. Each core has
  // two such resets, each followed by a fill that the slices release, because a crossbar that kept
  // its credit count over a reset may drift by one credit a reset before a line is lost.
  task automatic crossbar_lines(int core, bit reset);
    addr_t  lines [NUM_SLICES - 1];
    pf_line victims [NUM_SLICES - 1];
    longint start;
    bit     taken;
    foreach (lines[i]) begin
      lines[i] = line_for_slice(core, (core + i) % NUM_SLICES);
      void'(side[core].take(lines[i], side[core].free_way(set_of(lines[i])), 0));
    end
    settle(400);

    foreach (slice_stalled[j])
      slice_stalled[j] = 1;
    foreach (lines[i])
      victims[i] = side[core].give_up(lines[i], random.chance(50));
    start = edge_next;
    do begin
      @(posedge clk);
      taken = 1;
      foreach (victims[i])
        taken &= victims[i].beat_edges[3] >= 0;
    end while (!taken && edge_next - start < 200);
    cycles(20);
    if (!taken)
      fail($sformatf("crossbar_reset: core %0d did not give up %0d lines with every slice stalled", core,
                     NUM_SLICES - 1));

    if (reset) begin
      reset_core(6);
      wait_sweep();
      all_ready();
      return;
    end
    @(quarter_edge);
    foreach (slice_stalled[j])
      slice_stalled[j] = 0;
    cycles(200);
    foreach (victims[i])
      if (victims[i].delivered_edge < 0)
        fail($sformatf("crossbar_reset: line %h of core %0d for slice %0d not delivered 200 cycles after the slices resumed",
                       victims[i].address, core, home_of(victims[i].address)));
    settle(400);
  endtask

  task automatic run_crossbar_reset();
    start_up();
    all_ready();
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < NUM_CORES; k++) begin
        crossbar_lines(k, 1);
        crossbar_lines(k, 0);
      end
    $display("crossbar_reset: every core filled the crossbar before a core reset and again after it, twice");
    check_counters("after the resets with lines in the crossbar");
  endtask

  // RUN: L3 STALLED WITH FULL TABLES
  task automatic run_l3_stall();
    int accepted [NUM_CORES];
    start_up();
    all_ready();
    for (int k = 0; k < NUM_CORES; k++) begin
      side[k].invalidate_percent = 0;
      side[k].narrow_sets = 8;
    end
    warm_up(64);
    for (int k = 0; k < NUM_CORES; k++)
      foreach (side[k].held[i])
        stable_line[k][side[k].held[i]] = 1;
    watch_stable = 1;
    for (int j = 0; j < NUM_SLICES; j++)
      slice_stalled[j] = 1;
    for (int k = 0; k < NUM_CORES; k++)
      accepted[k] = int'(count_victims[k]);
    lookup_backlog = 2;
    lookup_held_percent = 60;
    lookup_recent_percent = 40;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(500);
    lookups_on = 0;
    victims_on = 0;
    cycles(40);
    for (int k = 0; k < NUM_CORES; k++) begin
      accepted[k] = int'(count_victims[k]) - accepted[k];
      if (core_line[k] != null)
        accepted[k] += core_beat[k] > 0;
      $display("core %0d: %0d lines taken with the L3 stalled, %0d waiting", k, accepted[k], side[k].lines.size());
      if (accepted[k] != N_INFLIGHT)
        fail($sformatf("core %0d took %0d lines with the L3 stalled", k, accepted[k]));
    end
    watch_stable = 0;

    // the cores go on while each slice is ready and stalled in turn, then with lines for two slices
    // only, so that lines of one slice queue behind each other
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        for (int k = 0; k < NUM_CORES; k++)
          while (side[k].held.size() > 0)
            void'(side[k].give_up(side[k].held[0], random.chance(50)));
        settle(2000);
        for (int k = 0; k < NUM_CORES; k++)
          side[k].narrow_homes = 2;
        warm_up(16);
      end
      foreach (slice_stalled[j])
        slice_stalled[j] = 0;
      slice_toggle = 1;
      victim_gap_percent = 20;
      lookups_on = 1;
      victims_on = 1;
      traffic_on = 1;
      cycles(500);
      settle(1500);
    end

    // then with every slice ready in most cycles at random, so that a partition's lines wait for
    // their slice while later lines of the same slice come in
    for (int k = 0; k < NUM_CORES; k++) begin
      while (side[k].held.size() > 0)
        void'(side[k].give_up(side[k].held[0], random.chance(50)));
      side[k].narrow_homes = 0;
      side[k].narrow_sets = 0;
      side[k].invalidate_percent = 8;
    end
    settle(2000);
    warm_up(16);
    for (int j = 0; j < NUM_SLICES; j++)
      slice_ready_percent[j] = 85;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(3000);
    settle(2000);
    check_counters("after the L3 stall");
  endtask

  // RUN: IN-FLIGHT CAPACITY
  // With every slice stalled each core fills its partition's table, and the line after the last one
  // that fits waits while the notice that displaces it is sent. The slices then drain the tables,
  // and the next round must find the same room. Line I of core K in round R lies in bank
  // (I + K + R) mod 4, so every entry serves every bank.
  task automatic run_capacity();
    start_up();
    all_ready();
    for (int round = 0; round < 4; round++) begin
      addr_t    lines [NUM_CORES][N_INFLIGHT + 1];
      int       ways [NUM_CORES][N_INFLIGHT + 1];
      pf_line   victims [NUM_CORES][N_INFLIGHT + 1];
      addr_t    fresh [NUM_CORES];
      longint   start;
      bit       filled;

      // lines every core holds, written before the round
      for (int k = 0; k < NUM_CORES; k++) begin
        for (int i = 0; i <= N_INFLIGHT; i++) begin
          bit taken;
          do begin
            lines[k][i] = address_in_bank(2'((i + k + round) % 4));
            ways[k][i] = side[k].free_way(set_of(lines[k][i]));
            taken = 0;
            for (int other = 0; other < i; other++)
              taken |= set_of(lines[k][other]) == set_of(lines[k][i]);
          end while (taken || ways[k][i] < 0 || side[k].holds(lines[k][i]));
          void'(side[k].take(lines[k][i], ways[k][i], 0));
        end
      end
      settle(800);

      // fill with every slice stalled
      foreach (slice_stalled[j])
        slice_stalled[j] = 1;
      for (int k = 0; k < NUM_CORES; k++)
        for (int i = 0; i <= N_INFLIGHT; i++)
          victims[k][i] = side[k].give_up(lines[k][i], random.chance(50));
      start = edge_next;
      do begin
        @(posedge clk);
        filled = 1;
        for (int k = 0; k < NUM_CORES; k++)
          filled &= victims[k][N_INFLIGHT - 1].beat_edges[3] >= 0;
      end while (!filled && edge_next - start < 600);
      cycles(6);

      // the waiting lines keep their tags while their replacements are held back
      for (int k = 0; k < NUM_CORES; k++) begin
        fresh[k] = random.address();
        fresh[k][9:0] = lines[k][N_INFLIGHT][9:0];
        void'(side[k].take(fresh[k], ways[k][N_INFLIGHT], victims[k][N_INFLIGHT].serial));
      end
      for (int i = 0; i < 24; i++) begin
        int core;
        core = random.below(NUM_CORES);
        push_lookup(i % 3 == 0 ? fresh[core] : lines[core][N_INFLIGHT], edge_next + 2 + i, '0);
        if (i % 2 == 0)
          push_lookup(lines[core][random.below(N_INFLIGHT)], edge_next + 2 + i, '0);
      end
      cycles(80);

      for (int k = 0; k < NUM_CORES; k++) begin
        int delivered;
        delivered = 0;
        for (int i = 0; i <= N_INFLIGHT; i++)
          delivered += victims[k][i].beat_edges[3] >= 0;
        if (delivered != N_INFLIGHT)
          fail($sformatf("core %0d: %0d lines taken with every slice stalled, round %0d", k, delivered, round));
        if (victims[k][N_INFLIGHT].beat_edges[0] >= 0)
          fail($sformatf("core %0d: line %0d taken with every slice stalled", k, N_INFLIGHT + 1));
        if (side[k].credits == NUM_CREDITS)
          fail($sformatf("core %0d: the notice that displaces a waiting victim was written before it", k));
      end

      // drain, in odd rounds with each slice ready and stalled in turn
      if (round % 2 == 1) begin
        foreach (slice_stalled[j])
          slice_stalled[j] = 0;
        slice_toggle = 1;
        cycles(300);
      end
      settle(2000);

      // one notice in each bank follows every removal
      for (int k = 0; k < NUM_CORES; k++)
        for (int b = 0; b < 4; b++) begin
          addr_t line;
          line = address_in_bank(2'(b));
          if (side[k].free_way(set_of(line)) >= 0 && !side[k].holds(line))
            void'(side[k].take(line, side[k].free_way(set_of(line)), 0));
        end
      settle(400);

      // every removal is written and every entry free
      for (int k = 0; k < NUM_CORES; k++) begin
        for (int i = 0; i <= N_INFLIGHT; i++)
          push_lookup(lines[k][i], 0, '0);
        push_lookup(fresh[k], 0, '0);
      end
      settle(800);
      $display("round %0d: every core took %0d lines with every slice stalled", round, N_INFLIGHT);
    end
    check_counters("after the capacity rounds");
    entry_sweep();
    neighbours();
    check_counters("after the entry sweep");
  endtask

  // ENTRY SWEEP
  // Lines for the last slice, which is stalled, hold a growing number of entries in every partition.
  // At each count every core gives up a line while lookups keep its bank busy, so the line is
  // delivered before its removal is written, and lines of the other banks follow it whose removals
  // are written first. Then, in each bank, every core gives up lines and installs them again at the
  // same edge: first with the bank's count of notices brought to 15 modulo 16, then at 0 modulo 16.
  function bit quiet_but_stalled();
    if (outstanding.size() > 0 || queued_lookups() > 0)
      return 0;
    for (int k = 0; k < NUM_CORES; k++)
      if (probes[k].size() > 0 || core_line[k] != null || side[k].lines.size() > 0 || side[k].notices.size() > 0
          || side[k].credits != NUM_CREDITS)
        return 0;
    for (int j = 0; j < NUM_SLICES; j++)
      if (slice_line[j] != null && !slice_stalled[j])
        return 0;
    foreach (xbar_lines[i])
      if (xbar_lines[i].size() > 0 && !slice_stalled[i % NUM_SLICES])
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = edge_next;
    while (!quiet_but_stalled() && edge_next - start < limit)
      @(posedge clk);
    if (!quiet_but_stalled())
      fail({"traffic did not drain beside the stalled slice: ", busy_list()});
  endtask

  function addr_t open_slice_line(int core, logic [1:0] bank);
    addr_t line;
    do begin
      line = address_in_bank(bank);
      line[2:0] = 3'(random.below(NUM_SLICES - 1));
    end while (side[core].holds(line) || side[core].free_way(set_of(line)) < 0);
    return line;
  endfunction

  task automatic removal_again(addr_t lines [NUM_CORES]);
    for (int k = 0; k < NUM_CORES; k++) begin
      int     way;
      pf_line victim;
      way = side[k].way_of(lines[k]);
      victim = side[k].give_up(lines[k], random.chance(50));
      void'(side[k].take(lines[k], way, victim.serial));
    end
    wait_quiet(400);
    for (int k = 0; k < NUM_CORES; k++)
      push_lookup(lines[k], 0, '0);
    wait_quiet(100);
  endtask

  task automatic entry_sweep();
    victims_on = 0;
    slice_stalled[NUM_SLICES - 1] = 1;
    for (int count = 0; count < N_INFLIGHT; count++) begin
      addr_t lines [NUM_CORES];
      addr_t quick [NUM_CORES][3];

      // removal behind a busy bank, of one line that every core holds, then removals in the other
      // banks
      begin
        addr_t shared;
        bit    taken;
        do begin
          shared = open_slice_line(0, 2'(count % 4));
          taken = 0;
          for (int k = 1; k < NUM_CORES; k++)
            taken |= side[k].holds(shared) || side[k].free_way(set_of(shared)) < 0;
        end while (taken);
        foreach (lines[k])
          lines[k] = shared;
      end
      for (int k = 0; k < NUM_CORES; k++) begin
        void'(side[k].take(lines[k], side[k].free_way(set_of(lines[k])), 0));
        for (int other = 1; other < 4; other++) begin
          quick[k][other - 1] = open_slice_line(k, 2'((count + other) % 4));
          void'(side[k].take(quick[k][other - 1], side[k].free_way(set_of(quick[k][other - 1])), 0));
        end
      end
      wait_quiet(200);
      lookup_bank = 2'(count % 4);
      lookup_bank_only = 1;
      lookup_backlog = 2;
      lookups_on = 1;
      traffic_on = 1;
      cycles(4);
      for (int k = 0; k < NUM_CORES; k++) begin
        void'(side[k].give_up(lines[k], random.chance(50)));
        for (int other = 0; other < 3; other++)
          void'(side[k].give_up(quick[k][other], random.chance(50)));
      end
      for (int i = 0; i < 48; i++) begin
        push_lookup(lines[i % NUM_CORES], 0, '0);
        cycles(1);
      end
      traffic_on = 0;
      lookups_on = 0;
      lookup_bank_only = 0;
      wait_quiet(400);

      // removal and install again at one edge
      for (int bank = 0; bank < 4; bank++) begin
        addr_t early [NUM_CORES];
        for (int k = 0; k < NUM_CORES; k++) begin
          int others;
          others = (30 - bank_notices[k][bank] % 16) % 16;
          if (others == 0)
            others = 16;
          for (int i = 0; i < others; i++) begin
            early[k] = open_slice_line(k, 2'(bank));
            void'(side[k].take(early[k], side[k].free_way(set_of(early[k])), 0));
          end
          lines[k] = open_slice_line(k, 2'(bank));
          void'(side[k].take(lines[k], side[k].free_way(set_of(lines[k])), 0));
        end
        wait_quiet(400);
        removal_again(lines);
        removal_again(early);
      end

      // one more entry held in every partition
      for (int k = 0; k < NUM_CORES; k++) begin
        do begin
          lines[k] = random.address();
          lines[k][2:0] = 3'(NUM_SLICES - 1);
        end while (side[k].holds(lines[k]) || side[k].free_way(set_of(lines[k])) < 0);
        void'(side[k].take(lines[k], side[k].free_way(set_of(lines[k])), 0));
      end
      wait_quiet(200);
      for (int k = 0; k < NUM_CORES; k++)
        void'(side[k].give_up(lines[k], random.chance(50)));
      wait_quiet(200);
    end
    settle(1500);
  endtask

  // Installs wait in a busy bank while each core gives up another line of the same tag, which
  // must not hide them.
  task automatic neighbours();
    for (int round = 0; round < 4; round++) begin
      logic [27:0] tags [NUM_CORES];
      addr_t       given [NUM_CORES];
      bit          busy;
      longint      start;
      lookup_list.delete();
      for (int k = 0; k < NUM_CORES; k++) begin
        tags[k] = 28'(random.word());
        do
          given[k] = {tags[k], set_of(address_in_bank(2'(round + 1)))};
        while (side[k].holds(given[k]) || side[k].free_way(set_of(given[k])) < 0);
        void'(side[k].take(given[k], side[k].free_way(set_of(given[k])), 0));
      end
      settle(300);

      for (int k = 0; k < NUM_CORES; k++)
        for (int i = 0; i < NUM_CREDITS - 1; i++) begin
          addr_t line;
          do
            line = {tags[k], set_of(address_in_bank(2'(round)))};
          while (side[k].holds(line) || side[k].free_way(set_of(line)) < 0);
          void'(side[k].take(line, side[k].free_way(set_of(line)), 0));
          lookup_list.push_back(line);
        end
      lookup_backlog = 2;
      lookups_on = 1;
      traffic_on = 1;
      cycles(4);
      for (int k = 0; k < NUM_CORES; k++)
        void'(side[k].give_up(given[k], random.chance(50)));
      start = edge_next;
      do begin
        @(posedge clk);
        busy = 0;
        for (int k = 0; k < NUM_CORES; k++)
          busy |= side[k].notices.size() > 0 || side[k].credits != NUM_CREDITS || side[k].lines.size() > 0
                  || core_line[k] != null;
      end while (busy && edge_next - start < 1500);
      lookups_on = 0;
      settle(600);
      foreach (lookup_list[i])
        push_lookup(lookup_list[i], 0, '0);
      lookup_list.delete();
      settle(600);
    end
  endtask

  // RUN: INSTALL NOTICE VISIBILITY
  // Lookups of Y in every cycle keep its bank busy while earlier updates of that bank wait.
  task automatic notice_burst(int core, addr_t line, int lookups);
    longint start;
    int     sent;
    sent = 0;
    start = edge_next + 6;
    for (int i = 0; i < 5; i++) begin
      addr_t other;
      int    way;
      other = random.address();
      other[9:0] = line[9:0] ^ 10'(i + 1);
      way = side[core].free_way(set_of(other));
      if (way >= 0) begin
        pf_notice notice;
        notice = side[core].take(other, way, 0);
        notice.not_before = start;
        sent++;
      end
    end
    begin
      pf_notice notice;
      int       way;
      way = side[core].free_way(set_of(line));
      notice = side[core].take(line, way, 0);
      notice.not_before = start + 2;
    end
    for (int i = 0; i < lookups; i++)
      push_lookup(line, start - 4 + i, '0);
    cycles(lookups + 20);
  endtask

  // One round in each bank, and every round must add to HOLDS.
  task automatic run_notice_visibility();
    logic [31:0] holds;
    logic [31:0] holds_before;
    logic [1:0]  answer;
    addr_t       line;
    start_up();
    all_ready();
    holds_before = 0;
    for (int round = 0; round < 4; round++) begin
      line = address_in_bank(2'(round));
      notice_burst(2, line, 48);
      notice_burst(5, line, 48);
      settle(400);
      reg_read(REG_HOLDS, holds, answer);
      if (answer !== OKAY || holds <= holds_before)
        fail($sformatf("HOLDS %0d after bank %0d was kept busy, %0d before", holds, round, holds_before));
      holds_before = holds;

      // invalidate of the same line, free until its credit returns
      void'(side[2].drop(line));
      side[2].notices[side[2].notices.size() - 1].not_before = edge_next + 8;
      for (int i = 0; i < 40; i++)
        push_lookup(line, edge_next + 4 + i, '0);
      cycles(60);
      settle(400);
    end
    reg_read(REG_HOLDS, holds, answer);
    $display("HOLDS reads %0d", holds);
    if (answer !== OKAY || holds == 0)
      fail($sformatf("no hold gap counted with a bank kept busy (HOLDS %0d)", holds));
    check_counters("after the notice bursts");
  endtask

  // RUN: HOLD GAPS IN PHASE
  // Lookups of bank 3 take every broadcast cycle, and every core keeps install notices of bank 3
  // waiting against all its credits, so each credit is one bank 3 update. One partition gets its
  // first notices a few edges after the others, so its hold request comes that much later. It
  // must share the others' gap, and every gap of two cycles must give each waiting bank one
  // update.
  localparam int PHASE_ROUNDS = 10;
  localparam int PHASE_CYCLES = 120;     // cycles of notices in each round, about five holds

  function void queue_bank_notice(int core, logic [1:0] bank, longint not_before);
    addr_t    line;
    pf_notice notice;
    int       tries;
    tries = 0;
    do begin
      line = address_in_bank(bank);
      tries++;
    end while ((side[core].holds(line) || side[core].free_way(set_of(line)) < 0) && tries < 64);
    if (tries >= 64) begin
      fail($sformatf("core %0d has no free way left in bank %0d", core, bank));
      return;
    end
    notice = side[core].take(line, side[core].free_way(set_of(line)), 0);
    notice.not_before = not_before;
  endfunction

  // Credits (or notices) of one core at edges from first to before last
  function automatic int count_between(int core, bit notices, longint first, longint last);
    int count;
    count = 0;
    if (notices) begin
      foreach (gap_notice_edges[core][i])
        if (gap_notice_edges[core][i] >= first && gap_notice_edges[core][i] < last)
          count++;
    end
    else begin
      foreach (gap_credit_edges[core][i])
        if (gap_credit_edges[core][i] >= first && gap_credit_edges[core][i] < last)
          count++;
    end
    return count;
  endfunction

  // Checks one round: the stretch before the first gap gives no update, each gap is two cycles,
  // and the stretch from a gap to the next gives each waiting core one credit per pair of cycles.
  function automatic void check_phase_round(int round, int late_core, int lag, output int gaps, output int judged,
                                            output int uneven, output int empty, output int credits [NUM_CORES]);
    longint bounds[$];
    string  text;
    gaps = gap_starts.size();
    judged = gaps;
    uneven = 0;
    empty = 0;
    foreach (credits[k])
      credits[k] = 0;
    bounds.push_back(gap_from);
    foreach (gap_starts[i])
      bounds.push_back(gap_starts[i]);
    bounds.push_back(gap_stream_end);
    if (gaps == 0)
      fail($sformatf("hold_gap_phase round %0d: no gap in %0d cycles with bank 3 busy", round,
                     gap_stream_end - gap_from));
    for (int k = 0; k < NUM_CORES; k++) begin
      int early;
      early = count_between(k, 0, bounds[0], bounds[1]);
      if (early > 0)
        fail($sformatf("hold_gap_phase round %0d: core %0d got %0d credits before the first gap", round, k, early));
    end
    foreach (gap_starts[i]) begin
      int     pairs;
      longint start;
      longint stop;
      start = gap_starts[i];
      stop = bounds[i + 2];
      empty += gap_lengths[i];
      pairs = (gap_lengths[i] + 1) / 2;
      if (gap_lengths[i] != 2) begin
        uneven++;
        fail($sformatf("hold_gap_phase round %0d: gap of %0d empty broadcast cycles from edge %0d", round,
                       gap_lengths[i], start));
      end
      // A credit of a gap just before the stream ends may come after it, among those of the drain.
      if (i == gap_starts.size() - 1 && stop - start < 16) begin
        judged--;
        continue;
      end
      for (int k = 0; k < NUM_CORES; k++) begin
        int got;
        int waiting;
        got = count_between(k, 0, start, stop);
        credits[k] += got;
        waiting = count_between(k, 1, 0, start - 8) - count_between(k, 0, 0, start);
        if (waiting > 0 && got != pairs)
          fail($sformatf("hold_gap_phase round %0d: gap of %0d cycles from edge %0d gave core %0d %0d updates with %0d waiting",
                         round, gap_lengths[i], start, k, got, waiting));
        else if (waiting <= 0 && got > pairs)
          fail($sformatf("hold_gap_phase round %0d: gap of %0d cycles from edge %0d gave core %0d %0d updates",
                         round, gap_lengths[i], start, k, got));
      end
    end
    text = "";
    foreach (credits[k])
      text = {text, $sformatf(" %0d", credits[k])};
    $display("hold_gap_phase round %0d: core %0d %0d edges late, %0d gaps (%0d judged, %0d not of two cycles), %0d empty of %0d broadcast cycles, updates per partition%s, lookup rate %0.3f",
             round, late_core, lag, gaps, judged, uneven, empty, gap_stream_end - gap_from, text,
             real'(gap_responses) / real'(gap_stream_end - gap_from));
  endfunction

  task automatic run_hold_gap_phase();
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    logic [1:0]  answer;
    int          total_gaps;
    int          total_judged;
    int          total_uneven;
    int          total_empty;
    longint      total_cycles;
    longint      total_responses;
    int          total_credits [NUM_CORES];
    string       text;
    start_up();
    all_ready();
    total_gaps = 0;
    total_judged = 0;
    total_uneven = 0;
    total_empty = 0;
    total_cycles = 0;
    total_responses = 0;
    foreach (total_credits[k])
      total_credits[k] = 0;
    reg_read(REG_HOLDS, holds_before, answer);

    for (int round = 0; round < PHASE_ROUNDS; round++) begin
      int     late_core;
      int     lag;
      int     gaps;
      int     judged;
      int     uneven;
      int     empty;
      int     credits [NUM_CORES];
      longint start;
      longint limit;
      late_core = round % NUM_CORES;
      lag = round < NUM_CORES ? 2 : 2 * (round - NUM_CORES) + 1;

      // lookups of bank 3 in every cycle
      victims_on = 0;
      lookup_bank = 2'd3;
      lookup_bank_only = 1;
      lookup_backlog = 24;
      lookups_on = 1;
      traffic_on = 1;
      cycles(40);

      // first notices, one core late
      start = edge_next + 4;
      gap_starts.delete();
      gap_lengths.delete();
      foreach (gap_credit_edges[k]) begin
        gap_credit_edges[k].delete();
        gap_notice_edges[k].delete();
      end
      gap_from = start;
      gap_stream_end = -1;
      gap_responses = 0;
      gap_watch = 1;
      for (int k = 0; k < NUM_CORES; k++)
        for (int i = 0; i < NUM_CREDITS; i++)
          queue_bank_notice(k, 2'd3, k == late_core ? start + lag : start);

      // every credit brings the next notice
      repeat (PHASE_CYCLES) begin
        @(posedge clk);
        for (int k = 0; k < NUM_CORES; k++)
          if (side[k].notices.size() < 2)
            queue_bank_notice(k, 2'd3, 0);
      end
      lookups_on = 0;
      limit = edge_next + 200;
      while (gap_stream_end < 0 && edge_next < limit)
        @(posedge clk);
      gap_watch = 0;
      if (gap_stream_end < 0) begin
        fail($sformatf("hold_gap_phase round %0d: lookups still waiting 200 cycles after they stopped", round));
        gap_stream_end = edge_next - LOOKUP_LATENCY;
      end
      if (gap_stream_end < start + PHASE_CYCLES)
        fail($sformatf("hold_gap_phase round %0d: the lookup stream broke at edge %0d", round, gap_stream_end));

      check_phase_round(round, late_core, lag, gaps, judged, uneven, empty, credits);
      total_gaps += gaps;
      total_judged += judged;
      total_uneven += uneven;
      total_empty += empty;
      total_cycles += gap_stream_end - gap_from;
      total_responses += gap_responses;
      foreach (credits[k])
        total_credits[k] += credits[k];
      settle(800);
    end

    reg_read(REG_HOLDS, holds_after, answer);
    text = "";
    foreach (total_credits[k])
      text = {text, $sformatf(" %0d", total_credits[k])};
    $display("hold_gap_phase: %0d gaps (%0d judged, %0d not of two cycles), %0d empty broadcast cycles in %0d, updates per partition%s, lookup rate %0.3f, HOLDS %0d",
             total_gaps, total_judged, total_uneven, total_empty, total_cycles, text, real'(total_responses) / real'(total_cycles),
             holds_after - holds_before);
    check_counters("after the hold gap rounds");
  endtask

  // RUN: ONE PARTITION HOLDS ALONE
  // Lookups of bank 3 take every broadcast cycle while only one core has a notice of bank 3
  // waiting, so no other partition raises a hold that could open a gap for it. Its own hold must,
  // and the credit must come back inside the loop that the eight credits cover. Each core takes
  // its turn, one notice at a time: an install and then the invalidate of the same line.
  localparam int ALONE_NOTICES = 2;
  localparam int ALONE_BOUND   = 32;    // about 28 edges to the write, then the partition's and the port's credit registers
  localparam int ALONE_WAIT    = 120;   // edges a missing credit is waited for before the turn ends

  task automatic run_hold_alone();
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    logic [1:0]  answer;
    int          worst;
    string       text;
    start_up();
    all_ready();
    worst = 0;

    for (int core = 0; core < NUM_CORES; core++) begin
      addr_t  line;
      longint limit;
      int     waits [ALONE_NOTICES];
      int     pairs;
      reg_read(REG_HOLDS, holds_before, answer);

      // lookups of bank 3 in every cycle
      victims_on = 0;
      lookup_bank = 2'd3;
      lookup_bank_only = 1;
      lookup_backlog = 24;
      lookups_on = 1;
      traffic_on = 1;
      cycles(40);

      gap_starts.delete();
      gap_lengths.delete();
      foreach (gap_credit_edges[k]) begin
        gap_credit_edges[k].delete();
        gap_notice_edges[k].delete();
      end
      gap_from = edge_next;
      gap_stream_end = -1;
      gap_responses = 0;
      gap_watch = 1;

      // one lone notice at a time
      foreach (waits[n])
        waits[n] = -1;
      for (int n = 0; n < ALONE_NOTICES; n++) begin
        longint accepted;
        if (n == 0) begin
          queue_bank_notice(core, 2'd3, 0);
          line = side[core].notices[side[core].notices.size() - 1].line;
        end
        else begin
          void'(side[core].drop(line));
        end
        limit = edge_next + ALONE_WAIT;
        while (gap_notice_edges[core].size() <= n && edge_next < limit)
          @(posedge clk);
        if (gap_notice_edges[core].size() <= n) begin
          fail($sformatf("hold_alone core %0d: notice %0d not sent in %0d cycles", core, n, ALONE_WAIT));
          break;
        end
        accepted = gap_notice_edges[core][n];
        while (gap_credit_edges[core].size() <= n && edge_next < accepted + ALONE_WAIT)
          @(posedge clk);
        if (gap_credit_edges[core].size() <= n) begin
          fail($sformatf("hold_alone core %0d: no credit %0d cycles after its lone notice of bank 3 (edge %0d), with lookups of bank 3 in every cycle",
                         core, ALONE_WAIT, accepted));
          break;
        end
        waits[n] = int'(gap_credit_edges[core][n] - accepted);
        if (waits[n] > worst)
          worst = waits[n];
        if (waits[n] > ALONE_BOUND)
          fail($sformatf("hold_alone core %0d: credit of its lone notice of bank 3 (edge %0d) came after %0d cycles, bound %0d",
                         core, accepted, waits[n], ALONE_BOUND));
      end

      // drain and count the gaps
      lookups_on = 0;
      limit = edge_next + 200;
      while (gap_stream_end < 0 && edge_next < limit)
        @(posedge clk);
      gap_watch = 0;
      settle(400);
      reg_read(REG_HOLDS, holds_after, answer);
      pairs = 0;
      foreach (gap_lengths[i])
        if (gap_lengths[i] == 2)
          pairs++;
      if (gap_starts.size() != ALONE_NOTICES || pairs != ALONE_NOTICES)
        fail($sformatf("hold_alone core %0d: %0d gaps (%0d of two cycles) for %0d lone notices", core,
                       gap_starts.size(), pairs, ALONE_NOTICES));
      if (answer !== OKAY || holds_after - holds_before != ALONE_NOTICES)
        fail($sformatf("hold_alone core %0d: HOLDS went from %0d to %0d for %0d lone notices", core, holds_before,
                       holds_after, ALONE_NOTICES));
      text = "";
      foreach (waits[n])
        text = {text, waits[n] < 0 ? " none" : $sformatf(" %0d", waits[n])};
      $display("hold_alone core %0d: credits after%s cycles, %0d gaps, HOLDS %0d", core, text, gap_starts.size(),
               holds_after - holds_before);
    end

    $display("hold_alone: longest wait for a credit %0d cycles, bound %0d", worst, ALONE_BOUND);
    check_counters("after the lone holds");
  endtask

  // RUN: VICTIM AND NOTICE TIMING AROUND A LOOKUP
  task automatic run_victim_timing();
    bit reached [int];
    int offsets [NUM_CORES];
    start_up();
    all_ready();
    for (int round = 0; round < 6; round++) begin
      addr_t      line;
      longint     start;
      lookup_item item;
      pf_line     victims [NUM_CORES];

      // every core holds the line, written before the lookup
      line = random.address();
      for (int k = 0; k < NUM_CORES; k++)
        void'(side[k].take(line, side[k].free_way(set_of(line)), 0));
      settle(200);

      for (int k = 0; k < NUM_CORES; k++)
        offsets[k] = k - 1;
      for (int k = NUM_CORES - 1; k > 0; k--) begin
        int other;
        int value;
        other = random.below(k + 1);
        value = offsets[k];
        offsets[k] = offsets[other];
        offsets[other] = value;
      end
      start = edge_next + 8;
      push_lookup(line, start, '0);
      item = slice_queue[home_of(line)][slice_queue[home_of(line)].size() - 1];
      for (int k = 0; k < NUM_CORES; k++) begin
        victims[k] = side[k].give_up(line, random.chance(50));
        victims[k].not_before = start + offsets[k];
      end
      cycles(40);
      for (int k = 0; k < NUM_CORES; k++) begin
        int offset;
        offset = int'(victims[k].beat_edges[0] - item.accept_edge);
        reached[offset] = 1;
      end
      settle(300);
    end

    // install notices around the lookup
    for (int round = 0; round < 4; round++) begin
      addr_t      line;
      longint     start;
      lookup_item item;
      pf_notice   notices [NUM_CORES];
      line = random.address();
      start = edge_next + 8;
      push_lookup(line, start, '0);
      for (int k = 0; k < NUM_CORES; k++) begin
        notices[k] = side[k].take(line, side[k].free_way(set_of(line)), 0);
        notices[k].not_before = start + k - 2;
      end
      cycles(40);
      settle(300);
    end

    for (int offset = 1; offset <= 5; offset++)
      if (!reached.exists(offset))
        fail($sformatf("no victim's first beat came %0d cycles after its lookup", offset));
    check_counters("after the timing rounds");
  endtask

  // DIAGNOSTIC READ
  function logic [31:0] diag_select(int core, logic [9:0] set, int way);
    return {13'd0, 3'(core), 1'b0, 3'(way), 2'b0, set};
  endfunction

  task automatic diag_expect(int core, logic [9:0] set, int way, string what);
    axi_item     item;
    logic [29:0] bits;
    logic [31:0] expected;
    reg_expect_write(REG_DIAG_SEL, diag_select(core, set, way), OKAY, {what, " DIAG_SEL"});
    bits = model[core].way_now(set, 3'(way));
    expected = {1'b0, way_bad(bits), bits};
    reg_access(0, REG_DIAG_DATA, '0, 4'hf, item);
    if (!item.done || item.response !== OKAY)
      fail($sformatf("%s: diagnostic read of core %0d set %03x way %0d not answered OKAY", what, core, set, way));
    else if (item.read_data[30:0] !== expected[30:0])
      fail($sformatf("%s: diagnostic read of core %0d set %03x way %0d gave %08x, expected %08x", what, core, set,
                     way, item.read_data, expected));
    else if (item.answer_edge - item.accept_edge > 64 + 8)
      fail($sformatf("%s: diagnostic read took %0d cycles", what, item.answer_edge - item.accept_edge));
  endtask

  function logic [31:0] error_log(int core, logic [7:0] ways, logic [9:0] set, bit again);
    return {1'b1, again, 3'b0, 3'(core), ways, 6'b0, set};
  endfunction

  localparam logic [31:0] ERR_LOG_MASK = 32'hc7ff_03ff;

  // RUN: PARITY ERRORS
  task automatic run_parity();
    int          core_a;
    int          core_b;
    addr_t       line_x;
    addr_t       line_y;
    addr_t       line_z;
    addr_t       line_q;
    addr_t       other;
    logic [9:0]  set;
    core_a = 3;
    core_b = 6;
    start_up();
    all_ready();
    line_x = random.address();
    set = set_of(line_x);
    void'(side[core_a].take(line_x, 0, 0));
    settle(200);

    // arming, twice for one core, and a write of 0
    reg_expect_write(REG_ERR_INJECT, 32'((1 << core_a) | (1 << core_b)), OKAY, "arm");
    reg_expect(REG_ERR_INJECT, 32'((1 << core_a) | (1 << core_b)), 32'hff, OKAY, "armed");
    reg_expect_write(REG_ERR_INJECT, 32'(1 << core_a), OKAY, "arm again");
    reg_expect_write(REG_ERR_INJECT, 32'h0, OKAY, "write of 0");
    reg_expect(REG_ERR_INJECT, 32'((1 << core_a) | (1 << core_b)), 32'hff, OKAY, "still armed");

    line_y = {random.word(), random.word()};
    line_y[9:0] = set;
    inject_next[core_a] = 1;
    void'(side[core_a].take(line_y, 5, 0));
    line_z = random.address();
    inject_next[core_b] = 1;
    void'(side[core_b].take(line_z, 1, 0));
    settle(200);
    reg_expect(REG_ERR_INJECT, 32'h0, 32'hff, OKAY, "injections applied");
    other = {random.word(), random.word()};
    other[9:0] = set;
    void'(side[core_a].take(other, 6, 0));
    settle(200);
    diag_expect(core_a, set, 5, "injected way");
    diag_expect(core_a, set, 6, "way written after the injection");

    // first error, a second one, clear, and the other core
    reg_expect(REG_ERR_LOG, 32'h0, '1, OKAY, "log before errors");
    push_lookup(line_y, 0, '0);
    settle(100);
    reg_expect(REG_ERR_LOG, error_log(core_a, 8'h20, set, 0), ERR_LOG_MASK, OKAY, "first error");
    other = {random.word(), random.word()};
    other[9:0] = set;
    push_lookup(other, 0, '0);
    push_lookup(line_x, 0, '0);
    settle(100);
    reg_expect(REG_ERR_LOG, error_log(core_a, 8'h20, set, 1), ERR_LOG_MASK, OKAY, "second error");
    reg_expect_write(REG_ERR_LOG, 32'h8000_0000, OKAY, "clear");
    reg_expect(REG_ERR_LOG, 32'h0, 32'hc000_0000, OKAY, "log after clear");
    push_lookup(line_z, 0, '0);
    settle(100);
    reg_expect(REG_ERR_LOG, error_log(core_b, 8'h02, set_of(line_z), 0), ERR_LOG_MASK, OKAY, "error of the other core");
    reg_expect_write(REG_ERR_LOG, 32'h8000_0000, OKAY, "clear");

    // removals in the set keep the bad way
    void'(side[core_a].give_up(line_y, 1));
    for (int i = 0; i < 12; i++)
      push_lookup(line_y, edge_next + 2 + 2 * i, '0);
    void'(side[core_a].give_up(line_x, 0));
    settle(200);
    other = random.address();
    other[9:0] = set ^ 10'h200;
    void'(side[core_a].take(other, side[core_a].free_way(set_of(other)), 0));
    settle(200);
    push_lookup(line_y, 0, '0);
    push_lookup(line_x, 0, '0);
    other = {random.word(), random.word()};
    other[9:0] = set;
    push_lookup(other, 0, '0);
    settle(100);
    diag_expect(core_a, set, 5, "bad way after its removal");
    diag_expect(core_a, set, 0, "good way after its removal");

    // a fill of the bad way ends the error
    line_q = {random.word(), random.word()};
    line_q[9:0] = set;
    void'(side[core_a].take(line_q, 5, 0));
    settle(200);
    push_lookup(line_q, 0, '0);
    push_lookup(line_y, 0, '0);
    settle(100);
    diag_expect(core_a, set, 5, "bad way rewritten");
    check_counters("after the parity errors");
  endtask

  // RUN: RESETS OF EACH DOMAIN
  task automatic first_accesses(output pf_line lines [NUM_CORES], output lookup_item lookup);
    addr_t address;
    address = random.address();
    push_lookup(address, 0, '0);
    lookup = slice_queue[home_of(address)][slice_queue[home_of(address)].size() - 1];
    for (int k = 0; k < NUM_CORES; k++) begin
      lines[k] = side[k].give_up(random.address(), 1);
      void'(side[k].take(random.address(), 2, 0));
    end
  endtask

  task automatic check_first_accesses(pf_line lines [NUM_CORES], lookup_item lookup, string what);
    if (lookup.accept_edge == 0 || lookup.accept_edge > core_release_edge + SWEEP_LIMIT)
      fail($sformatf("%s: first lookup accepted at R+%0d", what, lookup.accept_edge - core_release_edge));
    for (int k = 0; k < NUM_CORES; k++)
      if (lines[k].beat_edges[0] < 0 || lines[k].beat_edges[0] > core_release_edge + SWEEP_LIMIT)
        fail($sformatf("%s: core %0d first victim beat taken at R+%0d", what, k,
                       lines[k].beat_edges[0] - core_release_edge));
  endtask

  task automatic run_resets();
    pf_line      lines [NUM_CORES];
    lookup_item  lookup;
    axi_item     item;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [1:0]  answer;
    addr_t       line;
    logic [1:0]  bank;

    // the very first accesses after the first sweep
    reset_core(16);
    reg_reset_request = 16;
    first_accesses(lines, lookup);
    wait_sweep();
    settle(300);
    check_first_accesses(lines, lookup, "first sweep");

    all_ready();
    warm_up(16);
    reg_expect_write(REG_DIAG_SEL, diag_select(5, 10'h123, 3), OKAY, "DIAG_SEL before the resets");
    lookup_backlog = 2;
    lookup_held_percent = 40;
    lookup_recent_percent = 20;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(300);

    // core reset alone, with a register read waiting through the sweep
    reset_core(6);
    first_accesses(lines, lookup);
    cycles(RESET_LAG);
    item = reg_post(0, REG_STATUS, '0, 4'hf);
    wait_sweep();
    reg_wait(item);
    if (!item.done || item.response !== OKAY || item.read_data[0] !== 1'b1)
      fail($sformatf("STATUS read across the sweep answered %b with %08x", item.response, item.read_data));
    else if (item.accept_edge < core_release_edge + 250)
      fail($sformatf("register read accepted at R+%0d", item.accept_edge - core_release_edge));
    cycles(100);
    check_first_accesses(lines, lookup, "core reset");
    settle(800);
    check_counters("after the core reset");
    reg_expect(REG_DIAG_SEL, diag_select(5, 10'h123, 3), 32'h0007_73ff, OKAY, "DIAG_SEL kept over a core reset");
    reg_expect(REG_ERR_LOG, 32'h0, '1, OKAY, "ERR_LOG after a core reset");

    // register reset alone in mid-traffic, with a read cut off
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    cycles(100);
    reg_read(REG_LOOKUPS, count_before, answer);
    item = reg_post(0, REG_DIAG_DATA, '0, 4'hf);
    cycles(2);
    reset_registers(6);
    reg_wait(item);
    reg_expect(REG_DIAG_SEL, 32'h0, 32'h0007_73ff, OKAY, "DIAG_SEL right after the register reset");
    reg_read(REG_LOOKUPS, count_after, answer);
    if (answer !== OKAY || count_after < count_before)
      fail($sformatf("LOOKUPS went from %0d to %0d over a register reset", count_before, count_after));
    cycles(100);
    settle(800);
    check_counters("after the register reset");

    // diagnostic read across a core reset: updates of its bank wait behind lookups
    line = random.address();
    bank = bank_of(line);
    for (int i = 0; i < 6; i++) begin
      addr_t other;
      other = random.address();
      other[9:0] = line[9:0] ^ 10'(i + 1);
      void'(side[4].take(other, side[4].free_way(set_of(other)), 0));
    end
    for (int i = 0; i < 80; i++) begin
      addr_t other;
      other = random.address();
      other[9:0] = line[9:0] ^ 10'(random.below(8));
      push_lookup(other, edge_next + 8, '0);
    end
    reg_expect_write(REG_DIAG_SEL, diag_select(4, set_of(line), 0), OKAY, "DIAG_SEL for the cut read");
    reg_expect_write(REG_ERR_INJECT, 32'h1, OKAY, "arm core 0 before a core reset");
    cycles(12);
    item = reg_post(0, REG_DIAG_DATA, '0, 4'hf);
    while (!item.address_done && !item.done && !item.aborted)
      @(posedge clk);
    reset_core(6);
    first_accesses(lines, lookup);
    while (!item.done && !item.aborted && !core_in_reset)
      @(posedge clk);
    wait_sweep();
    if (!item.done || item.response !== SLVERR || item.read_data !== 32'h0)
      fail($sformatf("diagnostic read across a core reset ended %b with %08x", item.response, item.read_data));
    cycles(40);
    check_first_accesses(lines, lookup, "core reset after a diagnostic read");
    reg_expect(REG_ERR_INJECT, 32'h0, 32'hff, OKAY, "ERR_INJECT after a core reset");
    settle(600);
    reg_expect(REG_STATUS, 32'h1, 32'h1, OKAY, "STATUS after the sweep");
    check_counters("at the end");
  endtask

  // RUN: REGISTERS
  // One set of a core gets all eight ways, which are then invalidated, installed again with the
  // complements of their tags and given up one at a time, with lookups of the eight lines all along
  // and diagnostic reads of the eight ways at the ends.
  function addr_t line_in_set(int core, logic [9:0] set);
    addr_t line;
    do begin
      line = random.address();
      line[9:0] = set;
    end while (side[core].holds(line));
    return line;
  endfunction

  task automatic set_lookups(addr_t lines [NUM_WAYS]);
    for (int w = 0; w < NUM_WAYS; w++)
      push_lookup(lines[w], 0, '0);
    settle(300);
  endtask

  task automatic set_ways(int core, logic [1:0] bank);
    addr_t      lines [NUM_WAYS];
    int         order [NUM_WAYS];
    logic [9:0] set;
    do
      set = set_of(address_in_bank(bank));
    while (side[core].l2_valid[set] != 0);
    foreach (order[w])
      order[w] = w;
    for (int w = NUM_WAYS - 1; w > 0; w--) begin
      int other;
      int value;
      other = random.below(w + 1);
      value = order[w];
      order[w] = order[other];
      order[other] = value;
    end

    for (int i = 0; i < NUM_WAYS; i++) begin
      lines[order[i]] = line_in_set(core, set);
      void'(side[core].take(lines[order[i]], order[i], 0));
    end
    settle(300);
    set_lookups(lines);
    for (int w = 0; w < NUM_WAYS; w++)
      diag_expect(core, set, w, "set with eight ways");

    // Lookups of the eight lines in most cycles leave single free cycles, in which an update reads
    // its set and then waits to write it while lookups take the modified word.
    foreach (lines[w])
      lookup_list.push_back(lines[w]);
    lookup_backlog = 1;
    lookup_chance = 70;
    lookups_on = 1;
    traffic_on = 1;
    for (int i = 0; i < NUM_WAYS; i++) begin
      int    way;
      addr_t other;
      way = order[(i + 3) % NUM_WAYS];
      void'(side[core].drop(lines[way]));
      wait_written(core, 400);
      other = {~tag_of(lines[way]), set};
      lines[way] = side[core].holds(other) ? line_in_set(core, set) : other;
      lookup_list[way] = lines[way];
      void'(side[core].take(lines[way], way, 0));
      wait_written(core, 400);
    end

    for (int i = 0; i < NUM_WAYS; i++) begin
      int     way;
      pf_line victim;
      way = order[(i + 5) % NUM_WAYS];
      victim = side[core].give_up(lines[way], random.chance(50));
      lines[way] = line_in_set(core, set);
      void'(side[core].take(lines[way], way, victim.serial));
      wait_written(core, 400);
      lookup_list[way] = lines[way];
    end
    lookups_on = 0;
    lookup_list.delete();
    settle(300);
    set_lookups(lines);
    for (int w = 0; w < NUM_WAYS; w++)
      diag_expect(core, set, w, "set after victims");
  endtask

  // Updates of one core written and its lines delivered, whatever the lookups do
  task automatic wait_written(int core, int limit);
    longint start;
    bit     busy;
    start = edge_next;
    do begin
      @(posedge clk);
      busy = side[core].notices.size() > 0 || side[core].credits != NUM_CREDITS || core_line[core] != null
             || side[core].lines.size() > 0;
      for (int j = 0; j < NUM_SLICES; j++)
        busy |= xbar_lines[core * NUM_SLICES + j].size() > 0;
    end while (busy && edge_next - start < limit);
    if (busy)
      fail($sformatf("core %0d: updates not written while lookups keep the bank busy", core));
  endtask

  task automatic run_regs();
    logic [11:0] read_only [9];
    logic [11:0] unmapped [12];
    logic [31:0] value;
    start_up();
    all_ready();
    axi_ready_percent = 70;
    read_only = '{REG_ID, REG_STATUS, REG_DIAG_DATA, REG_LOOKUPS, REG_HOLDS, 12'h100, 12'h134, 12'h158, 12'h17c};
    unmapped = '{12'h00c, 12'h014, 12'h018, 12'h01c, 12'h028, 12'h030, 12'h048, 12'h0fc, 12'h180, 12'h200,
                 12'h7f0, 12'hffc};

    reg_expect(REG_ID, ID_VALUE, '1, OKAY, "ID");
    reg_expect(REG_STATUS, 32'h1, 32'h1, OKAY, "STATUS");
    foreach (read_only[i])
      reg_expect_write(read_only[i], random.word(), SLVERR, "write to a read-only register");
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, 32'h0, SLVERR, "read of an unmapped address");
      reg_expect_write(unmapped[i], random.word(), SLVERR, "write to an unmapped address");
    end
    reg_expect(REG_ID, ID_VALUE, '1, OKAY, "ID after writes");
    reg_expect(REG_LOOKUPS, 32'h0, '1, OKAY, "LOOKUPS after writes");
    reg_expect(REG_ERR_INJECT, 32'h0, 32'hff, OKAY, "ERR_INJECT after writes");
    reg_expect(REG_ERR_LOG, 32'h0, '1, OKAY, "ERR_LOG after writes");
    reg_expect(REG_DIAG_SEL, 32'h0, 32'h0007_73ff, OKAY, "DIAG_SEL after writes");

    // read-write registers
    value = random.word();
    reg_expect_write(REG_DIAG_SEL, value, OKAY, "DIAG_SEL");
    reg_expect(REG_DIAG_SEL, value, 32'h0007_73ff, OKAY, "DIAG_SEL read back");
    begin
      axi_item item;
      value = random.word();
      reg_access(1, REG_DIAG_SEL, value, 4'h0, item);
      if (!item.done || item.response !== OKAY)
        fail("DIAG_SEL write without strobes not answered OKAY");
      reg_expect(REG_DIAG_SEL, value, 32'h0007_73ff, OKAY, "DIAG_SEL written without strobes");
    end
    reg_expect_write(REG_ERR_INJECT, 32'h0, OKAY, "ERR_INJECT 0");
    reg_expect(REG_ERR_INJECT, 32'h0, 32'hff, OKAY, "ERR_INJECT unarmed");
    reg_expect_write(REG_ERR_LOG, 32'hffff_ffff, OKAY, "ERR_LOG clear");
    reg_expect(REG_ERR_LOG, 32'h0, '1, OKAY, "ERR_LOG empty");

    // diagnostic reads of held lines
    warm_up(16);
    for (int i = 0; i < 8; i++) begin
      int    core;
      addr_t line;
      core = random.below(NUM_CORES);
      line = side[core].any_held();
      diag_expect(core, set_of(line), side[core].way_of(line), "held line");
      diag_expect(core, set_of(line) ^ 10'h155, 7, "other set");
    end

    // every way of one set in each bank
    for (int bank = 0; bank < 4; bank++)
      set_ways(random.below(NUM_CORES), 2'(bank));

    // events in adjacent cycles
    begin
      longint start;
      start = edge_next + 10;
      for (int i = 0; i < 48; i++) begin
        int core;
        core = random.below(NUM_CORES);
        push_lookup(i % 2 == 0 ? side[core].any_held() : random.address(), start, '0);
      end
      for (int k = 0; k < NUM_CORES; k++) begin
        for (int i = 0; i < 6; i++) begin
          pf_line line;
          line = side[k].give_up(side[k].any_held(), random.chance(50));
          line.not_before = start;
        end
        for (int i = 0; i < 8; i++) begin
          pf_notice notice;
          addr_t    line;
          line = random.address();
          notice = side[k].take(line, side[k].free_way(set_of(line)), 0);
          notice.not_before = start;
        end
      end
      settle(600);
    end
    check_counters("after adjacent events");

    // counter reads in traffic: the count stands at some edge between address and data
    lookup_backlog = 2;
    lookup_held_percent = 30;
    lookup_recent_percent = 10;
    lookups_on = 1;
    victims_on = 0;
    traffic_on = 1;
    cycles(20);
    for (int i = 0; i < 8; i++) begin
      axi_item item;
      longint  low;
      longint  high;
      item = reg_post(0, REG_LOOKUPS, '0, 4'hf);
      reg_wait(item);
      cycles(16);
      low = 0;
      high = 0;
      foreach (broadcast_edges[n]) begin
        if (broadcast_edges[n] < item.accept_edge - 4)
          low++;
        if (broadcast_edges[n] <= item.answer_edge)
          high++;
      end
      if (!item.done || item.response !== OKAY || item.read_data < 32'(low) || item.read_data > 32'(high))
        fail($sformatf("LOOKUPS read %0d in traffic, broadcasts between address and data %0d to %0d",
                       item.read_data, low, high));
      cycles(random.below(8));
    end
    settle(400);
    check_counters("after reads in traffic");
    axi_ready_percent = 100;
  endtask

  // RUN: BACK-PROBE BACK-PRESSURE
  task automatic run_bp_backpressure();
    longint accepted;
    int     deepest;
    start_up();
    all_ready();
    warm_up(24);
    lookup_backlog = 3;
    lookup_held_percent = 80;
    lookup_recent_percent = 10;
    lookups_on = 1;
    victims_on = 1;
    traffic_on = 1;
    for (int k = 0; k < NUM_CORES; k++)
      bp_ready_percent[k] = 50;
    max_slack = 1000;
    cycles(300);

    // every core in turn takes no back-probe for a while
    for (int round = 0; round < NUM_CORES; round++) begin
      int core;
      core = (round + 1) % NUM_CORES;
      bp_stalled[core] = 1;
      accepted = total_lookups;
      deepest = 0;
      for (int i = 0; i < 160; i++) begin
        cycles(1);
        if (probes[core].size() > deepest)
          deepest = probes[core].size();
      end
      accepted = total_lookups - accepted;
      $display("core %0d stalled 160 cycles: %0d lookups accepted, %0d back-probes queued at most", core, accepted,
               deepest);
      if (deepest == 0)
        fail($sformatf("no back-probe queued for stalled core %0d", core));
      bp_stalled[core] = 0;
      cycles(60);
    end
    settle(800);

    // Every lookup probes the stalled core, which starts with an empty queue. The arbiter must go on
    // at one lookup a cycle until the probe queue and output register have a probe for each place,
    // so the responses come on consecutive cycles, and then stop.
    victims_on = 0;
    lookup_backlog = 16;
    for (int core = 0; core < NUM_CORES; core++) begin
      foreach (side[core].held[i])
        lookup_list.push_back(side[core].held[i]);
      lookup_not_src = core;
      bp_stalled[core] = 1;
      probed_edges[core].delete();
      lookups_on = 1;
      traffic_on = 1;
      cycles(80);
      $display("core %0d stalled with every lookup probing it: %0d back-probes waiting", core, probes[core].size());
      if (probes[core].size() != PROBE_PLACES)
        fail($sformatf("core %0d stalled: %0d back-probes waiting, not %0d", core, probes[core].size(),
                       PROBE_PLACES));
      for (int i = 1; i < probed_edges[core].size(); i++)
        if (probed_edges[core][i] != probed_edges[core][i - 1] + 1)
          fail($sformatf("core %0d stalled: responses probing it at edges %0d and %0d, with room in its queue",
                         core, probed_edges[core][i - 1], probed_edges[core][i]));
      lookups_on = 0;
      lookup_list.delete();
      lookup_not_src = -1;
      settle(400);
    end
    check_counters("after back-pressure");
  endtask

  // RUN: LOOKUPS OF THE REQUESTER'S OWN MISSES
  // The requester's install notice goes with its miss, so its lookup finds the notice or the tag,
  // and must not probe it, while another core holding the line is probed. A parity error in the
  // requester's set probes nothing but is counted and logged, and the requester's own earlier
  // victim of the line is still reported in flight.
  task automatic run_own_lookups();
    int requester;
    int other;
    requester = 2;
    other = 5;
    start_up();
    all_ready();
    warm_up(8);
    count_own = 0;
    count_own_perr = 0;
    count_own_inflight = 0;

    // notice with the miss, from B-2 to B+2, then the written tag and a second holder
    for (int round = 0; round < 5; round++) begin
      addr_t    line;
      pf_notice notice;
      longint   start;
      line = random.address();
      start = edge_next + 8;
      notice = side[requester].take(line, side[requester].free_way(set_of(line)), 0);
      notice.not_before = start + round - 2;
      push_lookup(line, start, '0, requester);
      last_lookup(line).must_settle[requester] = 1;
      cycles(30);
      settle(300);

      push_lookup(line, 0, '0, requester);
      last_lookup(line).must_settle[requester] = 1;
      settle(100);
      void'(side[other].take(line, side[other].free_way(set_of(line)), 0));
      settle(300);
      push_lookup(line, 0, '0, requester);
      last_lookup(line).must_settle[requester] = 1;
      last_lookup(line).must_probe[other] = 1;
      push_lookup(line, 0, '0, other);
      last_lookup(line).must_probe[requester] = 1;
      last_lookup(line).must_settle[other] = 1;
      settle(200);
    end

    // parity error in the requester's set
    begin
      addr_t line;
      addr_t bad;
      int    bad_way;
      line = random.address();
      void'(side[requester].take(line, side[requester].free_way(set_of(line)), 0));
      settle(200);
      reg_expect_write(REG_ERR_INJECT, 32'(1 << requester), OKAY, "arm the requester");
      bad = random.address();
      bad[9:0] = line[9:0];
      bad_way = side[requester].free_way(set_of(bad));
      inject_next[requester] = 1;
      void'(side[requester].take(bad, bad_way, 0));
      settle(200);
      reg_expect_write(REG_ERR_LOG, 32'h8000_0000, OKAY, "clear the log");
      push_lookup(line, 0, '0, requester);
      last_lookup(line).must_settle[requester] = 1;
      settle(100);
      reg_expect(REG_ERR_LOG, error_log(requester, 8'(1 << bad_way), set_of(line), 0), ERR_LOG_MASK, OKAY,
                 "parity error found by an own lookup");
      push_lookup(bad, 0, '0, requester);
      last_lookup(bad).must_settle[requester] = 1;
      push_lookup(line, 0, '0, other);
      last_lookup(line).must_probe[requester] = 1;
      settle(100);
      check_counters("after the own parity errors");
      reg_expect_write(REG_ERR_LOG, 32'h8000_0000, OKAY, "clear the log");
      void'(side[requester].drop(bad));
      settle(200);
    end

    // the requester's own victim of the line still on its way when it misses the line again
    for (int round = 0; round < 3; round++) begin
      addr_t  line;
      int     way;
      pf_line victim;
      longint start;
      line = random.address();
      way = side[requester].free_way(set_of(line));
      void'(side[requester].take(line, way, 0));
      settle(200);
      slice_stalled[home_of(line)] = 1;
      victim = side[requester].give_up(line, random.chance(50));
      start = edge_next;
      while (victim.beat_edges[3] < 0 && edge_next - start < 100)
        @(posedge clk);
      void'(side[requester].take(line, way, 0));
      push_lookup(line, edge_next + 2, '0, requester);
      last_lookup(line).must_inflight[requester] = 1;
      push_lookup(line, edge_next + 20, '0, other);
      last_lookup(line).must_inflight[requester] = 1;
      cycles(40);
      slice_stalled[home_of(line)] = 0;
      settle(300);
    end

    $display("own lookups that would have probed the requester: %0d finding the line, %0d a parity error, %0d with its own victim in flight",
             count_own, count_own_perr, count_own_inflight);
    if (count_own == 0 || count_own_perr == 0 || count_own_inflight == 0)
      fail("an own lookup case was not reached");
    check_counters("after the own lookups");
  endtask

  // RUN: A LOOKUP WAITING WHILE ITS LINE REACHES THE SLICE
  // A full probe queue of one core stops the arbiter, so the lookup of a line waits in its input
  // buffer behind the lookups of the other slices. Meanwhile the core that holds the line gives it
  // up, and the victim's last beat reaches the slice. The response is then empty, and only the
  // slice's own compare of the victims it takes finds the line.
  task automatic run_waiting_lookup();
    int blocker;
    int holder;
    int requester;
    blocker = 0;
    holder = 5;
    requester = 1;
    start_up();
    all_ready();
    warm_up(16);
    max_slack = 1000;
    count_slice_rule = 0;
    for (int round = 0; round < 4; round++) begin
      addr_t      line;
      int         slice;
      int         blocking;
      pf_line     victim;
      lookup_item item;
      longint     start;
      line = random.address();
      slice = home_of(line);
      void'(side[holder].take(line, side[holder].free_way(set_of(line)), 0));
      settle(300);

      bp_stalled[blocker] = 1;
      blocking = 0;
      foreach (side[blocker].held[i])
        if (home_of(side[blocker].held[i]) != slice && blocking < 2 * PROBE_PLACES) begin
          push_lookup(side[blocker].held[i], 0, '0, requester);
          blocking++;
        end
      cycles(40);

      // in odd rounds the victim's first beat is taken before the lookup is offered
      if (round % 2 == 1) begin
        victim = side[holder].give_up(line, random.chance(50));
        cycles(2);
      end
      push_lookup(line, 0, '0, requester);
      item = last_lookup(line);
      item.must_settle[holder] = 1;
      cycles(4);
      if (round % 2 == 0)
        victim = side[holder].give_up(line, random.chance(50));
      start = edge_next;
      while (victim.delivered_edge < 0 && edge_next - start < 200)
        @(posedge clk);
      cycles(4);
      if (item.accept_edge == 0 || item.miss.responses > 0)
        fail($sformatf("lookup of %h did not wait in its input buffer (accepted at %0d)", line, item.accept_edge));
      bp_stalled[blocker] = 0;
      settle(800);
      $display("round %0d: lookup of %h accepted at %0d, victim delivered at %0d, miss ended %s", round, line,
               item.accept_edge, victim.delivered_edge, item.miss.finish.name());
      if (item.miss.finish != MISS_VICTIM)
        fail($sformatf("lookup of %h: the slice did not take the victim that reached it while the lookup waited",
                       line));
    end
    if (count_slice_rule < 4)
      fail($sformatf("%0d empty responses were saved by the slice's compare, not 4", count_slice_rule));
    max_slack = 40;
    check_counters("after the waiting lookups");
  endtask

  // RUN: A BACK-PROBE CROSSING A VICTIM
  // A lookup finds core 3's tag, and core 3's victim of the line has its first beat taken from B+3
  // to B+6, so the core is probed for a line it no longer holds. It answers "not held", and the
  // repeated lookup must find the victim in flight or arrived. Then a false parity hit gives the
  // same answer twice, and the slice reads memory.
  task automatic run_probe_crossing();
    int holder;
    int requester;
    int flagged;
    holder = 3;
    requester = 0;
    flagged = 6;
    start_up();
    all_ready();
    count_crossings = 0;
    count_repeats = 0;
    for (int round = 0; round < 8; round++) begin
      addr_t      line;
      int         offset;
      bit         stalled;
      pf_line     victim;
      lookup_item item;
      longint     start;
      offset = 3 + round % 4;
      stalled = round >= 4;
      line = random.address();
      void'(side[holder].take(line, side[holder].free_way(set_of(line)), 0));
      settle(200);
      slice_stalled[home_of(line)] = stalled;
      start = edge_next + 8;
      push_lookup(line, start, '0, requester);
      item = last_lookup(line);
      item.must_probe[holder] = 1;
      victim = side[holder].give_up(line, random.chance(50));
      victim.not_before = start + offset;
      cycles(60);
      if (item.accept_edge != start || victim.beat_edges[0] != start + offset)
        fail($sformatf("lookup planned at %0d taken at %0d, victim planned at B+%0d taken at %0d", start,
                       item.accept_edge, offset, victim.beat_edges[0]));
      if (!item.miss.crossing[holder])
        fail($sformatf("core %0d did not answer the crossed back-probe of %h as not held", holder, line));
      if (stalled && (item.miss.responses != 2 || item.miss.finish != MISS_INFLIGHT))
        fail($sformatf("lookup of %h with its slice stalled: %0d responses, miss ended %s", line,
                       item.miss.responses, item.miss.finish.name()));
      slice_stalled[home_of(line)] = 0;
      settle(400);
      $display("victim at B+%0d, slice %s: %0d responses, miss ended %s", offset, stalled ? "stalled" : "ready",
               item.miss.responses, item.miss.finish.name());
    end

    // false parity hit
    for (int round = 0; round < 2; round++) begin
      addr_t      line;
      addr_t      bad;
      lookup_item item;
      reg_expect_write(REG_ERR_INJECT, 32'(1 << flagged), OKAY, "arm a core for a false hit");
      bad = random.address();
      inject_next[flagged] = 1;
      void'(side[flagged].take(bad, side[flagged].free_way(set_of(bad)), 0));
      settle(200);
      line = random.address();
      line[9:0] = bad[9:0];
      push_lookup(line, 0, '0, requester);
      item = last_lookup(line);
      item.must_probe[flagged] = 1;
      settle(400);
      if (item.miss.finish != MISS_MEMORY || item.miss.responses != 2)
        fail($sformatf("false parity hit on %h: %0d responses, miss ended %s", line, item.miss.responses,
                       item.miss.finish.name()));
      void'(side[flagged].drop(bad));
      settle(200);
    end
    $display("%0d crossed back-probes, %0d repeated lookups, %0d reads after a false hit", count_crossings,
             count_repeats, count_false_hits);
    if (count_crossings < 8)
      fail($sformatf("%0d crossed back-probes, not 8", count_crossings));
    check_counters("after the crossings");
  endtask

  // RUN: DONE FOR EACH LINE
  // Partition 0 sends X to stalled slice 0 and then Y to ready slice 1, and Y must leave flight
  // while X stays in it. Then pairs of lines have their last beats taken by slices 0 and 1 at one
  // edge, for more lines than the table holds, and the table must still take exactly 28 lines.
  function addr_t line_for_slice(int core, int slice);
    addr_t line;
    do begin
      line = random.address();
      line[2:0] = 3'(slice);
    end while (side[core].holds(line) || side[core].free_way(set_of(line)) < 0);
    return line;
  endfunction

  task automatic run_done_per_line();
    int core;
    int together;
    core = 0;
    start_up();
    all_ready();
    for (int round = 0; round < 6; round++) begin
      addr_t  line_x;
      addr_t  line_y;
      pf_line victim_x;
      pf_line victim_y;
      longint start;
      line_x = line_for_slice(core, 0);
      void'(side[core].take(line_x, side[core].free_way(set_of(line_x)), 0));
      line_y = line_for_slice(core, 1);
      void'(side[core].take(line_y, side[core].free_way(set_of(line_y)), 0));
      settle(300);
      slice_stalled[0] = 1;
      victim_x = side[core].give_up(line_x, random.chance(50));
      victim_y = side[core].give_up(line_y, random.chance(50));
      start = edge_next;
      while (victim_y.delivered_edge < 0 && edge_next - start < 200)
        @(posedge clk);
      if (victim_y.delivered_edge < 0)
        fail($sformatf("line %h for slice 1 waits behind line %h for stalled slice 0", line_y, line_x));
      for (int i = 0; i < 4; i++) begin
        push_lookup(line_x, edge_next + 2 * i, '0, 4);
        last_lookup(line_x).must_inflight[core] = 1;
        push_lookup(line_y, edge_next + 2 * i, '0, 4);
        last_lookup(line_y).must_settle[core] = 1;
      end
      cycles(30);
      slice_stalled[0] = 0;
      settle(300);
    end

    // Two to four slices take last beats of core 0 at one edge. In pairs both slices hold the last
    // beats and take them together. In larger groups all but the highest slice hold theirs past
    // seven cycles, and they take them as the highest slice takes core 0's last beat, with a line
    // of core 5 right behind it. That slice reports last, and takes core 5's last beat while its
    // report of core 0's line still waits its turn.
    together = 0;
    for (int group = 0; group < 18; group++) begin
      int     count;
      int     slices [4];
      addr_t  lines [4];
      addr_t  behind;
      pf_line victims [4];
      pf_line follower;
      longint start;
      bit     shown;
      count = group < 10 ? 2 : (group < 14 ? 3 : 4);
      for (int s = 0; s < count; s++)
        slices[s] = group < 10 ? (2 * s + group) % NUM_SLICES : s + group % 4;
      for (int s = 0; s < count; s++) begin
        lines[s] = line_for_slice(core, slices[s]);
        void'(side[core].take(lines[s], side[core].free_way(set_of(lines[s])), 0));
      end
      behind = line_for_slice(5, slices[count - 1]);
      void'(side[5].take(behind, side[5].free_way(set_of(behind)), 0));
      settle(300);

      for (int s = 0; s < (count == 2 ? 2 : count - 1); s++) begin
        slice_hold_last[slices[s]] = 1;
        victims[s] = side[core].give_up(lines[s], random.chance(50));
      end
      start = edge_next;
      do begin
        @(posedge clk);
        shown = 1;
        for (int s = 0; s < (count == 2 ? 2 : count - 1); s++)
          shown &= last_held[slices[s]] > (count == 2 ? 1 : 8);
      end while (!shown && edge_next - start < 100);
      for (int s = 0; s < count; s++) begin
        push_lookup(lines[s], 0, '0, 4);
        last_lookup(lines[s]).must_inflight[core] = 1;
      end
      if (count == 2) begin
        cycles(8);
        foreach (slice_hold_last[j])
          slice_hold_last[j] = 0;
      end
      else begin
        join_slice = slices[count - 1];
        join_core = core;
        victims[count - 1] = side[core].give_up(lines[count - 1], random.chance(50));
        follower = side[5].give_up(behind, random.chance(50));
        follower.not_before = edge_next + 2;
      end
      settle(300);
      if (count == 2)
        void'(side[5].give_up(behind, random.chance(50)));
      shown = 1;
      for (int s = 1; s < count; s++)
        shown &= victims[s].delivered_edge >= 0 && victims[s].delivered_edge == victims[0].delivered_edge;
      if (shown)
        together += count;
      else
        fail($sformatf("last beats of %0d lines of core %0d not taken at one edge", count, core));

      // every line out of flight once the reports are through
      for (int s = 0; s < count; s++) begin
        push_lookup(lines[s], 0, '0, 4);
        last_lookup(lines[s]).must_settle[core] = 1;
      end
      settle(200);
    end
    $display("%0d lines of core %0d reached their slices two to four at one edge", together, core);
    all_slices_at_once(core);
    table_room(core, "after the groups");
    check_counters("after the dones");
  endtask

  // Every slice holds a last beat of the core past seven cycles, and all take them at one edge. The
  // reports then go one a cycle in slice order, and the line of slice 7 is reported last. Lookups of
  // that line in every cycle after the release show how long its report waited.
  task automatic all_slices_at_once(int core);
    addr_t      lines [NUM_SLICES];
    pf_line     victims [NUM_SLICES];
    lookup_item chase [$];
    longint     start;
    longint     last_seen;
    bit         shown;
    for (int j = 0; j < NUM_SLICES; j++) begin
      lines[j] = line_for_slice(core, j);
      void'(side[core].take(lines[j], side[core].free_way(set_of(lines[j])), 0));
    end
    settle(300);
    for (int j = 0; j < NUM_SLICES; j++) begin
      slice_hold_last[j] = 1;
      victims[j] = side[core].give_up(lines[j], random.chance(50));
    end
    start = edge_next;
    do begin
      @(posedge clk);
      shown = 1;
      for (int j = 0; j < NUM_SLICES; j++)
        shown &= last_held[j] > 8;
    end while (!shown && edge_next - start < 200);
    foreach (slice_hold_last[j])
      slice_hold_last[j] = 0;
    for (int d = 0; d < 12; d++) begin
      push_lookup(lines[NUM_SLICES - 1], edge_next + d, '0, (core + 4) % NUM_CORES);
      chase.push_back(last_lookup(lines[NUM_SLICES - 1]));
    end
    settle(300);
    shown = 1;
    for (int j = 1; j < NUM_SLICES; j++)
      shown &= victims[j].delivered_edge >= 0 && victims[j].delivered_edge == victims[0].delivered_edge;
    if (!shown)
      fail($sformatf("last beats of %0d lines of core %0d not taken at one edge", NUM_SLICES, core));
    last_seen = -1;
    foreach (chase[i])
      if (chase[i].inflight[core] && chase[i].base > last_seen)
        last_seen = chase[i].base;
    $display("%0d lines of core %0d reached their slices at edge %0d; the line of slice %0d was in flight for B up to %0d",
             NUM_SLICES, core, victims[NUM_SLICES - 1].delivered_edge, NUM_SLICES - 1, last_seen);
  endtask

  // With every slice stalled the core gives up one line more than the table holds.
  task automatic table_room(int core, string what);
    addr_t  lines [N_INFLIGHT + 1];
    pf_line victims [N_INFLIGHT + 1];
    int     taken;
    longint start;
    foreach (lines[i]) begin
      lines[i] = line_for_slice(core, random.below(NUM_SLICES));
      void'(side[core].take(lines[i], side[core].free_way(set_of(lines[i])), 0));
    end
    settle(400);
    foreach (slice_stalled[j])
      slice_stalled[j] = 1;
    foreach (lines[i])
      victims[i] = side[core].give_up(lines[i], random.chance(50));
    start = edge_next;
    while (victims[N_INFLIGHT - 1].beat_edges[3] < 0 && edge_next - start < 400)
      @(posedge clk);
    cycles(20);
    taken = 0;
    foreach (victims[i])
      taken += victims[i].beat_edges[0] >= 0;
    $display("%s: core %0d took %0d lines with every slice stalled", what, core, taken);
    if (taken != N_INFLIGHT)
      fail($sformatf("%s: core %0d took %0d lines with every slice stalled, not %0d", what, core, taken, N_INFLIGHT));
    settle(1500);
  endtask

  // RUN: DIAGNOSTIC READ BESIDE A HELD NOTICE
  // Every slice is stalled from the sweep on, so the core's table fills and its next victim waits at
  // the port. A notice sent then is held behind that beat, and reads of its bank must not wait for it.
  task automatic diag_read_beside(int core, logic [9:0] set, int way, logic [29:0] bits, string what,
                                  output axi_item item);
    longint start;
    reg_expect_write(REG_DIAG_SEL, diag_select(core, set, way), OKAY, {what, " DIAG_SEL"});
    item = reg_post(0, REG_DIAG_DATA, '0, 4'hf);
    start = edge_next;
    while (!item.done && edge_next - start < 200)
      @(posedge clk);
    if (!item.done)
      fail($sformatf("%s: diagnostic read of core %0d set %03x way %0d not answered in 200 cycles, address %s",
                     what, core, set, way, item.address_done ? "taken" : "never taken"));
    else if (item.response !== OKAY)
      fail($sformatf("%s: diagnostic read of core %0d set %03x way %0d answered %b", what, core, set, way,
                     item.response));
    else if (item.read_data[30:0] !== {way_bad(bits), bits})
      fail($sformatf("%s: diagnostic read of core %0d set %03x way %0d gave %08x, expected %08x", what, core, set,
                     way, item.read_data, {1'b0, way_bad(bits), bits}));
    else if (item.answer_edge - item.accept_edge > 64)
      fail($sformatf("%s: diagnostic read answered %0d cycles after its address", what,
                     item.answer_edge - item.accept_edge));
    if (item.done)
      $display("%s: diagnostic read of set %03x way %0d answered %0d cycles after its address", what, set, way,
               item.answer_edge - item.accept_edge);
  endtask

  task automatic run_diag_held_notice();
    int         core;
    logic [1:0] bank;
    addr_t      lines [N_INFLIGHT + 2];
    pf_line     victims [N_INFLIGHT + 1];
    addr_t      line_held;
    addr_t      line_beside;
    pf_notice   held;
    axi_item    item;
    lookup_item gone;
    longint     start;
    int         taken;
    core = random.below(NUM_CORES);
    start_up();
    all_ready();
    foreach (slice_stalled[j])
      slice_stalled[j] = 1;

    // sets S and S' of one bank, and 30 other sets with a line in way 0
    bank = 2'(random.below(4));
    line_beside = address_in_bank(bank);
    do
      line_held = address_in_bank(bank);
    while (set_of(line_held) == set_of(line_beside));
    foreach (lines[i]) begin
      bit clash;
      do begin
        lines[i] = address_in_bank(2'(i % 4));
        clash = set_of(lines[i]) == set_of(line_held) || set_of(lines[i]) == set_of(line_beside);
        for (int other = 0; other < i; other++)
          clash |= set_of(lines[other]) == set_of(lines[i]);
      end while (clash);
      void'(side[core].take(lines[i], 0, 0));
    end
    void'(side[core].take(line_beside, 2, 0));
    wait_written(core, 800);

    // the table fills and the 29th line waits at the port
    for (int i = 0; i <= N_INFLIGHT; i++)
      victims[i] = side[core].give_up(lines[i], random.chance(50));
    start = edge_next;
    while (!(victims[N_INFLIGHT - 1].beat_edges[3] >= 0 && victims[N_INFLIGHT].first_offer >= 0)
           && edge_next - start < 600)
      @(posedge clk);
    cycles(8);
    taken = 0;
    foreach (victims[i])
      taken += victims[i].beat_edges[0] >= 0;
    if (taken != N_INFLIGHT || victims[N_INFLIGHT].first_offer < 0)
      fail($sformatf("core %0d: %0d lines taken with every slice stalled, the next %0s offered", core, taken,
                     victims[N_INFLIGHT].first_offer < 0 ? "not" : "was"));

    // the notice that is held
    held = side[core].take(line_held, 5, 0);
    start = edge_next;
    while (!held.sent && edge_next - start < 100)
      @(posedge clk);
    cycles(6);
    if (!held.sent || victims[N_INFLIGHT].beat_edges[0] >= 0)
      fail($sformatf("core %0d: the notice was not sent while its victim waited", core));
    if (side[core].credits != NUM_CREDITS - 1)
      fail($sformatf("core %0d holds %0d credits with its notice held behind a waiting victim", core,
                     side[core].credits));

    diag_read_beside(core, set_of(line_beside), 2, way_bits(1, tag_of(line_beside), 0),
                     "held notice in the bank", item);
    if (item.done)
      diag_read_beside(core, set_of(line_held), 5, '0, "way of the held notice", item);

    // the slices resume
    foreach (slice_stalled[j])
      slice_stalled[j] = 0;
    if (!item.done)
      reg_wait(item);
    settle(2000);
    if (victims[N_INFLIGHT].beat_edges[0] < 0)
      fail($sformatf("core %0d: the waiting line was not taken once the slices resumed", core));
    diag_expect(core, set_of(line_held), 5, "held notice written");
    diag_expect(core, set_of(lines[N_INFLIGHT]), 0, "way of the waiting victim");
    diag_expect(core, set_of(lines[N_INFLIGHT + 1]), 0, "line kept");
    push_lookup(line_held, 0, 8'(1 << core), (core + 1) % NUM_CORES);
    push_lookup(lines[N_INFLIGHT], 0, '0, (core + 1) % NUM_CORES);
    gone = last_lookup(lines[N_INFLIGHT]);
    gone.must_settle[core] = 1;
    settle(300);
    check_counters("after the held notice");
  endtask

  // RUN: REGISTER REQUESTS AROUND A CORE RESET
  // A is the first edge at which the rst_n synchronizer samples 0. A request offered at A+d for d from
  // -8 to 16, one spacing per reset, is taken at A+3 at the latest or only after the sweep. An
  // ERR_INJECT write then agrees with the partition: disarmed by the reset, or armed after the sweep.
  localparam int RACE_FIRST = -8;
  localparam int RACE_LAST  = 16;

  task automatic reset_race(int spacing, bit write, output string note);
    int          core;
    longint      offer;
    longint      fall;
    longint      sweep_end;
    longint      taken;
    axi_item     item;
    logic [31:0] armed_bits;
    logic [1:0]  answer;
    bit          armed;
    core = (spacing - RACE_FIRST) % NUM_CORES;

    // offer at a clk_reg edge 24 edges ahead, with the reset placed around it
    offer = (reg_edge_behind ? edge_next - 1 : edge_next) + 24;
    axi_not_before = offer - 1;
    reset_at_edge = offer - spacing;
    if (write)
      item = reg_post(1, REG_ERR_INJECT, 32'(1 << core), 4'hf);
    else
      item = reg_post(0, spacing % 2 == 0 ? REG_STATUS : REG_LOOKUPS, '0, 4'hf);
    while (!core_in_reset)
      @(posedge clk);
    fall = core_fall_edge;
    wait_sweep();
    axi_not_before = 0;
    reg_wait(item);
    sweep_end = edge_next;
    foreach (ready_rise_edge[k])
      if (ready_rise_edge[k] >= 0 && ready_rise_edge[k] < sweep_end)
        sweep_end = ready_rise_edge[k];
    if (item.offer_edge != offer)
      fail($sformatf("spacing %0d: request first offered %0d edges after A", spacing, item.offer_edge - fall));

    // handshakes
    if (item.accept_edge >= fall + 4 && item.accept_edge <= sweep_end)
      fail($sformatf("spacing %0d: %s address taken at A+%0d, in the core reset or sweep (sweep ends at A+%0d)",
                     spacing, write ? "write" : "read", item.accept_edge - fall, sweep_end - fall));
    if (write && item.data_edge >= fall + 4 && item.data_edge <= sweep_end)
      fail($sformatf("spacing %0d: write data taken at A+%0d, in the core reset or sweep (sweep ends at A+%0d)",
                     spacing, item.data_edge - fall, sweep_end - fall));
    if (!item.done || item.response !== OKAY)
      fail($sformatf("spacing %0d: %s of %03x answered %b", spacing, write ? "write" : "read", item.address,
                     item.response));
    else if (!write && item.address == REG_STATUS && item.accept_edge > sweep_end && item.read_data[0] !== 1'b1)
      fail($sformatf("spacing %0d: STATUS read %08x after the sweep", spacing, item.read_data));
    note = write ? $sformatf("%0d:%0d/%0d", spacing, item.accept_edge - fall, item.data_edge - fall)
                 : $sformatf("%0d:%0d", spacing, item.accept_edge - fall);
    if (!write)
      return;

    // ERR_INJECT and the partition agree
    taken = item.accept_edge > item.data_edge ? item.accept_edge : item.data_edge;
    reg_read(REG_ERR_INJECT, armed_bits, answer);
    armed = armed_bits[core];
    if (answer !== OKAY || armed_bits[7:0] != 8'(int'(armed) << core))
      fail($sformatf("spacing %0d: ERR_INJECT read %08x (%b) after arming core %0d", spacing, armed_bits, answer,
                     core));
    if (armed != (taken > sweep_end))
      fail($sformatf("spacing %0d: write of ERR_INJECT taken at A+%0d, and it reads %0d after the sweep", spacing,
                     taken - fall, armed));
    begin
      addr_t       line;
      int          way;
      axi_item     read;
      logic [29:0] bits;
      line = random.address();
      way = random.below(NUM_WAYS);
      inject_next[core] = armed;
      void'(side[core].take(line, way, 0));
      wait_written(core, 200);
      bits = way_bits(1, tag_of(line), armed);
      reg_expect_write(REG_DIAG_SEL, diag_select(core, set_of(line), way), OKAY, "DIAG_SEL after the race");
      reg_access(0, REG_DIAG_DATA, '0, 4'hf, read);
      if (!read.done || read.response !== OKAY)
        fail($sformatf("spacing %0d: diagnostic read after the race answered %b", spacing, read.response));
      else if (read.read_data[30:0] !== {way_bad(bits), bits})
        fail($sformatf("spacing %0d: ERR_INJECT read %0d after the sweep, and the next install of core %0d reads %08x, expected %08x",
                       spacing, armed, core, read.read_data, {1'b0, way_bad(bits), bits}));
    end
    reg_expect(REG_ERR_INJECT, 32'h0, 32'hff, OKAY, $sformatf("spacing %0d: ERR_INJECT after the install", spacing));
    if (armed)
      note = {note, "a"};
  endtask

  task automatic run_reset_register_race();
    string writes;
    string reads;
    string note;
    start_up();
    all_ready();
    writes = "";
    reads = "";
    for (int spacing = RACE_FIRST; spacing <= RACE_LAST; spacing++) begin
      reset_race(spacing, 1, note);
      writes = {writes, " ", note};
    end
    for (int spacing = RACE_FIRST; spacing <= RACE_LAST; spacing++) begin
      reset_race(spacing, 0, note);
      reads = {reads, " ", note};
    end
    $display("ERR_INJECT writes, offer:AW/W taken from A (a: armed after the sweep):%s", writes);
    $display("reads, offer:AR taken from A:%s", reads);
    settle(400);
    check_counters("after the register races");
  endtask

  // RUN: CORE PORTS AROUND A FOUR-CYCLE CORE RESET
  // rst_n is 0 for exactly four cycles, so R = A+4 and the neighbours may offer from A+5. Every
  // core offers a victim and every slice a lookup from that edge, and each must be taken at the
  // first edge of its port after the sweep. Then a notice of one core is accepted so that its
  // credit falls due at A+d, for d from 0 to 6, and the core must count exactly eight credits
  // from A+5.
  localparam int DUE_LAST = 6;

  function void check_watched_credits(string what);
    for (int k = 0; k < NUM_CORES; k++)
      if (watch_credits[k] - watch_notices[k] != NUM_CREDITS || watch_most[k] > NUM_CREDITS)
        fail($sformatf("%s: core %0d counted %0d credits and sent %0d notices from A+5, holding at most %0d", what, k,
                       watch_credits[k], watch_notices[k], watch_most[k]));
  endfunction

  task automatic reset_with_victims();
    pf_line     lines [NUM_CORES];
    lookup_item lookups [NUM_SLICES];
    longint     fall;
    reset_core(4);
    fall = core_fall_edge;
    watch_reset(fall);
    for (int k = 0; k < NUM_CORES; k++) begin
      lines[k] = side[k].give_up(random.address(), random.chance(50));
      lines[k].not_before = fall + 5;
    end
    for (int j = 0; j < NUM_SLICES; j++) begin
      addr_t address;
      address = random.address();
      address[2:0] = 3'(j);
      push_lookup(address, fall + 5, '0);
      lookups[j] = last_lookup(address);
    end
    wait_sweep();
    settle(600);

    for (int k = 0; k < NUM_CORES; k++) begin
      if (lines[k].first_offer != fall + 5)
        fail($sformatf("victims at A+5: core %0d first offered its victim at A+%0d", k, lines[k].first_offer - fall));
      if (watch_ready[k] < 0)
        fail($sformatf("victims at A+5: core %0d vic_ready did not rise after the sweep", k));
      else if (lines[k].beat_edges[0] != watch_ready[k])
        fail($sformatf("victims at A+5: core %0d first beat taken at A+%0d, vic_ready rose at A+%0d", k,
                       lines[k].beat_edges[0] - fall, watch_ready[k] - fall));
      if (lines[k].delivered_edge < 0)
        fail($sformatf("victims at A+5: line %h of core %0d not delivered", lines[k].address, k));
    end
    for (int j = 0; j < NUM_SLICES; j++)
      if (watch_lk_ready[j] < 0 || lookups[j].accept_edge != watch_lk_ready[j])
        fail($sformatf("victims at A+5: slice %0d lookup accepted at A+%0d, lk_ready rose at A+%0d", j,
                       lookups[j].accept_edge - fall, watch_lk_ready[j] - fall));
    check_watched_credits("victims at A+5");
    $display("core_reset_edges: victims and lookups offered from A+5, vic_ready rose at A+%0d, lk_ready at A+%0d",
             watch_ready[0] - fall, watch_lk_ready[0] - fall);
    watch_fall = -1;
  endtask

  task automatic credit_at_reset(int core, int due, output string note);
    addr_t    line;
    pf_notice notice;
    longint   accept;
    longint   fall;
    int       latency;

    // credit latency of a lone install notice
    line = line_for_slice(core, random.below(NUM_SLICES));
    notice = side[core].take(line, side[core].free_way(set_of(line)), 0);
    accept = edge_next + 4;
    notice.not_before = accept;
    while (last_credit_edge[core] <= accept && edge_next - accept < 100)
      @(posedge clk);
    latency = int'(last_credit_edge[core] - accept);
    if (notice_edge[core] != accept || latency <= due) begin
      fail($sformatf("credit at A+%0d: core %0d notice sent at %0d for %0d, credit %0d edges later", due, core,
                     notice_edge[core], accept, latency));
      return;
    end
    settle(100);

    // the next one's credit falls due at A+due
    line = line_for_slice(core, random.below(NUM_SLICES));
    notice = side[core].take(line, side[core].free_way(set_of(line)), 0);
    fall = edge_next + latency + 8;
    accept = fall + due - latency;
    notice.not_before = accept;
    reset_at_edge = fall;
    while (!core_in_reset)
      @(posedge clk);
    watch_reset(fall);
    if (core_fall_edge != fall || notice_edge[core] != accept)
      fail($sformatf("credit at A+%0d: core %0d notice sent at A+%0d, reset at %0d for %0d", due, core,
                     notice_edge[core] - fall, core_fall_edge, fall));
    wait_sweep();
    settle(200);
    check_watched_credits($sformatf("credit at A+%0d", due));

    // normal traffic on the new credits
    for (int i = 0; i < 2 * NUM_CREDITS; i++)
      void'(side[core].fill_one());
    settle(400);
    for (int i = 0; i < 4; i++)
      side[core].replace_one('0, 0);
    settle(400);
    check_watched_credits($sformatf("credit at A+%0d, then traffic", due));
    note = $sformatf("%0d:%0d/%0d", due, int'(accept - fall), watch_credits[core] - watch_notices[core]);
    watch_fall = -1;
  endtask

  task automatic run_core_reset_edges();
    string notes;
    string note;
    start_up();
    all_ready();
    reset_with_victims();
    notes = "";
    for (int due = 0; due <= DUE_LAST; due++) begin
      credit_at_reset(due % NUM_CORES, due, note);
      notes = {notes, " ", note};
    end
    $display("core_reset_edges: credit due at A+d, as d:notice accepted at A+n/credits held after the sweep:%s", notes);
    check_counters("after the resets around the core ports");
  endtask

  // RUN SELECTION
  function void reseed(int value);
    seed = value;
    random = new(longint'(seed));
    src_random = new(longint'(seed) * 131 + 7);
    for (int k = 0; k < NUM_CORES; k++)
      side[k] = new(k, longint'(seed) * 1009 + longint'(k) * 7919);
  endfunction

  // A run may name several tests, separated by commas. Each starts with its own reset.
  task automatic run_test(string name);
    case (name)
      "workload":        run_workload(ADDRESS_RANDOM, 1600, 1);
      "stride2k":        run_workload(ADDRESS_STRIDE_2K, 800, 0);
      "stride4k":        run_workload(ADDRESS_STRIDE_4K, 800, 0);
      "stride_backlog":  run_stride_backlog();
      "slice_stall":
        for (int next = seed; next <= last_seed; next++) begin
          if (next > seed) begin
            settle(2000);
            reseed(next);
          end
          run_slice_stall();
        end
      "slice_stall_two": run_slice_stall_two();
      "slice_stall_midline": run_slice_stall_midline(0);
      "slice_stall_midline_three": run_slice_stall_midline(1);
      "slice_busy_then_stalled": run_slice_busy_then_stalled();
      "landing_order":   run_landing_order();
      "l3_stall":        run_l3_stall();
      "notice_visibility": run_notice_visibility();
      "hold_gap_phase":  run_hold_gap_phase();
      "hold_alone":      run_hold_alone();
      "victim_timing":   run_victim_timing();
      "parity":          run_parity();
      "resets":          run_resets();
      "crossbar_reset":  run_crossbar_reset();
      "regs":            run_regs();
      "bp_backpressure": run_bp_backpressure();
      "capacity":        run_capacity();
      "own_lookups":     run_own_lookups();
      "waiting_lookup":  run_waiting_lookup();
      "probe_crossing":  run_probe_crossing();
      "done_per_line":   run_done_per_line();
      "diag_held_notice": run_diag_held_notice();
      "reset_register_race": run_reset_register_race();
      "core_reset_edges": run_core_reset_edges();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : run
    string names[$];
    int    from;
    int    bound_cut;
    int    removal_cut;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watch=%h", watch_address));
    if ($value$plusargs("seed_count=%d", last_seed))
      last_seed += seed - 1;
    else
      last_seed = seed;
    // Negative tests of the done-report and table checks only: no bench run sets them.
    done_wait_bound = LATE_DONE;
    if ($value$plusargs("done_bound_cut=%d", bound_cut))
      done_wait_bound = LATE_DONE - bound_cut;
    removal_window = REMOVAL_CYCLES;
    if ($value$plusargs("removal_cut=%d", removal_cut))
      removal_window = REMOVAL_CYCLES - removal_cut;
    reseed(seed);
    lookup_not_src = -1;
    join_slice = -1;
    reset_at_edge = -1;
    axi_not_before = 0;
    watch_fall = -1;
    for (int k = 0; k < NUM_CORES; k++) begin
      model[k] = new();
      last_bp_take[k] = 0;
    end
    for (int j = 0; j < NUM_SLICES; j++)
      next_id[j] = 8'(random.word());
    edge_next = 2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_vic_valid = '0;
    core_fill_valid = '0;
    core_bp_ready = '0;
    slice_lk_valid = '0;
    slice_vic_ready = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_araddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    for (int k = 0; k < NUM_CORES; k++) begin
      core_vic_addr[k] = '0;
      core_vic_data[k] = '0;
      core_fill_set[k] = '0;
      core_fill_way[k] = '0;
      core_fill_tag[k] = '0;
    end
    core_vic_dirty = '0;
    core_fill_install = '0;
    for (int j = 0; j < NUM_SLICES; j++) begin
      slice_lk_addr[j] = '0;
      slice_lk_id[j] = '0;
      slice_lk_src[j] = '0;
      slice_hold_last[j] = 0;
    end
    all_ready();
    axi_ready_percent = 100;
    max_slack = 40;
    lookup_backlog = 2;
    lookup_held_percent = 45;
    lookup_recent_percent = 15;

    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[n]) begin
      if (n > 0) begin
        settle(2000);
        max_slack = 40;
        lookup_backlog = 2;
        lookup_held_percent = 45;
        lookup_recent_percent = 15;
      end
      run_test(names[n]);
    end
    finish_run();
  end

endmodule
