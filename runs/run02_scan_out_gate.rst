.. ===========================================================================
.. run02_scan_out_gate.rst : scan outputs gated by the scan enable
.. ===========================================================================

=====================================
Run 2: scan outputs gated by scan_en
=====================================

1. Cause
========

The stitched chains first drove each scan output through a buffer from the
chain's last flop. In functional mode the constraints time the scan outputs
like any other port, so the last flop of every chain had to reach its pin
within the port budget, which chains that end far from their pins cannot do.
The interface also holds the scan outputs low in functional mode, which a
buffer does not.

2. Fix
======

Each scan output is now driven by an AND gate of the last flop's QN and
scan_en. With scan_en held at 0 in functional mode the outputs are low and
the paths are gone, and in shift mode the gate passes the chain.

The table below shows the worst slack of the scan output paths.

=============== ====================================== ======= =======
Level           Path                                   Run 1   Run 2
=============== ====================================== ======= =======
cre_replication order[*] -> scan_out[*]                -49.9   none
cre_top         u_replication/scan_out[*] -> scan_out  -330.0  none
cre_top         u_bank0/scan_out[*] -> scan_out        -310.4  none
=============== ====================================== ======= =======

3. Open
=======

The scan inputs are still timed in functional mode (scan_in to the first
flop's SI, and at the top from the scan_in ports to the partitions' pins).
They are held low in that mode, so a case analysis on them in the functional
constraints would remove these paths.
