// ============================================================================
// outline_over.v : 14 um2 of cells in a 20 um2 core
// ============================================================================

module outline_over ();
  UNIT_CELL u_0 ();
  UNIT_CELL u_1 ();
  UNIT_CELL u_2 ();
  UNIT_CELL u_3 ();
  UNIT_CELL u_4 ();
  UNIT_CELL u_5 ();
  UNIT_CELL u_6 ();
  UNIT_CELL u_7 ();
  UNIT_CELL u_8 ();
  UNIT_CELL u_9 ();
  UNIT_CELL u_10 ();
  UNIT_CELL u_11 ();
  UNIT_CELL u_12 ();
  UNIT_CELL u_13 ();
endmodule
