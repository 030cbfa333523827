Size by unit (r26)
==================

Run r26 measures how the 133,311 cells of the block at ``NUM_SLOTS`` = 2 divide between its units, on the frozen RTL of commit d7b07f3. The flat synthesis could not tell: a flip-flop keeps its unit in its name, but every gate that synthesis makes is named by the top, so its cell count put 112,533 cells under the top and only the flip-flops and instantiated cells under the units. The sizing record r01 and r02 left the split unchecked for that reason.

Method
------

``make size-report`` runs a second synthesis for the report only, with the libraries, cell bars, register policy, kept clock cells and constraints of the main one, and with the module of every ``u_*`` instance of the top kept. Its cells are counted by the unit at the head of their path. The layout still reads the flat netlist. Two points needed care:

- A kept module is entered with a slash, so the case analysis on ``u_clock_mux.u_xgs_gate/B`` and ``u_clock_mux.u_gpon_gate/B`` named no pin and was dropped. The script now reads a copy of the constraints with the unit paths written with a slash, and the log shows no constraint warning.
- A module is kept wherever it is placed, so the reset synchronizers inside ``u_clock_mux``, ``u_ingress_fifo``, ``u_drop_return`` and ``u_registers`` are kept as modules too. Their cells still count in the enclosing unit.

The target then compares the two reports. It fails if flip-flops or macros differ in total or in any unit, or if cells or area differ by more than 5%. The script stops if a unit of the top was flattened. Each check was seen to fail once: the comparison on a report with 8% more cells, on one with a flip-flop taken out of ``u_enqueue``, and on one without a total line, and the script on a list of modules without ``tm_enqueue``.

Results
-------

Comparison of the two syntheses at ``NUM_SLOTS`` = 2::

  total                flat          units   difference  percent
  cells            133311.0       137379.0       4068.0     3.05
  flops             20737.0        20737.0          0.0     0.00
  macros               14.0           14.0          0.0     0.00
  area_um2        2947333.9      2995564.8      48230.9     1.64
  size: PASS

.. list-table:: Cells by unit, flat count and with the units kept
   :header-rows: 1

   * - Unit
     - Flat (flip-flops and instantiated cells only)
     - Units kept
     - Flip-flops
   * - ``u_scheduler``
     - 6,504
     - 58,280
     - 6,504
   * - ``u_slot_array``
     - 5,032
     - 28,910
     - 5,028
   * - ``u_classifier``
     - 3,489
     - 19,832
     - 3,489
   * - ``u_occupancy``
     - 878
     - 6,570
     - 878
   * - ``u_queue_table``
     - 850
     - 5,291
     - 849
   * - ``u_linked_list``
     - 944
     - 4,640
     - 936
   * - ``u_header_builder``
     - 735
     - 3,123
     - 735
   * - ``u_statistics``
     - 422
     - 2,220
     - 421
   * - ``u_alloc_fifo``
     - 434
     - 1,918
     - 434
   * - ``u_drop_return``
     - 363
     - 1,590
     - 362
   * - ``u_enqueue``
     - 355
     - 1,499
     - 355
   * - ``u_registers``
     - 364
     - 1,418
     - 363
   * - ``u_ingress_fifo``
     - 353
     - 1,251
     - 350
   * - other units (clock and test muxes, reset synchronizers, mode control)
     - 55
     - 106
     - 33
   * - top
     - 112,533
     - 731
     - 0
   * - total
     - 133,311
     - 137,379
     - 20,737

The specification (section "Cells by unit") carries the table with area and macros. The scheduler holds 58,280 cells, 42% of the block, and the classifier 19,832. At the smallest ``NUM_SLOTS`` the slot array is only the second largest unit, and the two slots take 24,150 cells of it.

The same two syntheses at ``NUM_SLOTS`` = 3 give the cost of a slot:

.. list-table::
   :header-rows: 1

   * - NUM_SLOTS
     - Flat cells
     - Cells, units kept
     - ``u_slot_array``
     - Flip-flops
   * - 2
     - 133,311
     - 137,379
     - 28,910
     - 20,737
   * - 3
     - 148,343
     - 149,444
     - 40,985
     - 22,619
   * - difference
     - 15,032
     - 12,065
     - 12,075
     - 1,882

With the units kept, the slot array alone grows by 12,075 cells and the other units move by a few hundred cells each, so a slot costs about 12,000 cells and the fixed part is 113,229. The flat count grows by 15,032, and the gap between the two syntheses falls from 3.05% to 0.74%. The flat synthesis draws the whole block anew on any change, so its difference carries that noise and the units-kept figure is the one the specification uses.

Open points
-----------

The synthesis with the units kept misses the XGS clock by more than the flat one (worst slack -1.662 ns against -0.707 ns, both by ideal clocks and estimated wires), because no path is optimized across a unit border. Part of its 3% more cells is the repair of those paths, so a unit's figure can be somewhat high where its paths cross borders, above all in the scheduler.

The cells at stake for each recoverable choice in the specification are estimates from bit counts priced at the slot's 6.4 cells per flip-flop, and the stream's figure is the growth of the whole block in r18. None of them was checked by a synthesis without the choice. The number of hold selects in front of the 18,248 enabled flip-flops was not estimated.
