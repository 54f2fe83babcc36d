.. ============================================================================
.. release.rst : hochtor-ohp release 1.0
.. ============================================================================

=======================
hochtor-ohp release 1.0
=======================

.. sectnum::
   :suffix: .

Release
=======

Release 1.0 of hochtor-ohp is built from commit ``aedf76b``, whose layout scripts give lane run 12 and top run 26.
``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of that commit, rebuilt both levels to GDS, applied
the null ECO to both and signed everything off with the release bars. Later commits change documents and the list of
CI steps only. The runs are summarized below.

=====================================  ==================================================================
Item                                   Result
=====================================  ==================================================================
Lane (ohp_lane), --release             SIGNOFF PASS, 28 checks passed (lock not applicable in a clean clone)
Top (hochtor_ohp), --release           SIGNOFF PASS, 30 checks passed (lock not applicable in a clean clone)
Null ECO, lane, sign-off               SIGNOFF PASS, 28 checks, frozen 13 of 13 and record 23 of 23 judged
Null ECO, top, sign-off                SIGNOFF PASS, 30 checks, frozen 14 of 14 and record 23 of 23 judged
Project's own checks                   flat timing (+7.2 ps setup, +11.1 ps hold), clock trees, Gray report (56 buses), scan shift,
                                       four-state checks, SLVT share and floorplan check passed
make signoff steps                     24 of 24 passed in about three hours, the rebuilt netlists and DEF files equal to
                                       those of lane run 12 and top run 26
=====================================  ==================================================================

Hand-off
========

``make handoff`` gathered the views below from the same run, under ``build/handoff/`` (37 files, 771 MB). Its
manifest, with the size, checksum and source run of every file, is kept as ``runs/handoff_manifest.txt``. It names
the work tree as changed in one path, ``runs/gray_report.txt``, which the Gray report of ``make signoff`` writes again
with its own session times; its figures are those committed. ``make standalone-sdc-check`` then timed each level, mode
and corner flat with the source and the written constraints and found no difference in any path group (8 of 8,
``runs/standalone_sdc_check.txt``). The text views that integration
reads (LEF, Liberty of three corners and the standalone SDC of both modes of both levels) are also committed in
``views/``, and each level's sign-off run showed them equal to the rebuilt ones.

==========================  ======================================================================================
Level                       Files
==========================  ======================================================================================
ohp_lane, hochtor_ohp       final database and DEF, GDS (the top's with the lane's merged), final netlist, SPEF at
                            SS, TT and FF, LEF, Liberty at slow, typical and fast, standalone SDC of func and shift
                            at slow and fast, sign-off report and verdict
Both                        Gray report, clock tree report, flat timing summary, manifest
==========================  ======================================================================================

The integration notes give what the chip team needs to place, supply, clock and test the block.

Known limits
============

- Figures that involve the SRAM macros rest on their typical-only views with a 10% derate and are estimates.
- The top's global route ends with 4,343 tracks of overflow in the corner and the inner channels, which detailed
  routing clears.
- The worst setup path of the top and of flat timing is the gating check of the deskew skid clock gates from
  oduc_rx_ready (+18.0 ps at sign-off, +7.2 ps flat).
- The sign-off DRC check runs the deck on a draw of windows of each die.
- The benches at depths 6 and 8 run as a CI step of the project's own, not as sign-off extra benches.
- If every lane loses the same number of words at once, the deskew can align misframed frames until the framers
  declare loss of frame.
