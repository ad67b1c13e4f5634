// Records the bench keeps for requests in flight and for expected stream traffic.
package l2p_tb_types_pkg;

  import l2p_pkg::*;
  import l2p_ref_pkg::*;

  // LOOKUP
  // Every answer allowed for one lookup, as {hit, ppa}; a hit of 0 matches any PPA.
  class lookup_expect_c;
    logic [LBA_W-1:0] lba;
    longint accepted;
    longint head_since = -1;
    longint first_valid = -1;
    bit conflict;
    bit in_window;
    bit answered;
    logic answer_hit;
    logic [PPA_W-1:0] answer_ppa;
    logic [PPA_W:0] options[$];

    function void add(logic [PPA_W:0] option);
      foreach (options[i]) begin
        if (options[i] == option) begin
          return;
        end
      end
      options.push_back(option);
    endfunction

    function bit allows(logic hit, logic [PPA_W-1:0] ppa);
      foreach (options[i]) begin
        if (options[i][PPA_W] == 1'b0 && hit === 1'b0) begin
          return 1'b1;
        end
        if (options[i][PPA_W] == 1'b1 && hit === 1'b1 && ppa === options[i][PPA_W-1:0]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string format();
      string text;
      text = "";
      foreach (options[i]) begin
        text = {text, options[i][PPA_W] ? $sformatf(" hit %h", options[i][PPA_W-1:0]) : " miss"};
      end
      return text;
    endfunction
  endclass

  // UPDATE
  class update_record_c;
    upd_req_t request;
    logic [SEGMENT_W-1:0] segment;
    longint offered = -1;                               // first cycle in which upd_req_valid carried it
    longint accepted;
    longint answered = -1;
    bit pre_cached;
    int slot;
    segment_map_t pre_map;
    segment_map_t post_map;
    logic [2:0] status;
    logic [2:0] actual;
    bit allow_miss;                                     // fill race: MISS is also legal
    bit measure;                                        // counts towards update_interval_max
    bit followup_valid;                                 // GC lookup offered right after the response
    logic [LBA_W-1:0] followup_lba;
    int flush_beats_seen = -1;                          // flush data beats sent when accepted, -1 for none
    logic [SEGMENT_W-1:0] flush_segment_seen;
    bit flush_held_seen;
  endclass

  // FLUSH
  class flush_expect_c;
    logic [SEGMENT_W-1:0] segment;
    int slot;
    segment_map_t maps[$];
    bit optional;
    bit done;
    int matched = -1;
  endclass

  // FILL
  class fill_job_c;
    logic [SEGMENT_W-1:0] segment;
    int slot;
    segment_map_t map;
    bit dirty;
    bit force_start;
    bit victim_valid;
    logic [SEGMENT_W-1:0] victim;
    bit victim_alternative_valid;
    bit victim_alternative_optional;
    segment_map_t victim_alternative;
    flush_expect_c victim_flush;
    longint header_cycle = -1;
    longint last_cycle = -1;
    bit done;
    bit aborted;
  endclass

  // RING
  class ring_frame_c;
    logic [7:0] bytes [6];
    longint sent;
    int gap_after = -1;                                 // idle cycles after the frame, -1 for ring_gap_after
  endclass

endpackage
