Runs
====

Each row is one run of the flow or of synthesis on the full-size design. Slack is at the slow corner in mode xgs, with scan flip-flops, clock gates, 5% derates and 0.193 ns of setup uncertainty. Placement figures use ideal clocks and estimated wires. A record below the table gives cause and fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - dc89b72
     - synthesis, NUM_SLOTS = 8
     - 
     - 
     - 
     - 
     - 
     - 182,346 logic cells, 3.25 mm2 of cells
   * - r02
     - dc89b72
     - synthesis, NUM_SLOTS = 2
     - 
     - 
     - 
     - 
     - 
     - 121,226 logic cells, 2.04 mm2 of cells
   * - r03
     - dc89b72
     - placement, no timing repair
     - -2.09
     - -2,372
     - 
     - 
     - 
     - box 2,584 um, start utilization 62.09%
   * - r04
     - dc89b72
     - r03 with setup repair
     - -0.25
     - -98.4
     - 
     - 
     - 
     - 3.47 mm2 with macros
   * - r05
     - dc89b72
     - trial clock tree on r03
     - 
     - 
     - 
     - 
     - 
     - insertion 7.50 ns, skew 3.97 ns
   * - r06
     - 234c24b
     - placement, no timing repair
     - -0.38
     - -13.4
     - 
     - 
     - 
     - 
   * - r07
     - 6a2b654
     - placement with setup repair
     - +0.11
     - 0.00
     - 
     - 
     - 
     - box 2,552 um, start 62.06%, placed 73.40%

Records
-------

* ``r01_r02_sizing.rst``: cell counts and the choice of NUM_SLOTS
* ``r03_r07_placed_timing.rst``: the scheduler's pick loop and its restructuring
* ``r05_trial_tree.rst``: the first clock tree
