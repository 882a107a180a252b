// ============================================================================
// cre_defines.vh : build-wide defines of Miltenberg-CRE
// ============================================================================

`ifndef CRE_DEFINES_VH
`define CRE_DEFINES_VH

// ----------------------------------------------------------------------------
// Copy lanes (8, 4 or 2)
// ----------------------------------------------------------------------------

`ifndef CRE_COPY_LANES
`define CRE_COPY_LANES 8
`endif

// ----------------------------------------------------------------------------
// Scan chains per level
// ----------------------------------------------------------------------------

`ifndef CRE_BANK_CHAINS
`define CRE_BANK_CHAINS 59
`endif

`ifndef CRE_REPL_CHAINS
`define CRE_REPL_CHAINS 79
`endif

`ifndef CRE_TOP_CHAINS
`define CRE_TOP_CHAINS 15
`endif

`define CRE_SCAN_CHAINS (`CRE_TOP_CHAINS + 4 * `CRE_BANK_CHAINS + `CRE_REPL_CHAINS)

`endif
