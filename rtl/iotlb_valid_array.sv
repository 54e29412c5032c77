// ============================================================================
// iotlb_valid_array.sv : IOTLB valid bits and tree pseudo-LRU
// ============================================================================

module iotlb_valid_array
  import oeiras_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Read at B1, one-hot group and member of the set
  input  logic [15:0]      read_group,
  input  logic [15:0]      read_member,
  output logic [WAYS-1:0]  read_valid,
  output logic [2:0]       read_tree,

  // Fill write at B0
  input  logic             fill_write,
  input  logic [SET_W-1:0] fill_set,
  input  logic [WAYS-1:0]  fill_way,

  // Way clear at B3
  input  logic             clear,
  input  logic [SET_W-1:0] clear_set,
  input  logic [WAYS-1:0]  clear_ways,

  // Replacement touch at B3
  input  logic             touch,
  input  logic [SET_W-1:0] touch_set,
  input  logic [WAY_W-1:0] touch_way,

  // Clear registered and not yet applied
  output logic             pending_clear,
  output logic [SET_W-1:0] pending_clear_set,
  output logic [WAYS-1:0]  pending_clear_ways,

  input  logic             flash_clear
);

  // ==========================================================================
  // Update registers
  // ==========================================================================
  // Fill, clear and touch are registered here and applied one cycle later,
  // so the B3 logic and the slot stale check do not also drive the nets
  // that run across the whole array. A fill's valid bit still lands before
  // any read of its set's words, because its own B0 holds off every read.
  // A late clear is forwarded by the bank through the pending outputs.
  logic             fill_q;
  logic [SET_W-1:0] fill_set_q;
  logic [WAYS-1:0]  fill_way_q;
  logic             clear_q;
  logic [SET_W-1:0] clear_set_q;
  logic [WAYS-1:0]  clear_ways_q;
  logic             touch_q;
  logic [SET_W-1:0] touch_set_q;
  logic [WAY_W-1:0] touch_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q       <= 1'b0;
      fill_set_q   <= '0;
      fill_way_q   <= '0;
      clear_q      <= 1'b0;
      clear_set_q  <= '0;
      clear_ways_q <= '0;
      touch_q      <= 1'b0;
      touch_set_q  <= '0;
      touch_way_q  <= '0;
    end else begin
      fill_q       <= fill_write;
      fill_set_q   <= fill_set;
      fill_way_q   <= fill_way;
      clear_q      <= clear;
      clear_set_q  <= clear_set;
      clear_ways_q <= clear_ways;
      touch_q      <= touch;
      touch_set_q  <= touch_set;
      touch_way_q  <= touch_way;
    end
  end

  assign pending_clear      = clear_q;
  assign pending_clear_set  = clear_set_q;
  assign pending_clear_ways = clear_ways_q;

  // ==========================================================================
  // Set decoders
  // ==========================================================================
  // Each port decodes its set once into a group and a member one-hot, so a
  // set's select is one gate instead of a full address compare.
  localparam int GROUP_SETS = 16;
  localparam int GROUPS     = SETS / GROUP_SETS;

  logic [GROUPS-1:0]     fill_group;
  logic [GROUPS-1:0]     clear_group;
  logic [GROUPS-1:0]     touch_group;
  logic [GROUP_SETS-1:0] touch_member;
  logic [WAYS-1:0]       fill_member  [GROUP_SETS];
  logic [WAYS-1:0]       clear_member [GROUP_SETS];

  // Flash clear and reset are folded into the clear decode, so every
  // valid bit needs only its own set, clear and hold terms.
  logic wipe;

  assign wipe = flash_clear || !rst_n;

  always_comb begin
    for (int index = 0; index < GROUPS; index++) begin
      fill_group[index]  = fill_q && rst_n && (fill_set_q[7:4] == 4'(index));
      clear_group[index] = (clear_q && (clear_set_q[7:4] == 4'(index))) || wipe;
      touch_group[index] = touch_q && (touch_set_q[7:4] == 4'(index));
    end
    for (int index = 0; index < GROUP_SETS; index++) begin
      fill_member[index]  = (fill_set_q[3:0] == 4'(index)) ? fill_way_q : '0;
      clear_member[index] = ((clear_set_q[3:0] == 4'(index)) ? clear_ways_q : '0) | {WAYS{wipe}};
      touch_member[index] = (touch_set_q[3:0] == 4'(index));
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Tree bit 0 points the victim to ways 2 and 3 when set, bit 1 to way 1
  // over way 0, bit 2 to way 3 over way 2. Sets are clocked in groups of 16
  // that run only when one of their sets changes.
  logic [WAYS-1:0] valid_rows [SETS];
  logic [2:0]      tree_rows  [SETS];
  logic [2:0]      touch_tree;

  // Point every tree bit on the path away from the way touched
  assign touch_tree[0] = !touch_way_q[1];
  assign touch_tree[1] = !touch_way_q[0];
  assign touch_tree[2] = !touch_way_q[0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_group[group] || clear_group[group] || touch_group[group] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < GROUP_SETS; member++) begin : g_set
      localparam int SET = group * GROUP_SETS + member;

      logic [WAYS-1:0] valid;
      logic [2:0]      tree;
      logic [WAYS-1:0] cleared;
      logic [WAYS-1:0] filled;
      logic            touched;

      assign cleared = clear_group[group] ? clear_member[member] : '0;
      assign filled  = fill_group[group] ? fill_member[member] : '0;
      assign touched = touch_group[group] && touch_member[member];

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          valid <= '0;
          tree  <= '0;
        end else begin
          valid <= (valid & ~cleared) | filled;
          if (touched) begin
            tree[0] <= touch_tree[0];
            if (!touch_way_q[1]) begin
              tree[1] <= touch_tree[1];
            end else begin
              tree[2] <= touch_tree[2];
            end
          end
        end
      end

      assign valid_rows[SET] = valid;
      assign tree_rows[SET]  = tree;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================
  // Written as an AND-OR over the one-hot select, which maps to a shallower
  // and smaller tree than a 256-way index.
  always_comb begin
    logic selected;
    read_valid = '0;
    read_tree  = '0;
    for (int set = 0; set < SETS; set++) begin
      selected   = read_group[set / GROUP_SETS] && read_member[set % GROUP_SETS];
      read_valid = read_valid | (valid_rows[set] & {WAYS{selected}});
      read_tree  = read_tree | (tree_rows[set] & {3{selected}});
    end
  end

endmodule
