Synthesis at three tree depths
==============================

The first synthesis at full size sets TREE_LEVELS, to the value whose cell count
comes nearest the planned 48,000. Each depth was synthesized with the flow's
settings (``make synth`` with ``VERILOG_TOP_PARAMS="TREE_LEVELS n"``: flat,
slow-corner Liberty, LVT, RVT and SLVT, no adder map, ``-noabc``). The counts
are those of ``synth_stat.txt`` and include the macros.

.. list-table::
   :header-rows: 1

   * - TREE_LEVELS
     - Cells
     - Flops
     - Area (um2, macros included)
     - SRAMs
   * - 3
     - 38,544
     - 6,657
     - 13,733
     - 12
   * - 4
     - 41,023
     - 7,484
     - 14,783
     - 13
   * - 5
     - 43,207
     - 8,311
     - 15,796
     - 14

Every depth falls short of 48,000, and 5 comes nearest, so TREE_LEVELS is 5.
The latency is then 19 cycles, inside the bound of 2L + 11 = 21, and the block
holds 14 SRAMs. About 2,200 cells come with each level: one more stage of the
key pipeline (352 key bits, handle, length and valid flops) and one tree stage.

Cells per unit
--------------

Flat synthesis keeps no module boundaries, so the split per unit comes from a
second run with ``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0`` at
TREE_LEVELS 5. Optimization then stops at each boundary, and the total is 14%
higher than the flat count (49,449 against 43,207). Counts include each unit's
own macros and clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``fse_verifier``
     - 19,416
   * - ``fse_key_pipe``
     - 9,712
   * - ``fse_tree_stage`` x 5
     - 1,291, 1,305, 1,305, 1,243, 1,244
   * - ``fse_policers``
     - 5,332
   * - ``fse_regs``
     - 2,064
   * - ``fse_counters``
     - 1,706
   * - ``fse_cmd_cdc``
     - 1,417
   * - ``fse_ingress``
     - 1,190
   * - ``fse_egress``
     - 579
   * - top level (response multiplexer, wiring)
     - 1,645
   * - total
     - 49,449

The verifier's 16 term evaluators (a component multiplexer and two 16-bit
compares each, for two candidates) are two fifths of the block. At
TREE_LEVELS 4 the hierarchical run gave 45,985 cells, with the verifier at
19,047 and the key pipeline at 8,184.

Note that the hierarchical count at 4 levels (45,985) lies nearer 48,000 than
the flat count at 5. The choice follows the flow's own synthesis, which is
flat and gives the netlist that is placed.
