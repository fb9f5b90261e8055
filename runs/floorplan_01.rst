floorplan_01: the macro row does not fit the 53% outline
========================================================

The floorplan hook sized the outline from synth_01's netlist, counting every
flop at its scan twin's area::

   Floorplan: cells 3293.7 um2 (4859 flops at scan twin area), macros 4962.5 um2
   Floorplan: die 163.296 x 102.060 um (1.6000:1), core 158.976 x 97.740 um, utilization 53.13%

The plan's row of 16 video and 2 island macros needs 150.48 um of macros and
nine pin channels of at least 2.16 um, 169.92 um in all. A 53% outline is
that wide only with about 4,460 um2 of cells, so the macro hook warned::

   [WARNING FLW-0925] The core is 158.976 um wide, too narrow for the island pair in the macro row.

We kept the 53% target and the 1.6:1 outline. The 16 video macros fill the
row across the core in facing pairs with 3.13 um pin channels, and the island
pair stands as its own facing pair on the east end of the row, under the
island pins. The hook returns to the single row on its own if the netlist
grows enough. This changed the plan, so it is review finding R19.
