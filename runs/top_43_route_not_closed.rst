===============================================================================
Top run 43: fixed deskew RTL, first detailed route did not close
===============================================================================

1. Result
=========

Top run 43 laid out the RTL with out_valid declared ahead of the deskew
slices (commit 0cd71b9), with the scripts and lane views of top run 42.
Synthesis passed its new check on undeclared and undriven nets. The placed
design kept +59.1 ps of setup, with oduc_rx_ready at +70.4 ps through nine
cells on placement estimates, and the tree was evened out to 65.2 ps. The
global route ended with 6,402 tracks of overflow.

The first detailed route did not close:

::

   [WARNING DRT-9910] 40 violations are left after 9 rounds; this layout does not close.

The report lists 19 metal spacing, 11 end-of-line spacing, 6 shorts, 2
end-of-line keep-outs, a cut spacing and an open. Twenty of them lie at the
pin edges of the deskew memories (the low-half macros of slices 0, 1, 3, 4,
5 and 7), as in top runs 35 and 40. The routed repair then left ten shorts,
which the extraction refused, and the run stopped:

::

   [ERROR RCX-0577] 10 faults of the layout; no parasitics are kept.

2. State
========

Routing the 3,813 memory pin nets first (top run 36) closed the first route
in top runs 36 to 39, 41 and 42, and not in top runs 40 and 43. The closure
at the deskew memories' pin edges therefore still depends on the placement
around them, and no change was tried after this run. The release 1.2 layout
of the top is open.
