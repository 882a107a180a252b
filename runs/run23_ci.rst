.. ===========================================================================
.. run23_ci.rst : continuous integration runs of the first full pass
.. ===========================================================================

===================================================
Run 23: continuous integration on a clean checkout
===================================================

``.ci/run`` ran twice on clean clones with an empty HOME, now that CI lays
out every level to GDS and runs the own checks and the layout equivalence.

============ ========== =========================================================
Commit       Wall time  Result
============ ========== =========================================================
``a1818c2``  28 min     failed: the scan shift run read the finished bank's
                        netlist with decap cells, which have no simulation model
``7664a8a``  39 min 31  failed only in the top's early check: two false paths on
                        the scan outputs in shift mode matched no path
============ ========== =========================================================

Both were mended (``d76d53f``, ``c84c794``). After the second, the top's early
check alone was run again in the same clone and passed (4 min 46 s). In the
second run every other step passed: the bench at every level and the
mutants at the top, layout of every level to GDS, the stage gates at the
finished stage, the floorplan checks, the scan shift, SLVT and reset runs
with their bad inputs, and the equivalence of the three laid-out netlists.

Both runs laid the top out at -138.0 ps (TNS -16,110 ps) by the stage gate's
reading, the same in both, against -57.9 ps in layout run 22.
