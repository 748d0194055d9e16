// Ikaria-PF top: eight partitions, lookup arbiter, back-probe issue, victim crossbar and registers.
module pf_top (
  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  output logic         reg_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,        // chains 16 and 17 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out,

  // REGISTERS
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [11:0]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  // CORE 0
  input  logic          core0_vic_valid,
  output logic          core0_vic_ready,
  input  logic [37:0]   core0_vic_addr,
  input  logic          core0_vic_dirty,
  input  logic [127:0]  core0_vic_data,
  input  logic          core0_fill_valid,
  input  logic [9:0]    core0_fill_set,
  input  logic [2:0]    core0_fill_way,
  input  logic [27:0]   core0_fill_tag,
  input  logic          core0_fill_install,
  output logic          core0_fill_credit,
  output logic          core0_bp_valid,
  input  logic          core0_bp_ready,
  output logic [37:0]   core0_bp_addr,
  output logic          core0_bp_perr,

  // CORE 1
  input  logic          core1_vic_valid,
  output logic          core1_vic_ready,
  input  logic [37:0]   core1_vic_addr,
  input  logic          core1_vic_dirty,
  input  logic [127:0]  core1_vic_data,
  input  logic          core1_fill_valid,
  input  logic [9:0]    core1_fill_set,
  input  logic [2:0]    core1_fill_way,
  input  logic [27:0]   core1_fill_tag,
  input  logic          core1_fill_install,
  output logic          core1_fill_credit,
  output logic          core1_bp_valid,
  input  logic          core1_bp_ready,
  output logic [37:0]   core1_bp_addr,
  output logic          core1_bp_perr,

  // CORE 2
  input  logic          core2_vic_valid,
  output logic          core2_vic_ready,
  input  logic [37:0]   core2_vic_addr,
  input  logic          core2_vic_dirty,
  input  logic [127:0]  core2_vic_data,
  input  logic          core2_fill_valid,
  input  logic [9:0]    core2_fill_set,
  input  logic [2:0]    core2_fill_way,
  input  logic [27:0]   core2_fill_tag,
  input  logic          core2_fill_install,
  output logic          core2_fill_credit,
  output logic          core2_bp_valid,
  input  logic          core2_bp_ready,
  output logic [37:0]   core2_bp_addr,
  output logic          core2_bp_perr,

  // CORE 3
  input  logic          core3_vic_valid,
  output logic          core3_vic_ready,
  input  logic [37:0]   core3_vic_addr,
  input  logic          core3_vic_dirty,
  input  logic [127:0]  core3_vic_data,
  input  logic          core3_fill_valid,
  input  logic [9:0]    core3_fill_set,
  input  logic [2:0]    core3_fill_way,
  input  logic [27:0]   core3_fill_tag,
  input  logic          core3_fill_install,
  output logic          core3_fill_credit,
  output logic          core3_bp_valid,
  input  logic          core3_bp_ready,
  output logic [37:0]   core3_bp_addr,
  output logic          core3_bp_perr,

  // CORE 4
  input  logic          core4_vic_valid,
  output logic          core4_vic_ready,
  input  logic [37:0]   core4_vic_addr,
  input  logic          core4_vic_dirty,
  input  logic [127:0]  core4_vic_data,
  input  logic          core4_fill_valid,
  input  logic [9:0]    core4_fill_set,
  input  logic [2:0]    core4_fill_way,
  input  logic [27:0]   core4_fill_tag,
  input  logic          core4_fill_install,
  output logic          core4_fill_credit,
  output logic          core4_bp_valid,
  input  logic          core4_bp_ready,
  output logic [37:0]   core4_bp_addr,
  output logic          core4_bp_perr,

  // CORE 5
  input  logic          core5_vic_valid,
  output logic          core5_vic_ready,
  input  logic [37:0]   core5_vic_addr,
  input  logic          core5_vic_dirty,
  input  logic [127:0]  core5_vic_data,
  input  logic          core5_fill_valid,
  input  logic [9:0]    core5_fill_set,
  input  logic [2:0]    core5_fill_way,
  input  logic [27:0]   core5_fill_tag,
  input  logic          core5_fill_install,
  output logic          core5_fill_credit,
  output logic          core5_bp_valid,
  input  logic          core5_bp_ready,
  output logic [37:0]   core5_bp_addr,
  output logic          core5_bp_perr,

  // CORE 6
  input  logic          core6_vic_valid,
  output logic          core6_vic_ready,
  input  logic [37:0]   core6_vic_addr,
  input  logic          core6_vic_dirty,
  input  logic [127:0]  core6_vic_data,
  input  logic          core6_fill_valid,
  input  logic [9:0]    core6_fill_set,
  input  logic [2:0]    core6_fill_way,
  input  logic [27:0]   core6_fill_tag,
  input  logic          core6_fill_install,
  output logic          core6_fill_credit,
  output logic          core6_bp_valid,
  input  logic          core6_bp_ready,
  output logic [37:0]   core6_bp_addr,
  output logic          core6_bp_perr,

  // CORE 7
  input  logic          core7_vic_valid,
  output logic          core7_vic_ready,
  input  logic [37:0]   core7_vic_addr,
  input  logic          core7_vic_dirty,
  input  logic [127:0]  core7_vic_data,
  input  logic          core7_fill_valid,
  input  logic [9:0]    core7_fill_set,
  input  logic [2:0]    core7_fill_way,
  input  logic [27:0]   core7_fill_tag,
  input  logic          core7_fill_install,
  output logic          core7_fill_credit,
  output logic          core7_bp_valid,
  input  logic          core7_bp_ready,
  output logic [37:0]   core7_bp_addr,
  output logic          core7_bp_perr,

  // L3 SLICE 0
  input  logic          l3s0_lk_valid,
  output logic          l3s0_lk_ready,
  input  logic [37:0]   l3s0_lk_addr,
  input  logic [7:0]    l3s0_lk_id,
  input  logic [2:0]    l3s0_lk_src,
  output logic          l3s0_lr_valid,
  output logic [7:0]    l3s0_lr_id,
  output logic [7:0]    l3s0_lr_probed,
  output logic [7:0]    l3s0_lr_inflight,
  output logic          l3s0_vic_valid,
  input  logic          l3s0_vic_ready,
  output logic [37:0]   l3s0_vic_addr,
  output logic          l3s0_vic_dirty,
  output logic [2:0]    l3s0_vic_src,
  output logic [255:0]  l3s0_vic_data,
  output logic          l3s0_vic_last,

  // L3 SLICE 1
  input  logic          l3s1_lk_valid,
  output logic          l3s1_lk_ready,
  input  logic [37:0]   l3s1_lk_addr,
  input  logic [7:0]    l3s1_lk_id,
  input  logic [2:0]    l3s1_lk_src,
  output logic          l3s1_lr_valid,
  output logic [7:0]    l3s1_lr_id,
  output logic [7:0]    l3s1_lr_probed,
  output logic [7:0]    l3s1_lr_inflight,
  output logic          l3s1_vic_valid,
  input  logic          l3s1_vic_ready,
  output logic [37:0]   l3s1_vic_addr,
  output logic          l3s1_vic_dirty,
  output logic [2:0]    l3s1_vic_src,
  output logic [255:0]  l3s1_vic_data,
  output logic          l3s1_vic_last,

  // L3 SLICE 2
  input  logic          l3s2_lk_valid,
  output logic          l3s2_lk_ready,
  input  logic [37:0]   l3s2_lk_addr,
  input  logic [7:0]    l3s2_lk_id,
  input  logic [2:0]    l3s2_lk_src,
  output logic          l3s2_lr_valid,
  output logic [7:0]    l3s2_lr_id,
  output logic [7:0]    l3s2_lr_probed,
  output logic [7:0]    l3s2_lr_inflight,
  output logic          l3s2_vic_valid,
  input  logic          l3s2_vic_ready,
  output logic [37:0]   l3s2_vic_addr,
  output logic          l3s2_vic_dirty,
  output logic [2:0]    l3s2_vic_src,
  output logic [255:0]  l3s2_vic_data,
  output logic          l3s2_vic_last,

  // L3 SLICE 3
  input  logic          l3s3_lk_valid,
  output logic          l3s3_lk_ready,
  input  logic [37:0]   l3s3_lk_addr,
  input  logic [7:0]    l3s3_lk_id,
  input  logic [2:0]    l3s3_lk_src,
  output logic          l3s3_lr_valid,
  output logic [7:0]    l3s3_lr_id,
  output logic [7:0]    l3s3_lr_probed,
  output logic [7:0]    l3s3_lr_inflight,
  output logic          l3s3_vic_valid,
  input  logic          l3s3_vic_ready,
  output logic [37:0]   l3s3_vic_addr,
  output logic          l3s3_vic_dirty,
  output logic [2:0]    l3s3_vic_src,
  output logic [255:0]  l3s3_vic_data,
  output logic          l3s3_vic_last,

  // L3 SLICE 4
  input  logic          l3s4_lk_valid,
  output logic          l3s4_lk_ready,
  input  logic [37:0]   l3s4_lk_addr,
  input  logic [7:0]    l3s4_lk_id,
  input  logic [2:0]    l3s4_lk_src,
  output logic          l3s4_lr_valid,
  output logic [7:0]    l3s4_lr_id,
  output logic [7:0]    l3s4_lr_probed,
  output logic [7:0]    l3s4_lr_inflight,
  output logic          l3s4_vic_valid,
  input  logic          l3s4_vic_ready,
  output logic [37:0]   l3s4_vic_addr,
  output logic          l3s4_vic_dirty,
  output logic [2:0]    l3s4_vic_src,
  output logic [255:0]  l3s4_vic_data,
  output logic          l3s4_vic_last,

  // L3 SLICE 5
  input  logic          l3s5_lk_valid,
  output logic          l3s5_lk_ready,
  input  logic [37:0]   l3s5_lk_addr,
  input  logic [7:0]    l3s5_lk_id,
  input  logic [2:0]    l3s5_lk_src,
  output logic          l3s5_lr_valid,
  output logic [7:0]    l3s5_lr_id,
  output logic [7:0]    l3s5_lr_probed,
  output logic [7:0]    l3s5_lr_inflight,
  output logic          l3s5_vic_valid,
  input  logic          l3s5_vic_ready,
  output logic [37:0]   l3s5_vic_addr,
  output logic          l3s5_vic_dirty,
  output logic [2:0]    l3s5_vic_src,
  output logic [255:0]  l3s5_vic_data,
  output logic          l3s5_vic_last,

  // L3 SLICE 6
  input  logic          l3s6_lk_valid,
  output logic          l3s6_lk_ready,
  input  logic [37:0]   l3s6_lk_addr,
  input  logic [7:0]    l3s6_lk_id,
  input  logic [2:0]    l3s6_lk_src,
  output logic          l3s6_lr_valid,
  output logic [7:0]    l3s6_lr_id,
  output logic [7:0]    l3s6_lr_probed,
  output logic [7:0]    l3s6_lr_inflight,
  output logic          l3s6_vic_valid,
  input  logic          l3s6_vic_ready,
  output logic [37:0]   l3s6_vic_addr,
  output logic          l3s6_vic_dirty,
  output logic [2:0]    l3s6_vic_src,
  output logic [255:0]  l3s6_vic_data,
  output logic          l3s6_vic_last,

  // L3 SLICE 7
  input  logic          l3s7_lk_valid,
  output logic          l3s7_lk_ready,
  input  logic [37:0]   l3s7_lk_addr,
  input  logic [7:0]    l3s7_lk_id,
  input  logic [2:0]    l3s7_lk_src,
  output logic          l3s7_lr_valid,
  output logic [7:0]    l3s7_lr_id,
  output logic [7:0]    l3s7_lr_probed,
  output logic [7:0]    l3s7_lr_inflight,
  output logic          l3s7_vic_valid,
  input  logic          l3s7_vic_ready,
  output logic [37:0]   l3s7_vic_addr,
  output logic          l3s7_vic_dirty,
  output logic [2:0]    l3s7_vic_src,
  output logic [255:0]  l3s7_vic_data,
  output logic          l3s7_vic_last
);

  // RESETS
  logic [7:0]   part_rst_n;
  logic         east_rst_n;
  logic         west_rst_n;
  logic         reg_west_rst_n;
  logic         core_running;

  // REGISTER CLOCK
  logic         clk_reg;

  // SLICE PORTS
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

  // LOOKUP
  logic         issue_valid;
  logic [37:0]  issue_addr;
  logic [7:0]   issue_id;
  logic [2:0]   issue_src;
  logic [2:0]   issue_slice;
  logic [7:0]   bcast_valid;
  logic [37:0]  bcast_addr [8];
  logic [7:0]   bcast_own;
  logic         lookup_event;
  logic [7:0]   part_lk_probed;
  logic [7:0]   part_lk_inflight;
  logic [7:0]   part_lk_hold;
  logic [7:0]   probe_valid;
  logic [7:0]   probe_hit;
  logic [7:0]   probe_perr;
  logic [7:0]   probe_inflight;
  logic [37:0]  probe_addr [8];
  logic [3:0]   probe_space [8];

  // VICTIMS
  logic [7:0]   l3v_valid;
  logic [37:0]  l3v_addr [8];
  logic [7:0]   l3v_dirty;
  logic [4:0]   l3v_entry [8];
  logic [255:0] l3v_data [8];
  logic [7:0]   l3v_last;
  logic [7:0]   l3v_credit;
  logic [7:0]   l3v_slice_ready [8];
  logic [7:0]   l3v_done;
  logic [4:0]   l3v_done_entry [8];

  // CONFIGURATION AND EVENTS
  logic [7:0]   cfg_inject;
  logic [7:0]   diag_valid;
  logic [9:0]   diag_set;
  logic [2:0]   diag_way;
  logic [7:0]   diag_rvalid;
  logic [29:0]  diag_rdata [8];
  logic [7:0]   evt_victim;
  logic [7:0]   evt_notice;
  logic [7:0]   evt_probe;
  logic [7:0]   evt_perr;
  logic [7:0]   evt_hold;
  logic [7:0]   evt_inject;
  logic [9:0]   evt_perr_set [8];
  logic [7:0]   evt_perr_ways [8];
  logic [7:0]   init_busy;

  // Chains 16 and 17 are stitched through the top's own flops after placement.
  assign scan_out[17:16] = 2'b00;

  // CLOCK AND RESET
  pf_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .part_rst_n     (part_rst_n),
    .east_rst_n     (east_rst_n),
    .west_rst_n     (west_rst_n),
    .reg_west_rst_n (reg_west_rst_n),
    .core_running   (core_running)
  );

  pf_reg_clock u_reg_clock (
    .clk       (clk),
    .reg_rst_n (reg_west_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_reg   (clk_reg),
    .reg_phase (reg_phase)
  );

  // SLICE PORTS
  assign slice_lk_valid[0] = l3s0_lk_valid;
  assign slice_lk_addr[0] = l3s0_lk_addr;
  assign slice_lk_id[0] = l3s0_lk_id;
  assign slice_lk_src[0] = l3s0_lk_src;
  assign slice_vic_ready[0] = l3s0_vic_ready;
  assign l3s0_lk_ready = slice_lk_ready[0];
  assign l3s0_lr_valid = slice_lr_valid[0];
  assign l3s0_lr_id = slice_lr_id[0];
  assign l3s0_lr_probed = slice_lr_probed[0];
  assign l3s0_lr_inflight = slice_lr_inflight[0];
  assign l3s0_vic_valid = slice_vic_valid[0];
  assign l3s0_vic_addr = slice_vic_addr[0];
  assign l3s0_vic_dirty = slice_vic_dirty[0];
  assign l3s0_vic_src = slice_vic_src[0];
  assign l3s0_vic_data = slice_vic_data[0];
  assign l3s0_vic_last = slice_vic_last[0];

  assign slice_lk_valid[1] = l3s1_lk_valid;
  assign slice_lk_addr[1] = l3s1_lk_addr;
  assign slice_lk_id[1] = l3s1_lk_id;
  assign slice_lk_src[1] = l3s1_lk_src;
  assign slice_vic_ready[1] = l3s1_vic_ready;
  assign l3s1_lk_ready = slice_lk_ready[1];
  assign l3s1_lr_valid = slice_lr_valid[1];
  assign l3s1_lr_id = slice_lr_id[1];
  assign l3s1_lr_probed = slice_lr_probed[1];
  assign l3s1_lr_inflight = slice_lr_inflight[1];
  assign l3s1_vic_valid = slice_vic_valid[1];
  assign l3s1_vic_addr = slice_vic_addr[1];
  assign l3s1_vic_dirty = slice_vic_dirty[1];
  assign l3s1_vic_src = slice_vic_src[1];
  assign l3s1_vic_data = slice_vic_data[1];
  assign l3s1_vic_last = slice_vic_last[1];

  assign slice_lk_valid[2] = l3s2_lk_valid;
  assign slice_lk_addr[2] = l3s2_lk_addr;
  assign slice_lk_id[2] = l3s2_lk_id;
  assign slice_lk_src[2] = l3s2_lk_src;
  assign slice_vic_ready[2] = l3s2_vic_ready;
  assign l3s2_lk_ready = slice_lk_ready[2];
  assign l3s2_lr_valid = slice_lr_valid[2];
  assign l3s2_lr_id = slice_lr_id[2];
  assign l3s2_lr_probed = slice_lr_probed[2];
  assign l3s2_lr_inflight = slice_lr_inflight[2];
  assign l3s2_vic_valid = slice_vic_valid[2];
  assign l3s2_vic_addr = slice_vic_addr[2];
  assign l3s2_vic_dirty = slice_vic_dirty[2];
  assign l3s2_vic_src = slice_vic_src[2];
  assign l3s2_vic_data = slice_vic_data[2];
  assign l3s2_vic_last = slice_vic_last[2];

  assign slice_lk_valid[3] = l3s3_lk_valid;
  assign slice_lk_addr[3] = l3s3_lk_addr;
  assign slice_lk_id[3] = l3s3_lk_id;
  assign slice_lk_src[3] = l3s3_lk_src;
  assign slice_vic_ready[3] = l3s3_vic_ready;
  assign l3s3_lk_ready = slice_lk_ready[3];
  assign l3s3_lr_valid = slice_lr_valid[3];
  assign l3s3_lr_id = slice_lr_id[3];
  assign l3s3_lr_probed = slice_lr_probed[3];
  assign l3s3_lr_inflight = slice_lr_inflight[3];
  assign l3s3_vic_valid = slice_vic_valid[3];
  assign l3s3_vic_addr = slice_vic_addr[3];
  assign l3s3_vic_dirty = slice_vic_dirty[3];
  assign l3s3_vic_src = slice_vic_src[3];
  assign l3s3_vic_data = slice_vic_data[3];
  assign l3s3_vic_last = slice_vic_last[3];

  assign slice_lk_valid[4] = l3s4_lk_valid;
  assign slice_lk_addr[4] = l3s4_lk_addr;
  assign slice_lk_id[4] = l3s4_lk_id;
  assign slice_lk_src[4] = l3s4_lk_src;
  assign slice_vic_ready[4] = l3s4_vic_ready;
  assign l3s4_lk_ready = slice_lk_ready[4];
  assign l3s4_lr_valid = slice_lr_valid[4];
  assign l3s4_lr_id = slice_lr_id[4];
  assign l3s4_lr_probed = slice_lr_probed[4];
  assign l3s4_lr_inflight = slice_lr_inflight[4];
  assign l3s4_vic_valid = slice_vic_valid[4];
  assign l3s4_vic_addr = slice_vic_addr[4];
  assign l3s4_vic_dirty = slice_vic_dirty[4];
  assign l3s4_vic_src = slice_vic_src[4];
  assign l3s4_vic_data = slice_vic_data[4];
  assign l3s4_vic_last = slice_vic_last[4];

  assign slice_lk_valid[5] = l3s5_lk_valid;
  assign slice_lk_addr[5] = l3s5_lk_addr;
  assign slice_lk_id[5] = l3s5_lk_id;
  assign slice_lk_src[5] = l3s5_lk_src;
  assign slice_vic_ready[5] = l3s5_vic_ready;
  assign l3s5_lk_ready = slice_lk_ready[5];
  assign l3s5_lr_valid = slice_lr_valid[5];
  assign l3s5_lr_id = slice_lr_id[5];
  assign l3s5_lr_probed = slice_lr_probed[5];
  assign l3s5_lr_inflight = slice_lr_inflight[5];
  assign l3s5_vic_valid = slice_vic_valid[5];
  assign l3s5_vic_addr = slice_vic_addr[5];
  assign l3s5_vic_dirty = slice_vic_dirty[5];
  assign l3s5_vic_src = slice_vic_src[5];
  assign l3s5_vic_data = slice_vic_data[5];
  assign l3s5_vic_last = slice_vic_last[5];

  assign slice_lk_valid[6] = l3s6_lk_valid;
  assign slice_lk_addr[6] = l3s6_lk_addr;
  assign slice_lk_id[6] = l3s6_lk_id;
  assign slice_lk_src[6] = l3s6_lk_src;
  assign slice_vic_ready[6] = l3s6_vic_ready;
  assign l3s6_lk_ready = slice_lk_ready[6];
  assign l3s6_lr_valid = slice_lr_valid[6];
  assign l3s6_lr_id = slice_lr_id[6];
  assign l3s6_lr_probed = slice_lr_probed[6];
  assign l3s6_lr_inflight = slice_lr_inflight[6];
  assign l3s6_vic_valid = slice_vic_valid[6];
  assign l3s6_vic_addr = slice_vic_addr[6];
  assign l3s6_vic_dirty = slice_vic_dirty[6];
  assign l3s6_vic_src = slice_vic_src[6];
  assign l3s6_vic_data = slice_vic_data[6];
  assign l3s6_vic_last = slice_vic_last[6];

  assign slice_lk_valid[7] = l3s7_lk_valid;
  assign slice_lk_addr[7] = l3s7_lk_addr;
  assign slice_lk_id[7] = l3s7_lk_id;
  assign slice_lk_src[7] = l3s7_lk_src;
  assign slice_vic_ready[7] = l3s7_vic_ready;
  assign l3s7_lk_ready = slice_lk_ready[7];
  assign l3s7_lr_valid = slice_lr_valid[7];
  assign l3s7_lr_id = slice_lr_id[7];
  assign l3s7_lr_probed = slice_lr_probed[7];
  assign l3s7_lr_inflight = slice_lr_inflight[7];
  assign l3s7_vic_valid = slice_vic_valid[7];
  assign l3s7_vic_addr = slice_vic_addr[7];
  assign l3s7_vic_dirty = slice_vic_dirty[7];
  assign l3s7_vic_src = slice_vic_src[7];
  assign l3s7_vic_data = slice_vic_data[7];
  assign l3s7_vic_last = slice_vic_last[7];

  // PARTITIONS
  pf_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .vic_valid       (core0_vic_valid),
    .vic_ready       (core0_vic_ready),
    .vic_addr        (core0_vic_addr),
    .vic_dirty       (core0_vic_dirty),
    .vic_data        (core0_vic_data),
    .fill_valid      (core0_fill_valid),
    .fill_set        (core0_fill_set),
    .fill_way        (core0_fill_way),
    .fill_tag        (core0_fill_tag),
    .fill_install    (core0_fill_install),
    .fill_credit     (core0_fill_credit),
    .lk_valid        (bcast_valid[0]),
    .lk_addr         (bcast_addr[0]),
    .lk_own          (bcast_own[0]),
    .lk_probed       (part_lk_probed[0]),
    .lk_inflight     (part_lk_inflight[0]),
    .lk_hold         (part_lk_hold[0]),
    .probe_valid     (probe_valid[0]),
    .probe_hit       (probe_hit[0]),
    .probe_perr      (probe_perr[0]),
    .probe_inflight  (probe_inflight[0]),
    .probe_addr      (probe_addr[0]),
    .l3v_valid       (l3v_valid[0]),
    .l3v_addr        (l3v_addr[0]),
    .l3v_dirty       (l3v_dirty[0]),
    .l3v_entry       (l3v_entry[0]),
    .l3v_data        (l3v_data[0]),
    .l3v_last        (l3v_last[0]),
    .l3v_credit      (l3v_credit[0]),
    .l3v_slice_ready (l3v_slice_ready[0]),
    .l3v_done        (l3v_done[0]),
    .l3v_done_entry  (l3v_done_entry[0]),
    .cfg_inject      (cfg_inject[0]),
    .diag_valid      (diag_valid[0]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[0]),
    .diag_rdata      (diag_rdata[0]),
    .evt_victim      (evt_victim[0]),
    .evt_notice      (evt_notice[0]),
    .evt_probe       (evt_probe[0]),
    .evt_perr        (evt_perr[0]),
    .evt_hold        (evt_hold[0]),
    .evt_inject      (evt_inject[0]),
    .evt_perr_set    (evt_perr_set[0]),
    .evt_perr_ways   (evt_perr_ways[0]),
    .init_busy       (init_busy[0])
  );

  pf_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .vic_valid       (core1_vic_valid),
    .vic_ready       (core1_vic_ready),
    .vic_addr        (core1_vic_addr),
    .vic_dirty       (core1_vic_dirty),
    .vic_data        (core1_vic_data),
    .fill_valid      (core1_fill_valid),
    .fill_set        (core1_fill_set),
    .fill_way        (core1_fill_way),
    .fill_tag        (core1_fill_tag),
    .fill_install    (core1_fill_install),
    .fill_credit     (core1_fill_credit),
    .lk_valid        (bcast_valid[1]),
    .lk_addr         (bcast_addr[1]),
    .lk_own          (bcast_own[1]),
    .lk_probed       (part_lk_probed[1]),
    .lk_inflight     (part_lk_inflight[1]),
    .lk_hold         (part_lk_hold[1]),
    .probe_valid     (probe_valid[1]),
    .probe_hit       (probe_hit[1]),
    .probe_perr      (probe_perr[1]),
    .probe_inflight  (probe_inflight[1]),
    .probe_addr      (probe_addr[1]),
    .l3v_valid       (l3v_valid[1]),
    .l3v_addr        (l3v_addr[1]),
    .l3v_dirty       (l3v_dirty[1]),
    .l3v_entry       (l3v_entry[1]),
    .l3v_data        (l3v_data[1]),
    .l3v_last        (l3v_last[1]),
    .l3v_credit      (l3v_credit[1]),
    .l3v_slice_ready (l3v_slice_ready[1]),
    .l3v_done        (l3v_done[1]),
    .l3v_done_entry  (l3v_done_entry[1]),
    .cfg_inject      (cfg_inject[1]),
    .diag_valid      (diag_valid[1]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[1]),
    .diag_rdata      (diag_rdata[1]),
    .evt_victim      (evt_victim[1]),
    .evt_notice      (evt_notice[1]),
    .evt_probe       (evt_probe[1]),
    .evt_perr        (evt_perr[1]),
    .evt_hold        (evt_hold[1]),
    .evt_inject      (evt_inject[1]),
    .evt_perr_set    (evt_perr_set[1]),
    .evt_perr_ways   (evt_perr_ways[1]),
    .init_busy       (init_busy[1])
  );

  pf_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .vic_valid       (core2_vic_valid),
    .vic_ready       (core2_vic_ready),
    .vic_addr        (core2_vic_addr),
    .vic_dirty       (core2_vic_dirty),
    .vic_data        (core2_vic_data),
    .fill_valid      (core2_fill_valid),
    .fill_set        (core2_fill_set),
    .fill_way        (core2_fill_way),
    .fill_tag        (core2_fill_tag),
    .fill_install    (core2_fill_install),
    .fill_credit     (core2_fill_credit),
    .lk_valid        (bcast_valid[2]),
    .lk_addr         (bcast_addr[2]),
    .lk_own          (bcast_own[2]),
    .lk_probed       (part_lk_probed[2]),
    .lk_inflight     (part_lk_inflight[2]),
    .lk_hold         (part_lk_hold[2]),
    .probe_valid     (probe_valid[2]),
    .probe_hit       (probe_hit[2]),
    .probe_perr      (probe_perr[2]),
    .probe_inflight  (probe_inflight[2]),
    .probe_addr      (probe_addr[2]),
    .l3v_valid       (l3v_valid[2]),
    .l3v_addr        (l3v_addr[2]),
    .l3v_dirty       (l3v_dirty[2]),
    .l3v_entry       (l3v_entry[2]),
    .l3v_data        (l3v_data[2]),
    .l3v_last        (l3v_last[2]),
    .l3v_credit      (l3v_credit[2]),
    .l3v_slice_ready (l3v_slice_ready[2]),
    .l3v_done        (l3v_done[2]),
    .l3v_done_entry  (l3v_done_entry[2]),
    .cfg_inject      (cfg_inject[2]),
    .diag_valid      (diag_valid[2]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[2]),
    .diag_rdata      (diag_rdata[2]),
    .evt_victim      (evt_victim[2]),
    .evt_notice      (evt_notice[2]),
    .evt_probe       (evt_probe[2]),
    .evt_perr        (evt_perr[2]),
    .evt_hold        (evt_hold[2]),
    .evt_inject      (evt_inject[2]),
    .evt_perr_set    (evt_perr_set[2]),
    .evt_perr_ways   (evt_perr_ways[2]),
    .init_busy       (init_busy[2])
  );

  pf_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .vic_valid       (core3_vic_valid),
    .vic_ready       (core3_vic_ready),
    .vic_addr        (core3_vic_addr),
    .vic_dirty       (core3_vic_dirty),
    .vic_data        (core3_vic_data),
    .fill_valid      (core3_fill_valid),
    .fill_set        (core3_fill_set),
    .fill_way        (core3_fill_way),
    .fill_tag        (core3_fill_tag),
    .fill_install    (core3_fill_install),
    .fill_credit     (core3_fill_credit),
    .lk_valid        (bcast_valid[3]),
    .lk_addr         (bcast_addr[3]),
    .lk_own          (bcast_own[3]),
    .lk_probed       (part_lk_probed[3]),
    .lk_inflight     (part_lk_inflight[3]),
    .lk_hold         (part_lk_hold[3]),
    .probe_valid     (probe_valid[3]),
    .probe_hit       (probe_hit[3]),
    .probe_perr      (probe_perr[3]),
    .probe_inflight  (probe_inflight[3]),
    .probe_addr      (probe_addr[3]),
    .l3v_valid       (l3v_valid[3]),
    .l3v_addr        (l3v_addr[3]),
    .l3v_dirty       (l3v_dirty[3]),
    .l3v_entry       (l3v_entry[3]),
    .l3v_data        (l3v_data[3]),
    .l3v_last        (l3v_last[3]),
    .l3v_credit      (l3v_credit[3]),
    .l3v_slice_ready (l3v_slice_ready[3]),
    .l3v_done        (l3v_done[3]),
    .l3v_done_entry  (l3v_done_entry[3]),
    .cfg_inject      (cfg_inject[3]),
    .diag_valid      (diag_valid[3]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[3]),
    .diag_rdata      (diag_rdata[3]),
    .evt_victim      (evt_victim[3]),
    .evt_notice      (evt_notice[3]),
    .evt_probe       (evt_probe[3]),
    .evt_perr        (evt_perr[3]),
    .evt_hold        (evt_hold[3]),
    .evt_inject      (evt_inject[3]),
    .evt_perr_set    (evt_perr_set[3]),
    .evt_perr_ways   (evt_perr_ways[3]),
    .init_busy       (init_busy[3])
  );

  pf_part u_part4 (
    .clk             (clk),
    .rst_n           (part_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .vic_valid       (core4_vic_valid),
    .vic_ready       (core4_vic_ready),
    .vic_addr        (core4_vic_addr),
    .vic_dirty       (core4_vic_dirty),
    .vic_data        (core4_vic_data),
    .fill_valid      (core4_fill_valid),
    .fill_set        (core4_fill_set),
    .fill_way        (core4_fill_way),
    .fill_tag        (core4_fill_tag),
    .fill_install    (core4_fill_install),
    .fill_credit     (core4_fill_credit),
    .lk_valid        (bcast_valid[4]),
    .lk_addr         (bcast_addr[4]),
    .lk_own          (bcast_own[4]),
    .lk_probed       (part_lk_probed[4]),
    .lk_inflight     (part_lk_inflight[4]),
    .lk_hold         (part_lk_hold[4]),
    .probe_valid     (probe_valid[4]),
    .probe_hit       (probe_hit[4]),
    .probe_perr      (probe_perr[4]),
    .probe_inflight  (probe_inflight[4]),
    .probe_addr      (probe_addr[4]),
    .l3v_valid       (l3v_valid[4]),
    .l3v_addr        (l3v_addr[4]),
    .l3v_dirty       (l3v_dirty[4]),
    .l3v_entry       (l3v_entry[4]),
    .l3v_data        (l3v_data[4]),
    .l3v_last        (l3v_last[4]),
    .l3v_credit      (l3v_credit[4]),
    .l3v_slice_ready (l3v_slice_ready[4]),
    .l3v_done        (l3v_done[4]),
    .l3v_done_entry  (l3v_done_entry[4]),
    .cfg_inject      (cfg_inject[4]),
    .diag_valid      (diag_valid[4]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[4]),
    .diag_rdata      (diag_rdata[4]),
    .evt_victim      (evt_victim[4]),
    .evt_notice      (evt_notice[4]),
    .evt_probe       (evt_probe[4]),
    .evt_perr        (evt_perr[4]),
    .evt_hold        (evt_hold[4]),
    .evt_inject      (evt_inject[4]),
    .evt_perr_set    (evt_perr_set[4]),
    .evt_perr_ways   (evt_perr_ways[4]),
    .init_busy       (init_busy[4])
  );

  pf_part u_part5 (
    .clk             (clk),
    .rst_n           (part_rst_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .vic_valid       (core5_vic_valid),
    .vic_ready       (core5_vic_ready),
    .vic_addr        (core5_vic_addr),
    .vic_dirty       (core5_vic_dirty),
    .vic_data        (core5_vic_data),
    .fill_valid      (core5_fill_valid),
    .fill_set        (core5_fill_set),
    .fill_way        (core5_fill_way),
    .fill_tag        (core5_fill_tag),
    .fill_install    (core5_fill_install),
    .fill_credit     (core5_fill_credit),
    .lk_valid        (bcast_valid[5]),
    .lk_addr         (bcast_addr[5]),
    .lk_own          (bcast_own[5]),
    .lk_probed       (part_lk_probed[5]),
    .lk_inflight     (part_lk_inflight[5]),
    .lk_hold         (part_lk_hold[5]),
    .probe_valid     (probe_valid[5]),
    .probe_hit       (probe_hit[5]),
    .probe_perr      (probe_perr[5]),
    .probe_inflight  (probe_inflight[5]),
    .probe_addr      (probe_addr[5]),
    .l3v_valid       (l3v_valid[5]),
    .l3v_addr        (l3v_addr[5]),
    .l3v_dirty       (l3v_dirty[5]),
    .l3v_entry       (l3v_entry[5]),
    .l3v_data        (l3v_data[5]),
    .l3v_last        (l3v_last[5]),
    .l3v_credit      (l3v_credit[5]),
    .l3v_slice_ready (l3v_slice_ready[5]),
    .l3v_done        (l3v_done[5]),
    .l3v_done_entry  (l3v_done_entry[5]),
    .cfg_inject      (cfg_inject[5]),
    .diag_valid      (diag_valid[5]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[5]),
    .diag_rdata      (diag_rdata[5]),
    .evt_victim      (evt_victim[5]),
    .evt_notice      (evt_notice[5]),
    .evt_probe       (evt_probe[5]),
    .evt_perr        (evt_perr[5]),
    .evt_hold        (evt_hold[5]),
    .evt_inject      (evt_inject[5]),
    .evt_perr_set    (evt_perr_set[5]),
    .evt_perr_ways   (evt_perr_ways[5]),
    .init_busy       (init_busy[5])
  );

  pf_part u_part6 (
    .clk             (clk),
    .rst_n           (part_rst_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .vic_valid       (core6_vic_valid),
    .vic_ready       (core6_vic_ready),
    .vic_addr        (core6_vic_addr),
    .vic_dirty       (core6_vic_dirty),
    .vic_data        (core6_vic_data),
    .fill_valid      (core6_fill_valid),
    .fill_set        (core6_fill_set),
    .fill_way        (core6_fill_way),
    .fill_tag        (core6_fill_tag),
    .fill_install    (core6_fill_install),
    .fill_credit     (core6_fill_credit),
    .lk_valid        (bcast_valid[6]),
    .lk_addr         (bcast_addr[6]),
    .lk_own          (bcast_own[6]),
    .lk_probed       (part_lk_probed[6]),
    .lk_inflight     (part_lk_inflight[6]),
    .lk_hold         (part_lk_hold[6]),
    .probe_valid     (probe_valid[6]),
    .probe_hit       (probe_hit[6]),
    .probe_perr      (probe_perr[6]),
    .probe_inflight  (probe_inflight[6]),
    .probe_addr      (probe_addr[6]),
    .l3v_valid       (l3v_valid[6]),
    .l3v_addr        (l3v_addr[6]),
    .l3v_dirty       (l3v_dirty[6]),
    .l3v_entry       (l3v_entry[6]),
    .l3v_data        (l3v_data[6]),
    .l3v_last        (l3v_last[6]),
    .l3v_credit      (l3v_credit[6]),
    .l3v_slice_ready (l3v_slice_ready[6]),
    .l3v_done        (l3v_done[6]),
    .l3v_done_entry  (l3v_done_entry[6]),
    .cfg_inject      (cfg_inject[6]),
    .diag_valid      (diag_valid[6]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[6]),
    .diag_rdata      (diag_rdata[6]),
    .evt_victim      (evt_victim[6]),
    .evt_notice      (evt_notice[6]),
    .evt_probe       (evt_probe[6]),
    .evt_perr        (evt_perr[6]),
    .evt_hold        (evt_hold[6]),
    .evt_inject      (evt_inject[6]),
    .evt_perr_set    (evt_perr_set[6]),
    .evt_perr_ways   (evt_perr_ways[6]),
    .init_busy       (init_busy[6])
  );

  pf_part u_part7 (
    .clk             (clk),
    .rst_n           (part_rst_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .vic_valid       (core7_vic_valid),
    .vic_ready       (core7_vic_ready),
    .vic_addr        (core7_vic_addr),
    .vic_dirty       (core7_vic_dirty),
    .vic_data        (core7_vic_data),
    .fill_valid      (core7_fill_valid),
    .fill_set        (core7_fill_set),
    .fill_way        (core7_fill_way),
    .fill_tag        (core7_fill_tag),
    .fill_install    (core7_fill_install),
    .fill_credit     (core7_fill_credit),
    .lk_valid        (bcast_valid[7]),
    .lk_addr         (bcast_addr[7]),
    .lk_own          (bcast_own[7]),
    .lk_probed       (part_lk_probed[7]),
    .lk_inflight     (part_lk_inflight[7]),
    .lk_hold         (part_lk_hold[7]),
    .probe_valid     (probe_valid[7]),
    .probe_hit       (probe_hit[7]),
    .probe_perr      (probe_perr[7]),
    .probe_inflight  (probe_inflight[7]),
    .probe_addr      (probe_addr[7]),
    .l3v_valid       (l3v_valid[7]),
    .l3v_addr        (l3v_addr[7]),
    .l3v_dirty       (l3v_dirty[7]),
    .l3v_entry       (l3v_entry[7]),
    .l3v_data        (l3v_data[7]),
    .l3v_last        (l3v_last[7]),
    .l3v_credit      (l3v_credit[7]),
    .l3v_slice_ready (l3v_slice_ready[7]),
    .l3v_done        (l3v_done[7]),
    .l3v_done_entry  (l3v_done_entry[7]),
    .cfg_inject      (cfg_inject[7]),
    .diag_valid      (diag_valid[7]),
    .diag_set        (diag_set),
    .diag_way        (diag_way),
    .diag_rvalid     (diag_rvalid[7]),
    .diag_rdata      (diag_rdata[7]),
    .evt_victim      (evt_victim[7]),
    .evt_notice      (evt_notice[7]),
    .evt_probe       (evt_probe[7]),
    .evt_perr        (evt_perr[7]),
    .evt_hold        (evt_hold[7]),
    .evt_inject      (evt_inject[7]),
    .evt_perr_set    (evt_perr_set[7]),
    .evt_perr_ways   (evt_perr_ways[7]),
    .init_busy       (init_busy[7])
  );

  // BACK-PROBE ISSUE
  pf_probe_issue u_probe0 (
    .clk             (clk),
    .rst_n           (part_rst_n[0]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[0]),
    .probe_hit       (probe_hit[0]),
    .probe_perr      (probe_perr[0]),
    .probe_inflight  (probe_inflight[0]),
    .probe_addr      (probe_addr[0]),
    .bp_valid        (core0_bp_valid),
    .bp_ready        (core0_bp_ready),
    .bp_addr         (core0_bp_addr),
    .bp_perr         (core0_bp_perr),
    .space           (probe_space[0])
  );

  pf_probe_issue u_probe1 (
    .clk             (clk),
    .rst_n           (part_rst_n[1]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[1]),
    .probe_hit       (probe_hit[1]),
    .probe_perr      (probe_perr[1]),
    .probe_inflight  (probe_inflight[1]),
    .probe_addr      (probe_addr[1]),
    .bp_valid        (core1_bp_valid),
    .bp_ready        (core1_bp_ready),
    .bp_addr         (core1_bp_addr),
    .bp_perr         (core1_bp_perr),
    .space           (probe_space[1])
  );

  pf_probe_issue u_probe2 (
    .clk             (clk),
    .rst_n           (part_rst_n[2]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[2]),
    .probe_hit       (probe_hit[2]),
    .probe_perr      (probe_perr[2]),
    .probe_inflight  (probe_inflight[2]),
    .probe_addr      (probe_addr[2]),
    .bp_valid        (core2_bp_valid),
    .bp_ready        (core2_bp_ready),
    .bp_addr         (core2_bp_addr),
    .bp_perr         (core2_bp_perr),
    .space           (probe_space[2])
  );

  pf_probe_issue u_probe3 (
    .clk             (clk),
    .rst_n           (part_rst_n[3]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[3]),
    .probe_hit       (probe_hit[3]),
    .probe_perr      (probe_perr[3]),
    .probe_inflight  (probe_inflight[3]),
    .probe_addr      (probe_addr[3]),
    .bp_valid        (core3_bp_valid),
    .bp_ready        (core3_bp_ready),
    .bp_addr         (core3_bp_addr),
    .bp_perr         (core3_bp_perr),
    .space           (probe_space[3])
  );

  pf_probe_issue u_probe4 (
    .clk             (clk),
    .rst_n           (part_rst_n[4]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[4]),
    .probe_hit       (probe_hit[4]),
    .probe_perr      (probe_perr[4]),
    .probe_inflight  (probe_inflight[4]),
    .probe_addr      (probe_addr[4]),
    .bp_valid        (core4_bp_valid),
    .bp_ready        (core4_bp_ready),
    .bp_addr         (core4_bp_addr),
    .bp_perr         (core4_bp_perr),
    .space           (probe_space[4])
  );

  pf_probe_issue u_probe5 (
    .clk             (clk),
    .rst_n           (part_rst_n[5]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[5]),
    .probe_hit       (probe_hit[5]),
    .probe_perr      (probe_perr[5]),
    .probe_inflight  (probe_inflight[5]),
    .probe_addr      (probe_addr[5]),
    .bp_valid        (core5_bp_valid),
    .bp_ready        (core5_bp_ready),
    .bp_addr         (core5_bp_addr),
    .bp_perr         (core5_bp_perr),
    .space           (probe_space[5])
  );

  pf_probe_issue u_probe6 (
    .clk             (clk),
    .rst_n           (part_rst_n[6]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[6]),
    .probe_hit       (probe_hit[6]),
    .probe_perr      (probe_perr[6]),
    .probe_inflight  (probe_inflight[6]),
    .probe_addr      (probe_addr[6]),
    .bp_valid        (core6_bp_valid),
    .bp_ready        (core6_bp_ready),
    .bp_addr         (core6_bp_addr),
    .bp_perr         (core6_bp_perr),
    .space           (probe_space[6])
  );

  pf_probe_issue u_probe7 (
    .clk             (clk),
    .rst_n           (part_rst_n[7]),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid[7]),
    .probe_hit       (probe_hit[7]),
    .probe_perr      (probe_perr[7]),
    .probe_inflight  (probe_inflight[7]),
    .probe_addr      (probe_addr[7]),
    .bp_valid        (core7_bp_valid),
    .bp_ready        (core7_bp_ready),
    .bp_addr         (core7_bp_addr),
    .bp_perr         (core7_bp_perr),
    .space           (probe_space[7])
  );

  // LOOKUP PATH
  pf_lk_arb u_lk_arb (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .scan_en     (scan_en),
    .lk_valid    (slice_lk_valid),
    .lk_ready    (slice_lk_ready),
    .lk_addr     (slice_lk_addr),
    .lk_id       (slice_lk_id),
    .lk_src      (slice_lk_src),
    .init_busy   (init_busy),
    .lk_hold     (part_lk_hold),
    .probe_space (probe_space),
    .issue_valid (issue_valid),
    .issue_addr  (issue_addr),
    .issue_id    (issue_id),
    .issue_src   (issue_src),
    .issue_slice (issue_slice)
  );

  pf_lk_bcast u_lk_bcast (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .issue_valid  (issue_valid),
    .issue_addr   (issue_addr),
    .issue_src    (issue_src),
    .lk_valid     (bcast_valid),
    .lk_addr      (bcast_addr),
    .lk_own       (bcast_own),
    .lookup_event (lookup_event)
  );

  pf_resp_merge u_resp_merge (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .issue_valid (issue_valid),
    .issue_id    (issue_id),
    .issue_slice (issue_slice),
    .lk_probed   (part_lk_probed),
    .lk_inflight (part_lk_inflight),
    .lr_valid    (slice_lr_valid),
    .lr_id       (slice_lr_id),
    .lr_probed   (slice_lr_probed),
    .lr_inflight (slice_lr_inflight)
  );

  // VICTIM CROSSBAR
  pf_vic_xbar u_vic_xbar (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .scan_en         (scan_en),
    .l3v_valid       (l3v_valid),
    .l3v_addr        (l3v_addr),
    .l3v_dirty       (l3v_dirty),
    .l3v_entry       (l3v_entry),
    .l3v_data        (l3v_data),
    .l3v_last        (l3v_last),
    .l3v_credit      (l3v_credit),
    .l3v_slice_ready (l3v_slice_ready),
    .l3v_done        (l3v_done),
    .l3v_done_entry  (l3v_done_entry),
    .vic_valid       (slice_vic_valid),
    .vic_ready       (slice_vic_ready),
    .vic_addr        (slice_vic_addr),
    .vic_dirty       (slice_vic_dirty),
    .vic_src         (slice_vic_src),
    .vic_data        (slice_vic_data),
    .vic_last        (slice_vic_last)
  );

  // REGISTERS
  pf_regs u_regs (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .rst_n          (west_rst_n),
    .reg_rst_n      (reg_west_rst_n),
    .core_running   (core_running),
    .reg_phase      (reg_phase),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .init_busy      (init_busy),
    .lookup_event   (lookup_event),
    .evt_victim     (evt_victim),
    .evt_notice     (evt_notice),
    .evt_probe      (evt_probe),
    .evt_perr       (evt_perr),
    .evt_hold       (evt_hold),
    .evt_inject     (evt_inject),
    .evt_perr_set   (evt_perr_set),
    .evt_perr_ways  (evt_perr_ways),
    .cfg_inject     (cfg_inject),
    .diag_valid     (diag_valid),
    .diag_set       (diag_set),
    .diag_way       (diag_way),
    .diag_rvalid    (diag_rvalid),
    .diag_rdata     (diag_rdata)
  );

endmodule
