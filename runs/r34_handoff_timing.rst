Hand-off timing of release 1.0 traced (r34)
============================================

Run r34 is a set of timing sessions on the release 1.0 layout (run r32) and its hand-off views, made to find why
the read-back of the delivered netlist, SPEF and constraints gave negative slack on three paths that the sign-off
command passed. It changed no layout. Each session read one mode at one corner, as sign-off does. The findings
decided the changes of release 1.0.1: the routed wires taken as sign-off extracts them, a timing ECO stage, the
read-back with both Liberty revisions, and the repair price in the layout stages.

What was compared
-----------------

Four readings of the same paths, each with the path report's slew, load and delay on every arc:

- A, the read-back: the hand-off netlist, the hand-off SPEF of the corner and the hand-off SDC, in the router's timer
  with the layout stages' Liberty, which is the kit's (``libs.ref``, cell Liberty revision 0.1.4).
- B, the same files in OpenROAD's timer with the same Liberty.
- C, sign-off's own inputs: the database that the sign-off command made from the DEF, its SPEF of the corner and
  the project's SDC, in OpenROAD with the kit's Liberty.
- D, as C with the Liberty that the sign-off command reads: the flow platform's copies (cell Liberty revision 0.1.3,
  and for two SRAMs a copy in which only the number format of one capacitance limit differs).

Worst slack of each reading (ns):

.. list-table::
   :header-rows: 1

   * - Path and check
     - A
     - B
     - C
     - D
     - Sign-off report
   * - xgs slow setup, ``u_linked_list.chase_wait_q[2]`` to the bank 2 descriptor SRAM address
     - -0.249
     - -0.248
     - -0.211
     - +0.258
     - +0.258
   * - xgs fast hold, ``u_queue_table.operation_address_q[0]`` to the queue-table SRAM
     - -0.050
     - 
     - -0.075
     - +0.102
     - +0.102
   * - shift fast hold, ``u_registers.acknowledge_toggle_q`` to ``u_acknowledge_sync.sync_first``
     - -0.156
     - 
     - -0.140
     - +0.079
     - +0.079

The hand-off files in the sign-off's Liberty (A's files, D's Liberty) read +0.209, +0.106 and +0.059 ns.

Causes
------

1. **Liberty revision.** The layout stages, the hand-off views and the read-back time with the kit's cell Liberty in
   ``libs.ref`` (revision 0.1.4, November 2025). The sign-off command reads the flow platform's copy (revision 0.1.3,
   June 2025). The delay tables differ: on the setup path every cell is 3 to 7% slower in 0.1.4 (for example
   ``remap50242`` 0.1607 against 0.1507 ns, ``_194105_`` 0.2283 against 0.2187 ns), the launch clock arrives at
   3.085 against 2.871 ns, and the data path from the clock pin takes 6.32 against 6.08 ns. This accounts for 0.47 ns
   of the setup difference and 0.15 to 0.22 ns of the hold differences (C against D).
2. **Extractor.** The hand-off SPEF came from the router's own extractor; the sign-off command extracts with
   OpenRCX, with the same rules file and the same cut resistances. On the same layout the router's extractor reads
   2.7% more capacitance over all nets and up to 17% more on single nets: ``u_linked_list.chase_wait_q[2]`` has
   2.664 fF of wire against 2.280 fF at nominal, with resistances within 1 ohm. This accounts for 0.038 to 0.049 ns
   of the setup difference and 0.02 ns of the shift hold difference (A against C, and the hand-off files against D).
3. **Corner scaling: no difference.** The sign-off command's slow and fast SPEF files are its nominal extraction
   with ``*C_UNIT`` 1.12 and 0.88 pF: ground and coupling capacitance scale, resistance does not. The hand-off's
   ``scripts/scale_spef.py`` scales the same values by the same factors.
4. **Cut resistance in the final stage.** The hand-off extraction already took each cut's resistance from the
   technology LEF (20 ohm on Via1 to Via4), as sign-off does. The final stage's own extraction, which fed its
   capacitance repair and its clock phase balancing, used the values that the layout stages' wire settings write
   into the database (2 ohm a cut), a tenth of the LEF's.
5. **Constraints: no difference.** The hand-off SDC and the project's SDC gave the same slack on the same parasitics
   (the existing read-back compares them within 2 ps, and B against A agree to 1 ps).

The one path that setup binds is logic depth: 40 cells from ``chase_wait_q[2]`` through the linked list's
descriptor address to ``A_ADDR[1]`` of the bank 2 descriptor SRAM, with no single long net (the largest load is
137 fF on an sg13g2_inv_16). Both extractions agree on it within 0.05 ns, so no net on it is fragile in the sense of
a delay calculation that differs; the Liberty revision decides it. The two hold paths have no logic: the register
port's tree arrives 0.30 ns after the core tree at the fast corner (1.99 against 1.69 ns at the capture pin),
because the final stage delays the register port's root so that its port registers meet the scan port budgets.

