// Ports, instance and idle inputs of the netlist under test, pf_top with DFT_TOP and pf_part without.

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic test_mode;

`ifdef DFT_TOP

  localparam int SCAN_PORTS = 18;
  localparam int CONTROLS = 8 * 3 + 8 * 3 + 10;

`define PF_CORE_PORTS(K) \
  logic         core``K``_vic_valid; \
  logic         core``K``_vic_ready; \
  logic [37:0]  core``K``_vic_addr; \
  logic         core``K``_vic_dirty; \
  logic [127:0] core``K``_vic_data; \
  logic         core``K``_fill_valid; \
  logic [9:0]   core``K``_fill_set; \
  logic [2:0]   core``K``_fill_way; \
  logic [27:0]  core``K``_fill_tag; \
  logic         core``K``_fill_install; \
  logic         core``K``_fill_credit; \
  logic         core``K``_bp_valid; \
  logic         core``K``_bp_ready; \
  logic [37:0]  core``K``_bp_addr; \
  logic         core``K``_bp_perr; \
  assign core``K``_vic_valid    = 1'b0; \
  assign core``K``_vic_addr     = '0; \
  assign core``K``_vic_dirty    = 1'b0; \
  assign core``K``_vic_data     = '0; \
  assign core``K``_fill_valid   = 1'b0; \
  assign core``K``_fill_set     = '0; \
  assign core``K``_fill_way     = '0; \
  assign core``K``_fill_tag     = '0; \
  assign core``K``_fill_install = 1'b0; \
  assign core``K``_bp_ready     = 1'b1; \
  assign control[3 * K]     = core``K``_vic_ready; \
  assign control[3 * K + 1] = core``K``_fill_credit; \
  assign control[3 * K + 2] = core``K``_bp_valid; \
  assign accepting[2 * K]     = core``K``_vic_ready; \
  assign accepting[2 * K + 1] = core``K``_fill_credit; \
  initial begin \
    control_name[3 * K]     = "core``K``_vic_ready"; \
    control_name[3 * K + 1] = "core``K``_fill_credit"; \
    control_name[3 * K + 2] = "core``K``_bp_valid"; \
  end

