Run 001: first synthesis of the full RTL
========================================

The full RTL (24 register-file entries) was synthesized flat with Yosys and
mapped to the slow library at commit 71cc992, to size the block before the
flow existed. A hierarchical synthesis through the flow (ABC area script,
16 entries) followed at commit 3b825f9 and gave the count by unit below.

Flat synthesis, 24 entries::

   82935 1.16E+06 cells
    8229 4.03E+05   sg13g2_dfrbpq_1
   Chip area for module '\hyacinth_cf': 1161285.703200

Flow synthesis, 16 entries, by unit (cells, each unit with its submodules):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - Cells
     - Area (um2)
     - Plan estimate (cells)
   * - Residual lane 0
     - 23,695
     - 274,391
     - 8,000
   * - Residual lane 1
     - 23,695
     - 274,391
     - 8,000
   * - Solver (with reciprocal and two multipliers)
     - 21,661
     - 249,563
     - 5,000
   * - Hit register file (16 entries)
     - 9,326
     - 144,294
     - 9,100 at 24 entries
   * - Sequencer (with the track converter)
     - 6,063
     - 77,405
     - 1,000
   * - Normal-matrix accumulator
     - 4,986
     - 63,226
     - 2,500
   * - Rejection unit
     - 4,646
     - 52,775
     - 1,000
   * - Top level (AXI slave, bridge, resets, glue)
     - 1,613
     - 29,250
     - 1,500 with the registers
   * - Control registers
     - 1,172
     - 18,413
     -
   * - Table memories (logic; area includes the six SRAMs)
     - 852
     - 399,999
     - 1,000
   * - Loader
     - 719
     - 13,283
     - 1,500
   * - Hit ingress
     - 626
     - 13,769
     - 600
   * - Total
     - 99,054
     - 1,610,761
     - 38,700

The lanes dominate. Each forms fifteen products an entry every cycle
(about 3,700 partial-product bits), and the kit has no full-adder cell, so a
product bit costs about four cells. The solver needs two general multipliers
and the reciprocal's own, and the converter added by the reference-plane rule
has three more. At 24 entries the count was about 3,300 cells higher.

Decision: the count is far above the planned 34,000 at any entry count, so
``ENTRIES`` is 16, the low end of the accepted range, and the planned size is
corrected in the specification. The locked ceiling of 68,000 cells allows
102,000 synthesized logic cells, which this count meets (93,100 without
buffers and ties).
