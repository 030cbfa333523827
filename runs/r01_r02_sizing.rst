Sizing by NUM_SLOTS (r01, r02)
==============================

The first full synthesis, at the planned NUM_SLOTS = 8, gave 207,485 cells, of which 25,123 were buffers and 2 tie cells. That is 182,346 logic cells, 80% above the planned 101,000. A second synthesis of the same RTL at NUM_SLOTS = 2 gave 121,226 logic cells.

.. list-table::
   :header-rows: 1

   * - NUM_SLOTS
     - Cells
     - Logic cells (buffers and ties aside)
     - Flip-flops
     - Area with macros (mm2)
   * - 8
     - 207,485
     - 182,346
     - 31,209
     - 4.128
   * - 2
     - 131,357
     - 121,226
     - 19,927
     - 2.912

A slot costs 10,187 logic cells, of which about 2,000 are flip-flops and the rest their load and select multiplexers. Everything but the slots comes to about 101,000 logic cells on its own, so no value in the accepted range of 2 to 10 reaches the plan. NUM_SLOTS = 2 is the nearest and is the value set in the RTL. It is 20% above the planned count. The sign-off ceiling of 202,000 cells is not at risk.

Unchecked: the split of logic between units, because flat synthesis keeps unit names only on flip-flops. Two slots hold two loaded allocations, so the loading time of 64 cycles must be met with no more than two allocations waiting to start, and the interface specification states the slot condition of the start latency.
