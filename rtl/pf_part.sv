// Hardened partition serving one core: shadow tags, victim path and lookups.
module pf_part #(
  parameter int N_INFLIGHT = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // core victim port
  input  logic         vic_valid,
  output logic         vic_ready,
  input  logic [37:0]  vic_addr,
  input  logic         vic_dirty,
  input  logic [127:0] vic_data,

  // core notice port
  input  logic         fill_valid,
  input  logic [9:0]   fill_set,
  input  logic [2:0]   fill_way,
  input  logic [27:0]  fill_tag,
  input  logic         fill_install,
  output logic         fill_credit,

  // broadcast lookup
  input  logic         lk_valid,
  input  logic [37:0]  lk_addr,
  input  logic         lk_own,          // lookup serves this core's own miss
  output logic         lk_probed,
  output logic         lk_inflight,
  output logic         lk_hold,

  // result toward the probe queue
  output logic         probe_valid,
  output logic         probe_hit,
  output logic         probe_perr,
  output logic         probe_inflight,
  output logic [37:0]  probe_addr,

  // victim toward the crossbar
  output logic         l3v_valid,
  output logic [37:0]  l3v_addr,
  output logic         l3v_dirty,
  output logic [4:0]   l3v_entry,
  output logic [255:0] l3v_data,
  output logic         l3v_last,
  input  logic         l3v_credit,
  input  logic [7:0]   l3v_slice_ready,
  input  logic         l3v_done,
  input  logic [4:0]   l3v_done_entry,

  // registers
  input  logic         cfg_inject,
  input  logic         diag_valid,
  input  logic [9:0]   diag_set,
  input  logic [2:0]   diag_way,
  output logic         diag_rvalid,
  output logic [29:0]  diag_rdata,

  // events
  output logic         evt_victim,
  output logic         evt_notice,
  output logic         evt_probe,
  output logic         evt_perr,
  output logic [9:0]   evt_perr_set,
  output logic [7:0]   evt_perr_ways,
  output logic         evt_hold,
  output logic         evt_inject,

  output logic         init_busy
);

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  // RESET
  // The top's distribution register drives rst_n, so the partition takes its
  // reset at the same edge as the top's core-domain logic, and its core ports
  // are 0 from the first edge at which a core out of reset can sample them.
  logic reset_n;

  assign reset_n = rst_n;

  // INTERNAL NETS
  logic             init_done_next;

  logic             free_any;
  logic [4:0]       free_entry;
  logic             alloc_valid;
  logic [4:0]       alloc_entry;
  logic [37:0]      alloc_addr;
  logic             alloc_dirty;
  logic             word_valid;
  logic             word_index;
  logic [255:0]     word_data;
  logic [4:0]       word_entry;
  logic [37:0]      word_addr;
  logic [7:0]       word_slice;
  logic             word_dirty;
  logic             line_tail;
  logic             victim_waiting;

  logic             lookup_read;
  logic [1:0]       lookup_bank;
  logic [7:0]       lookup_word;
  logic [37:0]      lookup_addr;
  logic             inflight_match;
  logic             removal_mask;
  logic             notice_match;

  logic             notice_accept;
  logic [1:0]       notice_bank;
  logic [3:0][3:0]  accept_count;
  logic [3:0][3:0]  issue_count;
  logic [3:0][3:0]  held_count;

  logic [3:0]       removal_ready;
  logic [3:0][4:0]  removal_entry;
  logic             removal_issue;
  logic [4:0]       removal_issue_entry;
  logic             removal_read;
  logic [4:0]       removal_read_entry;
  logic [3:0]       removal_written;
  logic [3:0][4:0]  removal_written_entry;

  logic [3:0]       notice_ready;
  logic [3:0][2:0]  notice_slot;
  logic             notice_issue;
  logic [2:0]       notice_issue_slot;
  logic [2:0]       notice_read_slot;
  logic [7:0]       notice_read_word;
  logic [2:0]       notice_read_way;
  logic [27:0]      notice_read_tag;
  logic             notice_read_install;
  logic             notice_read_inject;
  logic [3:0]       notice_written;
  logic [3:0][2:0]  notice_written_slot;

  logic             sweep;
  logic [7:0]       sweep_addr;
  logic [3:0]       update_read;
  logic [3:0]       update_write;
  logic [3:0][7:0]  update_word;
  logic [3:0][239:0] update_data;
  logic [3:0]       bypass_select;
  logic [3:0][239:0] bypass_data;
  logic [3:0][7:0]  bypass_perr;
  logic [3:0]       compare_update;
  logic [3:0][27:0] compare_tag;
  logic [3:0][239:0] bank_ways;
  logic [3:0][7:0]  bank_match;
  logic [3:0][7:0]  bank_perr;
  logic [3:0][7:0]  bank_bypass_match;

  logic [7:0]       slice_ready;
  logic             queue_push;
  logic [4:0]       queue_push_entry;
  logic [2:0]       queue_push_slice;
  logic             queue_pop;
  logic [4:0]       queue_pop_position;
  logic             queue_hide;
  logic [4:0]       queue_hide_position;
  logic [7:0]       queue_slices;
  logic             queue_older;
  logic             queue_valid;
  logic [4:0]       queue_entry;
  logic [4:0]       queue_position;
  logic [7:0]       queue_slice;
  logic [4:0]       send_read_entry;
  logic             send_read_ok;
  logic [37:0]      read_addr;
  logic             read_dirty;

  // VICTIM PATH
  pf_vic_intake u_intake (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .init_done_next (init_done_next),
    .vic_valid      (vic_valid),
    .vic_ready      (vic_ready),
    .vic_addr       (vic_addr),
    .vic_dirty      (vic_dirty),
    .vic_data       (vic_data),
    .free_any       (free_any),
    .free_entry     (free_entry),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_addr     (alloc_addr),
    .alloc_dirty    (alloc_dirty),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_data      (word_data),
    .word_entry     (word_entry),
    .word_addr      (word_addr),
    .word_slice     (word_slice),
    .word_dirty     (word_dirty),
    .line_tail      (line_tail),
    .victim_waiting (victim_waiting),
    .evt_victim     (evt_victim)
  );

  pf_inflight #(
    .N_INFLIGHT (N_INFLIGHT)
  ) u_inflight (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .alloc_valid           (alloc_valid),
    .alloc_entry           (alloc_entry),
    .alloc_addr            (alloc_addr),
    .alloc_dirty           (alloc_dirty),
    .accept_count          (accept_count),
    .free_any              (free_any),
    .free_entry            (free_entry),
    .lookup_addr           (lookup_addr),
    .lookup_match          (inflight_match),
    .lookup_mask           (removal_mask),
    .l3v_done              (l3v_done),
    .l3v_done_entry        (l3v_done_entry),
    .issue_count           (issue_count),
    .removal_ready         (removal_ready),
    .removal_entry         (removal_entry),
    .removal_issue         (removal_issue),
    .removal_issue_entry   (removal_issue_entry),
    .removal_written       (removal_written),
    .removal_written_entry (removal_written_entry),
    .removal_read          (removal_read),
    .removal_read_entry    (removal_read_entry),
    .slice_ready           (slice_ready),
    .queue_push            (queue_push),
    .queue_push_entry      (queue_push_entry),
    .queue_push_slice      (queue_push_slice),
    .queue_pop             (queue_pop),
    .queue_pop_position    (queue_pop_position),
    .queue_hide            (queue_hide),
    .queue_hide_position   (queue_hide_position),
    .queue_valid           (queue_valid),
    .queue_entry           (queue_entry),
    .queue_position        (queue_position),
    .queue_slice_out       (queue_slice),
    .queue_slices          (queue_slices),
    .queue_older           (queue_older),
    .send_read_entry       (send_read_entry),
    .send_read_ok          (send_read_ok),
    .read_addr             (read_addr),
    .read_dirty            (read_dirty)
  );

  pf_vic_buffer u_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .l3v_valid          (l3v_valid),
    .l3v_addr           (l3v_addr),
    .l3v_dirty          (l3v_dirty),
    .l3v_entry          (l3v_entry),
    .l3v_data           (l3v_data),
    .l3v_last           (l3v_last),
    .l3v_credit         (l3v_credit),
    .l3v_slice_ready    (l3v_slice_ready),
    .slice_ready        (slice_ready),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_data          (word_data),
    .word_entry         (word_entry),
    .word_addr          (word_addr),
    .word_slice         (word_slice),
    .word_dirty         (word_dirty),
    .line_tail          (line_tail),
    .queue_push         (queue_push),
    .queue_push_entry   (queue_push_entry),
    .queue_push_slice   (queue_push_slice),
    .queue_pop          (queue_pop),
    .queue_pop_position (queue_pop_position),
    .queue_hide         (queue_hide),
    .queue_hide_position (queue_hide_position),
    .queue_valid        (queue_valid),
    .queue_entry        (queue_entry),
    .queue_position     (queue_position),
    .queue_slice        (queue_slice),
    .queue_slices       (queue_slices),
    .queue_older        (queue_older),
    .send_read_entry    (send_read_entry),
    .send_read_ok       (send_read_ok),
    .read_addr          (read_addr),
    .read_dirty         (read_dirty)
  );

  // NOTICES
  pf_fill_queue u_fill (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .init_done_next      (init_done_next),
    .fill_valid          (fill_valid),
    .fill_set            (fill_set),
    .fill_way            (fill_way),
    .fill_tag            (fill_tag),
    .fill_install        (fill_install),
    .fill_credit         (fill_credit),
    .victim_waiting      (victim_waiting),
    .cfg_inject          (cfg_inject),
    .alloc_valid         (alloc_valid),
    .alloc_addr          (alloc_addr),
    .notice_accept       (notice_accept),
    .notice_bank         (notice_bank),
    .accept_count        (accept_count),
    .issue_count         (issue_count),
    .lookup_addr         (lookup_addr),
    .lookup_match        (notice_match),
    .notice_ready        (notice_ready),
    .notice_slot         (notice_slot),
    .held_count          (held_count),
    .notice_issue        (notice_issue),
    .notice_issue_slot   (notice_issue_slot),
    .notice_read_slot    (notice_read_slot),
    .notice_read_word    (notice_read_word),
    .notice_read_way     (notice_read_way),
    .notice_read_tag     (notice_read_tag),
    .notice_read_install (notice_read_install),
    .notice_read_inject  (notice_read_inject),
    .notice_written      (notice_written),
    .notice_written_slot (notice_written_slot),
    .evt_notice          (evt_notice),
    .evt_inject          (evt_inject)
  );

  // TAG UPDATE
  pf_tag_update u_update (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .diag_valid            (diag_valid),
    .diag_set              (diag_set),
    .diag_way              (diag_way),
    .diag_rvalid           (diag_rvalid),
    .diag_rdata            (diag_rdata),
    .init_busy             (init_busy),
    .init_done_next        (init_done_next),
    .lookup_read           (lookup_read),
    .lookup_bank           (lookup_bank),
    .lookup_word           (lookup_word),
    .notice_accept         (notice_accept),
    .notice_bank           (notice_bank),
    .accept_count          (accept_count),
    .issue_count           (issue_count),
    .held_count            (held_count),
    .removal_ready         (removal_ready),
    .removal_entry         (removal_entry),
    .removal_issue         (removal_issue),
    .removal_issue_entry   (removal_issue_entry),
    .removal_read          (removal_read),
    .removal_read_entry    (removal_read_entry),
    .removal_read_tag      (read_addr[37:10]),
    .removal_read_word     ({read_addr[9:5], read_addr[2:0]}),
    .removal_written       (removal_written),
    .removal_written_entry (removal_written_entry),
    .notice_ready          (notice_ready),
    .notice_slot           (notice_slot),
    .notice_issue          (notice_issue),
    .notice_issue_slot     (notice_issue_slot),
    .notice_read_slot      (notice_read_slot),
    .notice_read_word      (notice_read_word),
    .notice_read_way       (notice_read_way),
    .notice_read_tag       (notice_read_tag),
    .notice_read_install   (notice_read_install),
    .notice_read_inject    (notice_read_inject),
    .notice_written        (notice_written),
    .notice_written_slot   (notice_written_slot),
    .sweep                 (sweep),
    .sweep_addr            (sweep_addr),
    .update_read           (update_read),
    .update_write          (update_write),
    .update_word           (update_word),
    .update_data           (update_data),
    .bypass_select         (bypass_select),
    .bypass_data           (bypass_data),
    .bypass_perr           (bypass_perr),
    .compare_update        (compare_update),
    .compare_tag           (compare_tag),
    .bank_ways             (bank_ways),
    .bank_match            (bank_match),
    .bank_perr             (bank_perr),
    .lk_hold               (lk_hold),
    .evt_hold              (evt_hold)
  );

  // TAG BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    pf_tag_bank u_bank (
      .clk            (clk),
      .sweep          (sweep),
      .sweep_addr     (sweep_addr),
      .lookup_read    (lookup_read && lookup_bank == 2'(b)),
      .lookup_word    (lookup_word),
      .lookup_tag     (lookup_addr[37:10]),
      .update_read    (update_read[b]),
      .update_write   (update_write[b]),
      .update_word    (update_word[b]),
      .update_data    (update_data[b]),
      .bypass_data    (bypass_data[b]),
      .compare_update (compare_update[b]),
      .compare_tag    (compare_tag[b]),
      .ways           (bank_ways[b]),
      .way_match      (bank_match[b]),
      .way_perr       (bank_perr[b]),
      .bypass_match   (bank_bypass_match[b])
    );
  end

  // LOOKUP
  pf_lookup u_lookup (
    .clk            (clk),
    .reset_n        (reset_n),
    .init_busy      (init_busy),
    .lk_valid       (lk_valid),
    .lk_addr        (lk_addr),
    .lk_own         (lk_own),
    .lookup_read    (lookup_read),
    .lookup_bank    (lookup_bank),
    .lookup_word    (lookup_word),
    .lookup_addr    (lookup_addr),
    .inflight_match (inflight_match),
    .removal_mask   (removal_mask),
    .notice_match   (notice_match),
    .bank_match     (bank_match),
    .bank_perr      (bank_perr),
    .bypass_select  (bypass_select),
    .bypass_match   (bank_bypass_match),
    .bypass_perr    (bypass_perr),
    .lk_probed      (lk_probed),
    .lk_inflight    (lk_inflight),
    .probe_valid    (probe_valid),
    .probe_hit      (probe_hit),
    .probe_perr     (probe_perr),
    .probe_inflight (probe_inflight),
    .probe_addr     (probe_addr),
    .evt_probe      (evt_probe),
    .evt_perr       (evt_perr),
    .evt_perr_set   (evt_perr_set),
    .evt_perr_ways  (evt_perr_ways)
  );

endmodule
