// Sizes and field widths shared by every level of the multicast forwarding slice.
package mcf_pkg;

  // SIZING
  localparam int ENTRIES = 28;                     // hold-table entries, 16 to 32
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // PORTS AND OUTPUTS
  localparam int PORTS = 16;
  localparam int PORT_BITS = 4;
  localparam int OUTPUTS = 64;
  localparam int QUADRANTS = 4;
  localparam int QUAD_OUTPUTS = 16;
  localparam int VLS = 8;
  localparam int VL_BITS = 3;

  // DESCRIPTOR FIELDS
  localparam int MLID_BITS = 16;
  localparam int SL_BITS = 4;
  localparam int LENGTH_BITS = 13;
  localparam int HANDLE_BITS = 16;
  localparam int CLASS_BITS = 2;
  localparam int INGRESS_BITS = 6;                 // global ingress port, 16 * slice + port
  localparam logic [3:0] MLID_PREFIX = 4'hC;       // MLIDs 0xC000 to 0xCFFF

  // QUEUES
  localparam int QUEUE_SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int DEPTH_BITS = 4;                   // 0 to 8 descriptors
  localparam int BACKLOG_BITS = 8;                 // 0 to 128 descriptors

  // TABLE MACROS
  localparam int WORD_BITS = 64;
  localparam int TABLE_ADDR_BITS = 8;
  localparam int MACRO_BITS = 3;                   // 0 to 3 masks, 4 SL-to-VL map
  localparam int MAP_MACRO = 4;

  // CONFIGURATION
  localparam int HOLD_BITS = 8;
  localparam int SHARE_BITS = 8;
  localparam int SCAN_CHAINS = 2;                  // per partition
  localparam int TOP_SCAN_CHAINS = 12;             // 2 front end, 8 quadrants, top core and csr

  // REGISTERS
  localparam int CSR_ADDR_BITS = 12;
  localparam int CSR_DATA_BITS = 32;

endpackage
