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
   * - clock gates for groups of 4 or more registers
     - 92,822
     - 14,330.3
     - 46.76%
   * - clock gates for groups of 8 or more
     - 93,300
     - 14,381.5
     - 46.91%
   * - clock gates for groups of 16 or more
     - 94,336
     - 14,459.0
     - 47.15%
   * - clock gates (8) and ``&nf -R 10``
     - 92,765
     - 14,313.8
     - 46.71%
   * - clock gates (8), the lanes without abc buffering
     - 90,448
     - 14,173.1
     - 46.29%
   * - clock gates (8), the rest without abc buffering
     - 89,751
     - 14,118.8
     - 46.13%
   * - clock gates (8), nothing buffered by abc
     - 86,899
     - 13,910.3
     - 45.51%
   * - chosen: clock gates (8), the rest without abc buffering, no
       register merged into a read port
     - 89,862
     - 14,128.1
     - 46.16%

Clock gates take the place of the hold multiplexers of each group of
registers that share a clock and an enable (Yosys' ``clockgate``), 147
ICGx1 for groups of eight or more. With them the netlist before placement
keeps the worst path of +118.8 ps at SS with ideal clocks and no wires
(``make synth-timing``), and the endpoints within 200 ps of their required
time fall from 658 to 296. The lanes keep abc's buffering, which their
datapath needed for timing (runs/lane_mapping.rst); the rest of the block,
whose nets reach across the die, is buffered by placement. The chosen form
lands at 46.16%, within the floorplan check's 46 ± 0.5%, without a change
to the RTL.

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
abc cannot see through, so every reader takes the net; after flattening,
the buffer that drives the net is named ``u_walker.take_job_gate`` and held
dont_touch from the grid stage on, once its supplies are connected, and ECO
B gates its output. The net behind it is buffered by placement. A reader
behind the net may be a clock gate (the parser's head gate, or a gate that
synthesis adds); ECO B's change compares such a gate's enable with the
patched netlist's, as it compares a register's D input.

Checks of the chosen netlist
----------------------------

On the floorplan database of the chosen synthesis (build n1):

- ``rtl``: pass, 7 of 7, 526 s.
- ``gatesim``: pass, 24 of 24, 214 s.
- flow/clock_gates.py names the 147 added gates after the first register
  each clocks (``u_walker.chunk_bit_count[0][0]_cg``) and joins their SE
  pin to ``test_enable``, the net of the RTL's 207 gates.
- The supply check of global placement (scripts/check_supplies.tcl)
  failed on the first trial of this flow: ``u_walker.take_job_gate/VDD on
  no net`` and ``VSS``, because the gate was held dont_touch at the
  floorplan, before global_connect. The grid stage now holds it after
  connecting its supplies.
- flow/clock_gates.py stopped with ``the RTL's clock gates take 2 test
  enable nets, not one`` on a netlist of a trial in which Yosys had tied
  the added gates' SE pin low (``clockgate -tie_lo``).

Placement of the chosen netlist (build n1, the flow of this commit):

- global placement: 16 scan chains (15 of 960 or 961 clk registers, 435
  on hclk, spare flops included), 198,454 supply pins, none off its net;
- placement: worst setup slack +5.6 ps at SS
  (``u_lane[0].u_mac_lane.amplitude[0]`` to ``amp_pp_lo[15]``), the
  walker's code outputs at +8.5 ps and the remap crossbar's queues at
  +9.7 ps, against +9.0 ps for the netlist of commit 5c98888
  (runs/relayout.rst);
- floorplan check on the global placement: every item passes, the
  utilization at 46.16% and ``spare_reach`` with the p stage's nearest
  xor2 spare at 11.2 um against 12 um.
