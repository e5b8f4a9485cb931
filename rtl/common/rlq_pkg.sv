// Shared sizes of namibe-rlq
package rlq_pkg;

  // slice and warp counts
  localparam int SLICES = 8;
  localparam int WARPS = 64;
  localparam int WARP_BITS = 6;

  // load groups per warp, set from the first synthesis
  localparam int GROUPS = 2;
  localparam int GROUP_BITS = 2;
  localparam int GROUP_ID_BITS = WARP_BITS + GROUP_BITS;

  // buffer space
  localparam int BLOCKS = 128;
  localparam int BLOCK_BITS = 7;
  localparam int SLOT_BITS = 10;
  localparam int LINES = 4;
  localparam int LINE_BITS = 2;

  // port widths
  localparam int DEST_BITS = 8;
  localparam int MASK_BITS = 32;
  localparam int ADDR_BITS = 66;
  localparam int HALF_BITS = 128;
  localparam int LINE_DATA_BITS = 256;
  localparam int RTN_TAG_BITS = WARP_BITS + GROUP_BITS + SLOT_BITS;
  localparam int LINK_TAG_BITS = 3 + RTN_TAG_BITS;
  localparam int REQ_BITS = 93;
  localparam int LINK_REQ_BITS = 96;

  // scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // macros of one slice: 8 buffer macros, 2 descriptor macros
  localparam int BUFFER_MACROS = 8;
  localparam int SLICE_MACROS = 10;

  // ingress buffer entries: two returns a cycle over a 7-cycle credit loop,
  // plus the backlog of one 8-return load for a single slice
  localparam int INGRESS_ENTRIES = 18;

endpackage