What the layout stages read
---------------------------

The flow timed the routed layout only at nominal RC, with the router's extraction and 2 ohm cuts: the route stage
reported +0.068 ns at xgs slow on the r32 layout. With the sign-off's corner (maximum RC at the slow corner,
OpenRCX, the LEF's cuts) and the kit's Liberty the same layout reads -0.207 ns at xgs slow on 71 endpoints and
-0.075 ns (xgs fast) and -0.083 ns (shift and capture fast) for hold.

The repair price: on the r32 layout the repairs after the tree and at global route each ended with the message
that further steps gained less than they cost (1% of the period for about 3% of area), with 21 to 22% of the cell
area free; the tree stage's repair left +0.024 ns on estimated wires against a margin of 0.2 ns.

Trials on the r32 routed database
---------------------------------

The new final stage and the timing ECO stage (``flow/eco.tcl``) were run on the r32 routed database:

- Final stage on OpenRCX wires: 122 of 20,471 core clock sinks under the phase target before balancing (1,284 on
  the router's extraction with 2 ohm cuts), one driver over its capacitance limit at maximum RC, 41 cells changed,
  routed clean.
- ECO, setup: the repair took back every step (rows marked x), at the default price, at a price of 20, and with its
  last-gasp steps allowed, and left -0.207 ns.
- ECO, hold: 157 endpoints repaired with a margin of 0.05 ns (2,850 buffers, 1,038 cells resized), 1,596 net wires
  routed again with no router violation or antenna. Read back with the kit's Liberty: xgs fast hold +0.053 ns,
  shift fast hold +0.066 ns, xgs slow setup still -0.215 ns on 36 endpoints.

The new read-back check on the 1.0 views
----------------------------------------

``flow/handoff_check.tcl`` now fails on any negative slack and reads each mode and corner with both Liberty
revisions. On the release 1.0 hand-off views (the capture mode did not exist there) it failed five of twelve::

  handoff: check gpon fast kit, setup 2.6765 ns against 2.6765, hold -0.0498 ns against -0.0498, tolerance 0.002 ns: FAIL (negative hold slack)
  handoff: check gpon fast signoff, setup 2.7222 ns against -, hold 0.1060 ns against -, tolerance 0.002 ns: pass
  handoff: check gpon slow kit, setup 0.8859 ns against 0.8859, hold 0.1967 ns against 0.1967, tolerance 0.002 ns: pass
  handoff: check gpon slow signoff, setup 0.9555 ns against -, hold 0.2851 ns against -, tolerance 0.002 ns: pass
  handoff: check shift fast kit, setup 2.7563 ns against 2.7563, hold -0.1564 ns against -0.1564, tolerance 0.002 ns: FAIL (negative hold slack)
  handoff: check shift fast signoff, setup 2.7822 ns against -, hold 0.0592 ns against -, tolerance 0.002 ns: pass
  handoff: check shift slow kit, setup 0.8612 ns against 0.8612, hold -0.0063 ns against -0.0063, tolerance 0.002 ns: FAIL (negative hold slack)
  handoff: check shift slow signoff, setup 0.8750 ns against -, hold 0.2851 ns against -, tolerance 0.002 ns: pass
  handoff: check xgs fast kit, setup 2.1087 ns against 2.1087, hold -0.0498 ns against -0.0498, tolerance 0.002 ns: FAIL (negative hold slack)
  handoff: check xgs fast signoff, setup 2.3975 ns against -, hold 0.1060 ns against -, tolerance 0.002 ns: pass
  handoff: check xgs slow kit, setup -0.2494 ns against -0.2494, hold 0.1967 ns against 0.1967, tolerance 0.002 ns: FAIL (negative setup slack)
  handoff: check xgs slow signoff, setup 0.2094 ns against -, hold 0.2851 ns against -, tolerance 0.002 ns: pass

Pins and capture on the 1.0 layout
----------------------------------

- The new abstract check failed on the 1.0 abstract: ``lef: FAIL 191 signal pins do not touch the outline, such as
  alloc_data[0]`` (208 of 399 touched it; all 399 were reachable through their channels).
- The floorplan check's new items failed on the 1.0 placement: ``pin_sides`` (the notch pins are 0.28 um off their
  edge) and ``notch`` (14 reserved obstructions over the whole notch, within a spacing of its edges on every
  routing and cut layer). On the new floorplan both pass.
- The sign-off routing check on a copy of the 1.0 DEF with the 191 notch pins moved 0.28 um onto the outline
  (their wires still reaching them) passed 6 of 6 items: the command rebuilds the reserved notch obstructions from
  the DEF's outline and takes pins that touch them.
- ``signoff run --only timing,crossings`` on the 1.0 layout with the capture mode added: crossings 16 of 16, slack
  90 of 90 items, electrical 37 of 37, corners 18 of 18; capture hold +0.127 ns (fast) and setup +2.381 ns (slow).
