First whole sign-off run (r14) and run r13
==========================================

The sign-off command ran whole on the layout of run r12 (commit fc49f73), in modes xgs, gpon and shift at the slow, typical and fast corners, with the kit's main DRC rules. It took 45 minutes. Its last line::

    SIGNOFF FAIL chapala_tm (not signed off): 14 passed; failed: coverage, gatesim, equiv, rtl, structure,
    crossings, power, ir, drc, parasitics, slack, electrical, record; open: bench, mutants

Passed: design, size, placement, grid, antenna, macros, corners, exceptions, clocks (27 items), constrained, sdc (36 items), lvs (14 items), routing and goals. The report's lines for the misses::

    ERROR rtl          yosys exited with 1: final.v:505607: ERROR: Cannot add cell `\clock_east_1' because a
                       signal with the same name was already created
    FAIL  parasitics   272 of 151470 loaded nets have no or partial parasitics: clock_east_1, clock_east_1_0_1 ...
    FAIL  slack        setup/xgs/slow_1p08V_125C: -0.12457 ns, u_slot_array.slot_link_valid$_DFF_PN0_/Q to
                       u_linked_list.gen_bank[0].u_next_ram.u_macro/A_ADDR[5]; 3 of 40662 endpoints miss
    FAIL  electrical   port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[11], scan_out[12],
                       scan_out[14], scan_out[15], scan_out[6]
    FAIL  drc          rule/M1.e: 5 markers at (1692.05, 546.67), (1763.76, 546.67), (1960.88, 546.67) and 2 more
    FAIL  gatesim      synth/test=min_packets: fails from seed1, seed2, seed3, ones
    OPEN  bench        run/test=min_packets: single queue: 5 cycles between commands 0 and 1

Cause and fix. The clock-tree stage had named each repeater and clock-gate copy and its output net alike. The sign-off command writes a netlist from the layout and reads it with a reader that refuses a net and a cell of one name, so rtl, structure, equiv, crossings, power and ir could not run, and the 272 clock nets concerned carried no parasitics. The stage now names each net apart from its driver (commit 2dc45d5). The routed setup slack was +0.009 ns by the flow's own extraction and -0.125 ns by the sign-off command's, which takes the maximum RC at 1.12 times the nominal capacitance, so the flow's margin of 0.05 ns at placement is not enough for the longest path from the slot array to the bank-0 next-pointer SRAM. The scan-output buffers and the Metal1 spacing markers are not traced yet. Coverage, mutants and the netlist simulations need every bench run to pass, and min_packets does not (finding R14).

Run r13 is the CI entry run on a fresh clone of commit 2dc45d5, after the naming fix. All eight steps passed in 35 minutes::

    ci: function pass (105 s)      ci: synth pass (83 s)          ci: equivalence pass (49 s)
    ci: place pass (80 s)          ci: floorplan_check pass (3 s) ci: early pass (352 s)
    ci: route pass (1507 s)        ci: flow_gate pass (1 s)
    8 passed, 0 failed

Its routing had no violation, and setup by the flow's extraction was +0.029 ns (xgs), +0.047 ns (gpon) and +0.821 ns (shift) at the slow corner, with hold at +0.060 ns or more. The crossings and structure checks of the sign-off command were run on its final netlist: crossings passed all 14 items, and structure failed only on 25 input bits that nothing reads, which the configuration now allows with their reason. The whole sign-off run has not been repeated on r13.

Run r15 (commit 769e93d) followed from the findings of r14. The stitcher now places a buffer at each scan output's pin, and repair keeps 0.2 ns of setup in hand after the tree and 0.15 ns after routing. The CI entry run on a fresh clone passed all eight steps again, and the flow's extraction read +0.179 ns (xgs), +0.288 ns (gpon) and +0.884 ns (shift) of setup at the slow corner and at least +0.051 ns of hold, with no router violation. Repair after the tree reached only +0.017 ns against its 0.2 ns margin, so the gain came after routing. The sign-off command's slack and electrical checks were then run on the r15 layout (run r16). Both passed, with worst setup slack +0.167 ns and worst hold slack +0.028 ns over every mode and corner, and a buffer at every port, so both open items are closed. The other checks of the whole run have not been repeated on r15.
