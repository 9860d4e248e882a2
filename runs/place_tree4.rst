Placement at four tree levels
=============================

The first placed run, at TREE_LEVELS 4 (commit ce9d469), took the flat
synthesis of 41,023 cells through the floorplan, scan swap and timing-driven
global placement at 943 ps. Timing is read at the slow corner with placement
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 223.344 x 139.590 um
   * - utilization (outline script, after placement)
     - 52.9%, 53.3%
   * - SLVT share after placement
     - 11.0%
   * - WNS, TNS (setup, SS)
     - -39.3 ps, -370 ps

The run was within the 5% target (-47 ps). It was not carried further,
because the first synthesis at three depths then set TREE_LEVELS to 5
(see the synthesis record), which adds a tree stage and a fourteenth SRAM.
