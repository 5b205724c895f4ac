// -----------------------------------------------------------------------------
// goldfinch_defs.vh: shared opcodes, field positions and codes
// -----------------------------------------------------------------------------

`ifndef GOLDFINCH_DEFS_VH
`define GOLDFINCH_DEFS_VH

// =============================================================================
// Tile request opcodes
// =============================================================================

`define GF_OP_LOCK_ACQUIRE    4'h1
`define GF_OP_LOCK_RELEASE    4'h2
`define GF_OP_BARRIER_ARRIVE  4'h3
`define GF_OP_FETCH_ADD       4'h4
`define GF_OP_CAS             4'h5
`define GF_OP_CAS_SWAP        4'h6

// =============================================================================
// Request flit fields
// =============================================================================

`define GF_REQ_OPCODE         3:0
`define GF_REQ_TILE           9:4
`define GF_REQ_TAG            15:10
`define GF_REQ_WORD           18:16
`define GF_REQ_LINE           63:24
`define GF_REQ_OPERAND        127:64

// =============================================================================
// Grant flit fields and status codes
// =============================================================================

`define GF_GNT_STATUS         3:0
`define GF_GNT_OPCODE         7:4
`define GF_GNT_TILE           13:8
`define GF_GNT_TAG            19:14
`define GF_GNT_RESULT         95:32

`define GF_STATUS_DONE        4'h1
`define GF_STATUS_RETRY       4'h2

// =============================================================================
// Host message codes
// =============================================================================

`define GF_D2H_RDOWN          5'h02
`define GF_D2H_DIRTY_EVICT    5'h0A

`define GF_RSP_IHIT_I         5'h04
`define GF_RSP_IHIT_SE        5'h05
`define GF_RSP_IFWD_M         5'h0F

`define GF_SNP_DATA           3'h1
`define GF_SNP_INV            3'h2
`define GF_SNP_CUR            3'h3

`define GF_H2D_GO             4'h4
`define GF_H2D_GO_WRITE_PULL  4'h5

`define GF_GO_STATE_E         4'b0010
`define GF_GO_STATE_M         4'b0110

// =============================================================================
// Pipeline operation kinds
// =============================================================================

`define GF_KIND_NONE          3'd0
`define GF_KIND_TILE          3'd1
`define GF_KIND_SNOOP         3'd2
`define GF_KIND_FILL          3'd3
`define GF_KIND_REPLAY        3'd4
`define GF_KIND_WALK          3'd5

// =============================================================================
// Tag macro word
// =============================================================================

// Bit 33 is the valid flag, bits 32:0 hold line address bits 39:7.
`define GF_TAG_VALID          33
`define GF_TAG_ADDR           32:0

`endif
