ECO A trial on the first routed base
====================================

A rehearsal of the ECO A script (flow/eco_change.tcl, stage ``change``) on
a copy of the routed database of the full pass in release_pass.rst, before
the closing run. It stopped before detailed routing, by design of the trial,
so no sign-off of the revision was run.

What was run
------------

The patched copy (eco/eco_a) was synthesized by flow/synth.tcl unchanged
(270 s, 91,678 cells against the base's 91,975). The script walked back from
the D pins of the 48 ``scaled_amplitude`` registers of the four lanes
(eco/eco_a/registers.txt) to registers and ports, matched the cone's
boundary to the database by register name, and copied the cone gate by
gate. A new gate whose function and mapped inputs equal those of an existing
gate reused that gate's output, dead gates of the old sum that matched a new
gate within 20 um took its place, and the rest of the dead gates were
removed. A random simulation of the new cones against the patched netlist
(2,048 register values) found no difference. New cells were legalized with
every other cell locked, and the incremental global route ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - cells added
     - 207
     - 200
   * - cells removed
     - 23
     -
   * - dead gates reused in place
     - 104
     -
   * - cells moved
     - 0
     - 1,088 (1% of 108,806)
   * - registers rewired
     - 48
     -
   * - p-stage setup slack at SS (global-route parasitics)
     - 3.0 ps, from 151.4 ps
     - 100 ps reserve planned
   * - hold into ``scaled_amplitude``
     - 32.1 ps, unchanged
     - ≥ 0

Sign-off's frozen check, run on a scratch copy with the change database
standing in for the final one, read the same counts and failed the
``cells_added`` goal (207 > 200).

Diagnosis
---------

The RTL change is one carry-save row of eight cells a lane ahead of the p
adder (a full adder at bit 10 and half adders at bits 11 to 17). Synthesis
of the patched RTL does not keep that structure: with three operands into
one sum, abc rebuilds the whole adder, so the p stage's cone grew from 38 to
86 cells a lane and its depth to 22 levels. Copying the resynthesized cone
therefore adds four times the planned cells and uses up the stage's setup
reserve. Structural matching found only 34 existing gates to reuse, since
the new mapping uses other cells and polarities.

Next step
---------

The change has to be made at gate level as the planned row, ahead of the
frozen adder's operand pins, with the equivalence to the patched RTL proved
by sign-off rather than built by resynthesis. The row's top carry enters
bit 18, where the frozen adder takes only ``amp_pp_hi``, so the adder's
upper bits need a carry input that the mapped netlist does not have; how to
bring it in within the cell budget was not worked out. Detailed routing,
fill, GDS, the timing reports and the sign-off of the revision were not
run.
