// ============================================================================
// oeiras_iommu_tests.svh : test sequences of the testbench
// ============================================================================

  // ==========================================================================
  // Page sets
  // ==========================================================================
  // A fresh page in a given bank and set, mapped read-write for `rid`
  function automatic bit [47:0] fresh_page(bit [15:0] rid, bit bank, bit [7:0] set,
                                           bit [39:0] ppn = '0);
    bit [47:0] page;
    page = page_at(27'(random_word()), set, bank);
    model.map_page(rid, page, (ppn == 40'd0) ? random_ppn() : ppn);
    return page;
  endfunction

  // Pages of one requester under shared tables: `regions` level-1 entries,
  // two level-2 entries each, two level-3 entries each, `count` leaves each
  function automatic void build_pages(bit [15:0] rid, int regions, int count, int set_pool,
                                      ref bit [15:0] rids[$], ref bit [47:0] pages[$]);
    bit [8:0]  level1;
    bit [8:0]  level2;
    bit [8:0]  level3;
    bit [47:0] page;
    for (int region = 0; region < regions; region++) begin
      level1 = 9'(random_word());
      for (int middle = 0; middle < 2; middle++) begin
        level2 = 9'(random_word());
        for (int low = 0; low < 2; low++) begin
          level3 = 9'(random_word());
          for (int leaf = 0; leaf < count; leaf++) begin
            page = {level1, level2, level3, 8'(random_below(set_pool) * 37), 1'(random_word()),
                    12'h000};
            model.map_page(rid, page, random_ppn());
            rids.push_back(rid);
            pages.push_back(page);
          end
        end
      end
    end
  endfunction

  function automatic void share_traffic(ref bit [15:0] rids[$], ref bit [47:0] pages[$]);
    clear_traffic();
    for (int port = 0; port < PORTS; port++) begin
      foreach (pages[index]) begin
        traffic_rid[port].push_back(rids[index]);
        traffic_page[port].push_back(pages[index]);
      end
    end
  endfunction

  function automatic int sum_accepted();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += accepted_count[port];
    end
    return total;
  endfunction

  function automatic int sum_answered();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      total += answered_count[port];
    end
    return total;
  endfunction

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    bit [15:0] rids [4];
    bit [15:0] rid;
    bit [47:0] page;
    int        id;
    int        two_port_hits;
    int        four_port_hits;
    int        accepted_before;
    bit [31:0] hits [2];
    bit [31:0] misses [2];
    bit [31:0] walks [2];

    begin_case("warm");
    program_translation();
    fabric_setup(2, 12, 90);
    rids = '{16'h0100, 16'h0208, 16'h0310, 16'h0418};
    clear_traffic();
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 64; index++) begin
        rid  = rids[index % 4];
        page = fresh_page(rid, 1'(port % 2), 8'(index * 2 + port / 2));
        traffic_rid[port].push_back(rid);
        traffic_page[port].push_back(page);
        id = send(port, rid, with_offset(page), 1'b0);
      end
    end
    wait_quiet(40000);

    // Two ports at full rate, port 0 on bank 0 and port 1 on bank 1
    begin_case("two_ports");
    read_counters(hits[0], misses[0], walks[0]);
    accepted_before       = sum_accepted();
    traffic_write_percent = 30;
    traffic_port[0]       = 1'b1;
    traffic_port[1]       = 1'b1;
    traffic_on            = 1'b1;
    wait_cycles(300);
    latency_on       = 1'b1;
    latency_max      = 0;
    window_responses = 0;
    ready_low_cycles = 0;
    window_start     = cycle + 1;
    window_end       = window_start + 1000;
    while (cycle < window_end + 2) begin
      @(posedge core_clk);
    end
    two_port_hits = window_responses;
    $display("two ports: %0d responses in 1000 cycles, ready low in %0d port cycles",
             two_port_hits, ready_low_cycles);
    stop_traffic();
    wait_quiet();
    latency_on = 1'b0;
    read_counters(hits[1], misses[1], walks[1]);
    if (hits[1] - hits[0] != sum_accepted() - accepted_before || misses[1] != misses[0]) begin
      fail($sformatf("HIT_COUNT rose by %0d and MISS_COUNT by %0d over %0d hits",
                     hits[1] - hits[0], misses[1] - misses[0], sum_accepted() - accepted_before));
    end

    // Four ports, two on each bank, so the banks serve them in turn
    begin_case("four_ports");
    for (int port = 0; port < PORTS; port++) begin
      traffic_port[port] = 1'b1;
    end
    traffic_on = 1'b1;
    wait_cycles(300);
    window_responses = 0;
    window_start     = cycle + 1;
    window_end       = window_start + 1000;
    while (cycle < window_end + 2) begin
      @(posedge core_clk);
    end
    four_port_hits = window_responses;
    $display("four ports: %0d responses in 1000 cycles", four_port_hits);
    stop_traffic();
    wait_quiet();

    $display("FIGURE hits_per_kcycle %0d", two_port_hits);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_max > HIT_LATENCY) begin
      fail($sformatf("largest hit latency %0d cycles, limit %0d", latency_max, HIT_LATENCY));
    end
    if (four_port_hits < two_port_hits * 9 / 10) begin
      fail($sformatf("four ports gave %0d responses per 1000 cycles, two ports %0d",
                     four_port_hits, two_port_hits));
    end
  endtask

  // ==========================================================================
  // Mixed hits and misses
  // ==========================================================================
  task automatic test_mixed();
    bit [15:0] rids [6];
    bit [15:0] pool_rid [$];
    bit [47:0] pool_page [$];
    bit [47:0] page;
    int        per_port;
    int        choice;
    int        id;
    int        hot;
    int        accepted_before;
    bit [31:0] data;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    bit [31:0] after [3];

    begin_case("tables");
    if (seed % 2 == 1) begin
      fabric_setup(1, 24, 75);
    end else begin
      fabric_setup(4, 120, 40);
    end
    program_translation();
    rids = '{16'h0000, 16'hFFFF, 16'h1234, 16'h0000, 16'h0000, 16'h0040};
    rids[3] = 16'(random_word());
    rids[4] = 16'(random_word()) | 16'h0100;
    foreach (rids[index]) begin
      build_pages(rids[index], 2, 2, 24, pool_rid, pool_page);
    end

    // Permissions and holes, leaf by leaf
    foreach (pool_page[index]) begin
      choice = random_below(100);
      if (choice < 8) begin
        model.set_permission(pool_rid[index], pool_page[index], 4, 1'b1, 1'b0);
      end else if (choice < 12) begin
        model.set_permission(pool_rid[index], pool_page[index], 4, 1'b0, 1'b1);
      end else if (choice < 16) begin
        model.set_permission(pool_rid[index], pool_page[index], 4, 1'b0, 1'b0);
      end else if (choice < 22) begin
        model.set_present(pool_rid[index], pool_page[index], 4, 1'b0);
      end else if (choice < 25) begin
        model.set_level_poison(pool_rid[index], pool_page[index], 4, 1'b1);
      end
    end

    // Permissions and holes above the leaves
    model.set_present(rids[1], pool_page[16 * 1 + 4], 2, 1'b0);
    model.set_permission(rids[2], pool_page[16 * 2 + 9], 1, 1'b1, 1'b0);
    model.set_permission(rids[3], pool_page[16 * 3 + 2], 3, 1'b0, 1'b1);
    model.set_level_poison(rids[3], pool_page[16 * 3 + 12], 3, 1'b1);
    model.set_present(rids[4], pool_page[16 * 4], 0, 1'b0);

    // Pages with no tables, and a requester with no context
    for (int index = 0; index < 6; index++) begin
      pool_rid.push_back(rids[random_below(6)]);
      pool_page.push_back({random_word(), 16'h0000} & 48'hFFFF_FFFF_F000);
    end
    pool_rid.push_back(16'h7777);
    pool_page.push_back(pool_page[0]);

    begin_case("traffic");
    per_port = (seed % 2 == 1) ? 900 : 500;
    hot      = 20;
    for (int port = 0; port < PORTS; port++) begin
      idle_percent[port] = random_below(40);
      for (int index = 0; index < per_port; index++) begin
        choice = chance(60) ? random_below(hot) : random_below(pool_page.size());
        id = send(port, pool_rid[choice], with_offset(pool_page[choice]), chance(40));
      end
    end

    // Table changes without invalidation: either state may be returned
    if (seed % 2 == 0) begin
      for (int change = 0; change < 8; change++) begin
        wait_cycles(1500);
        choice = random_below(pool_page.size() - 7);
        pause_fabric();
        model.map_page(pool_rid[choice], pool_page[choice], random_ppn());
        resume_fabric();
      end
    end
    wait_quiet(400000);
    for (int port = 0; port < PORTS; port++) begin
      idle_percent[port] = 0;
    end

    begin_case("counters");
    read_counters(hits, misses, walks);
    $display("counters: %0d hits, %0d misses, %0d walks", hits, misses, walks);
    if (hits + misses != translated_count) begin
      fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, expected %0d lookups", hits, misses,
                     translated_count));
    end
    if (walks != misses) begin
      fail($sformatf("WALK_COUNT %0d, MISS_COUNT %0d, expected equal with no command", walks,
                     misses));
    end
    reg_read(ERR_STATUS, data);
    if (data[0] && data[3:1] != KIND_POISON) begin
      fail($sformatf("ERR_STATUS %h after traffic whose only faults are poisoned entries", data));
    end
    clear_error_log();

    begin_case("bypass");
    reg_write(CTRL, {30'd0, MODE_BYPASS});
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 40; index++) begin
        id = send(port, 16'(random_word()), {random_word(), 16'(random_word())}, chance(50),
                  CHECK_BYPASS);
      end
    end
    wait_quiet();
    latency_on  = 1'b1;
    latency_max = 0;
    for (int index = 0; index < 20; index++) begin
      translate(2, 16'(random_word()), {random_word(), 16'(random_word())}, 1'b0, id,
                CHECK_BYPASS);
    end
    latency_on = 1'b0;
    if (latency_max > HIT_LATENCY) begin
      fail($sformatf("bypass answered in %0d cycles, limit %0d", latency_max, HIT_LATENCY));
    end
    read_counters(after[0], after[1], after[2]);
    if (after[0] != hits || after[1] != misses || after[2] != walks) begin
      fail("bypass requests changed HIT_COUNT, MISS_COUNT or WALK_COUNT");
    end

    // MODE 3 and 0 close the ports, and the queued requests go once MODE is 1
    begin_case("mode_off");
    reg_write(CTRL, 32'd3);
    accepted_before = sum_accepted();
    for (int port = 0; port < PORTS; port++) begin
      id = send(port, pool_rid[port], pool_page[port], 1'b0);
    end
    wait_cycles(40);
    if (sum_accepted() != accepted_before) begin
      fail("requests accepted with MODE 3");
    end
    reg_write(CTRL, 32'd0);
    wait_cycles(40);
    if (sum_accepted() != accepted_before) begin
      fail("requests accepted with MODE 0");
    end
    reg_write(CTRL, {30'd0, MODE_TRANSLATE});
    wait_quiet();

    case_response_queue();
  endtask

  // ==========================================================================
  // Invalidation in mid-traffic
  // ==========================================================================
  task automatic test_invalidate();
    bit [15:0] rids [4];
    bit [15:0] pool_rid [$];
    bit [47:0] pool_page [$];
    bit [15:0] changed_rid [$];
    bit [47:0] changed_page [$];
    bit [1:0]  kind;
    bit [15:0] rid;
    bit [47:0] page;
    int        choice;
    int        id;
    int        counts [4];

    begin_case("tables");
    fabric_setup(1, 40, 70);
    program_translation();
    rids = '{16'h0A00, 16'h0A01, 16'h0B00, 16'h0C3F};
    foreach (rids[index]) begin
      build_pages(rids[index], 2, 3, 40, pool_rid, pool_page);
    end
    share_traffic(pool_rid, pool_page);
    for (int port = 0; port < PORTS; port++) begin
      idle_percent[port] = 30;
      traffic_port[port] = 1'b1;
    end
    traffic_on = 1'b1;
    wait_cycles(2000);
    counts = '{0, 0, 0, 0};

    for (int iteration = 0; iteration < 24; iteration++) begin
      kind = 2'(1 + (iteration % 3));
      choice = random_below(pool_page.size());
      rid    = pool_rid[choice];
      page   = pool_page[choice];
      changed_rid.delete();
      changed_page.delete();
      pause_fabric();
      case (kind)
        CMD_PAGE: begin
          begin_case($sformatf("page_%0d", iteration));
          case (random_below(4))
            0:       model.set_permission(rid, page, 4, 1'b1, 1'b0);
            1:       model.set_present(rid, page, 4, 1'b0);
            default: model.map_page(rid, page, random_ppn());
          endcase
          changed_rid.push_back(rid);
          changed_page.push_back(page);
        end
        CMD_RID: begin
          begin_case($sformatf("rid_%0d", iteration));
          if (chance(50)) begin
            void'(model.replace_table(rid, page, 2));
          end else begin
            void'(model.replace_table(rid, page, 0));
          end
          foreach (pool_page[index]) begin
            if (pool_rid[index] == rid && chance(80)) begin
              model.map_page(rid, pool_page[index], random_ppn());
            end
            if (pool_rid[index] == rid) begin
              changed_rid.push_back(rid);
              changed_page.push_back(pool_page[index]);
            end
          end
        end
        default: begin
          begin_case($sformatf("all_%0d", iteration));
          for (int change = 0; change < 6; change++) begin
            choice = random_below(pool_page.size());
            model.map_page(pool_rid[choice], pool_page[choice], random_ppn(), chance(90));
            changed_rid.push_back(pool_rid[choice]);
            changed_page.push_back(pool_page[choice]);
          end
          void'(model.replace_table(rids[iteration % 4], pool_page[iteration % 4 * 24], 1));
          foreach (pool_page[index]) begin
            if (pool_rid[index] == rids[iteration % 4] &&
                pool_page[index][47:39] == pool_page[iteration % 4 * 24][47:39]) begin
              model.map_page(pool_rid[index], pool_page[index], random_ppn());
              changed_rid.push_back(pool_rid[index]);
              changed_page.push_back(pool_page[index]);
            end
          end
        end
      endcase
      resume_fabric();
      run_command(kind, rid, with_offset(page));
      counts[kind]++;

      // Requests right after completion must see the new tables
      foreach (changed_page[index]) begin
        if (index < 12) begin
          id = send(random_below(PORTS), changed_rid[index], with_offset(changed_page[index]),
                    chance(50));
        end
      end
      wait_cycles(random_range(50, 400));
    end

    begin_case("last_command");
    reg_expect(CMD, {rid, 14'd0, kind}, "CMD reads the last command");
    stop_traffic();
    wait_quiet(40000);
    $display("commands: %0d all, %0d by requester, %0d page", counts[CMD_ALL], counts[CMD_RID],
             counts[CMD_PAGE]);
    for (int port = 0; port < PORTS; port++) begin
      idle_percent[port] = 0;
    end

    case_set_sweep();
  endtask

  // ==========================================================================
  // Containment
  // ==========================================================================
  function automatic bit [31:0] inject_value(int arm, bit [7:0] mask);
    return (32'd1 << arm) | {24'd0, mask};
  endfunction

  task automatic expect_counters(input bit [31:0] hits, input bit [31:0] misses,
                                 input string what);
    bit [31:0] now_hits;
    bit [31:0] now_misses;
    bit [31:0] now_walks;
    read_counters(now_hits, now_misses, now_walks);
    if (now_hits != hits || now_misses != misses) begin
      fail($sformatf("%s: HIT_COUNT %0d MISS_COUNT %0d, expected %0d and %0d", what, now_hits,
                     now_misses, hits, misses));
    end
  endtask

  task automatic expect_corrected(input bit [31:0] earlier, input int increase, input string what);
    bit [31:0] after;
    reg_read(CE_COUNT, after);
    if (after != earlier + increase) begin
      fail($sformatf("%s: CE_COUNT %0d, expected %0d", what, after, earlier + increase));
    end
  endtask

  task automatic test_containment();
    bit [15:0] rid;
    bit [15:0] other_rid;
    bit [47:0] page;
    bit [47:0] other;
    bit [47:0] second;
    bit [5:0]  set;
    int        id;
    bit [31:0] corrected;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    bit [31:0] status;
    string     names [3];

    program_translation();
    fabric_setup(2, 6, 100);
    rid       = 16'h0A01;
    other_rid = 16'h0A02;
    begin_case("clean_start");
    expect_no_error("after reset");

    // Poisoned fabric data: logged, then quarantined until invalidated
    begin_case("fabric_poison");
    page = fresh_page(rid, 1'b0, 8'h21);
    model.set_level_poison(rid, page, 4, 1'b1);
    translate(0, rid, with_offset(page), 1'b0, id);
    expect_status(id, POISONED, "poisoned leaf");
    model.quarantine(rid, page[47:12]);
    expect_error_log(KIND_POISON, SOURCE_WALKER, rid, page, 1'b0, 8'h00, 0, "poisoned leaf");
    pause_fabric();
    model.set_level_poison(rid, page, 4, 1'b0);
    resume_fabric();
    read_counters(hits, misses, walks);
    translate(1, rid, with_offset(page), 1'b1, id);
    expect_status(id, POISONED, "quarantined entry");
    expect_hit(id, "quarantined entry");
    expect_counters(hits + 1, misses, "a hit on a quarantined entry");

    begin_case("second_error_counted");
    other = fresh_page(rid, 1'b1, 8'h22);
    model.set_level_poison(rid, other, 3, 1'b1);
    translate(2, rid, with_offset(other), 1'b0, id);
    expect_status(id, POISONED, "poisoned level-3 entry");
    model.quarantine(rid, other[47:12]);
    expect_error_log(KIND_POISON, SOURCE_WALKER, rid, page, 1'b0, 8'h00, 1, "second error");

    begin_case("clear_ignored");
    reg_write(ERR_CLEAR, 32'h0);
    reg_write(ERR_CLEAR, 32'h1, 4'b1110);
    reg_read(ERR_STATUS, status);
    if (!status[0]) begin
      fail("ERR_CLEAR without bit 0 and strobe 0 cleared the log");
    end

    begin_case("quarantine_lifted");
    run_command(CMD_PAGE, rid, page);
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "page invalidated after poison");
    pause_fabric();
    model.set_level_poison(rid, other, 3, 1'b0);
    resume_fabric();
    translate(0, rid, with_offset(other), 1'b0, id);
    run_command(CMD_RID, rid, 48'h0);
    translate(0, rid, with_offset(other), 1'b0, id);
    expect_status(id, OK, "requester invalidated after poison");
    clear_error_log();

    // Single-bit errors are corrected and counted
    begin_case("tlb_data_corrected");
    reg_read(CE_COUNT, corrected);
    reg_write(INJECT, inject_value(ARM_BANK0_DATA, 8'h01));
    page = fresh_page(rid, 1'b0, 8'h30);
    translate(0, rid, with_offset(page), 1'b0, id);
    reg_expect(INJECT, 32'h0000_0001, "bank 0 data arm clears when taken");
    translate(2, rid, with_offset(page), 1'b1, id);
    expect_status(id, OK, "corrected data");
    expect_hit(id, "corrected data");
    expect_corrected(corrected, 1, "one corrected data word");
    expect_no_error("corrected data");

    begin_case("tlb_tag_corrected");
    reg_read(CE_COUNT, corrected);
    reg_write(INJECT, inject_value(ARM_BANK1_TAG, 8'h04));
    page = fresh_page(rid, 1'b1, 8'h40);
    translate(1, rid, with_offset(page), 1'b0, id);
    reg_expect(INJECT, 32'h0000_0004, "bank 1 tag arm clears when taken");
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "corrected tag");
    expect_hit(id, "corrected tag");
    expect_corrected(corrected, 1, "one corrected tag word");
    expect_no_error("corrected tag");

    // Uncorrectable data on a hit: poisoned and quarantined
    begin_case("tlb_data_uncorrectable");
    reg_write(INJECT, inject_value(ARM_BANK1_DATA, 8'h03));
    page = fresh_page(other_rid, 1'b1, 8'h31);
    translate(1, other_rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "fill with a bad data word");
    translate(3, other_rid, with_offset(page), 1'b0, id, CHECK_STATUS, POISONED);
    expect_hit(id, "uncorrectable data");
    model.quarantine(other_rid, page[47:12]);
    expect_error_log(KIND_TLB_DATA, SOURCE_BANK1, other_rid, page, 1'b1, 8'h31, 0,
                     "uncorrectable data");
    translate(0, other_rid, with_offset(page), 1'b1, id);
    other = fresh_page(other_rid, 1'b1, 8'h31);
    translate(1, other_rid, with_offset(other), 1'b0, id);
    translate(2, other_rid, with_offset(other), 1'b0, id);
    expect_hit(id, "second page in the set");
    run_command(CMD_PAGE, other_rid, page);
    translate(1, other_rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "data quarantine lifted");
    translate(1, other_rid, with_offset(page), 1'b0, id);
    expect_hit(id, "refilled after the quarantine");
    clear_error_log();

    // Uncorrectable tag while another way hits: the hit is not poisoned
    begin_case("tlb_tag_other_way_hits");
    run_command(CMD_ALL, 16'h0, 48'h0);
    other = fresh_page(rid, 1'b0, 8'h41);
    translate(0, rid, with_offset(other), 1'b0, id);
    reg_write(INJECT, inject_value(ARM_BANK0_TAG, 8'h30));
    page = fresh_page(rid, 1'b0, 8'h41);
    translate(0, rid, with_offset(page), 1'b0, id);
    translate(2, rid, with_offset(other), 1'b0, id);
    expect_status(id, OK, "hit beside an uncorrectable tag");
    expect_hit(id, "hit beside an uncorrectable tag");
    expect_error_log(KIND_TLB_TAG, SOURCE_BANK0, rid, other, 1'b1, 8'h41, 0, "uncorrectable tag");
    read_counters(hits, misses, walks);
    translate(0, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "page of the invalidated way");
    expect_counters(hits, misses + 1, "page of the invalidated way walks again");
    clear_error_log();

    // A command clears a way whose tag is uncorrectable
    begin_case("tlb_tag_cleared_by_command");
    reg_write(INJECT, inject_value(ARM_BANK1_TAG, 8'h81));
    page = fresh_page(rid, 1'b1, 8'h42);
    translate(1, rid, with_offset(page), 1'b0, id);
    run_command(CMD_ALL, 16'h0, 48'h0);
    other = fresh_page(16'h0B0B, 1'b1, 8'h42);
    translate(3, 16'h0B0B, with_offset(other), 1'b0, id);
    expect_status(id, OK, "set after invalidate all");
    expect_no_error("uncorrectable tag cleared by invalidate all");

    // Walk caches: a single bit is corrected, two bits poison the walk
    names = '{"context", "level1", "level2"};
    for (int cache = 0; cache < 3; cache++) begin
      for (int bits = 1; bits <= 2; bits++) begin
        begin_case($sformatf("%s_cache_%0d_bits", names[cache], bits));
        run_command(CMD_ALL, 16'h0, 48'h0);
        rid  = 16'h0D00 + 16'(cache * 16 + bits);
        page = page_at(27'(random_word()), 8'(random_word()), 1'(random_word()));
        case (cache)
          0:       second = {~page[47:39], page[38:0]};
          1:       second = {page[47:39], ~page[38:30], page[29:0]};
          default: second = {page[47:30], ~page[29:21], page[20:0]};
        endcase
        model.map_page(rid, page, random_ppn());
        model.map_page(rid, second, random_ppn());
        reg_read(CE_COUNT, corrected);
        reg_write(INJECT, inject_value(ARM_CONTEXT + cache, (bits == 1) ? 8'h02 : 8'h06));
        translate(0, rid, with_offset(page), 1'b0, id);
        expect_status(id, OK, "walk that fills the cache");
        reg_expect(INJECT, (bits == 1) ? 32'h02 : 32'h06, "walk-cache arm clears when taken");
        case (cache)
          0:       set = rid[5:0];
          1:       set = rid[5:0] ^ second[44:39];
          default: set = rid[5:0] ^ second[35:30];
        endcase
        if (bits == 1) begin
          translate(1, rid, with_offset(second), 1'b0, id);
          expect_status(id, OK, "corrected walk-cache word");
          expect_corrected(corrected, 1, "one corrected walk-cache word");
          expect_no_error("corrected walk-cache word");
        end else begin
          translate(1, rid, with_offset(second), 1'b0, id, CHECK_STATUS, POISONED);
          expect_error_log(KIND_WALK_CACHE, 3'(SOURCE_CONTEXT + cache), rid, second, 1'b1,
                           {2'b00, set}, 0, "uncorrectable walk-cache word");
          translate(2, rid, with_offset(second), 1'b0, id);
          expect_status(id, OK, "walk again after the cache way was invalidated");
          translate(3, rid, with_offset(page), 1'b0, id);
          expect_status(id, OK, "first page");
          expect_hit(id, "first page");
          clear_error_log();
        end
      end
    end

    // Residue mismatch: poisoned and quarantined until invalidated
    begin_case("residue");
    rid  = 16'h0A03;
    page = fresh_page(rid, 1'b0, 8'h50);
    reg_write(INJECT, inject_value(ARM_RESIDUE, 8'h00));
    translate(0, rid, with_offset(page), 1'b0, id, CHECK_STATUS, POISONED);
    model.quarantine(rid, page[47:12]);
    reg_expect(INJECT, 32'h0, "residue arm clears when taken");
    expect_error_log(KIND_RESIDUE, SOURCE_WALKER, rid, page, 1'b0, 8'h00, 0, "residue");
    translate(1, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "quarantined after a residue error");
    run_command(CMD_PAGE, rid, page);
    translate(2, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "residue quarantine lifted");
    clear_error_log();

    test_injection_sweep();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic check_reset_values(input string what);
    bit [11:0] registers [$];
    reg_info_t info;
    registers = '{ID, CTRL, STATUS, CTX_BASE_LO, CTX_BASE_HI, CMD, CMD_IOVA_LO, CMD_IOVA_HI,
                  INJECT, ERR_STATUS, ERR_IOVA_LO, ERR_IOVA_HI, ERR_COUNT, ERR_CLEAR, CE_COUNT,
                  HIT_COUNT, MISS_COUNT, WALK_COUNT};
    foreach (registers[index]) begin
      info = register_info(registers[index]);
      reg_expect(registers[index], info.reset, what);
    end
  endtask

  task automatic test_registers();
    bit [11:0] writable [$];
    bit [11:0] read_only [$];
    bit [11:0] unmapped [$];
    bit [11:0] reserved [$];
    bit [31:0] values [$];
    bit [31:0] expected;
    bit [31:0] data;
    bit [31:0] shadow [bit [11:0]];
    bit [1:0]  response;
    bit [1:0]  read_response;
    int        ticket;
    bit [15:0] rid;
    bit [47:0] page;
    bit [47:0] pages [8];
    int        id;
    int        handle;
    bit        done;
    reg_info_t info;
    longint    closed;

    writable  = '{CTRL, CTX_BASE_LO, CTX_BASE_HI, CMD_IOVA_LO, CMD_IOVA_HI, INJECT};
    read_only = '{ID, STATUS, ERR_STATUS, ERR_IOVA_LO, ERR_IOVA_HI, ERR_COUNT, CE_COUNT,
                  HIT_COUNT, MISS_COUNT, WALK_COUNT};
    unmapped  = '{12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h034, 12'h03C, 12'h058, 12'h05C,
                  12'h06C, 12'h070, 12'h100, 12'h200, 12'h2FC, 12'h400, 12'h800, 12'hFFC};
    reserved  = '{12'h300, 12'h304, 12'h3A8, 12'h3FC};

    begin_case("reset_values");
    check_reset_values("value after reset");

    begin_case("read_write");
    foreach (writable[index]) begin
      info   = register_info(writable[index]);
      values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0, 32'h0, 32'h0000_0000};
      values[2] = random_word();
      values[3] = random_word();
      foreach (values[value]) begin
        reg_write(writable[index], values[value]);
        reg_expect(writable[index], values[value] & info.writable, "read back");
      end
    end

    begin_case("strobes");
    foreach (writable[index]) begin
      info     = register_info(writable[index]);
      expected = 32'd0;
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(writable[index], 32'hFFFF_FFFF, 4'(1 << lane));
        expected |= strobe_mask(4'(1 << lane)) & info.writable;
        reg_expect(writable[index], expected, $sformatf("write with strobe lane %0d", lane));
      end
      reg_write(writable[index], 32'h0, 4'h0);
      reg_expect(writable[index], expected, "write with no strobe");
      reg_write(writable[index], 32'h0, 4'b0101);
      expected &= ~strobe_mask(4'b0101);
      reg_expect(writable[index], expected, "write with strobes 0101");
      reg_write(writable[index], 32'h0);
    end

    begin_case("read_only");
    foreach (read_only[index]) begin
      info = register_info(read_only[index]);
      reg_write(read_only[index], 32'hFFFF_FFFF);
      reg_expect(read_only[index], info.reset, "read-only register after a write");
    end
    reg_expect(ERR_CLEAR, 32'h0, "write-only ERR_CLEAR reads zero");

    begin_case("unmapped");
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER, response);
      if (response != AXI_SLVERR) begin
        fail($sformatf("write to unmapped %h answered %0d, expected SLVERR", unmapped[index],
                       response));
      end
      axi_read(unmapped[index], data, response);
      if (response != AXI_SLVERR) begin
        fail($sformatf("read of unmapped %h answered %0d, expected SLVERR", unmapped[index],
                       response));
      end
    end
    foreach (writable[index]) begin
      reg_expect(writable[index], 32'h0, "register after writes to unmapped addresses");
    end

    begin_case("reserved");
    foreach (reserved[index]) begin
      reg_expect(reserved[index], 32'h0, "reserved address");
      reg_write(reserved[index], 32'hFFFF_FFFF);
      reg_expect(reserved[index], 32'h0, "reserved address after a write");
    end

    begin_case("address_low_bits");
    reg_expect(12'h001, ID_VALUE, "ID at byte address 1");
    reg_expect(12'h003, ID_VALUE, "ID at byte address 3");
    reg_write(12'h006, 32'h2);
    reg_expect(CTRL, 32'h2, "CTRL written at byte address 6");
    reg_write(CTRL, 32'h0);

    begin_case("orders");
    for (int slow = 0; slow < 2; slow++) begin
      axi_slow_ready = 1'(slow);
      for (int order = ORDER_TOGETHER; order <= ORDER_W_FIRST; order++) begin
        expected = random_word();
        axi_write(CTX_BASE_LO, expected, 4'hF, order, response);
        if (response != AXI_OKAY) begin
          fail($sformatf("write in order %0d answered %0d", order, response));
        end
        reg_expect(CTX_BASE_LO, expected & 32'hFFFF_FFF8, $sformatf("write in order %0d", order));
      end
    end
    axi_slow_ready = 1'b0;

    begin_case("back_to_back");
    shadow[CMD_IOVA_LO] = 32'h0;
    shadow[CMD_IOVA_HI] = 32'h0;
    for (int index = 0; index < 16; index++) begin
      expected = random_word();
      if (index % 2 == 0) begin
        reg_write(CMD_IOVA_LO, expected, 4'hF, index % 3);
        shadow[CMD_IOVA_LO] = expected & 32'hFFFF_F000;
      end else begin
        reg_write(CMD_IOVA_HI, expected, 4'hF, index % 3);
        shadow[CMD_IOVA_HI] = expected & 32'h0000_FFFF;
      end
      reg_expect(CMD_IOVA_LO, shadow[CMD_IOVA_LO], "back-to-back write and read");
    end
    reg_expect(CMD_IOVA_HI, shadow[CMD_IOVA_HI], "back-to-back writes");
    expected = random_word();
    @(posedge axi_clk);
    ticket = axi_write_begin(CTX_BASE_HI, expected, 4'hF, ORDER_TOGETHER);
    axi_read(ID, data, read_response, 1'b1);
    if (read_response != AXI_OKAY || data != ID_VALUE) begin
      fail($sformatf("read beside a write gave %h, response %0d", data, read_response));
    end
    axi_write_end(ticket, response);
    if (response != AXI_OKAY) begin
      fail($sformatf("write beside a read answered %0d", response));
    end
    reg_expect(CTX_BASE_HI, expected & 32'h000F_FFFF, "write beside a read");

    begin_case("counters");
    program_translation();
    fabric_setup(2, 6, 100);
    rid  = 16'h0321;
    page = fresh_page(rid, 1'b0, 8'h10);
    expect_counters(0, 0, "before any request");
    translate(0, rid, with_offset(page), 1'b0, id);
    expect_counters(0, 1, "after one miss");
    reg_expect(WALK_COUNT, 32'd1, "after one walk");
    translate(1, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "second request of a page");
    expect_counters(1, 1, "after one hit");
    page = fresh_page(rid, 1'b0, 8'h11);
    model.set_present(rid, page, 4, 1'b0);
    translate(2, rid, with_offset(page), 1'b0, id);
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_status(id, FAULT, "page not present");
    expect_counters(1, 3, "a page not present is never cached");
    reg_write(CTRL, {30'd0, MODE_BYPASS});
    for (int port = 0; port < PORTS; port++) begin
      translate(port, rid, with_offset(page), 1'b1, id, CHECK_BYPASS);
    end
    expect_counters(1, 3, "bypass counts nothing");
    reg_expect(WALK_COUNT, 32'd3, "walks after bypass");
    reg_write(CTRL, {30'd0, MODE_TRANSLATE});

    begin_case("cmd_without_command");
    reg_write(CMD, {16'h1111, 14'd0, CMD_ALL}, 4'b1110);
    reg_expect(STATUS, 32'h0, "CMD write without strobe 0");
    reg_expect(CMD, 32'h0, "CMD write without strobe 0 issues nothing");
    reg_write(CMD, {16'h2222, 14'd0, 2'd0});
    reg_expect(CMD, 32'h0, "CMD write with KIND 0 issues nothing");
    run_command(CMD_RID, 16'h1234, 48'h0);
    reg_expect(CMD, {16'h1234, 14'd0, CMD_RID}, "CMD reads the last command");

    // The second command waits for walks restarted by the first, which the
    // held fabric keeps from answering, so a third CMD finds CMD_BUSY set
    begin_case("cmd_while_busy");
    fabric_hold = 1'b1;
    for (int index = 0; index < 8; index++) begin
      pages[index] = fresh_page(16'h0400 + 16'(index), 1'(index), 8'(index * 9));
      id = send(index % PORTS, 16'h0400 + 16'(index), pages[index], 1'b0);
    end
    wait_cycles(300);
    run_command(CMD_ALL, 16'h0, 48'h0, 3000);
    handle = model.command_issue(CMD_RID, 16'h00AA, 36'h0);
    axi_write(CMD, {16'h00AA, 14'd0, CMD_RID}, 4'hF, ORDER_TOGETHER, response);
    if (response != AXI_OKAY) begin
      fail($sformatf("second command answered %0d, expected OKAY", response));
    end
    reg_read(STATUS, data);
    if (!data[0]) begin
      fail("CMD_BUSY low while walks restarted by the previous command are held");
    end
    axi_write(CMD, {16'h0055, 14'd0, CMD_PAGE}, 4'hF, ORDER_TOGETHER, response);
    if (data[0] && response != AXI_SLVERR) begin
      fail($sformatf("CMD while busy answered %0d, expected SLVERR", response));
    end
    reg_expect(CMD, {16'h00AA, 14'd0, CMD_RID}, "CMD after a write while busy");
    reg_write(CMD_IOVA_LO, 32'hFFFF_F000);
    fabric_hold = 1'b0;
    wait_command_done(20000, done);
    if (done) begin
      model.command_done(handle);
    end
    wait_quiet();

    // After MODE is written to OFF no request is accepted, and every
    // accepted one is answered
    begin_case("mode_off_in_flight");
    reg_write(CTRL, {30'd0, MODE_BYPASS});
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 30; index++) begin
        id = send(port, 16'(random_word()), {random_word(), 16'(random_word())}, 1'b0,
                  CHECK_BYPASS);
      end
    end
    wait_cycles(20);
    axi_write(CTRL, {30'd0, MODE_OFF}, 4'hF, ORDER_TOGETHER, response);
    closed = axi_write_response;
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      if (outstanding_count[port] != 0) begin
        fail($sformatf("port %0d has %0d requests unanswered with MODE 0", port,
                       outstanding_count[port]));
      end
    end
    foreach (requests[index]) begin
      if (requests[index].accepted && requests[index].accept_cycle > closed) begin
        fail($sformatf("%s accepted at %0d, after MODE 0 was written at %0d", request_text(index),
                       requests[index].accept_cycle, closed));
      end
    end
    reg_write(CTRL, {30'd0, MODE_BYPASS});
    wait_quiet();
    reg_write(CTRL, {30'd0, MODE_TRANSLATE});

    case_read_data_held();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic start_traffic(int idle);
    for (int port = 0; port < PORTS; port++) begin
      idle_percent[port] = idle;
      traffic_port[port] = 1'b1;
    end
    traffic_on = 1'b1;
  endtask

  task automatic quiet_ports();
    stop_traffic();
    wait_quiet(40000);
    for (int port = 0; port < PORTS; port++) begin
      idle_percent[port] = 0;
    end
  endtask

  // Core reset asserted `offset` core cycles into an AXI transfer offered at
  // an axi_clk edge. `access` 0 writes CTRL, 1 reads ID, 2 writes CMD.
  task automatic reset_in_transfer(int access, int offset);
    bit [1:0]  response;
    bit [31:0] data;
    bit [31:0] expected;
    bit        done;
    longint    handshake;
    longint    answered;
    handshake = -1;
    @(posedge axi_clk);
    start_core_reset(offset, 16);
    case (access)
      0: axi_write(CTRL, {30'd0, MODE_BYPASS}, 4'hF, ORDER_TOGETHER, response, 1'b1);
      1: axi_read(ID, data, response, 1'b1);
      default: axi_write(CMD, {16'h0001, 14'd0, CMD_ALL}, 4'hF, ORDER_TOGETHER, response, 1'b1);
    endcase
    handshake = (access == 1) ? axi_read_handshake : axi_write_handshake;
    answered  = (access == 1) ? axi_read_response : axi_write_response;
    wait_resets_done();
    wait_cycles(4);
    if (response != AXI_OKAY && response != AXI_SLVERR) begin
      fail($sformatf("access %0d with the core reset at offset %0d answered %0d", access, offset,
                     response));
      return;
    end
    if (handshake <= core_reset_start + 1 && answered >= core_reset_start + 4 &&
        response != AXI_SLVERR) begin
      fail($sformatf("access %0d caught by the core reset at offset %0d answered OKAY", access,
                     offset));
    end
    case (access)
      0: begin
        expected = (response == AXI_OKAY && handshake >= core_release) ? 32'd2 : 32'd0;
        reg_expect(CTRL, expected, $sformatf("CTRL after a write at reset offset %0d", offset));
      end
      1: begin
        if (response == AXI_OKAY && data != ID_VALUE) begin
          fail($sformatf("ID read at reset offset %0d gave %h with OKAY", offset, data));
        end
      end
      default: begin
        wait_command_done(5000, done);
      end
    endcase
  endtask

  task automatic test_resets();
    bit [15:0] pool_rid [$];
    bit [47:0] pool_page [$];
    bit [15:0] rid;
    bit [47:0] page;
    bit [47:0] poisoned;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] iova_low;
    bit [31:0] mask;
    bit [1:0]  response;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    int        id;
    int        kind;
    int        accepted_before;
    int        answered_before;
    bit        traffic_running;

    begin_case("setup");
    program_translation();
    fabric_setup(2, 30, 80);
    build_pages(16'h0E00, 2, 2, 8, pool_rid, pool_page);
    build_pages(16'h0E01, 2, 2, 8, pool_rid, pool_page);
    build_pages(16'h0E02, 2, 2, 8, pool_rid, pool_page);
    build_pages(16'h0E03, 2, 2, 8, pool_rid, pool_page);
    share_traffic(pool_rid, pool_page);

    // Core reset alone in mid-traffic at the minimum length
    begin_case("core_reset_mid_traffic");
    start_traffic(20);
    wait_cycles(1500);
    pulse_core_reset(16);
    accepted_before = sum_accepted();
    wait_cycles(40);
    if (sum_accepted() != accepted_before) begin
      fail("requests accepted after a core reset before MODE was written");
    end
    check_reset_values("after a core reset");
    program_translation();
    wait_cycles(1500);
    quiet_ports();

    // AXI reset alone with every port busy on pages that always hit. A
    // residue error taken during the reset is counted, and the log,
    // registers and counters stay.
    begin_case("axi_reset_mid_traffic");
    rid = 16'h0E20;
    clear_traffic();
    for (int index = 0; index < 16; index++) begin
      page = fresh_page(rid, 1'(index), 8'hA0 + 8'(index));
      for (int port = 0; port < PORTS; port++) begin
        traffic_rid[port].push_back(rid);
        traffic_page[port].push_back(page);
      end
    end
    start_traffic(0);
    wait_cycles(600);
    poisoned = fresh_page(rid, 1'b0, 8'h11);
    model.set_level_poison(rid, poisoned, 4, 1'b1);
    id = send(0, rid, with_offset(poisoned), 1'b0);
    wait_answered(id);
    model.quarantine(rid, poisoned[47:12]);
    iova_low = random_word() & 32'hFFFF_F000;
    reg_write(CMD_IOVA_LO, iova_low);
    reg_write(CMD_IOVA_HI, 32'h0000_ABCD);
    reg_write(INJECT, inject_value(ARM_RESIDUE, 8'h55));
    read_counters(hits, misses, walks);
    page = fresh_page(rid, 1'b1, 8'h12);
    start_axi_reset(1, 8);
    wait (!axi_rst_n);
    wait_cycles(2);
    id = send(1, rid, with_offset(page), 1'b0, CHECK_STATUS, POISONED);
    answered_before = sum_answered();
    wait_resets_done();
    if (sum_answered() < answered_before + 10) begin
      fail($sformatf("only %0d responses during the AXI reset", sum_answered() - answered_before));
    end
    wait_answered(id);
    model.quarantine(rid, page[47:12]);
    reg_expect(CTRL, {30'd0, MODE_TRANSLATE}, "CTRL after an AXI reset");
    reg_expect(CTX_BASE_LO, model.ctx_base[31:0], "CTX_BASE_LO after an AXI reset");
    reg_expect(CTX_BASE_HI, {12'h000, model.ctx_base[51:32]}, "CTX_BASE_HI after an AXI reset");
    reg_expect(CMD_IOVA_LO, iova_low, "CMD_IOVA_LO after an AXI reset");
    reg_expect(CMD_IOVA_HI, 32'h0000_ABCD, "CMD_IOVA_HI after an AXI reset");
    reg_expect(INJECT, 32'h0000_0055, "INJECT after a residue arm taken in an AXI reset");
    expect_error_log(KIND_POISON, SOURCE_WALKER, rid, poisoned, 1'b0, 8'h00, 1,
                     "log after an error taken in an AXI reset");
    reg_read(HIT_COUNT, data);
    if (data <= hits) begin
      fail("HIT_COUNT did not count through an AXI reset");
    end
    quiet_ports();
    clear_error_log();
    pause_fabric();
    model.set_level_poison(rid, poisoned, 4, 1'b0);
    resume_fabric();
    run_command(CMD_ALL, 16'h0, 48'h0);
    share_traffic(pool_rid, pool_page);

    // An access in the first cycle after each reset: the pin rises at an
    // axi_clk edge and the transfer is offered from that edge, or two core
    // cycles later when the logic leaves reset
    for (int delay = 0; delay <= 2; delay += 2) begin
      begin_case($sformatf("first_access_after_core_reset_%0d", delay));
      start_traffic(10);
      @(posedge axi_clk);
      core_rst_n <= 1'b0;
      repeat (16) @(posedge core_clk);
      core_rst_n <= 1'b1;
      repeat (delay) @(posedge core_clk);
      axi_write(CTX_BASE_LO, model.ctx_base[31:0], 4'hF, ORDER_TOGETHER, response, 1'b1);
      if (response != AXI_OKAY) begin
        fail($sformatf("first access after a core reset answered %0d", response));
      end
      reg_expect(CTX_BASE_LO, model.ctx_base[31:0], "first write after a core reset");
      program_translation();
      wait_cycles(300);
      quiet_ports();
    end
    for (int delay = 0; delay <= 1; delay++) begin
      begin_case($sformatf("first_access_after_axi_reset_%0d", delay));
      start_traffic(10);
      @(posedge axi_clk);
      axi_rst_n <= 1'b0;
      repeat (8) @(posedge axi_clk);
      axi_rst_n <= 1'b1;
      repeat (delay) @(posedge axi_clk);
      axi_read(ID, data, response, 1'b1);
      if (response != AXI_OKAY || data != ID_VALUE) begin
        fail($sformatf("first read after an AXI reset gave %h, response %0d", data, response));
      end
      reg_write(INJECT, 32'h0000_0011);
      reg_expect(INJECT, 32'h0000_0011, "INJECT written after an AXI reset");
      reg_write(INJECT, 32'h0);
      quiet_ports();
    end

    // Minimum lengths, alone and together, from random states
    for (int trial = 0; trial < 6; trial++) begin
      kind = trial % 3;
      begin_case($sformatf("minimum_length_%s_%0d",
                           (kind == 0) ? "core" : (kind == 1) ? "axi" : "both", trial));
      fabric_setup(random_range(1, 4), random_range(5, 60), random_range(30, 100));
      traffic_running = chance(75);
      if (traffic_running) begin
        start_traffic(random_below(50));
      end
      value = random_word() & 32'hFFFF_F000;
      mask  = {24'd0, 8'(random_word())};
      reg_write(CMD_IOVA_LO, value);
      reg_write(INJECT, mask);
      wait_cycles(random_below(300));
      @(posedge axi_clk);
      case (kind)
        0: start_core_reset(1 + random_below(12), 16);
        1: start_axi_reset(1 + random_below(6), 8);
        default: begin
          start_core_reset(1 + random_below(6), 16);
          start_axi_reset(1 + random_below(6), 8);
        end
      endcase
      axi_read(ID, data, response, 1'b1);
      if (response == AXI_OKAY && data != ID_VALUE) begin
        fail($sformatf("ID read caught by a reset gave %h with OKAY", data));
      end
      wait_resets_done();
      wait_cycles(4);
      if (kind == 1) begin
        reg_expect(CMD_IOVA_LO, value, "CMD_IOVA_LO after an AXI reset");
        reg_expect(INJECT, mask, "INJECT after an AXI reset");
        reg_expect(CTRL, {30'd0, MODE_TRANSLATE}, "CTRL after an AXI reset");
      end else begin
        check_reset_values("after a core reset at the minimum length");
        program_translation();
      end
      reg_write(INJECT, 32'h0);
      if (!traffic_running) begin
        start_traffic(20);
      end
      wait_cycles(400);
      quiet_ports();
    end

    // The core reset landing in each cycle of a transfer
    fabric_setup(2, 10, 100);
    for (int access = 0; access < 3; access++) begin
      for (int offset = 0; offset < 14; offset++) begin
        begin_case($sformatf("core_reset_in_transfer_%0d_%0d", access, offset));
        reset_in_transfer(access, offset);
        program_translation();
      end
    end
    begin_case("translation_after_transfer_resets");
    start_traffic(10);
    wait_cycles(600);
    quiet_ports();

    // The AXI reset landing in each cycle of a write: all or nothing
    for (int offset = 0; offset < 6; offset++) begin
      begin_case($sformatf("axi_reset_in_write_%0d", offset));
      old_value = random_word() & 32'hFFFF_F000;
      value     = random_word() & 32'hFFFF_F000;
      reg_write(CMD_IOVA_LO, old_value);
      @(posedge axi_clk);
      start_axi_reset(offset, 8);
      axi_write(CMD_IOVA_LO, value, 4'hF, ORDER_TOGETHER, response, 1'b1);
      wait_resets_done();
      wait_cycles(4);
      reg_read(CMD_IOVA_LO, data);
      if (response == AXI_OKAY && data != value) begin
        fail($sformatf("write answered OKAY before an AXI reset, register %h", data));
      end
      if (response == AXI_SLVERR) begin
        fail("write caught by an AXI reset answered SLVERR");
      end
      if (data != value && data != old_value) begin
        fail($sformatf("write caught by an AXI reset left %h, neither %h nor %h", data, old_value,
                       value));
      end
    end

    case_fab_drain("r6_fab_drain", WALKERS);
  endtask

  // Walks hold reads at the core reset; the fabric answers them after the
  // reset at the longest latency, and none may reach a new walk
  // With `reads` equal to WALKERS, two more misses wait in the miss queue
  task automatic case_fab_drain(input string name, input int reads);
    bit [47:0] page;
    int        id;
    int        misses;
    begin_case(name);
    misses = (reads == WALKERS) ? reads + 2 : reads;
    quiet_ports();
    program_translation();
    fabric_setup(2, 6, 100);
    fabric_hold = 1'b1;
    for (int index = 0; index < misses; index++) begin
      page = fresh_page(16'h0F00 + 16'(index), 1'(index), 8'(index * 3));
      id = send(index % PORTS, 16'h0F00 + 16'(index), with_offset(page), 1'b0, CHECK_ANY);
    end
    for (int waited = 0; waited < 1000 && fabric_outstanding() < reads; waited++) begin
      @(posedge core_clk);
    end
    wait_cycles(50);
    if (fabric_outstanding() != reads) begin
      fail($sformatf("only %0d fabric reads outstanding before the reset, expected %0d",
                     fabric_outstanding(), reads));
    end
    fabric_drain_latency = 1'b1;
    start_core_reset(1, 16);
    wait (!core_rst_n);
    @(posedge core_clk);
    fabric_hold = 1'b0;
    wait_resets_done();
    program_translation();
    for (int index = 0; index < reads; index++) begin
      page = fresh_page(16'h0F10 + 16'(index), 1'(index), 8'(index * 3));
      id = send(index % PORTS, 16'h0F10 + 16'(index), with_offset(page), 1'b0);
    end
    wait_quiet(5000);
    if (!fabric_idle()) begin
      fail("fabric reads from before the reset still unanswered");
    end
    fabric_drain_latency = 1'b0;
  endtask

  // ==========================================================================
  // Design review cases
  // ==========================================================================
  // Software rewrites a table entry after the walk has read it, and the
  // read's response is let through at `offset` cycles into the CMD write.
  // It counts only if the response was taken before the CMD write's
  // response, since only those may not leave anything after completion.
  task automatic command_against_response(input bit [1:0] kind, input bit [15:0] rid,
                                          input bit [47:0] page, input bit [51:0] address,
                                          input int offset, output bit landed,
                                          output longint responded);
    int       handle;
    bit       done;
    bit [1:0] response;
    reg_write(CMD_IOVA_LO, {page[31:12], 12'h000});
    reg_write(CMD_IOVA_HI, {16'h0000, page[47:32]});
    handle = model.command_issue(kind, rid, page[47:12]);
    fabric_release_at[address[51:3]] = cycle + longint'(offset);
    axi_write(CMD, {rid, 14'd0, kind}, 4'hF, ORDER_TOGETHER, response);
    if (response != AXI_OKAY) begin
      fail($sformatf("CMD answered %0d", response));
    end
    responded = axi_write_response;
    wait_command_done(5000, done);
    landed = fabric_delivered.exists(address[51:3]) &&
             fabric_delivered[address[51:3]] < axi_write_response;
    if (landed) begin
      model.command_done(handle);
    end else begin
      model.command_dropped(handle);
      run_command(kind, rid, page);
    end
  endtask

  // A walk reads the entry at `level` (0 context, 4 leaf) before software
  // rewrites it. Its response is let through at each offset into the CMD
  // write, and after completion the page and a neighbour under the same
  // level-2 entry must come from the new tables. A request answered before
  // the CMD write's response needs no second walk.
  task automatic stale_response_sweep(input string name, input bit [1:0] kind, input int level,
                                      input int offsets);
    bit [15:0] rid;
    bit [47:0] page;
    bit [47:0] neighbour;
    bit [51:0] held;
    bit [51:0] leaf;
    int        id;
    int        probe;
    int        landed_count;
    bit        landed;
    longint    responded;
    begin_case(name);
    fabric_setup(3, 3, 100);
    landed_count = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      rid       = 16'h1100 + 16'(random_below(256) << 8) + 16'(offset);
      page      = fresh_page(rid, 1'(offset), 8'(offset * 5 + level));
      neighbour = {page[47:30], ~page[29:21], page[20:0]};
      model.map_page(rid, neighbour, random_ppn());
      held = model.build_path(rid, page, level);
      leaf = model.build_path(rid, page, 4);
      fabric_hold_word[held[51:3]]  = 1'b1;
      fabric_early_word[held[51:3]] = 1'b1;
      id = send(offset % PORTS, rid, with_offset(page), 1'b0);
      wait_requested(held);
      pause_fabric();
      if (level == 4) begin
        model.map_page(rid, page, random_ppn());
      end else begin
        void'(model.replace_table(rid, page, level));
        model.map_page(rid, page, random_ppn());
        model.map_page(rid, neighbour, random_ppn());
      end
      resume_fabric();
      command_against_response(kind, rid, page, held, offset, landed, responded);
      fabric_hold_word.delete(held[51:3]);
      fabric_release_at.delete(held[51:3]);
      fabric_early_word.delete(held[51:3]);
      landed_count += landed;
      wait_answered(id);
      wait_cycles(100);
      if (requests[id].answered && requests[id].response_cycle < responded &&
          requested(leaf) > 1) begin
        fail($sformatf("%s answered before the command, yet its leaf was read %0d times",
                       request_text(id), requested(leaf)));
      end
      translate((offset + 1) % PORTS, rid, with_offset(neighbour), 1'b0, probe);
      translate((offset + 2) % PORTS, rid, with_offset(page), 1'b0, probe);
      expect_status(probe, OK, "page after the command");
    end
    $display("%s: the old entry was taken before the command's response at %0d of %0d offsets",
             name, landed_count, offsets);
    if (landed_count == 0) begin
      fail("no offset put the old entry before the command's response");
    end
  endtask

  // R1: a fill held at B0 or between probe and write by an invalidate-page
  task automatic case_r1();
    stale_response_sweep("r1_fill_against_page_command", CMD_PAGE, 4, 16);
  endtask

  // R2: a level-2 walk-cache fill against an invalidate-by-requester
  task automatic case_r2();
    stale_response_sweep("r2_walk_cache_fill_against_requester_command", CMD_RID, 2, 16);
  endtask

  // R3: two walk-cache fills of one set, one cycle apart, after a way of
  // that set was invalidated. The invalidated entry must not return.
  task automatic case_r3();
    bit [15:0] rid;
    bit [15:0] rid_a;
    bit [15:0] rid_b;
    bit [47:0] stale;
    bit [47:0] page_a;
    bit [47:0] page_b;
    int        id;
    int        id_a;
    int        id_b;
    for (int variant = 0; variant < 4; variant++) begin
      begin_case($sformatf("r3_level2_fills_one_set_%0d", variant));
      fabric_setup(4 + variant * 3, 4 + variant * 3, 100);
      run_command(CMD_ALL, 16'h0, 48'h0);
      rid   = 16'h1300 + 16'(variant);
      stale = page_at(27'(random_word()), 8'(random_word()), 1'b0);

      // Same level-2 cache set (rid[5:0] ^ IOVA[35:30]), other level-2 entry
      page_a = {stale[47:39], ~stale[38:36], stale[35:30], 9'(random_word()), 9'(random_word()),
                12'h000};
      page_b = {page_a[47:30], ~page_a[29:21], page_a[20:0]};
      model.map_page(rid, stale, random_ppn());
      model.map_page(rid, page_a, random_ppn());
      model.map_page(rid, page_b, random_ppn());
      translate(0, rid, with_offset(stale), 1'b0, id);
      pause_fabric();
      void'(model.replace_table(rid, stale, 2));
      model.map_page(rid, stale, random_ppn());
      resume_fabric();
      run_command((variant % 2 == 0) ? CMD_RID : CMD_PAGE, rid, stale);
      id_a = send(0, rid, with_offset(page_a), 1'b0);
      repeat (1 + variant / 2) @(posedge core_clk);
      id_b = send(2, rid, with_offset(page_b), 1'b1);
      wait_answered(id_a);
      wait_answered(id_b);
      translate(1, rid, with_offset(stale), 1'b0, id);
      expect_status(id, OK, "invalidated level-2 entry");
    end

    // The same for the context cache (set rid[5:0])
    for (int variant = 0; variant < 2; variant++) begin
      begin_case($sformatf("r3_context_fills_one_set_%0d", variant));
      fabric_setup(5, 5, 100);
      run_command(CMD_ALL, 16'h0, 48'h0);
      rid   = 16'h13C5 + 16'(variant << 8);
      rid_a = rid ^ 16'h0040;
      rid_b = rid ^ 16'h0080;
      stale  = fresh_page(rid, 1'b0, 8'h13);
      page_a = fresh_page(rid_a, 1'b1, 8'h14);
      page_b = fresh_page(rid_b, 1'b0, 8'h15);
      translate(0, rid, with_offset(stale), 1'b0, id);
      pause_fabric();
      void'(model.replace_table(rid, stale, 0));
      model.map_page(rid, stale, random_ppn());
      resume_fabric();
      run_command(CMD_RID, rid, 48'h0);
      id_a = send(1, rid_a, with_offset(page_a), 1'b0);
      repeat (1 + variant) @(posedge core_clk);
      id_b = send(3, rid_b, with_offset(page_b), 1'b0);
      wait_answered(id_a);
      wait_answered(id_b);
      translate(2, rid, with_offset(stale), 1'b0, id);
      expect_status(id, OK, "invalidated context entry");
    end
  endtask

  // R7: an uncorrectable tag poisons at most the lookup that meets it
  task automatic case_r7();
    bit [15:0] rids [3];
    bit [47:0] pages [3];
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    int        id;
    begin_case("r7_uncorrectable_tag_other_requesters");
    fabric_setup(2, 6, 100);
    run_command(CMD_ALL, 16'h0, 48'h0);
    rids = '{16'h1700, 16'h1701, 16'h2702};
    foreach (rids[index]) begin
      pages[index] = fresh_page(rids[index], 1'b1, 8'h77);
    end
    reg_write(INJECT, inject_value(ARM_BANK1_TAG, 8'h11));
    translate(0, rids[0], with_offset(pages[0]), 1'b0, id);
    read_counters(hits, misses, walks);
    translate(1, rids[1], with_offset(pages[1]), 1'b0, id, CHECK_STATUS, POISONED);
    expect_counters(hits, misses, "a lookup poisoned by an uncorrectable tag");
    expect_error_log(KIND_TLB_TAG, SOURCE_BANK1, rids[1], pages[1], 1'b1, 8'h77, 0,
                     "uncorrectable tag");
    translate(2, rids[2], with_offset(pages[2]), 1'b0, id);
    expect_status(id, OK, "third requester in the set");
    translate(3, rids[1], with_offset(pages[1]), 1'b1, id);
    expect_status(id, OK, "second requester again");
    translate(0, rids[0], with_offset(pages[0]), 1'b0, id);
    expect_status(id, OK, "owner of the bad tag walks again");
    for (int index = 0; index < 3; index++) begin
      translate(index, rids[index], with_offset(pages[index]), 1'b0, id);
      expect_hit(id, "set after the bad way was invalidated");
    end
    clear_error_log();
  endtask

  // R8 and two walks of one page: one entry, and a quarantine that stays
  task automatic case_r8();
    bit [15:0] rid;
    bit [47:0] page;
    bit [47:0] others [3];
    bit [51:0] leaf;
    int        id_a;
    int        id_b;
    int        id;
    for (int variant = 0; variant < 2; variant++) begin
      begin_case($sformatf("r8_poisoned_and_clean_walk_%0d", variant));
      fabric_setup(6, 6, 100);
      run_command(CMD_ALL, 16'h0, 48'h0);
      rid  = 16'h1800 + 16'(variant);
      page = fresh_page(rid, 1'(variant), 8'h55);
      leaf = model.build_path(rid, page, 4);
      fabric_poison_once[leaf[51:3]] = 1'b1;
      fabric_poison_skip[leaf[51:3]] = variant;
      id_a = send(0, rid, with_offset(page), 1'b0, CHECK_OR, POISONED);
      @(posedge core_clk);
      id_b = send(2, rid, with_offset(page), 1'b0, CHECK_OR, POISONED);
      wait_answered(id_a);
      wait_answered(id_b);
      if (requests[id_a].seen_status != POISONED && requests[id_b].seen_status != POISONED) begin
        fail("neither walk of the page was answered POISONED");
      end
      model.quarantine(rid, page[47:12]);
      for (int port = 0; port < PORTS; port++) begin
        translate(port, rid, with_offset(page), 1'(port), id);
        expect_hit(id, "quarantined page");
      end
      expect_error_log(KIND_POISON, SOURCE_WALKER, rid, page, 1'b0, 8'h00, 0, "one poisoned walk");
      run_command(CMD_PAGE, rid, page);
      translate(1, rid, with_offset(page), 1'b0, id);
      expect_status(id, OK, "page after the quarantine");
      clear_error_log();
    end

    // Two clean walks of one page leave one entry: four pages then fit
    begin_case("two_clean_walks_one_entry");
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid  = 16'h1810;
    page = fresh_page(rid, 1'b0, 8'h56);
    foreach (others[index]) begin
      others[index] = fresh_page(rid, 1'b0, 8'h56);
    end
    id_a = send(0, rid, with_offset(page), 1'b0);
    @(posedge core_clk);
    id_b = send(2, rid, with_offset(page), 1'b0);
    wait_answered(id_a);
    wait_answered(id_b);
    translate(1, rid, with_offset(others[0]), 1'b0, id);
    translate(1, rid, with_offset(others[1]), 1'b0, id);
    translate(3, rid, with_offset(page), 1'b0, id);
    translate(1, rid, with_offset(others[2]), 1'b0, id);
    for (int index = 0; index < 3; index++) begin
      translate(index, rid, with_offset(others[index]), 1'b0, id);
      expect_hit(id, "page of a set with one entry per page");
    end
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "page walked twice");

    // Two poisoned walks of one page leave one quarantined way
    begin_case("two_poisoned_walks_one_entry");
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid  = 16'h1811;
    page = fresh_page(rid, 1'b1, 8'h57);
    model.set_level_poison(rid, page, 4, 1'b1);
    foreach (others[index]) begin
      others[index] = fresh_page(rid, 1'b1, 8'h57);
    end
    id_a = send(1, rid, with_offset(page), 1'b0);
    @(posedge core_clk);
    id_b = send(3, rid, with_offset(page), 1'b0);
    wait_answered(id_a);
    wait_answered(id_b);
    model.quarantine(rid, page[47:12]);
    pause_fabric();
    model.set_level_poison(rid, page, 4, 1'b0);
    resume_fabric();
    foreach (others[index]) begin
      translate(index, rid, with_offset(others[index]), 1'b0, id);
    end
    foreach (others[index]) begin
      translate(index, rid, with_offset(others[index]), 1'b0, id);
      expect_hit(id, "page beside one quarantined way");
    end
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "quarantined page");
    clear_error_log();
  endtask

  // A fill dropped by a flush answers its request once and frees its slot
  task automatic check_ten_outstanding(input string what);
    bit [47:0] page;
    int        id;
    fabric_hold = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index <= RSP_DEPTH; index++) begin
        page = fresh_page(16'h1900 + 16'(port), 1'(index), 8'(random_word()));
        id = send(port, 16'h1900 + 16'(port), with_offset(page), 1'b0);
      end
    end
    wait_cycles(200);
    for (int port = 0; port < PORTS; port++) begin
      if (outstanding_count[port] != RSP_DEPTH) begin
        fail($sformatf("%s: port %0d holds %0d requests, expected %0d", what, port,
                       outstanding_count[port], RSP_DEPTH));
      end
    end
    fabric_hold = 1'b0;
    wait_quiet(20000);
  endtask

  task automatic case_fill_dropped();
    bit [47:0] page;
    int        id;
    begin_case("fill_dropped_by_flush");
    fabric_setup(10, 30, 100);
    run_command(CMD_ALL, 16'h0, 48'h0);
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 6; index++) begin
          page = fresh_page(16'h1A00 + 16'(port), 1'(index), 8'(random_word()));
          id = send(port, 16'h1A00 + 16'(port), with_offset(page), 1'(index));
        end
      end
      wait_cycles(40 + round * 25);
      run_command(CMD_ALL, 16'h0, 48'h0);
      wait_quiet(20000);
    end
    begin_case("ten_outstanding_after_flushes");
    check_ten_outstanding("after dropped fills");
  endtask

  // A stream of page commands with misses pending: the misses progress
  task automatic case_command_stream(input string name);
    bit [47:0] page;
    bit [15:0] rid;
    bit [51:0] leaves [$];
    int        ids [$];
    int        id;
    int        worst;
    int        commands;
    begin_case(name);
    fabric_setup(10, 40, 90);
    commands             = command_stream_count;
    command_stream_on    = 1'b1;
    for (int index = 0; index < 48; index++) begin
      rid  = 16'h1B00 + 16'(index % 4);
      page = fresh_page(rid, 1'(index), 8'(random_word()));
      leaves.push_back(model.build_path(rid, page, 4));
      ids.push_back(send(index % PORTS, rid, with_offset(page), 1'b0));
      wait_cycles(random_range(20, 80));
    end
    while (!requests[ids[47]].answered && command_stream_count - commands < 60) begin
      @(posedge core_clk);
    end
    command_stream_on = 1'b0;
    wait (!command_stream_busy);
    commands = command_stream_count - commands;
    worst = 0;
    foreach (ids[index]) begin
      if (!requests[ids[index]].answered) begin
        fail($sformatf("%s unanswered after the command stream", request_text(ids[index])));
      end else if (latency_of(ids[index]) > worst) begin
        worst = latency_of(ids[index]);
      end
      if (requested(leaves[index]) > 2) begin
        fail($sformatf("%s walked %0d times under the command stream, at most 2 expected",
                       request_text(ids[index]), requested(leaves[index])));
      end
    end
    $display("page commands: %0d issued, longest miss %0d cycles", commands, worst);
    if (worst > 4000) begin
      fail($sformatf("a miss took %0d cycles under a command stream, bound 4000", worst));
    end
    wait_quiet();
  endtask

  // Quarantined ways are never replaced; a set of four answers from walks
  task automatic case_quarantine_replacement();
    bit [15:0] rid;
    bit [47:0] page;
    bit [47:0] quarantined [4];
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    int        id;
    begin_case("quarantine_never_replaced");
    fabric_setup(2, 6, 100);
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid  = 16'h1C00;
    page = fresh_page(rid, 1'b1, 8'h66);
    model.set_level_poison(rid, page, 4, 1'b1);
    translate(0, rid, with_offset(page), 1'b0, id);
    model.quarantine(rid, page[47:12]);
    pause_fabric();
    model.set_level_poison(rid, page, 4, 1'b0);
    resume_fabric();
    for (int index = 0; index < 6; index++) begin
      translate(index % PORTS, rid, with_offset(fresh_page(rid, 1'b1, 8'h66)), 1'b0, id);
    end
    translate(2, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "quarantined page after six fills in its set");

    begin_case("four_quarantined_ways");
    run_command(CMD_ALL, 16'h0, 48'h0);
    foreach (quarantined[index]) begin
      quarantined[index] = fresh_page(rid, 1'b0, 8'h67);
      model.set_level_poison(rid, quarantined[index], 4, 1'b1);
      translate(index, rid, with_offset(quarantined[index]), 1'b0, id);
      model.quarantine(rid, quarantined[index][47:12]);
    end
    pause_fabric();
    foreach (quarantined[index]) begin
      model.set_level_poison(rid, quarantined[index], 4, 1'b0);
    end
    resume_fabric();
    page = fresh_page(rid, 1'b0, 8'h67);
    translate(0, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "page of a set with four quarantined ways");
    read_counters(hits, misses, walks);
    translate(1, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "page of a full quarantined set again");
    expect_counters(hits, misses + 1, "a page of a full quarantined set is not cached");
    foreach (quarantined[index]) begin
      translate(index, rid, with_offset(quarantined[index]), 1'b1, id);
      expect_hit(id, "quarantined way");
    end
    clear_error_log();
  endtask

  task automatic test_review();
    program_translation();
    case_r1();
    case_r2();
    case_r3();
    case_r7();
    case_r8();
    case_fill_dropped();
    case_command_stream("page_commands_with_misses");
    case_quarantine_replacement();
  endtask

  // ==========================================================================
  // Counterexamples of the protocol models
  // ==========================================================================
  // Several misses of one port, then invalidate all while their fills are
  // on the way: each is answered once and the port holds 10 again
  task automatic case_fills_dropped_one_port();
    bit [47:0] page;
    int        id;
    begin_case("inval_fill_dropped_answered_once");
    fabric_setup(6, 6, 100);
    for (int offset = 0; offset < 8; offset++) begin
      for (int index = 0; index < 8; index++) begin
        page = fresh_page(16'h2100, 1'(index), 8'(random_word()));
        id = send(0, 16'h2100, with_offset(page), 1'(index));
      end
      wait_cycles(12 + offset * 3);
      run_command(CMD_ALL, 16'h0, 48'h0);
      wait_quiet();
    end
    check_ten_outstanding("after fills dropped on one port");
  endtask

  // The context read is held until the command has completed; the walk
  // must read the context again
  task automatic case_context_read_across_clear();
    bit [15:0] rid;
    bit [47:0] page;
    bit [51:0] context_word;
    int        id;
    begin_case("inval_context_read_across_clear");
    fabric_setup(3, 3, 100);
    for (int trial = 0; trial < 4; trial++) begin
      rid     = 16'h2200 + 16'(trial);
      page    = fresh_page(rid, 1'(trial), 8'(trial * 11));
      context_word = model.context_address(rid);
      fabric_hold_word[context_word[51:3]]  = 1'b1;
      fabric_early_word[context_word[51:3]] = 1'b1;
      id = send(trial, rid, with_offset(page), 1'b0, CHECK_CURRENT);
      wait_requested(context_word);
      pause_fabric();
      void'(model.replace_table(rid, page, 0));
      model.map_page(rid, page, random_ppn());
      resume_fabric();
      run_command((trial % 2 == 0) ? CMD_RID : CMD_ALL, rid, page);
      fabric_hold_word.delete(context_word[51:3]);
      wait_answered(id);
      fabric_early_word.delete(context_word[51:3]);
      if (requested(context_word) < 2) begin
        fail("the context read held across the clear was not read again");
      end
    end
  endtask

  // A request that misses during the stall walks only after the clear
  task automatic case_walk_during_stall();
    bit [15:0] rid;
    bit [47:0] first;
    bit [47:0] second;
    int        id;
    int        probe;
    bit [1:0]  response;
    bit        done;
    int        handle;
    begin_case("inval_walk_start_during_stall");
    fabric_setup(3, 3, 100);
    for (int offset = 0; offset < 6; offset++) begin
      rid    = 16'h2300 + 16'(offset);
      first  = fresh_page(rid, 1'b0, 8'(offset * 13));
      second = fresh_page(rid, 1'b1, 8'(offset * 13 + 1));
      translate(0, rid, with_offset(first), 1'b0, id);
      pause_fabric();
      void'(model.replace_table(rid, first, 0));
      model.map_page(rid, first, random_ppn());
      model.map_page(rid, second, random_ppn());
      resume_fabric();
      handle = model.command_issue(CMD_RID, rid, 36'h0);
      axi_write(CMD, {rid, 14'd0, CMD_RID}, 4'hF, ORDER_TOGETHER, response);
      repeat (offset) @(posedge core_clk);
      probe = send(1 + offset % 3, rid, with_offset(second), 1'b0, CHECK_CURRENT);
      wait_command_done(5000, done);
      model.command_done(handle);
      wait_answered(probe);
      translate(2, rid, with_offset(first), 1'b0, id);
      expect_status(id, OK, "first page after the command");
    end
  endtask

  // Two walks of one page, the first poisoned: both answered POISONED
  task automatic case_poisoned_then_clean();
    bit [15:0] rid;
    bit [47:0] page;
    bit [51:0] leaf;
    int        id_a;
    int        id_b;
    int        id;
    begin_case("bank_poisoned_then_clean_walk_back_to_back");
    fabric_setup(6, 6, 100);
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid  = 16'h2400;
    page = fresh_page(rid, 1'b0, 8'h24);
    leaf = model.build_path(rid, page, 4);
    fabric_poison_once[leaf[51:3]] = 1'b1;
    fabric_poison_skip[leaf[51:3]] = 0;
    id_a = send(0, rid, with_offset(page), 1'b0, CHECK_STATUS, POISONED);
    @(posedge core_clk);
    id_b = send(2, rid, with_offset(page), 1'b0, CHECK_STATUS, POISONED);
    wait_answered(id_a);
    wait_answered(id_b);
    model.quarantine(rid, page[47:12]);
    translate(1, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "page after two walks");
    run_command(CMD_PAGE, rid, page);
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "page after invalidate page");
    clear_error_log();
  endtask

  // A clean walk of a quarantined page arrives later: answered POISONED
  task automatic case_clean_fill_over_quarantine();
    bit [15:0] rid;
    bit [47:0] page;
    bit [51:0] leaf;
    int        id_a;
    int        id_b;
    int        id;
    begin_case("bank_clean_fill_over_quarantine");
    fabric_setup(4, 4, 100);
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid  = 16'h2500;
    page = fresh_page(rid, 1'b1, 8'h25);
    leaf = model.build_path(rid, page, 4);
    fabric_hold_word[leaf[51:3]]   = 1'b1;
    fabric_poison_once[leaf[51:3]] = 1'b1;
    fabric_poison_skip[leaf[51:3]] = 0;
    id_a = send(0, rid, with_offset(page), 1'b0, CHECK_STATUS, POISONED);
    @(posedge core_clk);
    id_b = send(2, rid, with_offset(page), 1'b0, CHECK_STATUS, POISONED);
    for (int waited = 0; waited < 2000 && requested(leaf) < 2; waited++) begin
      @(posedge core_clk);
    end
    if (requested(leaf) < 2) begin
      fail("two requests of one absent page did not both walk");
    end
    fabric_release[leaf[51:3]] = 1;
    wait_answered(id_a);
    wait_cycles(30);
    fabric_release[leaf[51:3]] = 1;
    wait_answered(id_b);
    fabric_hold_word.delete(leaf[51:3]);
    fabric_release.delete(leaf[51:3]);
    model.quarantine(rid, page[47:12]);
    translate(1, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "quarantined page");
    run_command(CMD_PAGE, rid, page);
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "page after invalidate page");
    clear_error_log();
  endtask

  // Two clean walks of one page into a full set while hits on the set
  // move its replacement state: the page is held once
  task automatic case_clean_walks_full_set();
    bit [15:0] rid;
    bit [47:0] page;
    bit [47:0] others [4];
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] walks;
    int        id_a;
    int        id_b;
    int        id;
    begin_case("bank_clean_walks_back_to_back_full_set");
    fabric_setup(5, 5, 100);
    for (int gap = 0; gap < 3; gap++) begin
      run_command(CMD_ALL, 16'h0, 48'h0);
      rid = 16'h2600 + 16'(gap);
      clear_traffic();
      foreach (others[index]) begin
        others[index] = fresh_page(rid, 1'b0, 8'h26);
        translate(index, rid, with_offset(others[index]), 1'b0, id);
        traffic_rid[1].push_back(rid);
        traffic_page[1].push_back(others[index]);
      end
      page = fresh_page(rid, 1'b0, 8'h26);
      traffic_port[1] = 1'b1;
      traffic_on      = 1'b1;
      id_a = send(0, rid, with_offset(page), 1'b0);
      repeat (1 + gap) @(posedge core_clk);
      id_b = send(2, rid, with_offset(page), 1'b1);
      wait_answered(id_a);
      wait_answered(id_b);
      stop_traffic();
      wait_quiet();
      run_command(CMD_PAGE, rid, page);
      read_counters(hits, misses, walks);
      translate(3, rid, with_offset(page), 1'b0, id);
      expect_status(id, OK, "page after invalidate page");
      expect_counters(hits, misses + 1, "page held once misses after invalidate page");
    end
  endtask

  // The pseudo-LRU victim of a full set is quarantined: another way goes
  task automatic case_quarantined_victim();
    bit [15:0] rid;
    bit [47:0] quarantined;
    bit [47:0] others [3];
    bit [47:0] page;
    int        id;
    begin_case("bank_quarantined_way_not_replaced");
    fabric_setup(2, 6, 100);
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid         = 16'h2700;
    quarantined = fresh_page(rid, 1'b1, 8'h27);
    model.set_level_poison(rid, quarantined, 4, 1'b1);
    translate(0, rid, with_offset(quarantined), 1'b0, id);
    model.quarantine(rid, quarantined[47:12]);
    pause_fabric();
    model.set_level_poison(rid, quarantined, 4, 1'b0);
    resume_fabric();
    foreach (others[index]) begin
      others[index] = fresh_page(rid, 1'b1, 8'h27);
      translate(1, rid, with_offset(others[index]), 1'b0, id);
    end
    for (int round = 0; round < 2; round++) begin
      foreach (others[index]) begin
        translate(2, rid, with_offset(others[index]), 1'b0, id);
      end
    end
    page = fresh_page(rid, 1'b1, 8'h27);
    translate(3, rid, with_offset(page), 1'b0, id);
    expect_status(id, OK, "page filled into a set with a quarantined victim");
    translate(0, rid, with_offset(quarantined), 1'b0, id);
    expect_hit(id, "quarantined page after a fill of its set");
    translate(1, rid, with_offset(page), 1'b0, id);
    expect_hit(id, "page filled beside the quarantined way");
    clear_error_log();
  endtask

  // Page X filled with an uncorrectable data word, then a lookup of X and a
  // second walk of X close together: both POISONED, X quarantined
  task automatic case_fill_meets_bad_data();
    bit [15:0] rid;
    bit [47:0] page;
    int        id_a;
    int        id_b;
    int        id_c;
    int        id;
    begin_case("bank_fill_meets_uncorrectable_data");
    fabric_setup(6, 6, 100);
    for (int offset = 0; offset < 6; offset++) begin
      run_command(CMD_ALL, 16'h0, 48'h0);
      rid  = 16'h2800 + 16'(offset);
      page = fresh_page(rid, 1'(offset), 8'h28);
      reg_write(INJECT, inject_value(offset % 2 == 0 ? ARM_BANK0_DATA : ARM_BANK1_DATA, 8'h05));
      id_a = send(0, rid, with_offset(page), 1'b0);
      repeat (2 + offset) @(posedge core_clk);
      id_b = send(2, rid, with_offset(page), 1'b0, CHECK_STATUS, POISONED);
      wait_answered(id_a);
      id_c = send(1, rid, with_offset(page), 1'b0, CHECK_STATUS, POISONED);
      wait_answered(id_b);
      wait_answered(id_c);
      model.quarantine(rid, page[47:12]);
      translate(3, rid, with_offset(page), 1'b1, id);
      run_command(CMD_PAGE, rid, page);
      translate(3, rid, with_offset(page), 1'b0, id);
      expect_status(id, OK, "page after invalidate page");
      clear_error_log();
    end
  endtask

  // Two walk-cache keys of one set fill it after a way was invalidated:
  // the invalidated entry is read again and both new keys hit
  task automatic case_walk_cache_two_keys();
    bit [15:0] rid;
    bit [47:0] stale;
    bit [47:0] first;
    bit [47:0] second;
    bit [51:0] entries [3];
    int        counts [3];
    int        id;
    int        id_a;
    int        id_b;
    begin_case("walk_cache_fills_one_set_after_invalidate");
    fabric_setup(5, 5, 100);
    for (int gap = 1; gap <= 2; gap++) begin
      run_command(CMD_ALL, 16'h0, 48'h0);
      rid    = 16'h2900 + 16'(gap);
      stale  = page_at(27'(random_word()), 8'(random_word()), 1'b0);
      first  = {stale[47:39], stale[38:36] ^ 3'd1, stale[35:30], 9'(random_word()),
                9'(random_word()), 12'h000};
      second = {stale[47:39], stale[38:36] ^ 3'd2, stale[35:30], 9'(random_word()),
                9'(random_word()), 12'h000};
      model.map_page(rid, stale, random_ppn());
      model.map_page(rid, first, random_ppn());
      model.map_page(rid, second, random_ppn());
      translate(0, rid, with_offset(stale), 1'b0, id);
      pause_fabric();
      void'(model.replace_table(rid, stale, 2));
      model.map_page(rid, stale, random_ppn());
      resume_fabric();
      run_command(CMD_RID, rid, stale);
      id_a = send(1, rid, with_offset(first), 1'b0);
      repeat (gap) @(posedge core_clk);
      id_b = send(3, rid, with_offset(second), 1'b0);
      wait_answered(id_a);
      wait_answered(id_b);
      entries[0] = model.build_path(rid, stale, 2);
      entries[1] = model.build_path(rid, first, 2);
      entries[2] = model.build_path(rid, second, 2);
      foreach (entries[index]) begin
        counts[index] = requested(entries[index]);
      end
      model.map_page(rid, {first[47:21], ~first[20:13], first[12:0]}, random_ppn());
      model.map_page(rid, {second[47:21], ~second[20:13], second[12:0]}, random_ppn());
      translate(0, rid, with_offset({first[47:21], ~first[20:13], first[12:0]}), 1'b0, id);
      translate(1, rid, with_offset({second[47:21], ~second[20:13], second[12:0]}), 1'b0, id);
      if (requested(entries[1]) != counts[1] || requested(entries[2]) != counts[2]) begin
        fail("a level-2 key filled after the invalidate was read from the fabric again");
      end
      translate(2, rid, with_offset(stale), 1'b0, id);
      expect_status(id, OK, "page under the invalidated level-2 entry");
      if (requested(entries[0]) == counts[0]) begin
        fail("the invalidated level-2 entry was not read again");
      end
    end
  endtask

  // Context set shared by two requesters (same rid[5:0])
  task automatic case_context_set_sharing();
    bit [15:0] rid_a;
    bit [15:0] rid_b;
    bit [47:0] pages [5];
    bit [51:0] context_a;
    bit [51:0] context_b;
    int        count_a;
    int        count_b;
    int        id;
    int        id_a;
    int        id_b;
    bit [31:0] status;
    bit [31:0] iova_low;

    begin_case("walk_cache_uncorrectable_other_way");
    fabric_setup(3, 3, 100);
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid_b = 16'h2A05;
    rid_a = 16'h2A45;
    foreach (pages[index]) begin
      pages[index] = fresh_page((index < 2) ? rid_b : rid_a, 1'(index), 8'(index * 17));
    end
    reg_write(INJECT, inject_value(ARM_CONTEXT, 8'h09));
    translate(0, rid_b, with_offset(pages[0]), 1'b0, id);

    // A's lookup may itself meet B's word, which then is logged and cleared
    translate(1, rid_a, with_offset(pages[2]), 1'b0, id, CHECK_OR, POISONED);
    reg_read(ERR_STATUS, status);
    if (status[0]) begin
      expect_error_log(KIND_WALK_CACHE, SOURCE_CONTEXT, rid_a, pages[2], 1'b1,
                       {2'b00, rid_b[5:0]}, 0, "uncorrectable context met by the other requester");
      translate(2, rid_b, with_offset(pages[1]), 1'b0, id);
    end else begin
      translate(2, rid_b, with_offset(pages[1]), 1'b0, id, CHECK_STATUS, POISONED);
      expect_error_log(KIND_WALK_CACHE, SOURCE_CONTEXT, rid_b, pages[1], 1'b1,
                       {2'b00, rid_b[5:0]}, 0, "uncorrectable context beside a fill of the other way");
    end
    translate(3, rid_b, with_offset(pages[1]), 1'b0, id);
    expect_status(id, OK, "requester walks again");
    clear_error_log();

    begin_case("walk_cache_context_filled_twice");
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid_a     = 16'h2B07;
    rid_b     = 16'h2B47;
    context_a = model.context_address(rid_a);
    context_b = model.context_address(rid_b);
    foreach (pages[index]) begin
      pages[index] = fresh_page((index < 3) ? rid_a : rid_b, 1'(index), 8'(index * 19));
    end
    id_a = send(0, rid_a, with_offset(pages[0]), 1'b0);
    @(posedge core_clk);
    id_b = send(2, rid_a, with_offset(pages[1]), 1'b0);
    wait_answered(id_a);
    wait_answered(id_b);
    translate(1, rid_b, with_offset(pages[3]), 1'b0, id);
    count_a = requested(context_a);
    count_b = requested(context_b);
    translate(3, rid_a, with_offset(pages[2]), 1'b0, id);
    translate(3, rid_b, with_offset(pages[4]), 1'b0, id);
    if (requested(context_a) != count_a || requested(context_b) != count_b) begin
      fail("a context was read again after both requesters of the set were filled");
    end

    begin_case("walk_cache_fill_over_uncorrectable_way");
    run_command(CMD_ALL, 16'h0, 48'h0);
    rid_a     = 16'h2C09;
    context_a = model.context_address(rid_a);
    foreach (pages[index]) begin
      pages[index] = fresh_page(rid_a, 1'(index), 8'(index * 23));
    end
    reg_write(INJECT, inject_value(ARM_CONTEXT, 8'h81));
    id_a = send(0, rid_a, with_offset(pages[0]), 1'b0);
    @(posedge core_clk);
    id_b = send(2, rid_a, with_offset(pages[1]), 1'b0);
    wait_answered(id_a);
    wait_answered(id_b);
    count_a = requested(context_a);
    translate(1, rid_a, with_offset(pages[2]), 1'b0, id);
    expect_status(id, OK, "requester after its context was filled twice");
    reg_read(ERR_STATUS, status);
    reg_read(ERR_IOVA_LO, iova_low);
    if (status[0]) begin
      fail($sformatf("ERR_STATUS %h, ERR_IOVA_LO %h after pages %h %h %h: the second context fill left the uncorrectable way",
                     status, iova_low, pages[0], pages[1], pages[2]));
    end
    if (requested(context_a) != count_a) begin
      fail("the context was read again after the second fill");
    end
    clear_error_log();
  endtask

  // ==========================================================================
  // Faults found at the ports
  // ==========================================================================
  // Port 0 offers a bypass request in every cycle while invalidate all runs
  // twice. Bypass answers are not lookups, so the drain must not wait for
  // them.
  task automatic case_command_under_bypass();
    bit [1:0] response;
    bit       done;
    int       handle;
    int       accepted_before;
    longint   start;
    begin_case("command_under_bypass_stream");
    quiet_ports();
    reg_write(CTRL, {30'd0, MODE_BYPASS});
    clear_traffic();
    for (int index = 0; index < 16; index++) begin
      traffic_rid[0].push_back(16'(random_word()));
      traffic_page[0].push_back({random_word(), 16'h0000});
    end
    accept_check    = CHECK_BYPASS;
    traffic_port[0] = 1'b1;
    traffic_on      = 1'b1;
    wait_cycles(40);

    for (int round = 0; round < 2; round++) begin
      start           = cycle;
      accepted_before = accepted_count[0];
      handle          = model.command_issue(CMD_ALL, 16'h0, 36'h0);
      axi_write(CMD, {30'd0, CMD_ALL}, 4'hF, ORDER_TOGETHER, response);
      if (response != AXI_OKAY) begin
        fail($sformatf("CMD %0d under a bypass stream answered %0d, expected OKAY", round,
                       response));
        model.command_dropped(handle);
        continue;
      end
      wait_command_done(100, done);
      $display("command %0d in bypass: CMD_BUSY %0d, port 0 accepted %0d requests in %0d cycles",
               round, !done, accepted_count[0] - accepted_before, cycle - start);

      // Without the stream the command must end, so that later cases start clean
      if (!done) begin
        stop_traffic();
        wait_quiet();
        wait_command_done(2000, done);
        traffic_port[0] = 1'b1;
        traffic_on      = 1'b1;
        wait_cycles(40);
      end
      if (done) begin
        model.command_done(handle);
      end
    end

    quiet_ports();
    accept_check = -1;
    clear_traffic();
    reg_write(CTRL, {30'd0, MODE_TRANSLATE});
  endtask

  // INJECT is written again with its own value while the arm bit is taken.
  // An AXI write lands in a fixed axi_clk phase, so the request is moved one
  // core cycle per lead against a write queued at an axi_clk edge, `lead`
  // cycles after the request. The write lands before the take at the first
  // leads and at or after it at the last ones.
  task automatic case_inject_meets_take(input string name, input int arm, input bit [7:0] mask,
                                        input bit bank, input int lead_first, input int lead_last);
    bit [31:0] value;
    bit [31:0] after;
    bit [15:0] rid;
    bit [47:0] page;
    bit [1:0]  response;
    int        walks;
    int        id;
    int        second;
    int        ticket;
    int        write_step;
    int        request_step;
    int        gap;
    string     cleared_gaps;
    string     armed_gaps;
    begin_case(name);
    fabric_setup(3, 3, 100);
    value        = inject_value(arm, mask);
    walks        = 0;
    cleared_gaps = "";
    armed_gaps   = "";
    for (int lead = lead_first; lead <= lead_last; lead++) begin
      rid  = 16'h3000 | (16'(arm) << 8) | 16'(walks);
      page = fresh_page(rid, bank, 8'(random_word()));
      walks++;
      reg_write(INJECT, value);

      // Request and write, timed from one axi_clk edge
      write_step   = (lead > 0) ? lead + lead % 2 : 0;
      request_step = write_step - lead;
      @(posedge axi_clk);
      for (int step = 0; step <= write_step || step <= request_step; step++) begin
        if (step == write_step) begin
          ticket = axi_write_begin(INJECT, value, 4'hF, ORDER_TOGETHER);
        end
        @(negedge core_clk);
        if (step == request_step) begin
          id = send(0, rid, with_offset(page), 1'b0, CHECK_OR, POISONED);
        end
        @(posedge core_clk);
      end
      axi_write_end(ticket, response);
      if (response != AXI_OKAY) begin
        fail($sformatf("INJECT write at lead %0d answered %0d, expected OKAY", lead, response));
      end
      gap = int'(axi_write_handshake);
      wait_answered(id);
      gap -= int'(requests[id].accept_cycle);
      if (arm == ARM_RESIDUE) begin
        expect_status(id, POISONED, $sformatf("walk that meets the residue arm, lead %0d", lead));
        model.quarantine(rid, page[47:12]);
      end

      // An arm bit still set must be taken by the next walk
      wait_cycles(20);
      reg_read(INJECT, after);
      if (!after[arm]) begin
        cleared_gaps = {cleared_gaps, $sformatf(" %0d", gap)};
        continue;
      end
      armed_gaps = {armed_gaps, $sformatf(" %0d", gap)};
      rid  = 16'h3000 | (16'(arm) << 8) | 16'(walks);
      page = fresh_page(rid, bank, 8'(random_word()));
      walks++;
      translate(2, rid, with_offset(page), 1'b0, second, CHECK_OR, POISONED);
      if (arm == ARM_RESIDUE) begin
        expect_status(second, POISONED,
                      $sformatf("walk after INJECT was set again, lead %0d", lead));
        model.quarantine(rid, page[47:12]);
      end
      wait_cycles(20);
      reg_read(INJECT, after);
      if (after[15:8] != 8'h00) begin
        fail($sformatf("INJECT %h after one more walk, lead %0d (write at acceptance + %0d)",
                       after, lead, gap));
        reg_write(INJECT, {24'd0, mask});
      end
    end

    $display("%s: arm clear after the first walk with the write handshake at acceptance +%s",
             name, cleared_gaps);
    $display("%s: arm set after the first walk with the write handshake at acceptance +%s",
             name, armed_gaps);
    if (cleared_gaps == "" || armed_gaps == "") begin
      fail($sformatf("leads %0d to %0d did not reach both sides of the take of arm bit %0d",
                     lead_first, lead_last, arm));
    end
    run_command(CMD_ALL, 16'h0, 48'h0);
    clear_error_log();
  endtask

  // A walk-cache fill reads its set before writing it. Only the lookup's
  // read of the corrected word may count in CE_COUNT.
  task automatic case_fill_read_not_counted();
    string     names [3];
    bit [15:0] rid;
    bit [15:0] partner;
    bit [47:0] page;
    bit [47:0] second;
    bit [31:0] corrected;
    int        id;
    names = '{"context", "level1", "level2"};
    fabric_setup(3, 3, 100);
    for (int cache = 0; cache < 3; cache++) begin
      begin_case($sformatf("fill_read_not_counted_%s", names[cache]));
      run_command(CMD_ALL, 16'h0, 48'h0);
      rid     = 16'h2D05 + 16'(cache);
      partner = rid;
      page    = page_at(27'(random_word()), 8'(random_word()), 1'(random_word()));

      // Same set of the cache under test, another key
      case (cache)
        0: begin
          partner = rid ^ 16'h0040;
          second  = page;
        end
        1:       second = {~page[47:45], page[44:0]};
        default: second = {page[47:39], ~page[38:36], page[35:0]};
      endcase
      model.map_page(rid, page, random_ppn());
      model.map_page(partner, second, random_ppn());

      reg_write(INJECT, inject_value(ARM_CONTEXT + cache, 8'h01));
      translate(0, rid, with_offset(page), 1'b0, id);
      reg_expect(INJECT, 32'h0000_0001, "walk-cache arm taken by the first walk");
      reg_read(CE_COUNT, corrected);
      translate(1, partner, with_offset(second), 1'b0, id);
      expect_status(id, OK, "walk of another key in the set");
      expect_corrected(corrected, 1, "lookup and fill of a set holding a corrected word");
      expect_no_error("corrected walk-cache word");
    end
  endtask

  // Invalidate by requester holds both banks while every port queues three
  // hits for each bank and MODE goes to BYPASS. Each port then offers a
  // bypass request in every cycle. When the command ends, both banks serve
  // the ports in the same turn, so a port takes a hit from each bank and a
  // bypass answer in one cycle, first with its queue empty and then twice
  // with answers waiting in it. The stream runs on for 0 to 7 cycles after
  // the hits, a different count in each round, so that over 16 rounds the
  // queue's write position takes every value at these cycles whatever the
  // number of entries written in a round.
  task automatic case_three_responses();
    bit [15:0] rid;
    bit [15:0] command_rid;
    bit [47:0] pages [2][3];
    bit [1:0]  response;
    bit        done;
    bit        streaming;
    int        handle;
    int        id;
    int        hits [PORTS][6];
    int        pending;
    int        extra [PORTS];
    int        held_least;
    int        held_most;
    int        bypass_count;
    longint    start;

    begin_case("three_responses_setup");
    quiet_ports();
    rid = 16'h6A00 + 16'(random_below(256));
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 3; index++) begin
        pages[bank][index] = fresh_page(rid, 1'(bank), 8'(index * 40 + bank * 7 + 16));
        translate(index, rid, with_offset(pages[bank][index]), 1'b0, id);
      end
    end

    // Both banks last serve port 3, so that both start the next turn at port 0
    id = send(3, rid, with_offset(pages[0][0]), 1'b0);
    id = send(3, rid, with_offset(pages[1][0]), 1'b0);
    wait_quiet();

    begin_case("three_responses_rounds");
    held_least   = 100000;
    held_most    = 0;
    bypass_count = 0;
    for (int round = 0; round < 16; round++) begin
      command_rid = 16'h6E00 + 16'(round);
      handle      = model.command_issue(CMD_RID, command_rid, 36'h0);
      axi_write(CMD, {command_rid, 14'd0, CMD_RID}, 4'hF, ORDER_TOGETHER, response);
      if (response != AXI_OKAY) begin
        fail($sformatf("CMD of round %0d answered %0d, expected OKAY", round, response));
        model.command_dropped(handle);
        continue;
      end
      wait_cycles(4);

      // Hits behind the stall, alternating banks
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 6; index++) begin
          hits[port][index] = send(port, rid, with_offset(pages[index % 2][index / 2]), chance(30));
        end
      end
      start   = cycle;
      pending = 1;
      while (pending > 0 && cycle - start < 200) begin
        @(posedge core_clk);
        pending = 0;
        foreach (hits[port, index]) begin
          pending += requests[hits[port][index]].accepted ? 0 : 1;
        end
      end
      if (pending > 0) begin
        fail($sformatf("%0d hits of round %0d not accepted within 200 cycles", pending, round));
      end
      reg_write(CTRL, {30'd0, MODE_BYPASS});

      // Bypass stream until a port's hits are answered, then `extra` cycles more
      for (int port = 0; port < PORTS; port++) begin
        extra[port] = -1;
      end
      start     = cycle;
      streaming = 1'b1;
      while (streaming && cycle - start < 3000) begin
        streaming = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          pending = 0;
          for (int index = 0; index < 6; index++) begin
            pending += requests[hits[port][index]].answered ? 0 : 1;
          end
          if (extra[port] < 0 && pending == 0) begin
            extra[port] = round % 8;
          end
          if (extra[port] != 0) begin
            streaming = 1'b1;
            while (waiting[port].size() < 2) begin
              id = send(port, 16'(random_word()), {random_word(), 16'(random_word())},
                        chance(50), CHECK_BYPASS);
              bypass_count++;
            end
          end
          if (extra[port] > 0) begin
            extra[port]--;
          end
        end
        @(posedge core_clk);
      end
      wait_quiet(2000);
      wait_command_done(2000, done);
      if (done) begin
        model.command_done(handle);
      end
      reg_write(CTRL, {30'd0, MODE_TRANSLATE});

      foreach (hits[port, index]) begin
        if (latency_of(hits[port][index]) < held_least) begin
          held_least = latency_of(hits[port][index]);
        end
        if (latency_of(hits[port][index]) > held_most) begin
          held_most = latency_of(hits[port][index]);
        end
      end
    end
    $display("three responses: hits answered %0d to %0d cycles after acceptance, %0d bypass requests",
             held_least, held_most, bypass_count);
  endtask

  task automatic test_counterexamples();
    program_translation();
    stale_response_sweep("inval_page_fill_waiting_b0", CMD_PAGE, 4, 12);
    stale_response_sweep("inval_fill_probed_before_stall", CMD_ALL, 4, 12);
    stale_response_sweep("inval_context_fill_held_by_stall", CMD_ALL, 0, 12);
    case_fills_dropped_one_port();
    case_context_read_across_clear();
    case_walk_during_stall();
    case_command_stream("inval_page_command_stream");
    case_poisoned_then_clean();
    case_clean_fill_over_quarantine();
    case_clean_walks_full_set();
    case_quarantined_victim();
    case_fill_meets_bad_data();
    case_walk_cache_two_keys();
    case_context_set_sharing();
    case_command_under_bypass();
    case_inject_meets_take("inject_meets_take_residue", ARM_RESIDUE, 8'h00, 1'b0, 7, 15);
    case_inject_meets_take("inject_meets_take_bank0_data", ARM_BANK0_DATA, 8'h03, 1'b0, 73, 81);
    case_inject_meets_take("inject_meets_take_bank0_tag", ARM_BANK0_TAG, 8'h01, 1'b0, 73, 81);
    case_inject_meets_take("inject_meets_take_bank1_data", ARM_BANK1_DATA, 8'h01, 1'b1, 73, 81);
    case_inject_meets_take("inject_meets_take_bank1_tag", ARM_BANK1_TAG, 8'h01, 1'b1, 73, 81);
    case_inject_meets_take("inject_meets_take_context", ARM_CONTEXT, 8'h01, 1'b0, 24, 32);
    case_inject_meets_take("inject_meets_take_level1", ARM_LEVEL1, 8'h01, 1'b1, 36, 44);
    case_inject_meets_take("inject_meets_take_level2", ARM_LEVEL2, 8'h01, 1'b0, 48, 56);
    case_fill_read_not_counted();
    case_three_responses();
    case_fab_drain("reset_response_after_core_reset", 1);
  endtask
