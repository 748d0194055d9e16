// AXI4-Lite registers, event counters, error log and diagnostic tag read.
module pf_regs (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,           // core domain
  input  logic        reg_rst_n,       // register domain
  input  logic        core_running,    // falls one edge before rst_n
  input  logic        reg_phase,

  // AXI4-LITE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,    // only the fields of the map are used
  input  logic [3:0]  s_axil_wstrb,    // every write writes all 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // PARTITIONS
  input  logic [7:0]  init_busy,
  input  logic        lookup_event,
  input  logic [7:0]  evt_victim,
  input  logic [7:0]  evt_notice,
  input  logic [7:0]  evt_probe,
  input  logic [7:0]  evt_perr,
  input  logic [7:0]  evt_hold,
  input  logic [7:0]  evt_inject,
  input  logic [9:0]  evt_perr_set [8],
  input  logic [7:0]  evt_perr_ways [8],
  output logic [7:0]  cfg_inject,
  output logic [7:0]  diag_valid,
  output logic [9:0]  diag_set,
  output logic [2:0]  diag_way,
  input  logic [7:0]  diag_rvalid,
  input  logic [29:0] diag_rdata [8]
);

  localparam logic [31:0] BLOCK_ID = 32'h4950_4601;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int COUNTERS = 34;      // lookups, holds, then four per core

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    WRITE_RESPONSE,
    READ,
    COUNTER_READ,
    DIAG_WAIT,
    READ_RESPONSE
  } state_t;

  // CORE DOMAIN
  logic [7:0]  victim_event;
  logic [7:0]  notice_event;
  logic [7:0]  probe_event;
  logic [7:0]  perr_event;
  logic [7:0]  hold_event;
  logic [9:0]  perr_event_set [8];
  logic [7:0]  perr_event_ways [8];
  logic [29:0] diag_arrival;
  logic        diag_arrived;
  logic        core_up;
  logic [31:0] count [COUNTERS];
  logic [3:0]  hold_sum;
  logic [3:0]  step [COUNTERS];
  logic        log_valid;
  logic        log_more;
  logic [2:0]  log_core;
  logic [7:0]  log_ways;
  logic [9:0]  log_set;
  logic [7:0]  inject_pending;
  logic        diag_sent;
  logic        diag_outstanding;
  logic [2:0]  diag_core;
  logic        diag_got;
  logic        diag_fail;
  logic [29:0] diag_answer;

  // REGISTER DOMAIN
  state_t      state;
  logic        prefer_read;
  logic [5:0]  counter_index;   // counter named by the accepted read
  logic [9:0]  sel_set;
  logic [2:0]  sel_way;
  logic [2:0]  sel_core;
  logic [7:0]  inject_request;
  logic        log_clear_request;
  logic        diag_pending;

  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_diag;
  logic        read_counter;
  logic [5:0]  read_index;
  logic        write_mapped;
  logic [31:0] log_word;
  logic        log_clear;
  logic        perr_any;
  logic        perr_several;
  logic [2:0]  perr_core;
  logic [7:0]  perr_ways;
  logic [9:0]  perr_set;
  logic        diag_launch;
  logic        diag_answered;
  logic [29:0] diag_selected;

  // CORE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= init_busy == 8'd0;
    end
  end

  // EVENT REGISTERS
  // The partitions' pulses are registered before they are counted, since
  // the partition ports leave the top little time before its first register.
  always_ff @(posedge clk) begin
    victim_event <= evt_victim;
    notice_event <= evt_notice;
    probe_event <= evt_probe;
    perr_event <= evt_perr;
    hold_event <= evt_hold;
    perr_event_set <= evt_perr_set;
    perr_event_ways <= evt_perr_ways;
  end

  // EVENT COUNTERS
  always_comb begin
    hold_sum = '0;
    for (int k = 0; k < 8; k++) begin
      hold_sum = hold_sum + 4'(hold_event[k]);
    end
    step[0] = 4'(lookup_event);
    step[1] = hold_sum;
    for (int k = 0; k < 8; k++) begin
      step[2 + 4*k] = 4'(victim_event[k]);
      step[3 + 4*k] = 4'(notice_event[k]);
      step[4 + 4*k] = 4'(probe_event[k]);
      step[5 + 4*k] = 4'(perr_event[k]);
    end
  end

  // The upper half takes its increment by carry select, which keeps the
  // 32-bit carry out of one long chain.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      logic [16:0] low_sum;
      low_sum = {1'b0, count[c][15:0]} + 17'(step[c]);
      if (!rst_n) begin
        count[c] <= '0;
      end else begin
        count[c][15:0] <= low_sum[15:0];
        count[c][31:16] <= low_sum[16] ? count[c][31:16] + 16'd1 : count[c][31:16];
      end
    end
  end

  // ERROR LOG
  always_comb begin
    perr_any = perr_event != 8'd0;
    perr_several = (perr_event & (perr_event - 8'd1)) != 8'd0;
    perr_core = '0;
    perr_ways = '0;
    perr_set = '0;
    for (int k = 7; k >= 0; k--) begin
      if (perr_event[k]) begin
        perr_core = 3'(k);
        perr_ways = perr_event_ways[k];
        perr_set = perr_event_set[k];
      end
    end
  end

  // Requests from clk_reg flops hold for two clk cycles; the core domain
  // acts on them only in the reg_phase cycle, so once.
  assign log_clear = reg_phase && log_clear_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_more <= 1'b0;
      log_core <= '0;
      log_ways <= '0;
      log_set <= '0;
    end else if (perr_any && (!log_valid || log_clear)) begin
      log_valid <= 1'b1;
      log_more <= perr_several;
      log_core <= perr_core;
      log_ways <= perr_ways;
      log_set <= perr_set;
    end else if (perr_any) begin
      log_more <= 1'b1;
    end else if (log_clear) begin
      log_valid <= 1'b0;
      log_more <= 1'b0;
    end
  end

  assign log_word = {log_valid, log_more, 3'd0, log_core, log_ways, 6'd0, log_set};

  // ERROR INJECTION
  // A core-domain reset disarms the partitions, so the armed bits clear
  // with it, and no arming leaves for a partition while it lasts.
  always_ff @(posedge clk) begin
    if (!reg_rst_n || !rst_n) begin
      cfg_inject <= '0;
      inject_pending <= '0;
    end else begin
      cfg_inject <= inject_request & {8{reg_phase}};
      inject_pending <= (inject_pending & ~evt_inject) | (inject_request & {8{reg_phase}});
    end
  end

  // DIAGNOSTIC READ
  // A request goes out only when no earlier one is still owed an answer,
  // so a late answer from before a register reset is not taken for it.
  assign diag_launch = diag_pending && !diag_sent && !diag_outstanding && core_up;

  // The answer is registered on arrival and taken a cycle later.
  always_comb begin
    diag_selected = '0;
    for (int k = 0; k < 8; k++) begin
      diag_selected = diag_selected | (diag_rdata[k] & {30{diag_core == 3'(k)}});
    end
  end

  always_ff @(posedge clk) begin
    diag_arrival <= diag_selected;
    diag_arrived <= diag_rvalid[diag_core];
  end

  assign diag_answered = diag_arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_valid <= '0;
      diag_outstanding <= 1'b0;
      diag_core <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        diag_valid[k] <= diag_launch && sel_core == 3'(k);
      end
      if (diag_launch) begin
        diag_outstanding <= 1'b1;
        diag_core <= sel_core;
      end else if (diag_answered) begin
        diag_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      diag_sent <= 1'b0;
      diag_got <= 1'b0;
      diag_fail <= 1'b0;
    end else begin
      diag_sent <= diag_pending && (diag_sent || diag_launch);
      diag_got <= diag_pending && (diag_got || (diag_sent && diag_outstanding && diag_answered && rst_n));
      diag_fail <= diag_pending && (diag_fail || (!diag_got && !core_up));
    end
    if (diag_answered) begin
      diag_answer <= diag_arrival;
    end
  end

  assign diag_set = sel_set;
  assign diag_way = sel_way;

  // READ DECODE
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    read_diag = 1'b0;
    read_counter = 1'b0;
    read_index = '0;
    case (s_axil_araddr)
      12'h000: read_value = BLOCK_ID;
      12'h004: read_value = {31'd0, core_up};
      12'h008: read_value = {24'd0, inject_pending};
      12'h010: read_value = log_word;
      12'h020: read_value = {13'd0, sel_core, 1'b0, sel_way, 2'd0, sel_set};
      12'h024: read_diag = 1'b1;
      12'h040: read_counter = 1'b1;
      12'h044: begin
        read_counter = 1'b1;
        read_index = 6'd1;
      end
      default: begin
        if (s_axil_araddr[11:7] == 5'b00010 && s_axil_araddr[1:0] == 2'b00) begin
          read_counter = 1'b1;
          read_index = 6'd2 + {1'b0, s_axil_araddr[6:4], s_axil_araddr[3:2]};
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_comb begin
    case (s_axil_awaddr)
      12'h008: write_mapped = 1'b1;
      12'h010: write_mapped = 1'b1;
      12'h020: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // AXI4-LITE PORT
  // Ready rises only once the request is seen, so a write and a read
  // offered together are served one after the other. It rises only while
  // core_running is 1, so the handshake two clk edges later comes before the
  // core logic's first reset edge. A counter read takes
  // the count into the read data register at the clk_reg edge after the
  // address was accepted, so no other copy of the counters is kept.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      prefer_read <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      sel_set <= '0;
      sel_way <= '0;
      sel_core <= '0;
      inject_request <= '0;
      log_clear_request <= 1'b0;
      diag_pending <= 1'b0;
    end else begin
      inject_request <= '0;
      log_clear_request <= 1'b0;
      case (state)
        IDLE: begin
          if (core_up && core_running && s_axil_awvalid && s_axil_wvalid && !(s_axil_arvalid && prefer_read)) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            state <= WRITE;
          end else if (core_up && core_running && s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            state <= READ;
          end
        end
        WRITE: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp <= write_mapped ? OKAY : SLVERR;
          prefer_read <= 1'b1;
          state <= WRITE_RESPONSE;
          case (s_axil_awaddr)
            12'h008: inject_request <= s_axil_wdata[7:0];
            12'h010: log_clear_request <= s_axil_wdata[31];
            12'h020: begin
              sel_set <= s_axil_wdata[9:0];
              sel_way <= s_axil_wdata[14:12];
              sel_core <= s_axil_wdata[18:16];
            end
            default: ;
          endcase
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ: begin
          s_axil_arready <= 1'b0;
          prefer_read <= 1'b0;
          if (read_diag) begin
            diag_pending <= 1'b1;
            state <= DIAG_WAIT;
          end else if (read_counter) begin
            counter_index <= read_index;
            state <= COUNTER_READ;
          end else begin
            s_axil_rvalid <= 1'b1;
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_mapped ? OKAY : SLVERR;
            state <= READ_RESPONSE;
          end
        end
        COUNTER_READ: begin
          s_axil_rvalid <= 1'b1;
          s_axil_rdata <= count[counter_index];
          s_axil_rresp <= OKAY;
          state <= READ_RESPONSE;
        end
        DIAG_WAIT: begin
          if (diag_got || diag_fail) begin
            diag_pending <= 1'b0;
            s_axil_rvalid <= 1'b1;
            s_axil_rdata <= diag_got ? {1'b0, ^diag_answer, diag_answer} : 32'd0;
            s_axil_rresp <= diag_got ? OKAY : SLVERR;
            state <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
