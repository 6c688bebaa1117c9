Synthesis for the new layout: area, register pairing and the job take
======================================================================

Three faults of the synthesized netlist of commit c04f9cb had to be mended
before the base is laid out again: the starting utilization was 48.30% at
the frozen outline against 46 ± 0.5%, the sign-off's ``rtl`` check failed
on the routed base of the first release run of the new walker
(runs/relayout.rst), and ECO B's change could not gate the walker's job
take. The trials below ran on the RTL of commit c04f9cb, each with its own
build folder, with flow/synth.tcl changed as named; only the chosen form is
committed. Areas are Yosys' sum of Liberty areas; utilization is the
floorplan stage's, with every register counted as its scan twin and the
spare islands aside.

Where the area is
-----------------

A hierarchical mapping of the same RTL with the same abc script, run only
to read each unit's area, gives (Liberty um², registers; flattening merges
a few registers, so the sum is 53 above the flat netlist's 14,700):

.. list-table::
   :header-rows: 1

   * - Unit
     - Area
     - Registers
   * - csid_mac_lane (each of 4)
     - 1,621.8
     - 2,076
   * - csid_walker
     - 2,180.6
     - 2,207
   * - csid_remap_xbar
     - 1,474.3
     - 952
   * - csid_beam_banks (logic)
     - 500.1
     - 452
   * - csid_part1_parser
     - 394.4
     - 558
   * - csid_vector_sched
     - 385.3
     - 820
   * - the other eleven units, with their synchronizers
     - 1,142.4
     - 1,460

The 14,700 registers take 5,358 um² as SDFHx1 scan flops (1.35 x 0.27 um),
40% of the cells. The flat netlist of c04f9cb held 7,142 buffers from abc's
``buffer`` step (531 um², 5,586 of them SLVT) and 9,430 inverters.

Trials
------

.. list-table:: Synthesis variants, RTL of commit c04f9cb
   :header-rows: 1

   * - Variant
     - Cells
     - Area (um²)
     - Utilization
   * - c04f9cb as committed
     - 98,413
     - 14,847.6
     - 48.30%
   * - no state machine extraction, job take cut (base of the rows below)
     - 98,248
     - 14,817.0
     - 48.21%
   * - abc ``&nf -D`` at 700 to 950 ps for the lanes or the rest
     - 98,248
     - 14,817.0
     - 48.21% (the option changed nothing)
   * - abc ``&nf -R 10`` for both runs
     - 97,877
     - 14,772.6
     - 48.08%
   * - no abc buffering anywhere
     - 91,150
     - 14,297.9
     - 46.67%
   * - no buffering, upsizing or downsizing anywhere
     - 91,150
     - 14,295.1
     - 46.66%
   * - no abc buffering, ``&nf -R 10`` for the rest
     - 91,126
     - 14,289.3
     - 46.64%
   * - no abc buffering, ``&nf -R 20`` for the rest
     - 91,077
     - 14,277.1
     - 46.60%
   * - no abc buffering, ``&nf -R 10`` for both runs
     - 90,790
     - 14,252.4
     - 46.53%
   * - no abc buffering, ``&nf -R 20`` for both runs
     - 90,525
     - 14,204.9
     - 46.39%
   * - clock gates for groups of 8 or more registers (Yosys ``clockgate``)
     - 93,300
     - 14,381.5
     - 46.91%
   * - clock gates for groups of 4, 16, 32, 64 or more
     - 92,822 to 94,336
     - 14,330.3 to 14,459.0
     - 46.76% to 47.15%
   * - clock gates (8), the rest without abc buffering
     - 89,751
     - 14,118.8
     - 46.13%
   * - clock gates (8), nothing buffered by abc
     - 86,899
     - 13,910.3
     - 45.51%

The clock gates of the table take the place of the hold multiplexers of
each group of registers that share a clock and an enable, 147 ICGx1 for
groups of eight or more. With them the netlist before placement kept its
worst path of +118.8 ps at SS with ideal clocks and no wires, and a first
form of this commit (c1bee30) used them with the rest of the block left
unbuffered by abc, at 46.16%. Its clock tree failed (below), so the
committed synthesis has no clock gates of its own: abc maps both runs with
a delay relaxation of 20% (``&nf -R 20``) and without its ``buffer`` step,
and placement buffers every net. With the changes of the next two sections
it gives 90,307 cells, 14,186.6 um² and 46.33% (build n2d), within the
floorplan check's 46 ± 0.5%, without a change to the RTL.

Clock tree with synthesized clock gates
---------------------------------------

