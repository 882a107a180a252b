# ============================================================================
# outline_over.lef : one cell of 1 um2 for the outline fit bad input
# ============================================================================
VERSION 5.8 ;
MACRO UNIT_CELL
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END UNIT_CELL
END LIBRARY
