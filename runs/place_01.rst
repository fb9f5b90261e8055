place_01: detailed placement failed in the pin channels
=======================================================

The first placement on floorplan_01 stopped in detailed placement and left
``3_5_place_dp-failed.odb``. The pin channels between facing macros and the
joints between pairs left row pieces under 14 um, on which the tap hook
placed no legal tap cells and the detailed placer could not legalize the
cells that global placement had put there. The log of this run was not kept.

Fix: every pin channel, joint and sliver under 14 um got a hard placement
blockage, and a tap hook of our own (``flow/tapcell.tcl``) drops row pieces
under 14 um before tap insertion. The next run placed cleanly.
