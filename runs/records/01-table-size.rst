01 table size
=============

The first synthesis of the whole design (commit ``20a001c``) counted more
logic than planned. The slow-drain table was then synthesized at three sizes
with the project's synthesis script, all else unchanged, to set
``SD_ENTRIES``.

.. list-table::
   :header-rows: 1

   * - ``SD_ENTRIES``
     - Standard cells
     - Logic cells without buffers and ties
     - Flops
     - Area (um2)
   * - 16
     - 31,354
     - 28,854
     - 5,668
     - 516,586
   * - 23
     - 34,256
     - 31,367
     - 6,032
     - 557,260
   * - 24
     - 34,048
     - 31,245
     - 6,084
     - 559,227
   * - 32
     - 36,208
     - 33,215
     - 6,500
     - 595,696

The table costs about 250 logic cells an entry. Twenty-four entries come
nearest the planned 31,000 logic cells (31,245), so ``SD_ENTRIES`` is 24. The
count at 23 is higher than at 24 because an index that is not a power of two
costs more decode than the entry saves. Throughput does not depend on the
table size.

The group budgets of the plan were exceeded by the registers' enables: the
kit has no flop with an enable, so each enabled bit costs a multiplexer. This
was not corrected by padding or cutting function.