`define PF_SLICE_PORTS(J) \
  logic         l3s``J``_lk_valid; \
  logic         l3s``J``_lk_ready; \
  logic [37:0]  l3s``J``_lk_addr; \
  logic [7:0]   l3s``J``_lk_id; \
  logic [2:0]   l3s``J``_lk_src; \
  logic         l3s``J``_lr_valid; \
  logic [7:0]   l3s``J``_lr_id; \
  logic [7:0]   l3s``J``_lr_probed; \
  logic [7:0]   l3s``J``_lr_inflight; \
  logic         l3s``J``_vic_valid; \
  logic         l3s``J``_vic_ready; \
  logic [37:0]  l3s``J``_vic_addr; \
  logic         l3s``J``_vic_dirty; \
  logic [2:0]   l3s``J``_vic_src; \
  logic [255:0] l3s``J``_vic_data; \
  logic         l3s``J``_vic_last; \
  assign l3s``J``_lk_valid  = 1'b0; \
  assign l3s``J``_lk_addr   = '0; \
  assign l3s``J``_lk_id     = '0; \
  assign l3s``J``_lk_src    = '0; \
  assign l3s``J``_vic_ready = 1'b1; \
  assign control[24 + 3 * J]     = l3s``J``_lk_ready; \
  assign control[24 + 3 * J + 1] = l3s``J``_lr_valid; \
  assign control[24 + 3 * J + 2] = l3s``J``_vic_valid; \
  assign accepting[16 + J] = l3s``J``_lk_ready; \
  initial begin \
    control_name[24 + 3 * J]     = "l3s``J``_lk_ready"; \
    control_name[24 + 3 * J + 1] = "l3s``J``_lr_valid"; \
    control_name[24 + 3 * J + 2] = "l3s``J``_vic_valid"; \
  end

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  logic [23:0]         accepting;     // every ready and credit that must be 0 in reset

  // PORTS
  `PF_CORE_PORTS(0)
  `PF_CORE_PORTS(1)
  `PF_CORE_PORTS(2)
  `PF_CORE_PORTS(3)
  `PF_CORE_PORTS(4)
  `PF_CORE_PORTS(5)
  `PF_CORE_PORTS(6)
  `PF_CORE_PORTS(7)

  `PF_SLICE_PORTS(0)
  `PF_SLICE_PORTS(1)
  `PF_SLICE_PORTS(2)
  `PF_SLICE_PORTS(3)
  `PF_SLICE_PORTS(4)
  `PF_SLICE_PORTS(5)
  `PF_SLICE_PORTS(6)
  `PF_SLICE_PORTS(7)

  logic         reg_rst_n;
  logic         reg_phase;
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

  assign s_axil_awvalid = 1'b0;
  assign s_axil_awaddr  = '0;
  assign s_axil_wvalid  = 1'b0;
  assign s_axil_wdata   = '0;
  assign s_axil_wstrb   = '0;
  assign s_axil_bready  = 1'b1;
  assign s_axil_arvalid = 1'b0;
  assign s_axil_araddr  = '0;
  assign s_axil_rready  = 1'b1;

  // REGISTER SIDE
  assign control[48] = reg_phase;
  assign control[49] = s_axil_awready;
  assign control[50] = s_axil_wready;
  assign control[51] = s_axil_bvalid;
  assign control[53:52] = s_axil_bresp;
  assign control[54] = s_axil_arready;
  assign control[55] = s_axil_rvalid;
  assign control[57:56] = s_axil_rresp;

  initial begin
    control_name[48] = "reg_phase";
    control_name[49] = "s_axil_awready";
    control_name[50] = "s_axil_wready";
    control_name[51] = "s_axil_bvalid";
    control_name[52] = "s_axil_bresp[0]";
    control_name[53] = "s_axil_bresp[1]";
    control_name[54] = "s_axil_arready";
    control_name[55] = "s_axil_rvalid";
    control_name[56] = "s_axil_rresp[0]";
    control_name[57] = "s_axil_rresp[1]";
  end

  pf_top dut (.*);

`else

  localparam int SCAN_PORTS = 2;
  localparam int CONTROLS = 15;

  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         vic_valid;
  logic         vic_ready;
  logic [37:0]  vic_addr;
  logic         vic_dirty;
  logic [127:0] vic_data;
  logic         fill_valid;
  logic [9:0]   fill_set;
  logic [2:0]   fill_way;
  logic [27:0]  fill_tag;
  logic         fill_install;
  logic         fill_credit;
  logic         lk_valid;
  logic [37:0]  lk_addr;
  logic         lk_own;
  logic         lk_probed;
  logic         lk_inflight;
  logic         lk_hold;
  logic         probe_valid;
  logic         probe_hit;
  logic         probe_perr;
  logic         probe_inflight;
  logic [37:0]  probe_addr;
  logic         l3v_valid;
  logic [37:0]  l3v_addr;
  logic         l3v_dirty;
  logic [4:0]   l3v_entry;
  logic [255:0] l3v_data;
  logic         l3v_last;
  logic         l3v_credit;
  logic [7:0]   l3v_slice_ready;
  logic         l3v_done;
  logic [4:0]   l3v_done_entry;
  logic         cfg_inject;
  logic         diag_valid;
  logic [9:0]   diag_set;
  logic [2:0]   diag_way;
  logic         diag_rvalid;
  logic [29:0]  diag_rdata;
  logic         evt_victim;
  logic         evt_notice;
  logic         evt_probe;
  logic         evt_perr;
  logic [9:0]   evt_perr_set;
  logic [7:0]   evt_perr_ways;
  logic         evt_hold;
  logic         evt_inject;
  logic         init_busy;

  assign vic_valid       = 1'b0;
  assign vic_addr        = '0;
  assign vic_dirty       = 1'b0;
  assign vic_data        = '0;
  assign fill_valid      = 1'b0;
  assign fill_set        = '0;
  assign fill_way        = '0;
  assign fill_tag        = '0;
  assign fill_install    = 1'b0;
  assign lk_valid        = 1'b0;
  assign lk_addr         = '0;
  assign lk_own          = 1'b0;
  assign l3v_credit      = 1'b0;
  assign l3v_slice_ready = '1;
  assign l3v_done        = 1'b0;
  assign l3v_done_entry  = '0;
  assign cfg_inject      = 1'b0;
  assign diag_valid      = 1'b0;
  assign diag_set        = '0;
  assign diag_way        = '0;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  logic [1:0]          accepting;

  assign control = {vic_ready, fill_credit, lk_probed, lk_inflight, lk_hold, probe_valid, l3v_valid,
                    diag_rvalid, evt_victim, evt_notice, evt_probe, evt_perr, evt_hold, evt_inject, init_busy};
  assign accepting = {vic_ready, fill_credit};

  initial begin
    control_name = '{"init_busy", "evt_inject", "evt_hold", "evt_perr", "evt_probe", "evt_notice", "evt_victim",
                     "diag_rvalid", "l3v_valid", "probe_valid", "lk_hold", "lk_inflight", "lk_probed",
                     "fill_credit", "vic_ready"};
  end

  pf_part dut (.*);

`endif

  // CLOCK
  // The bench sets PERIOD_NS before it includes this file.
  initial begin
    forever begin
      #(PERIOD_NS / 2) clk = !clk;
    end
  end

  // CONTROL OUTPUTS
  // Returns the count of control outputs that are X or Z, each named once.
  function automatic int unknown_controls(string when, int limit);
    int count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        if (count < limit) begin
          $display("X %s: %s is %b", when, control_name[i], control[i]);
        end
        count++;
      end
    end
    return count;
  endfunction
