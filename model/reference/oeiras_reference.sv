// ============================================================================
// oeiras_reference.sv : reference model of translation and invalidation
// ============================================================================

package oeiras_reference;

  // ==========================================================================
  // Specification constants
  // ==========================================================================
  localparam int PORTS           = 4;
  localparam int WALKERS         = 6;
  localparam int RSP_DEPTH       = 10;
  localparam int FAB_DRAIN       = 256;
  localparam int HIT_LATENCY     = 8;

  localparam bit [1:0] OK       = 2'd0;
  localparam bit [1:0] FAULT    = 2'd1;
  localparam bit [1:0] POISONED = 2'd2;

  localparam bit [1:0] MODE_OFF       = 2'd0;
  localparam bit [1:0] MODE_TRANSLATE = 2'd1;
  localparam bit [1:0] MODE_BYPASS    = 2'd2;

  localparam bit [1:0] CMD_ALL  = 2'd1;
  localparam bit [1:0] CMD_RID  = 2'd2;
  localparam bit [1:0] CMD_PAGE = 2'd3;

  localparam bit [2:0] KIND_TLB_TAG    = 3'd1;
  localparam bit [2:0] KIND_TLB_DATA   = 3'd2;
  localparam bit [2:0] KIND_WALK_CACHE = 3'd3;
  localparam bit [2:0] KIND_RESIDUE    = 3'd4;
  localparam bit [2:0] KIND_POISON     = 3'd5;

  localparam bit [2:0] SOURCE_BANK0   = 3'd0;
  localparam bit [2:0] SOURCE_BANK1   = 3'd1;
  localparam bit [2:0] SOURCE_CONTEXT = 3'd2;
  localparam bit [2:0] SOURCE_LEVEL1  = 3'd3;
  localparam bit [2:0] SOURCE_LEVEL2  = 3'd4;
  localparam bit [2:0] SOURCE_WALKER  = 3'd5;

  // INJECT arm bits, as placed in the register
  localparam int ARM_BANK0_TAG  = 8;
  localparam int ARM_BANK0_DATA = 9;
  localparam int ARM_BANK1_TAG  = 10;
  localparam int ARM_BANK1_DATA = 11;
  localparam int ARM_CONTEXT    = 12;
  localparam int ARM_LEVEL1     = 13;
  localparam int ARM_LEVEL2     = 14;
  localparam int ARM_RESIDUE    = 15;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] ID          = 12'h000;
  localparam bit [11:0] CTRL        = 12'h004;
  localparam bit [11:0] STATUS      = 12'h008;
  localparam bit [11:0] CTX_BASE_LO = 12'h010;
  localparam bit [11:0] CTX_BASE_HI = 12'h014;
  localparam bit [11:0] CMD         = 12'h020;
  localparam bit [11:0] CMD_IOVA_LO = 12'h024;
  localparam bit [11:0] CMD_IOVA_HI = 12'h028;
  localparam bit [11:0] INJECT      = 12'h030;
  localparam bit [11:0] ERR_STATUS  = 12'h040;
  localparam bit [11:0] ERR_IOVA_LO = 12'h044;
  localparam bit [11:0] ERR_IOVA_HI = 12'h048;
  localparam bit [11:0] ERR_COUNT   = 12'h04C;
  localparam bit [11:0] ERR_CLEAR   = 12'h050;
  localparam bit [11:0] CE_COUNT    = 12'h054;
  localparam bit [11:0] HIT_COUNT   = 12'h060;
  localparam bit [11:0] MISS_COUNT  = 12'h064;
  localparam bit [11:0] WALK_COUNT  = 12'h068;

  localparam bit [31:0] ID_VALUE = 32'h0E1A_0100;

  localparam bit [1:0] AXI_OKAY   = 2'b00;
  localparam bit [1:0] AXI_SLVERR = 2'b10;

  typedef enum int {
    REG_NONE,
    REG_RESERVED,
    REG_RO,
    REG_RW,
    REG_WO
  } reg_kind_t;

  typedef struct {
    reg_kind_t kind;
    bit [31:0] reset;
    bit [31:0] writable;
  } reg_info_t;

  // Access kind, value after core reset and writable bits of one address.
  // Status and counter registers are RO with a reset value of zero.
  function automatic reg_info_t register_info(bit [11:0] address);
    reg_info_t info;
    info.kind     = REG_NONE;
    info.reset    = '0;
    info.writable = '0;
    if (address >= 12'h300 && address <= 12'h3FF) begin
      info.kind = REG_RESERVED;
      return info;
    end
    case (address)
      ID:          begin info.kind = REG_RO; info.reset = ID_VALUE; end
      CTRL:        begin info.kind = REG_RW; info.writable = 32'h0000_0003; end
      STATUS:      info.kind = REG_RO;
      CTX_BASE_LO: begin info.kind = REG_RW; info.writable = 32'hFFFF_FFF8; end
      CTX_BASE_HI: begin info.kind = REG_RW; info.writable = 32'h000F_FFFF; end
      CMD:         info.kind = REG_WO;
      CMD_IOVA_LO: begin info.kind = REG_RW; info.writable = 32'hFFFF_F000; end
      CMD_IOVA_HI: begin info.kind = REG_RW; info.writable = 32'h0000_FFFF; end
      INJECT:      begin info.kind = REG_RW; info.writable = 32'h0000_FFFF; end
      ERR_STATUS:  info.kind = REG_RO;
      ERR_IOVA_LO: info.kind = REG_RO;
      ERR_IOVA_HI: info.kind = REG_RO;
      ERR_COUNT:   info.kind = REG_RO;
      ERR_CLEAR:   info.kind = REG_WO;
      CE_COUNT:    info.kind = REG_RO;
      HIT_COUNT:   info.kind = REG_RO;
      MISS_COUNT:  info.kind = REG_RO;
      WALK_COUNT:  info.kind = REG_RO;
      default:     info.kind = REG_NONE;
    endcase
    return info;
  endfunction

  // Byte-lane mask from wstrb
  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    bit [31:0] mask;
    for (int lane = 0; lane < 4; lane++) begin
      mask[8*lane +: 8] = {8{strobe[lane]}};
    end
    return mask;
  endfunction

  // ==========================================================================
  // Table entry fields
  // ==========================================================================
  function automatic bit [63:0] table_entry(bit [39:0] ppn, bit present, bit read, bit write,
                                            bit [3:0] attributes);
    bit [63:0] entry;
    entry         = '0;
    entry[0]      = present;
    entry[1]      = read;
    entry[2]      = write;
    entry[6:3]    = attributes;
    entry[51:12]  = ppn;
    return entry;
  endfunction

  function automatic bit [8:0] level_index(bit [47:0] iova, int level);
    case (level)
      1:       return iova[47:39];
      2:       return iova[38:30];
      3:       return iova[29:21];
      default: return iova[20:12];
    endcase
  endfunction

  function automatic bit [39:0] bypass_ppn(bit [47:0] iova);
    return {4'b0, iova[47:12]};
  endfunction

  // ==========================================================================
  // Response outcome
  // ==========================================================================
  typedef struct {
    bit [1:0]  status;
    bit [39:0] ppn;
  } outcome_t;

  function automatic outcome_t outcome(bit [1:0] status, bit [39:0] ppn);
    outcome_t result;
    result.status = status;
    result.ppn    = ppn;
    return result;
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    case (outcome.status)
      OK:       return $sformatf("OK ppn %h", outcome.ppn);
      FAULT:    return "FAULT";
      POISONED: return "POISONED";
      default:  return "status 3";
    endcase
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // The memory keeps, for every 64-bit word, the values it held since any
  // version. A translation is allowed to come from any table state between
  // its floor (the last reset or completed invalidation that covers it) and
  // the present, level by level, because walk caches and IOTLB entries can
  // hold words read at different times.
  class reference_model;

    typedef struct {
      int        version;
      bit [63:0] data;
      bit        poison;
    } past_t;

    typedef struct {
      bit [1:0]  kind;
      bit [15:0] rid;
      bit [35:0] vpn;
      int        version;
      bit        pending;
    } command_t;

    typedef struct {
      int        level;
      bit [51:0] address;
      bit        read;
      bit        write;
    } step_t;

    // Memory
    bit [63:0] memory  [bit [48:0]];
    bit        poison  [bit [48:0]];
    past_t     history [bit [48:0]][$];
    int        version;

    // Tables
    bit [51:0] ctx_base;
    bit [39:0] next_table;
    bit [39:0] table_limit;
    bit        scatter;
    bit [63:0] scatter_state;
    bit        table_used [bit [39:0]];

    // Invalidation floors
    int        floor_all;
    int        floor_rid  [bit [15:0]];
    int        floor_page [bit [51:0]];
    command_t  commands   [$];

    // Pages whose IOTLB entry is known to be quarantined
    bit        quarantined [bit [51:0]];

    function new();
      version     = 0;
      ctx_base    = 52'h0_0010_0000_0000;
      next_table  = 40'h00_0200_0000;
      table_limit = 40'h00_02FF_FFFF;
      scatter     = 1'b0;
      floor_all   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------
    function bit [63:0] read_data(bit [51:0] address);
      return memory.exists(address[51:3]) ? memory[address[51:3]] : 64'd0;
    endfunction

    function bit read_poison(bit [51:0] address);
      return poison.exists(address[51:3]) ? poison[address[51:3]] : 1'b0;
    endfunction

    function void write_word(bit [51:0] address, bit [63:0] data, bit poisoned = 1'b0);
      past_t past;
      bit [48:0] word;
      word         = address[51:3];
      past.version = version;
      past.data    = read_data(address);
      past.poison  = read_poison(address);
      history[word].push_back(past);
      memory[word] = data;
      poison[word] = poisoned;
      version++;
    endfunction

    function void set_poison(bit [51:0] address, bit poisoned);
      write_word(address, read_data(address), poisoned);
    endfunction

    function bit known(ref bit [64:0] values[$], input bit [64:0] value);
      foreach (values[index]) begin
        if (values[index] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Every value the word held from version `floor` to now, poison in bit 64
    function void values_since(bit [51:0] address, int floor, ref bit [64:0] values[$]);
      bit [48:0] word;
      bit [64:0] value;
      word = address[51:3];
      values.delete();
      values.push_back({read_poison(address), read_data(address)});
      if (history.exists(word)) begin
        for (int index = history[word].size() - 1; index >= 0; index--) begin
          if (history[word][index].version < floor) begin
            break;
          end
          value = {history[word][index].poison, history[word][index].data};
          if (!known(values, value)) begin
            values.push_back(value);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Page tables
    // ------------------------------------------------------------------------
    function bit [51:0] context_address(bit [15:0] rid);
      return ctx_base + 52'({rid, 3'b000});
    endfunction

    function bit [51:0] entry_address(bit [39:0] table_ppn, bit [47:0] iova, int level);
      return {table_ppn, 12'h000} + 52'({level_index(iova, level), 3'b000});
    endfunction

    // From here on, tables are placed at random over the whole PPN range, so
    // that cached table PPNs and walk adder operands take both values in
    // every bit. The context region and the tables placed in order are kept
    // clear.
    function void scatter_tables(bit [63:0] seed);
      scatter       = 1'b1;
      scatter_state = seed | 64'h1;
    endfunction

    function bit [39:0] allocate_table();
      bit [39:0] ppn;
      bit [39:0] context_page;
      if (scatter) begin
        context_page = ctx_base[51:12];
        do begin
          scatter_state ^= scatter_state << 13;
          scatter_state ^= scatter_state >> 7;
          scatter_state ^= scatter_state << 17;
          ppn = scatter_state[59:20];
        end while (table_used.exists(ppn) || (ppn >= context_page && ppn <= context_page + 40'd128)
                   || (ppn >= 40'h00_0200_0000 && ppn < next_table));
        table_used[ppn] = 1'b1;
        return ppn;
      end
      if (next_table > table_limit) begin
        $fatal(1, "reference model: table region exhausted");
      end
      ppn = next_table;
      next_table++;
      return ppn;
    endfunction

    // Address of the entry at `level` (0 context, 4 leaf) in the present
    // tables, creating the missing tables above it with read and write set.
    function bit [51:0] build_path(bit [15:0] rid, bit [47:0] iova, int level);
      bit [51:0] address;
      bit [63:0] entry;
      bit [39:0] table_ppn;
      address = context_address(rid);
      for (int depth = 0; depth < level; depth++) begin
        entry = read_data(address);
        if (!entry[0]) begin
          table_ppn = allocate_table();
          if (depth == 0) begin
            entry = table_entry(table_ppn, 1'b1, 1'b0, 1'b0, 4'h0);
          end else begin
            entry = table_entry(table_ppn, 1'b1, 1'b1, 1'b1, 4'h0);
          end
          write_word(address, entry);
        end
        address = entry_address(entry[51:12], iova, depth + 1);
      end
      return address;
    endfunction

    function void map_page(bit [15:0] rid, bit [47:0] iova, bit [39:0] ppn,
                           bit read = 1'b1, bit write = 1'b1, bit [3:0] attributes = 4'h0);
      write_word(build_path(rid, iova, 4), table_entry(ppn, 1'b1, read, write, attributes));
    endfunction

    // Rewrite one field of the entry at `level` on the page's path
    function void set_present(bit [15:0] rid, bit [47:0] iova, int level, bit present);
      bit [51:0] address;
      bit [63:0] entry;
      address  = build_path(rid, iova, level);
      entry    = read_data(address);
      entry[0] = present;
      write_word(address, entry);
    endfunction

    function void set_permission(bit [15:0] rid, bit [47:0] iova, int level, bit read, bit write);
      bit [51:0] address;
      bit [63:0] entry;
      address  = build_path(rid, iova, level);
      entry    = read_data(address);
      entry[1] = read;
      entry[2] = write;
      write_word(address, entry);
    endfunction

    function void set_level_poison(bit [15:0] rid, bit [47:0] iova, int level, bit poisoned);
      set_poison(build_path(rid, iova, level), poisoned);
    endfunction

    // Point the entry at `level` to a fresh table, so everything below it
    // is replaced; returns the new table
    function bit [39:0] replace_table(bit [15:0] rid, bit [47:0] iova, int level);
      bit [51:0] address;
      bit [39:0] table_ppn;
      bit [63:0] entry;
      address       = build_path(rid, iova, level);
      table_ppn     = allocate_table();
      entry         = read_data(address);
      entry[0]      = 1'b1;
      entry[51:12]  = table_ppn;
      write_word(address, entry);
      return table_ppn;
    endfunction

    // ------------------------------------------------------------------------
    // Translation
    // ------------------------------------------------------------------------
    function void add_outcome(ref outcome_t outcomes[$], input bit [1:0] status,
                             input bit [39:0] ppn);
      outcome_t outcome;
      outcome.status = status;
      outcome.ppn    = (status == OK) ? ppn : 40'd0;
      foreach (outcomes[index]) begin
        if (outcomes[index].status == outcome.status && outcomes[index].ppn == outcome.ppn) begin
          return;
        end
      end
      outcomes.push_back(outcome);
    endfunction

    // Every outcome of a walk over the table states since `floor`
    function void walk(bit [15:0] rid, bit [47:0] iova, bit write, int floor,
                       ref outcome_t outcomes[$]);
      step_t     work [$];
      step_t     step;
      step_t     next;
      bit [64:0] values [$];
      bit [63:0] entry;
      bit        read_ok;
      bit        write_ok;
      outcomes.delete();
      step.level   = 0;
      step.address = context_address(rid);
      step.read    = 1'b1;
      step.write   = 1'b1;
      work.push_back(step);
      while (work.size() > 0) begin
        step = work.pop_front();
        values_since(step.address, floor, values);
        foreach (values[index]) begin
          entry = values[index][63:0];
          if (values[index][64]) begin
            add_outcome(outcomes, POISONED, '0);
          end else if (!entry[0]) begin
            add_outcome(outcomes, FAULT, '0);
          end else begin
            read_ok  = step.read;
            write_ok = step.write;
            if (step.level > 0) begin
              read_ok  = read_ok & entry[1];
              write_ok = write_ok & entry[2];
            end
            if (step.level == 4) begin
              if (write ? write_ok : read_ok) begin
                add_outcome(outcomes, OK, entry[51:12]);
              end else begin
                add_outcome(outcomes, FAULT, '0);
              end
            end else begin
              next.level   = step.level + 1;
              next.address = entry_address(entry[51:12], iova, next.level);
              next.read    = read_ok;
              next.write   = write_ok;
              work.push_back(next);
            end
          end
        end
      end
    endfunction

    // The one outcome of the present tables
    function outcome_t current(bit [15:0] rid, bit [47:0] iova, bit write);
      outcome_t outcomes [$];
      walk(rid, iova, write, version, outcomes);
      return outcomes[0];
    endfunction

    // ------------------------------------------------------------------------
    // Invalidation and reset
    // ------------------------------------------------------------------------
    function bit covers(bit [1:0] kind, bit [15:0] command_rid, bit [35:0] command_vpn,
                        bit [15:0] rid, bit [35:0] vpn);
      case (kind)
        CMD_ALL:  return 1'b1;
        CMD_RID:  return command_rid == rid;
        CMD_PAGE: return command_rid == rid && command_vpn == vpn;
        default:  return 1'b0;
      endcase
    endfunction

    // Oldest table state that a request accepted now may still see
    function int floor_of(bit [15:0] rid, bit [35:0] vpn);
      int floor;
      floor = floor_all;
      if (floor_rid.exists(rid) && floor_rid[rid] > floor) begin
        floor = floor_rid[rid];
      end
      if (floor_page.exists({rid, vpn}) && floor_page[{rid, vpn}] > floor) begin
        floor = floor_page[{rid, vpn}];
      end
      return floor;
    endfunction

    // Called before software writes CMD, after its table changes
    function int command_issue(bit [1:0] kind, bit [15:0] rid, bit [35:0] vpn);
      command_t command;
      command.kind    = kind;
      command.rid     = rid;
      command.vpn     = vpn;
      command.version = version;
      command.pending = 1'b1;
      commands.push_back(command);
      return commands.size() - 1;
    endfunction

    // Called once CMD_BUSY has been read low after the command
    function void command_done(int handle);
      command_t  command;
      bit [51:0] cleared [$];
      bit [15:0] rid;
      bit [35:0] vpn;
      command = commands[handle];
      commands[handle].pending = 1'b0;
      case (command.kind)
        CMD_ALL: begin
          floor_all = command.version;
          quarantined.delete();
        end
        CMD_RID: begin
          floor_rid[command.rid] = command.version;
          foreach (quarantined[key]) begin
            if (key[51:36] == command.rid) begin
              cleared.push_back(key);
            end
          end
          foreach (cleared[index]) begin
            quarantined.delete(cleared[index]);
          end
        end
        CMD_PAGE: begin
          floor_page[{command.rid, command.vpn}] = command.version;
          if (quarantined.exists({command.rid, command.vpn})) begin
            quarantined.delete({command.rid, command.vpn});
          end
        end
        default: ;
      endcase
    endfunction

    // A command written while busy is dropped by the design
    function void command_dropped(int handle);
      commands[handle].pending = 1'b0;
    endfunction

    function bit command_pending(bit [15:0] rid, bit [35:0] vpn);
      foreach (commands[index]) begin
        if (commands[index].pending &&
            covers(commands[index].kind, commands[index].rid, commands[index].vpn, rid, vpn)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A core reset clears every cache: nothing older than now can return
    function void core_reset();
      floor_all = version;
      floor_rid.delete();
      floor_page.delete();
      quarantined.delete();
      foreach (commands[index]) begin
        commands[index].pending = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Containment
    // ------------------------------------------------------------------------
    function void quarantine(bit [15:0] rid, bit [35:0] vpn);
      quarantined[{rid, vpn}] = 1'b1;
    endfunction

    // 0: not quarantined, 1: may be (a covering command is running),
    // 2: every answer must be poisoned
    function int quarantine_state(bit [15:0] rid, bit [35:0] vpn);
      if (!quarantined.exists({rid, vpn})) begin
        return 0;
      end
      return command_pending(rid, vpn) ? 1 : 2;
    endfunction

    // ------------------------------------------------------------------------
    // Response check
    // ------------------------------------------------------------------------
    // Allowed outcomes of a translated request accepted with `floor` and
    // quarantine state `quarantine`
    function void allowed(bit [15:0] rid, bit [47:0] iova, bit write, int floor, int quarantine,
                          ref outcome_t outcomes[$]);
      if (quarantine == 2) begin
        outcomes.delete();
        add_outcome(outcomes, POISONED, '0);
        return;
      end
      walk(rid, iova, write, floor, outcomes);
      if (quarantine == 1) begin
        add_outcome(outcomes, POISONED, '0);
      end
    endfunction

    function bit allows(ref outcome_t outcomes[$], input bit [1:0] status,
                        input bit [39:0] ppn);
      foreach (outcomes[index]) begin
        if (outcomes[index].status == status &&
            (status != OK || outcomes[index].ppn == ppn)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string outcomes_text(ref outcome_t outcomes[$]);
      string text;
      text = "";
      foreach (outcomes[index]) begin
        text = {text, (index > 0) ? " or " : "", outcome_text(outcomes[index])};
      end
      return text;
    endfunction

  endclass

endpackage
