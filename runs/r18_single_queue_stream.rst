Single-queue stream and its layout (r18)
========================================

Bench run min_packets failed on every earlier commit: one backlogged queue of minimum packets got 0.25 decisions a cycle against one (finding R14). Two limits stacked. A list's next head was refilled through the whole loop from pick to pickable flags, 8 cycles, and a queue picked in two cycles in a row was next picked 3 cycles later because the registered cases reached only one commit ahead.

Fix (commits 7450e11 to fee0715, merged as 5daf91d). The linked list now chases both lists of the queue under service, taking each next pointer from the capture register two cycles after its read, so the two lists give one read a cycle. The scheduler keeps a stream of up to four heads per list for that queue and computes its flags and commit cases from its state after the decision being applied, so its next head and deficit are known in the pick cycle without lengthening the grant loop. The Murphi linked-list model gained the chase and the tail mark of a credit, and failed on a variant that never marks a credited tail. The documents describe the stream in the queue-engine chapter.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r15)
     - After (r18)
   * - min_packets, decisions a cycle
     - 0.25
     - 1.000
   * - Start latency, cycles
     - 8
     - 7
   * - Workload upstream, Mb/s
     - 59,102
     - 56,777
   * - Synthesized cells
     - 124,385
     - 133,311
   * - Starting utilization of the L core
     - 62.13%
     - 62.06% (outline 2,600 um)
   * - Setup after routing, xgs slow (flow extraction)
     - +0.179 ns
     - +0.156 ns
   * - Hold after routing, worst
     - +0.051 ns
     - +0.052 ns
   * - Router violations, antennas
     - 0, 0
     - 0, 0

The workload figure fell because its sustained phase ends after 240 allocations, which now end sooner, so fewer descriptors are queued in it; it is still 5.7 times the line rate. The design grew by 8,926 cells, 32% above the plan's 101,000 at the smallest NUM_SLOTS that the plan accepts. Before repair after the tree, xgs setup read -21.6 ns (r15: -5.4 ns); repair after the tree reached +0.115 ns.

The same layout also carries the Metal1 band around the SRAMs (from r17). On it the floorplan check failed its chain item: timing repair had split chain nets and the buffered test_mode net with inverter pairs, and the check followed buffers only. The check now follows inverters, counts them and fails an odd count; it passed this placement and failed a copy with one inverter inserted before a scan data pin.
