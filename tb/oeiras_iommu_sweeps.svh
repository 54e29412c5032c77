// ============================================================================
// oeiras_iommu_sweeps.svh : cases over every set, way and slot
// ============================================================================

  // ==========================================================================
  // IOTLB set sweep
  // ==========================================================================
  // Replacement model of every IOTLB set. A miss takes the lowest invalid
  // way, else the tree pseudo-LRU victim, and a hit or a fill points every
  // tree node on its way's path away from that way. Tree bit 0 set names
  // ways 2 and 3 before ways 0 and 1, bit 1 set names way 1 before way 0, and
  // bit 2 set names way 3 before way 2.
  localparam int SWEEP_PAGES = 6;

  bit        sweep_valid [2][256][4];
  int        sweep_page  [2][256][4];
  bit [2:0]  sweep_tree  [2][256];
  bit [15:0] sweep_rid   [2];
  bit [47:0] sweep_iova  [2][256][SWEEP_PAGES];
  bit [51:0] sweep_leaf  [2][256][SWEEP_PAGES];

  function automatic bit [15:0] sweep_owner(int page);
    return sweep_rid[page / 3];
  endfunction

  function automatic void sweep_touch(int bank, int set, int way);
    sweep_tree[bank][set][0] = (way < 2);
    if (way < 2) begin
      sweep_tree[bank][set][1] = (way == 0);
    end else begin
      sweep_tree[bank][set][2] = (way == 2);
    end
  endfunction

  function automatic int sweep_victim(int bank, int set);
    if (sweep_tree[bank][set][0]) begin
      return sweep_tree[bank][set][2] ? 3 : 2;
    end
    return sweep_tree[bank][set][1] ? 1 : 0;
  endfunction

  // Returns 1 when the access hits
  function automatic bit sweep_access(int bank, int set, int page);
    int way;
    way = -1;
    for (int index = 0; index < 4; index++) begin
      if (sweep_valid[bank][set][index] && sweep_page[bank][set][index] == page) begin
        way = index;
      end
    end
    if (way >= 0) begin
      sweep_touch(bank, set, way);
      return 1'b1;
    end
    for (int index = 3; index >= 0; index--) begin
      if (!sweep_valid[bank][set][index]) begin
        way = index;
      end
    end
    if (way < 0) begin
      way = sweep_victim(bank, set);
    end
    sweep_valid[bank][set][way] = 1'b1;
    sweep_page[bank][set][way]  = page;
    sweep_touch(bank, set, way);
    return 1'b0;
  endfunction

  function automatic int sweep_way_of(int bank, int set, int page);
    for (int way = 0; way < 4; way++) begin
      if (sweep_valid[bank][set][way] && sweep_page[bank][set][way] == page) begin
        return way;
      end
    end
    return -1;
  endfunction

  // Build the pages: three of each requester in every set of both banks,
  // under one level-2 entry per requester and one level-3 entry per page
  // number, so that every miss reads exactly its level-3 and leaf entries
  function automatic void sweep_build();
    bit [17:0] region [2];
    bit [8:0]  level3 [SWEEP_PAGES];
    bit        fresh;
    sweep_rid[0] = 16'h3A00 | 16'(random_below(256));
    sweep_rid[1] = 16'h5C00 | 16'(random_below(256));
    region[0]    = 18'(random_word());
    region[1]    = 18'(random_word());
    for (int page = 0; page < SWEEP_PAGES; page++) begin
      do begin
        level3[page] = 9'(random_word());
        fresh        = 1'b1;
        for (int other = 0; other < page; other++) begin
          if (level3[other] == level3[page]) begin
            fresh = 1'b0;
          end
        end
      end while (!fresh);
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 256; set++) begin
        sweep_tree[bank][set] = '0;
        for (int way = 0; way < 4; way++) begin
          sweep_valid[bank][set][way] = 1'b0;
        end
        for (int page = 0; page < SWEEP_PAGES; page++) begin
          sweep_iova[bank][set][page] = {region[page / 3], level3[page], 8'(set), 1'(bank), 12'h000};
          model.map_page(sweep_owner(page), sweep_iova[bank][set][page], random_ppn());
          sweep_leaf[bank][set][page] = model.build_path(sweep_owner(page),
                                                          sweep_iova[bank][set][page], 4);
        end
      end
    end
  endfunction

  // Page choice of a phase, besides a fixed page number
  localparam int SWEEP_RANDOM = -1;
  localparam int SWEEP_ABSENT = -2;
  localparam int SWEEP_WAY    = -10;

  function automatic int sweep_choice(int bank, int set, int choice);
    int page;
    if (choice >= 0) begin
      return choice;
    end
    if (choice <= SWEEP_WAY) begin
      return sweep_page[bank][set][SWEEP_WAY - choice];
    end
    page = random_below(SWEEP_PAGES);
    while (choice == SWEEP_ABSENT && sweep_way_of(bank, set, page) >= 0) begin
      page = random_below(SWEEP_PAGES);
    end
    return page;
  endfunction

  // One access to every set of both banks, to the page that `choice` names:
  // a page number, a random page, a page not held, or the page held in way
  // SWEEP_WAY - choice. A hit must read nothing from the fabric and a miss
  // exactly its leaf, as the replacement model says.
  task automatic sweep_phase(input string name, input int choice);
    int        pages   [2][256];
    bit        hits    [2][256];
    int        reads_before [2][256];
    int        id;
    int        expected;
    int        predicted_hits;
    int        predicted_misses;
    bit [31:0] counts  [2][3];
    bit [31:0] corrected;
    begin_case(name);
    read_counters(counts[0][0], counts[0][1], counts[0][2]);
    predicted_hits   = 0;
    predicted_misses = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 256; set++) begin
        pages[bank][set]  = sweep_choice(bank, set, choice);
        reads_before[bank][set] = requested(sweep_leaf[bank][set][pages[bank][set]]);
        hits[bank][set]   = sweep_access(bank, set, pages[bank][set]);
        if (hits[bank][set]) begin
          predicted_hits++;
        end else begin
          predicted_misses++;
        end
      end
    end
    for (int set = 0; set < 256; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        id = send(random_below(PORTS), sweep_owner(pages[bank][set]),
                  with_offset(sweep_iova[bank][set][pages[bank][set]]), chance(30));
      end
    end
    wait_quiet(40000);
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 256; set++) begin
        expected = hits[bank][set] ? 0 : 1;
        if (requested(sweep_leaf[bank][set][pages[bank][set]]) - reads_before[bank][set] != expected) begin
          fail($sformatf("bank %0d set %0d page %0d: %s expected, leaf read %0d times", bank, set,
                         pages[bank][set], hits[bank][set] ? "hit" : "miss",
                         requested(sweep_leaf[bank][set][pages[bank][set]]) - reads_before[bank][set]));
        end
      end
    end
    read_counters(counts[1][0], counts[1][1], counts[1][2]);
    if (counts[1][0] - counts[0][0] != predicted_hits ||
        counts[1][1] - counts[0][1] != predicted_misses) begin
      fail($sformatf("HIT_COUNT rose by %0d and MISS_COUNT by %0d, expected %0d and %0d",
                     counts[1][0] - counts[0][0], counts[1][1] - counts[0][1], predicted_hits,
                     predicted_misses));
    end
    reg_read(CE_COUNT, corrected);
    if (corrected != 32'd0) begin
      fail($sformatf("CE_COUNT %0d with no error injected", corrected));
    end
    expect_no_error(name);
  endtask

  task automatic case_set_sweep();
    int set;
    int page;
    int way;
    begin_case("sweep_setup");
    fabric_setup(1, 4, 100);
    model.scatter_tables(64'(seed) * 64'h0000_0001_0000_0193 + 64'h51);
    run_command(CMD_ALL, 16'h0, 48'h0);
    sweep_build();

    // Four fills into every empty set, then random accesses
    for (int fill = 0; fill < 4; fill++) begin
      sweep_phase($sformatf("sweep_fill_%0d", fill), fill);
    end
    for (int phase = 0; phase < 8; phase++) begin
      sweep_phase($sformatf("sweep_lru_%0d", phase), SWEEP_RANDOM);
    end

    // Touch both ways of one pair, then miss, twice for each pair. The
    // victims depend on every tree bit and on the node each touch updates.
    for (int order = 0; order < 4; order++) begin
      way = (order < 2) ? 0 : 2;
      sweep_phase($sformatf("sweep_tree_%0d_first", order), SWEEP_WAY - way);
      sweep_phase($sformatf("sweep_tree_%0d_second", order), SWEEP_WAY - (way + 1));
      sweep_phase($sformatf("sweep_tree_%0d_miss", order), SWEEP_ABSENT);
    end

    // Invalidate by requester leaves the other requester's ways
    begin_case("sweep_requester_command");
    run_command(CMD_RID, sweep_rid[1], 48'h0);
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 256; index++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (sweep_page[bank][index][slot] >= 3) begin
            sweep_valid[bank][index][slot] = 1'b0;
          end
        end
      end
    end
    for (int phase = 0; phase < 3; phase++) begin
      sweep_phase($sformatf("sweep_after_requester_%0d", phase), SWEEP_RANDOM);
    end

    // Invalidate page in one set of every group of both banks
    begin_case("sweep_page_commands");
    for (int bank = 0; bank < 2; bank++) begin
      for (int group = 0; group < 16; group++) begin
        set  = group * 16 + random_below(16);
        page = random_below(SWEEP_PAGES);
        for (int tries = 0; tries < 4 && sweep_way_of(bank, set, page) < 0; tries++) begin
          page = random_below(SWEEP_PAGES);
        end
        run_command(CMD_PAGE, sweep_owner(page), sweep_iova[bank][set][page]);
        way = sweep_way_of(bank, set, page);
        if (way >= 0) begin
          sweep_valid[bank][set][way] = 1'b0;
        end
      end
    end
    for (int phase = 0; phase < 3; phase++) begin
      sweep_phase($sformatf("sweep_after_page_%0d", phase), SWEEP_RANDOM);
    end

    // Invalidate all clears the valid bits and leaves the trees
    begin_case("sweep_all_command");
    run_command(CMD_ALL, 16'h0, 48'h0);
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 256; index++) begin
        for (int slot = 0; slot < 4; slot++) begin
          sweep_valid[bank][index][slot] = 1'b0;
        end
      end
    end
    for (int phase = 0; phase < 4; phase++) begin
      sweep_phase($sformatf("sweep_after_all_%0d", phase), SWEEP_RANDOM);
    end
  endtask

  // ==========================================================================
  // Error injection into every way
  // ==========================================================================
  task automatic expect_logged_way(input bit [2:0] kind, input bit [2:0] source,
                                   input bit [15:0] rid, input bit [47:0] iova,
                                   input bit [7:0] set, input int way, input string what);
    bit [31:0] status;
    expect_error_log(kind, source, rid, iova, 1'b1, set, 0, what);
    reg_read(ERR_STATUS, status);
    if (status[9:8] != 2'(way)) begin
      fail($sformatf("%s: ERR_STATUS WAY %0d, expected %0d", what, status[9:8], way));
    end
  endtask

  function automatic bit [7:0] single_mask(int index);
    return 8'h01 << (index % 8);
  endfunction

  function automatic bit [7:0] double_mask(int index);
    return (8'h01 << (index % 8)) | (8'h01 << ((index + 3) % 8));
  endfunction

  // The page under test is filled into `way` of an empty set, after clean
  // pages in the ways below it, with `mask` in the check bits of its tag or
  // data word
  task automatic inject_tlb_way(input int bank, input int way, input bit data,
                                input bit [7:0] mask, input bit [7:0] set);
    bit [15:0] rid;
    bit [47:0] clean [4];
    bit [47:0] page;
    bit [31:0] corrected;
    bit        double;
    int        arm;
    int        id;
    string     names [2];
    names  = '{"tag", "data"};
    double = ($countones(mask) == 2);
    begin_case($sformatf("inject_bank%0d_way%0d_%s_%0d_bits", bank, way, names[data],
                         $countones(mask)));
    rid = 16'h4400 + 16'(bank * 64 + way * 8 + int'(data) * 2 + int'(double));
    for (int index = 0; index < way; index++) begin
      clean[index] = fresh_page(rid, 1'(bank), set);
      translate(index % PORTS, rid, with_offset(clean[index]), 1'b0, id);
    end
    if (bank == 0) begin
      arm = data ? ARM_BANK0_DATA : ARM_BANK0_TAG;
    end else begin
      arm = data ? ARM_BANK1_DATA : ARM_BANK1_TAG;
    end
    reg_read(CE_COUNT, corrected);
    reg_write(INJECT, inject_value(arm, mask));
    page = fresh_page(rid, 1'(bank), set);
    translate(way % PORTS, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "fill that takes the injected word");
    reg_expect(INJECT, {24'd0, mask}, "arm clears when taken");

    if (!double) begin
      translate((way + 1) % PORTS, rid, with_offset(page), 1'b0, id);
      expect_hit(id, "read of a corrected word");
      translate((way + 2) % PORTS, rid, with_offset(page), 1'b1, id);
      expect_hit(id, "write of a corrected word");
      expect_corrected(corrected, 2, "two lookups of a corrected word");
      expect_no_error("corrected word");
    end else if (data) begin
      translate((way + 1) % PORTS, rid, with_offset(page), 1'b0, id, CHECK_STATUS, POISONED);
      expect_hit(id, "uncorrectable data");
      model.quarantine(rid, page[47:12]);
      expect_logged_way(KIND_TLB_DATA, 3'(SOURCE_BANK0 + bank), rid, page, set, way,
                        "uncorrectable data");
      translate((way + 2) % PORTS, rid, with_offset(page), 1'b1, id);
      expect_hit(id, "quarantined way");
      run_command(CMD_PAGE, rid, page);
      translate((way + 3) % PORTS, rid, with_offset(page), 1'b0, id);
      expect_status(id, OK, "page after the quarantine is lifted");
      clear_error_log();
    end else begin
      translate((way + 1) % PORTS, rid, with_offset(page), 1'b0, id, CHECK_STATUS, POISONED);
      expect_hit(id, "uncorrectable tag");
      expect_logged_way(KIND_TLB_TAG, 3'(SOURCE_BANK0 + bank), rid, page, set, way,
                        "uncorrectable tag");
      translate((way + 2) % PORTS, rid, with_offset(page), 1'b0, id);
      expect_status(id, OK, "page of the cleared way walks again");
      clear_error_log();
    end
    for (int index = 0; index < way; index++) begin
      translate(index % PORTS, rid, with_offset(clean[index]), 1'b1, id);
      expect_hit(id, "clean page beside the injected way");
    end
  endtask

  // One lookup meets two errors: an uncorrectable data word on the way it
  // hits and an uncorrectable tag in another way. Both are reported, one
  // logged and one counted, while lookups of other sets follow right behind
  // it and pass through the bank's error records.
  task automatic two_errors_one_lookup(input int bank, input int trial);
    bit [15:0] rid;
    bit [47:0] hit_page;
    bit [47:0] bad_tag_page;
    bit [47:0] others [3];
    bit [7:0]  set;
    bit [31:0] status;
    bit [31:0] count;
    int        id;
    begin_case($sformatf("two_errors_one_lookup_bank%0d_%0d", bank, trial));
    rid = 16'h4A00 + 16'(bank * 16 + trial);
    set = 8'hC0 + 8'(bank * 16 + trial);
    foreach (others[index]) begin
      others[index] = fresh_page(rid, 1'(bank), set + 8'(index + 1) * 8'h11);
      translate(index, rid, with_offset(others[index]), 1'b0, id);
    end
    reg_write(INJECT, inject_value(bank == 0 ? ARM_BANK0_DATA : ARM_BANK1_DATA, double_mask(trial)));
    hit_page = fresh_page(rid, 1'(bank), set);
    translate(0, rid, with_offset(hit_page), 1'b0, id);
    reg_write(INJECT, inject_value(bank == 0 ? ARM_BANK0_TAG : ARM_BANK1_TAG, double_mask(trial + 1)));
    bad_tag_page = fresh_page(rid, 1'(bank), set);
    translate(1, rid, with_offset(bad_tag_page), 1'b0, id);
    reg_expect(INJECT, {24'd0, double_mask(trial + 1)}, "both arms taken");

    id = send(2, rid, with_offset(hit_page), 1'b0, CHECK_STATUS, POISONED);
    foreach (others[index]) begin
      void'(send(index == 2 ? 3 : index, rid, with_offset(others[index]), 1'b1));
    end
    wait_quiet();
    expect_hit(id, "lookup with two errors");
    model.quarantine(rid, hit_page[47:12]);
    wait_cycles(8);
    reg_read(ERR_STATUS, status);
    reg_read(ERR_COUNT, count);
    if (!status[0] || status[6:4] != 3'(SOURCE_BANK0 + bank) || status[23:16] != set ||
        !((status[3:1] == KIND_TLB_TAG && status[9:8] == 2'd1) ||
          (status[3:1] == KIND_TLB_DATA && status[9:8] == 2'd0))) begin
      fail($sformatf("ERR_STATUS %h, expected bank %0d, set %0d, tag way 1 or data way 0", status,
                     bank, set));
    end
    if (count != 32'd1) begin
      fail($sformatf("ERR_COUNT %0d after two errors of one lookup, expected 1", count));
    end
    run_command(CMD_PAGE, rid, hit_page);
    translate(3, rid, with_offset(hit_page), 1'b0, id);
    expect_status(id, OK, "page after its quarantine is lifted");
    translate(2, rid, with_offset(bad_tag_page), 1'b0, id);
    expect_status(id, OK, "page of the cleared tag walks again");
    clear_error_log();
  endtask

  // The key under test is filled into `way` of its walk-cache set, after a
  // partner key of the same set when `way` is 1. A second walk that needs
  // the cached word must then read it corrected, or meet the uncorrectable
  // word.
  task automatic inject_walk_cache_way(input int cache, input int way, input bit [7:0] mask);
    string     names [3];
    bit [15:0] rid;
    bit [15:0] partner_rid;
    bit [47:0] page;
    bit [47:0] partner;
    bit [47:0] check;
    bit [47:0] partner_check;
    bit [51:0] partner_entry;
    bit [5:0]  set;
    bit [31:0] corrected;
    bit        double;
    int        reads;
    int        id;
    names  = '{"context", "level1", "level2"};
    double = ($countones(mask) == 2);
    begin_case($sformatf("inject_%s_way%0d_%0d_bits", names[cache], way, $countones(mask)));
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid  = 16'h4800 + 16'(random_below(64) << 6) + 16'(cache * 8 + way * 2 + int'(double));
    page = page_at(27'(random_word()), 8'(random_word()), 1'(random_word()));
    case (cache)
      0: begin
        partner_rid   = rid ^ 16'h0400;
        partner       = page_at(27'(random_word()), 8'(random_word()), 1'(random_word()));
        check         = {~page[47:39], page[38:0]};
        partner_check = {~partner[47:39], partner[38:0]};
        set           = rid[5:0];
      end
      1: begin
        partner_rid   = rid;
        partner       = {~page[47:45], page[44:39], 27'(random_word()), 12'h000};
        check         = {page[47:39], ~page[38:30], page[29:0]};
        partner_check = {partner[47:39], ~partner[38:30], partner[29:0]};
        set           = rid[5:0] ^ check[44:39];
      end
      default: begin
        partner_rid   = rid;
        partner       = {page[47:39], ~page[38:36], page[35:30], 18'(random_word()), 12'h000};
        check         = {page[47:30], ~page[29:21], page[20:0]};
        partner_check = {partner[47:30], ~partner[29:21], partner[20:0]};
        set           = rid[5:0] ^ check[35:30];
      end
    endcase
    model.map_page(rid, page, random_ppn());
    model.map_page(rid, check, random_ppn());
    model.map_page(partner_rid, partner, random_ppn());
    model.map_page(partner_rid, partner_check, random_ppn());
    partner_entry = (cache == 0) ? model.context_address(partner_rid)
                                 : model.build_path(partner_rid, partner, cache);

    if (way == 1) begin
      translate(2, partner_rid, with_offset(partner), 1'b0, id);
      expect_status(id, OK, "partner walk that fills way 0");
    end
    reg_read(CE_COUNT, corrected);
    reg_write(INJECT, inject_value(ARM_CONTEXT + cache, mask));
    translate(0, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "walk that fills the injected way");
    reg_expect(INJECT, {24'd0, mask}, "walk-cache arm clears when taken");

    if (!double) begin
      translate(1, rid, with_offset(check), 1'b0, id);
      expect_status(id, OK, "walk through a corrected walk-cache word");
      expect_corrected(corrected, 1, "one corrected walk-cache word");
      expect_no_error("corrected walk-cache word");

      // A command's sweep reads the word but is no lookup, so it counts nothing
      run_command(CMD_RID, rid ^ 16'h8000, 48'h0);
      expect_corrected(corrected, 1, "corrected word read by an invalidate-by-requester sweep");
    end else begin
      translate(1, rid, with_offset(check), 1'b0, id, CHECK_STATUS, POISONED);
      expect_logged_way(KIND_WALK_CACHE, 3'(SOURCE_CONTEXT + cache), rid, check, {2'b00, set},
                        way, "uncorrectable walk-cache word");
      translate(3, rid, with_offset(check), 1'b1, id);
      expect_status(id, OK, "walk again after the way was invalidated");
      clear_error_log();
    end

    // The partner's way was written back as read
    if (way == 1) begin
      reads = requested(partner_entry);
      translate(3, partner_rid, with_offset(partner_check), 1'b0, id);
      expect_status(id, OK, "partner key after the fill of the other way");
      if (requested(partner_entry) != reads) begin
        fail("the partner's cached entry was read again after the fill of the other way");
      end
    end
  endtask

  // ==========================================================================
  // Walk-cache sweep
  // ==========================================================================
  // Two requesters per context set, each with one level-1 and one level-2
  // key in the set of the same number, fill both ways of every set of the
  // three caches. Walks that need only the cached word then read nothing
  // above it from the fabric, and their answers test every cached field.
  task automatic case_walk_cache_sweep();
    bit [15:0] rids    [2][64];
    bit [47:0] pages   [2][64];
    bit [47:0] probe;
    bit [51:0] entries [2][64][3];
    int        reads   [2][64][3];
    int        id;
    int        checked;
    bit [31:0] corrected;
    string     names [3];
    names = '{"level2", "level1", "context"};

    begin_case("walk_cache_sweep_fill");
    run_command(CMD_ALL, 16'h0, 48'h0);
    reg_read(CE_COUNT, corrected);
    for (int member = 0; member < 2; member++) begin
      for (int set = 0; set < 64; set++) begin
        do begin
          rids[member][set] = {10'(random_word()), 6'(set)};
        end while (member == 1 && rids[1][set] == rids[0][set]);
        pages[member][set] = {3'(random_word()), 6'd0, 3'(random_word()), 6'd0, 18'(random_word()),
                              12'h000};
        model.map_page(rids[member][set], pages[member][set], random_ppn());
        case (random_below(4))
          0: model.set_permission(rids[member][set], pages[member][set], 1, 1'b1, 1'b0);
          1: model.set_permission(rids[member][set], pages[member][set], 2, 1'b0, 1'b1);
          default: ;
        endcase
        entries[member][set][0] = model.context_address(rids[member][set]);
        entries[member][set][1] = model.build_path(rids[member][set], pages[member][set], 1);
        entries[member][set][2] = model.build_path(rids[member][set], pages[member][set], 2);
        id = send(random_below(PORTS), rids[member][set], with_offset(pages[member][set]),
                  chance(50));
      end
      wait_quiet(40000);
    end
    for (int member = 0; member < 2; member++) begin
      for (int set = 0; set < 64; set++) begin
        for (int level = 0; level < 3; level++) begin
          reads[member][set][level] = requested(entries[member][set][level]);
        end
      end
    end

    // Level-2 hits, then level-1 hits, then context hits. `checked` entries
    // of each key must not be read again.
    for (int pass = 0; pass < 3; pass++) begin
      begin_case($sformatf("walk_cache_sweep_%s_hits", names[pass]));
      checked = 3 - pass;
      for (int member = 0; member < 2; member++) begin
        for (int set = 0; set < 64; set++) begin
          case (pass)
            0: probe = {pages[member][set][47:30], 9'(random_word()), 9'(random_word()), 12'h000};
            1: probe = {pages[member][set][47:39], ~pages[member][set][38:36], 6'(random_word()),
                        18'(random_word()), 12'h000};
            default: probe = {~pages[member][set][47:45], 6'(random_word()), 27'(random_word()),
                              12'h000};
          endcase
          model.map_page(rids[member][set], probe, random_ppn());
          id = send(random_below(PORTS), rids[member][set], with_offset(probe), chance(50));
        end
      end
      wait_quiet(40000);
      for (int member = 0; member < 2; member++) begin
        for (int set = 0; set < 64; set++) begin
          for (int level = 0; level < checked; level++) begin
            if (requested(entries[member][set][level]) != reads[member][set][level]) begin
              fail($sformatf("requester %h: cached %s entry read again from the fabric",
                             rids[member][set], (level == 0) ? "context" : (level == 1) ? "level-1" : "level-2"));
            end
          end
        end
      end
    end
    expect_corrected(corrected, 0, "walk-cache sweep");
    expect_no_error("walk-cache sweep");
  endtask

  // ==========================================================================
  // Containment over every way
  // ==========================================================================
  task automatic test_injection_sweep();
    int index;
    begin_case("injection_setup");
    fabric_setup(1, 4, 100);
    model.scatter_tables(64'h2545_F491_4F6C_DD1D);
    model.ctx_base = {random_word(), 20'(random_word()) & 20'hF_FFF8} & 52'h7_FFFF_FFFF_FFF8;
    program_translation();
    run_command(CMD_ALL, 16'h0, 48'h0);
    clear_error_log();

    index = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int way = 0; way < 4; way++) begin
        for (int data = 0; data < 2; data++) begin
          inject_tlb_way(bank, way, 1'(data), single_mask(index), 8'h90 + 8'(index % 16));
          inject_tlb_way(bank, way, 1'(data), double_mask(index), 8'hA0 + 8'(index % 16));
          index++;
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int trial = 0; trial < 4; trial++) begin
        two_errors_one_lookup(bank, trial);
      end
    end
    run_command(CMD_ALL, 16'h0, 48'h0);

    for (int cache = 0; cache < 3; cache++) begin
      for (int way = 0; way < 2; way++) begin
        inject_walk_cache_way(cache, way, single_mask(index));
        inject_walk_cache_way(cache, way, double_mask(index));
        index++;
      end
    end

    case_walk_cache_sweep();
  endtask

  // ==========================================================================
  // AXI read data held across a write
  // ==========================================================================
  // The read's data waits with axi_rready low while a write completes
  // beside it, first in normal operation and then in the first cycles after
  // an AXI reset. The data taken must be the read's own.
  task automatic case_read_data_held();
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0]  response;
    bit [1:0]  write_response;
    int        ticket;
    string     names [2];
    names = '{"running", "after_axi_reset"};
    for (int variant = 0; variant < 4; variant++) begin
      begin_case($sformatf("read_data_held_%s_%0d", names[variant / 2], variant % 2));
      if (variant >= 2) begin
        pulse_axi_reset(8);
        repeat (variant - 2) @(posedge axi_clk);
      end
      value = random_word() & 32'hFFFF_F000;
      axi_read_hold = 24;
      @(posedge axi_clk);
      ticket = axi_read_begin((variant % 2 == 0) ? ID : CTRL);
      repeat (10) @(posedge axi_clk);
      axi_write(CMD_IOVA_LO, value, 4'hF, ORDER_TOGETHER, write_response, 1'b1);
      axi_read_end(ticket, data, response);
      axi_read_hold = 0;
      if (write_response != AXI_OKAY || response != AXI_OKAY) begin
        fail($sformatf("read beside a write answered %0d, the write %0d", response,
                       write_response));
      end
      if (data != ((variant % 2 == 0) ? ID_VALUE : {30'd0, MODE_TRANSLATE})) begin
        fail($sformatf("read held beside a write gave %h", data));
      end
      reg_expect(CMD_IOVA_LO, value, "write beside a held read");
    end
  endtask

  // ==========================================================================
  // Response queue slots
  // ==========================================================================
  // Every port sends hits to both banks at full rate, so that each bank
  // serves a port about one request in two and the port's responses from
  // the two banks meet. MODE is then switched to BYPASS while the banks
  // still hold translated requests, so that local answers meet bank
  // responses and the queues take two and three responses in a cycle.
  task automatic case_response_queue();
    bit [15:0] rid;
    bit [47:0] page;
    int        id;
    begin_case("response_queue_setup");
    stop_traffic();
    clear_traffic();
    fabric_setup(1, 6, 100);
    rid = 16'h6100 + 16'(random_below(256));
    for (int index = 0; index < 24; index++) begin
      page = fresh_page(rid, 1'(index), 8'(index * 11));
      id   = send(index % PORTS, rid, with_offset(page), 1'b0);
      for (int port = 0; port < PORTS; port++) begin
        traffic_rid[port].push_back(rid);
        traffic_page[port].push_back(page);
      end
    end
    wait_quiet();

    begin_case("response_queue_mode_switches");
    start_traffic(0);
    for (int round = 0; round < 20; round++) begin
      wait_cycles(random_range(30, 60));
      accept_check = CHECK_EITHER;
      reg_write(CTRL, {30'd0, MODE_BYPASS});
      @(posedge core_clk);
      accept_check = CHECK_BYPASS;
      wait_cycles(random_range(10, 30));
      accept_check = CHECK_EITHER;
      reg_write(CTRL, {30'd0, MODE_TRANSLATE});
      @(posedge core_clk);
      accept_check = -1;
    end
    wait_cycles(50);
    quiet_ports();
    clear_traffic();
  endtask
