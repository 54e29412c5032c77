// ============================================================================
// oeiras_pkg.sv : shared sizes, formats and codes
// ============================================================================

package oeiras_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PORTS         = 4;
  localparam int BANKS         = 2;
  localparam int WAYS          = 4;
  localparam int SETS          = 256;
  localparam int ARRIVAL_DEPTH = 3;
  localparam int RSP_DEPTH     = 10;
  localparam int MISS_DEPTH    = PORTS * RSP_DEPTH;
  localparam int SLOT_ID_W     = 4;
  localparam int FAB_DRAIN     = 256;

  localparam int IOVA_W   = 48;
  localparam int VPN_W    = 36;
  localparam int RID_W    = 16;
  localparam int TAG_W    = 8;
  localparam int PPN_W    = 40;
  localparam int PA_W     = 52;
  localparam int ATTR_W   = 4;
  localparam int SET_W    = 8;
  localparam int WAY_W    = 2;
  localparam int PORT_W   = 2;

  // --------------------------------------------------------------------------
  // Response status on rpN_rsp_status
  // --------------------------------------------------------------------------
  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_FAULT    = 2'd1;
  localparam logic [1:0] STATUS_POISONED = 2'd2;

  // --------------------------------------------------------------------------
  // Translation mode (CTRL.MODE)
  // --------------------------------------------------------------------------
  // MODE_OFF holds every rpN_req_ready low; it is the value after a core reset.
  localparam logic [1:0] MODE_OFF       = 2'd0;
  localparam logic [1:0] MODE_TRANSLATE = 2'd1;
  localparam logic [1:0] MODE_BYPASS    = 2'd2;

  // --------------------------------------------------------------------------
  // Invalidation commands (CMD.KIND)
  // --------------------------------------------------------------------------
  localparam logic [1:0] INVAL_NONE = 2'd0;
  localparam logic [1:0] INVAL_ALL  = 2'd1;
  localparam logic [1:0] INVAL_RID  = 2'd2;
  localparam logic [1:0] INVAL_PAGE = 2'd3;

  // --------------------------------------------------------------------------
  // Error kinds (log and counters)
  // --------------------------------------------------------------------------
  localparam logic [2:0] ERR_TLB_TAG     = 3'd1;
  localparam logic [2:0] ERR_TLB_DATA    = 3'd2;
  localparam logic [2:0] ERR_WALK_CACHE  = 3'd3;
  localparam logic [2:0] ERR_RESIDUE     = 3'd4;
  localparam logic [2:0] ERR_FABRIC      = 3'd5;

  // Error source, the unit that saw the error
  localparam logic [2:0] SRC_BANK0   = 3'd0;
  localparam logic [2:0] SRC_BANK1   = 3'd1;
  localparam logic [2:0] SRC_CONTEXT = 3'd2;
  localparam logic [2:0] SRC_LEVEL1  = 3'd3;
  localparam logic [2:0] SRC_LEVEL2  = 3'd4;
  localparam logic [2:0] SRC_WALKER  = 3'd5;

  // --------------------------------------------------------------------------
  // Error injection arm bits (INJECT register)
  // --------------------------------------------------------------------------
  localparam int INJ_BANK0_TAG  = 0;
  localparam int INJ_BANK0_DATA = 1;
  localparam int INJ_BANK1_TAG  = 2;
  localparam int INJ_BANK1_DATA = 3;
  localparam int INJ_CONTEXT    = 4;
  localparam int INJ_LEVEL1     = 5;
  localparam int INJ_LEVEL2     = 6;
  localparam int INJ_RESIDUE    = 7;
  localparam int INJ_W          = 8;

  // --------------------------------------------------------------------------
  // Register map (byte addresses, 32-bit registers)
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CTX_BASE_LO = 12'h010;
  localparam logic [11:0] REG_CTX_BASE_HI = 12'h014;
  localparam logic [11:0] REG_CMD         = 12'h020;
  localparam logic [11:0] REG_CMD_IOVA_LO = 12'h024;
  localparam logic [11:0] REG_CMD_IOVA_HI = 12'h028;
  localparam logic [11:0] REG_INJECT      = 12'h030;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h040;
  localparam logic [11:0] REG_ERR_IOVA_LO = 12'h044;
  localparam logic [11:0] REG_ERR_IOVA_HI = 12'h048;
  localparam logic [11:0] REG_ERR_COUNT   = 12'h04C;
  localparam logic [11:0] REG_ERR_CLEAR   = 12'h050;
  localparam logic [11:0] REG_CE_COUNT    = 12'h054;
  localparam logic [11:0] REG_HIT_COUNT   = 12'h060;
  localparam logic [11:0] REG_MISS_COUNT  = 12'h064;
  localparam logic [11:0] REG_WALK_COUNT  = 12'h068;
  localparam logic [11:0] REG_RSVD_LO     = 12'h300;
  localparam logic [11:0] REG_RSVD_HI     = 12'h3FF;

  localparam logic [31:0] ID_VALUE = 32'h0E1A_0100;

  localparam logic [1:0] AXI_OKAY   = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Stored formats
  // --------------------------------------------------------------------------
  // IOTLB tag word, 56 data bits before SEC-DED
  typedef struct packed {
    logic [12:0] zero;
    logic [15:0] rid;
    logic [26:0] vpn_high;
  } tlb_tag_t;

  // IOTLB data word, 56 data bits before SEC-DED
  typedef struct packed {
    logic [8:0]  zero;
    logic        quarantine;
    logic [3:0]  attr;
    logic        write;
    logic        read;
    logic [39:0] ppn;
  } tlb_data_t;

  // Page-table and context entries read from the fabric
  localparam int PTE_PRESENT = 0;
  localparam int PTE_READ    = 1;
  localparam int PTE_WRITE   = 2;
  localparam int PTE_ATTR_LO = 3;
  localparam int PTE_PPN_LO  = 12;

  // --------------------------------------------------------------------------
  // Unit interfaces
  // --------------------------------------------------------------------------
  // Lookup request, intake to bank
  typedef struct packed {
    logic [VPN_W-1:0] vpn;
    logic [RID_W-1:0] rid;
    logic [TAG_W-1:0] tag;
    logic             write;
  } request_t;

  // Response, bank or intake to the port response unit
  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic [TAG_W-1:0] tag;
    logic [1:0]       status;
  } response_t;

  // Miss hand-off, bank B3 to walker
  typedef struct packed {
    logic [PORT_W-1:0] port;
    request_t          request;
  } miss_t;

  // Walk result, walker to the owning bank
  typedef struct packed {
    logic [SLOT_ID_W-1:0] slot;
    logic [PORT_W-1:0]    port;
    request_t             request;
    logic [PPN_W-1:0]     ppn;
    logic                 read;
    logic                 write;
    logic [ATTR_W-1:0]    attr;
    logic [1:0]           status;
    logic                 quarantine;
    logic                 install;
  } fill_t;

  // Fill outcome, bank to walker
  typedef struct packed {
    logic [SLOT_ID_W-1:0] slot;
    logic                 answered;
  } fill_done_t;

  // Invalidation scope, flush controller to banks and walker
  typedef struct packed {
    logic [1:0]       kind;
    logic [RID_W-1:0] rid;
    logic [VPN_W-1:0] vpn;
  } inval_t;

  // Uncorrectable error event, to the error log
  typedef struct packed {
    logic [2:0]       kind;
    logic [2:0]       source;
    logic [RID_W-1:0] rid;
    logic [VPN_W-1:0] vpn;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
  } error_t;

endpackage