On the placed netlist with the 147 added gates (build n1, commit
c1bee30's flow), TritonCTS built the tree of the registers on clk apart from
the tree of the 354 clock gates and joined the two by a chain of delay
buffers (84 delay buffers, against 26 on the netlist of commit c04f9cb).
The registers on clk then reached their leaves up to 177 ps after gated
registers of the same lane: at FF, ``u_lane[1].u_mac_lane.vec_ready`` at
436.0 ps behind nine delay buffers and a tree with stages of 44 to 63 ps,
``u_lane[1].u_mac_lane.weight_index[4]`` at 259.2 ps. After the stage's
repair 223 endpoints missed hold, the worst by 91.9 ps, and the east port
registers lay from −46.8 to +29.8 ps around the mean arrival. The same
stage with ``-no_insertion_delay`` ended the tree at −142 ps of setup and
−186 ps of hold, and with ``-delay_buffer_derate 0.4`` exactly as without
it. The release run started on commit c1bee30 built the same tree and was
stopped after it.

The rtl check
-------------

On the routed base of the first release run, ``rtl`` paired 56 RTL
registers with no netlist register, although registers of the same names
were in both, and found 2,019 registers' next states different. The same
failure came back on the floorplan database of each synthesis trial, so the
trials below ran ``signoff run --only rtl`` on a floorplan database (about
10 minutes each):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - rtl
   * - no state machine extraction, job take cut
     - fail: 51 and 37 unpaired, 2,141 differ
   * - no state machine extraction, job take net not kept
     - fail: 44 and 30 unpaired, 2,025 differ
   * - as above with the job take net renamed
     - fail: 51 and 37 unpaired, 2,141 differ
   * - no state machine extraction, job take cut, no register merged into
       a read port (``synth -nordff``)
     - pass, 7 of 7; 44 of 45,086 points on random cycles

Without state machine extraction the walker's state registers left the
unpaired lists, but the rest stayed. A comparison of the walker as read by
``read_slang`` and by ``read_verilog`` found no difference between the two
readers, and showed the cause: the walker's step table (``beam_step``,
``tap_step``), a ``case`` on ``{rank_m1, beams_code}``, becomes a ROM, and
Yosys' ``memory_dff`` moves the registers at its address into the ROM's
read port, so the netlist holds registers named after the table's outputs
where the RTL has them on its inputs. The same happens to other registers
that address a table, among them the parser's write pointer. The
registers keep their meaning only if no register is merged into a read
port, and with ``-nordff`` the check passes. ECO B's configuration listed
the walker's step-table registers under ``[[retimed]]`` in release 2.0 for
the same reason.

The job take
------------

ECO B gates the walker's job take. Synthesis kept the net ``take_job``, but
abc copied its function into most of its readers, so that only 9 of them
read the net and gating it missed eight registers (runs/relayout.rst). The
AND gate that drives the net is now mapped in a module of its own, which
abc cannot see through, so every reader takes the net. After flattening
the gate drives the net itself and is named ``u_walker.take_job_gate``;
ECO B gates its output. The repairs of placement, clock tree, global route
and the routed database clone no gate (``repair_timing -skip_gate_cloning``),
so every reader stays on that output; resizing and buffering leave it so.
The gate is not held dont_touch: with the flow of commit c1bee30, which
held a buffer behind the gate, the resizer of one trial stopped at global
placement (``RSZ-3006 Failed to insert buffer before loads``) because a
buffer it wanted would have fed the held pin. A reader behind the net may
be a clock gate (the parser's head gate); ECO B's change compares such a
gate's enable with the patched netlist's, as it compares a register's D
input.

Checks of the committed netlist
-------------------------------

On the floorplan database of the committed synthesis (build n2d):

- ``rtl``: pass, 7 of 7, 458 s; 44 of 45,086 points on random cycles.
- ``gatesim``: pass, 24 of 24, 173 s.

Placement (build n2d, the flow of the commit that adds this record):

- global placement: 16 scan chains (15 of 960 or 961 clk registers, 435
  on hclk, spare flops included), 211,888 supply pins, none off its net,
  and no stop of the resizer;
- placement: worst setup slack −2.4 ps at SS with ideal clocks
  (``u_lane[2].u_mac_lane.reference[7]`` to ``amp_pp_hi[16]``), then
  −0.8 ps and +0.3 ps on lane 2's and lane 3's partial products and sums,
  against +9.0 ps for the netlist of commit 5c98888 (runs/relayout.rst).

Failures seen on the way, each caught by a check of the flow:

- The supply check of global placement (scripts/check_supplies.tcl)
  failed on a trial of commit c1bee30's flow before its commit:
  ``u_walker.take_job_gate/VDD on no net`` and ``VSS``, because the gate
  was held dont_touch at the floorplan, before global_connect.
- The first form of the clock gates' naming step stopped with ``the RTL's
  clock gates take 2 test enable nets, not one`` on a netlist in which
  Yosys had tied the added gates' SE pin low (``clockgate -tie_lo``).
- Global placement stopped with ``RSZ-3006`` on a trial whose job take was
  held dont_touch (above).

Engineering changes on the clock tree of build n2d
--------------------------------------------------

``make eco-trials`` on the clock tree database of build n2d (the present
flow; its clock tree closed at +15.1 ps of setup at SS and +9.8 ps of hold
at FF, with the east port registers from −15.3 to +29.1 ps of the mean):

- ECO A: 48 registers rewired, every changed register and 2 ports equal to
  the patched netlist over 2,048 random values; +120.5 ps of setup and
  +27.4 ps of hold at its 48 endpoints, on placement estimates.
- ECO B, with the job take gated where its readers were (every reader of
  the take gate's output moved behind a spare AND): 128 changed and 8 new
  registers, 8 clock gates and 4 ports equal to the patched netlist, but
  −98.5 ps of setup at its 136 endpoints, since the spare AND and its one
  net to 21 readers sat on the walker's path from its state to the take.
- ECO B with the hold ANDed into the take gate's input from the job
  queue's valid register instead (eco/eco_b/change.tcl as committed): the
  same registers, gates and ports equal to the patched netlist, +72.4 ps of
  setup and +21.8 ps of hold at its endpoints; 99 spares taken (8 flops).

ECO B's ``rtl`` check on that trial database (``signoff run --only rtl``
with ECO B's configuration, the patched RTL and the trial's ``5_eco.odb``,
whose eight spare flops keep their base names and whose registers alone
stand under ``[[retimed]]``): pass, 7 of 7, 411 s; 42 of 45,262 points on
random cycles. The 'tool:' row that held ECO B's ``rtl`` open since release
2.0 is dropped from signoff/pending: its failure was the read-port merge,
not the pairing of renamed registers.
