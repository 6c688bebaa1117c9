Layout of the new walker: first release run
===========================================

``make signoff`` ran on a clean clone of commit 5c98888 (the walker at one
chunk a cycle, the lanes mapped in an abc run of their own), from an empty
build folder, without the locked limits beside it, so ``lock`` was not
applicable. It built the base and ECO A and stopped ECO B at its change.
No revision is signed off.

.. list-table:: Base, flow reports (func, SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - synthesis
     - 191 s
     - –
     - –
     - 98,413 cells, 14,847.6 um²
   * - floorplan and spares
     - 116 s
     - –
     - –
     - 48.30% without the spares, 49.27% with them
   * - global placement
     - 1,496 s
     - –
     - –
     - 207,812 supply pins, 0 off their nets
   * - placement
     - 350 s
     - +9.0
     - −0.2
     - –
   * - clock tree
     - 705 s
     - +10.6
     - +9.0
     - east port registers −4.3 to +42.0 ps at SS, clock pin slew 65.3 ps at TT
   * - global route
     - 3,666 s
     - +2.2
     - +14.4 (SS)
     - 0 overflow
   * - detailed route (14 threads)
     - 5,660 s
     - +18.1
     - +5.4
     - 0 violations after eight passes, nothing for the mend stage
   * - repair on the routed database
     - 1 s
     - +18.1
     - +5.4
     - nothing to repair

.. image:: relayout.png
   :width: 640

The picture is drawn by flow/finish.tcl from the base's final database.

The base's sign-off ended with ``SIGNOFF FAIL jasmine_csid (not signed off):
25 passed; failed: rtl, clocks``. Timing passed at every corner (setup
+18.1 ps, hold +5.4 ps), and so did IR drop, power (112.5 mW at TT on the
workload), DRC, LVS, routing, the grid, equivalence and the netlist
simulation (24 of 24). The failures:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 904 s
           fail slew/func/TT: 69.023 ps (at most 60), u_lane[2].u_mac_lane.amp_pp_lo[5]/CLK; 1 of 14864 pins over
   FAIL  rtl          4 of 6 items passed, 1019 s
           fail registers: 2019 of 14770 registers' next states differ from the RTL: u_remap_xbar.rank_m1, bw_addr[0], ...
           note: 56 registers of the RTL have no partner: u_part1_parser.write_pointer[1], u_part1_parser.write_pointer[0], ...
           note: 53 registers of the final netlist have no partner: _136579_, _136580_, ...

The own checks on the final database: scan shift and the four-state run
passed, the target check passed with the utilization as a listed miss, and
the floorplan check failed ``spare_reach``, since lane 2's p stage was
placed up to y = 98 um, north of the arith islands, 13.0 to 14.2 um from
the nearest xnor2, nand2, nor2 and inv1 spares (12 um allowed).

ECO A took its spares and routed in 2,603 s. Its sign-off failed only
``clocks``, on the same pin (66.1 ps), and its ``rtl`` passed 7 of 7 on the
same cells with the patched RTL.

The cause of the base's ``rtl`` failure has not been found. Run again
alone on the same database (``signoff run --only rtl``, 671 s), it gave the
same result. Its points.txt lists one register that differs
(``u_remap_xbar.rank_m1``), 2,018 that it could not match, and the same
names, among them ``u_part1_parser.write_pointer[0]`` to ``[2]``, once as
only in the RTL and once as only in the final netlist, although the final
netlist holds those registers under exactly those names.

ECO B's change stopped before any edit:

.. code-block:: text

   eco: 15 registers rewired, 17 gates reused, 7 dead gates recycled, 0 cells added, 0 removed
   Error: eco_change.tcl, 1173 eco: 8 registers or ports take another function than in the netlist:
   u_walker.dropped {u_walker.group1_fields[6]} {u_walker.bitmap1_offset[7]} ... {pr_slot[0]}

The gating of ``take_job`` reaches registers that the recipe does not yet
list as changed, so the random comparison with the patched netlist fails.

Causes and fixes
----------------

The clock pin slew comes from a cluster of one register that the tree
builder left without a leaf buffer, hung on a branch net 34 um from its
driver with twelve leaf buffers. flow/cts.tcl now moves every register
found on a branch net to the nearest leaf buffer of the same branch.

The late east port registers are the descriptor queue's entries and output
registers, under clock gates whose subtrees are a level deeper than the
leaves around them. The balancing cannot climb above a gate, so
flow/cts.tcl now feeds such a gate from one buffer further up and keeps the
move only where its port registers come nearer the mean.

Both were run again on this run's placement (clock tree only):

.. code-block:: text

   cts: u_lane\[2\].u_mac_lane.amp_pp_lo\[5\] moved from branch clknet_2_0_0_u_lane\[2\].u_mac_lane.lane_clk to clkbuf_leaf_47_u_lane\[2\].u_mac_lane.lane_clk
   cts: clock gate u_desc_pipe.queue\[0\].u_entry_gate.u_icg fed one buffer up, its port registers +20.5 ps at most, +40.9 before
   cts: clock gate u_desc_pipe.queue\[1\].u_entry_gate.u_icg fed one buffer up, its port registers +19.4 ps at most, +42.1 before
   cts: clock gate u_desc_pipe.queue\[2\].u_entry_gate.u_icg fed one buffer up, its port registers +17.6 ps at most, +41.1 before
   cts: port registers after balancing, east 385 registers, lowest -4.4 ps, highest +38.8 ps

The clock tree then closed at +10.6 ps setup and +9.0 ps hold, as before,
and the worst clock pin slew at TT fell from 65.3 ps to 29.0 ps (36.4 ps at
SS).
The east side still reaches +38.8 ps at ``u_egress.output_valid``, an
ungated register, against the 30 ps of the integration notes (the sign-off
allows 44.4 ps).

flow/islands.tcl gains a row of six arith islands at y = 92 um beside the
lanes' p stages (124 islands, 338.1 um², 1.01% of the core). On the run's
netlist, global placement then put every p-stage register within 8.5 um of
each listed spare type, and the floorplan check passed 14 items with the
utilization as its one listed miss.

Second run, to the clock tree
-----------------------------

``make signoff`` on a clean clone of commit 2f0c1b7, with both fixes, was
stopped at the start of global route. Its clock tree:

.. list-table:: Clock tree, second run (func)
   :header-rows: 1

   * - Figure
     - First run (5c98888)
     - Second run (2f0c1b7)
   * - setup WNS at SS, hold WNS at FF (ps)
     - +10.6, +9.0
     - +15.4, +9.5
   * - east port registers against the mean clk arrival at SS (ps)
     - −4.3 to +42.0
     - −5.0 to +34.2
   * - worst clock pin slew at TT (ps)
     - 65.3
     - 23.8
   * - p-stage setup reserve at SS (ps)
     - 150.8
     - 160.8

Its placement closed at +8.9 ps setup and +0.1 ps hold. The east port
registers still exceed the 30 ps of the integration notes by 4.2 ps.

Third run, stopped after the clock tree
---------------------------------------

``make signoff`` on a clean clone of commit c1bee30, whose synthesis put
147 clock gates in place of hold multiplexers, reached the clock tree and
was stopped there: the tree builder joined the registers' tree to the
gates' tree through a chain of delay buffers, and hold missed by up to
91.9 ps after the stage's repair (runs/synthesis.rst).

Fourth run, on the present flow
-------------------------------

``make signoff`` on a clean clone of commit d808a60 (synthesis without
clock gates of its own, abc relaxed and unbuffered), in a clone beside
the locked limits. Commits after d808a60 that touch no input of a stage
that had run were pulled into the clone while it ran: ECO B's gating of
the job take at the take gate's valid input (73ae6fe), records and the
dropped 'tool:' row (69b0e78), and the repair of clock pin slew on the
routed database (flow/eco.tcl, below), which reached the clone before its
eco stage.

.. list-table:: Base, flow reports (func, SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - synthesis
     - 167 s
     - –
     - –
     - 90,307 cells, 14,186.6 um²
   * - floorplan, grid and spares
     - 114 s
     - –
     - –
     - 46.33% without the spares, 47.34% with them
   * - global placement
     - 454 s
     - –
     - –
     - no supply pin off its net
   * - placement
     - 426 s
     - −2.4
     - +0.3
     - ideal clocks
   * - clock tree
     - 546 s
     - +15.0
     - +9.8
     - east port registers −15.3 to +29.1 ps, scan port registers up to
       +37.0 ps; amplitude sum +141.4 ps; clock pin slew 53.4 ps at TT
       (lane 3's ``ports[0].stored``); 12.7% SLVT
   * - global route
     - 2,103 s
     - +0.5
     - +13.3 (SS)
     - 0 overflow, M2 at 51.3% of its resource

The lanes' ``ports[0].stored`` registers hang on a branch buffer of their
weight gate's subtree, which has no leaf buffers, so flow/cts.tcl's move to
a leaf buffer does not apply. flow/eco.tcl, the repair on the routed
database, now also repairs when the route's clock pin slew at TT is over
55 ps (the sign-off allows 60 ps; the first run's route added 3.7 ps
between the clock tree and sign-off): it doubles each BUFx12 of the tree
that drives a register over the limit, scaled from TT to the session's
corners by the ratio of the worst pins, and the nets of the resized cells
are routed again with every other wire held. On the first run's routed
base (clock pin slew 69.0 ps at TT) it sized up
``clkbuf_2_0_0_u_lane[2].u_mac_lane.lane_clk``, whose register read
76.5 ps against a threshold of 61.0 ps at SS, and touched 137 nets; that
trial was stopped in its detailed route, at 39 GB, to leave the memory to
this run's detailed route, so its final slew is not known.

The detailed route took 4,255 s and ended its eighth pass with no marker,
so the route mend had nothing to do. The routed base met setup by +28.8 ps
at SS and hold by +4.8 ps at FF, and flow/eco.tcl found nothing to repair
(its clock pin slew was 44.7 ps at TT).

.. list-table:: Fourth run, sign-off (setup at SS, hold at FF, func)
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Other
   * - base
     - ``SIGNOFF PASS jasmine_csid: 28 passed``
     - +28.8
     - +4.8
     - port registers 39.1 ps over the mean clk arrival (limit 44.4),
       clock pin slew 44.7 ps at TT, IR drop 2.12% / 2.46%, 113 mW,
       ``rtl`` 7 of 7
   * - ECO A
     - ``SIGNOFF FAIL``, ``electrical`` 11 of 13
     - +30.6
     - +3.6
     - 114 spares taken, 6,964 nets routed again in 2,525 s
   * - ECO B
     - ``SIGNOFF FAIL``, ``electrical`` 11 of 13
     - +29.8
     - +4.7
     - 99 spares taken, 12,393 nets routed again in 2,931 s, ``rtl`` 7 of 7

The own checks passed on all three databases (scan shift through the 16
chains, SLVT share, starting utilization 46.33%, placed cells, floorplan
with the spare rules, four-state reset run). ECO B's ``rtl`` passed 7 of 7
with 44 of 45,262 compare points left to its random runs
(``u_walker.pick_passes[1]``, ``u_walker.pick_run1_end[0]``,
``start_lane[2]`` and 41 more) and only the eight registers on spare flops
under ``[[retimed]]``. ``make eco-b-rtl-names`` failed: on the copy whose
spare flops carry their registers' names, 1,357 of 14,796 registers
differed, starting at ``u_remap_xbar.rank_m1``, and 33 registers of the RTL
went unpaired although the netlist holds registers of the same names
(``u_part1_parser.buffered[0]``). Escaping the brackets of the two renamed
registers with indexes did not change the result.

Both ECOs failed on one net. ``u_beam_banks.beam_bank[0].word[8]``, an
SDFHx1 in the beam bank column, drives four read-multiplexer NAND2 cells
44 um away through its QN, and the ECO routes, which route again every net
near the change, gave it 18.4 fF of wire:

.. code-block:: text

   _089441_/B     0.320000    0.323006   -0.003006 (VIOLATED)
   _088569_/B     0.320000    0.322970   -0.002970 (VIOLATED)
   _089005_/B     0.320000    0.322865   -0.002865 (VIOLATED)
   _088081_/B     0.320000    0.322786   -0.002786 (VIOLATED)

The base's worst slew at SS was 0.300 ns, on the same kind of net
(``word[4]``), so a reroute's few percent of wire took this one over.
flow/eco.tcl now keeps the routed base's slews within 90% of the limit: it
repairs when the worst slew at SS is over 0.288 ns, with
``repair_design -slew_margin 10``, and since a repair also repairs hold
with its 10 ps margin, the thin hold at FF is widened at the same time.
On this base the check reads 93.7%, and the repair buffered three nets and
put 18 hold buffers on 19 endpoints. The base is laid out again from its
eco stage in the fifth run (below).

Fifth run, from the base's eco stage
------------------------------------

The fourth run's clone took commit 07a4c92 and ran again from the eco
stage. The slew check read 93.7% of the limit, so flow/eco.tcl repaired:
``repair_design`` found three nets over 90% and buffered them, and
``repair_timing -hold`` put 18 buffers on 19 endpoints. 267 nets were
touched, and with the nets near them 20,276 were routed again, in 4,477 s
for the stage, ending with no marker.

.. list-table:: Base eco stage, before and after (func)
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - setup WNS at SS (ps)
     - +28.8
     - +24.9
   * - hold WNS at FF (ps)
     - +4.8
     - +5.3
   * - worst slew at SS against the limit
     - 93.7%
     - at most 90% on the repaired nets
   * - port registers after the mean clk arrival at SS (ps)
     - +39.1 (``pr_rdata[41]``)
     - +44.6 (``pr_rdata[41]``)
   * - cells, fill and taps aside
     - 120,705
     - 120,726

The reroute took the clock arrival of ``pr_rdata[41]``, the register that
feeds ``scan_out[0]`` and the last of chain 0, 5.5 ps later, and the base's
sign-off failed on it alone:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1095 s
           fail port_skew/func/SS/clk: 0.044611 ns (at most 0.0444),
           pr_rdata[41]/CLK at 0.3877, mean 0.3431; 1 of 493 port registers over

Every check that had run by then passed, ``electrical`` 13 of 13 among
them. The run was stopped there, before the routing check and the ECOs.

The register hangs on ``clknet_leaf_2_clk_regs`` in the south-west corner,
where every leaf of that part of the tree arrives 38 to 50 ps after the
mean, so no nearby leaf was early enough to take it. Its leaf buffer adds
48.7 ps at SS and sits 1.3 um from it. The new stage flow/port_clocks.tcl,
between the eco stage and the finish, moves a port register more than
40 ps late from its leaf net to the net that feeds its leaf buffer
(``clknet_5_8_0_clk_regs``, 58 ps of slew at SS there) and routes the two
nets again with every other wire held. Its worst hold path, to
``u_walker.cache_data[2][41]``, had 30.2 ps at FF against the 26.5 ps that
the leaf buffer adds there. The run went on from that stage.

Sixth run, the whole flow again
-------------------------------

``make signoff`` on a clean clone of commit 6bbf135, in a clone beside the
locked limits, from an empty build folder on a new machine. Before its
global route started, the clone took commit 7fcf177, whose global route
repairs slew and load to within 90% and 95% of Liberty's limits
(``repair_design -slew_margin 10 -cap_margin 5``), the rule that
flow/eco.tcl applies on the routed database, and commit 76b7f1b, which
changes only the specification. Every stage therefore ran from the files of
commit 76b7f1b. Synthesis, the floorplan and the clock tree gave the same
figures as the fourth run.

.. list-table:: Base, flow reports (func, SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - synthesis
     - 211 s
     - –
     - –
     - 90,307 cells, 14,186.6 um²
   * - floorplan, grid and spares
     - 113 s
     - –
     - –
     - 46.33% without the spares, 47.34% with them
   * - global placement
     - 502 s
     - –
     - –
     - 211,888 supply pins, none off its net
   * - placement
     - 479 s
     - −2.4
     - +0.3
     - ideal clocks
   * - clock tree
     - 599 s
     - +15.0
     - +9.8
     - scan port registers up to +37.0 ps; clock pin slew 53.4 ps at TT
   * - global route
     - 2,065 s
     - +0.5
     - +11.5 (SS)
     - 0 overflow; ``repair_design`` found 8 nets over 90% of the slew
       limit and put 16 buffers on them
   * - detailed route (14 threads), then the mend stage
     - 4,846 s, 86 s
     - +29.3
     - +5.9
     - 0 markers after eight passes (32,841, 4,878, 3,679, 154, 4, 1, 0);
       120,715 cells, fill and taps aside
   * - repair on the routed database
     - 107 s
     - +29.3
     - +5.9
     - worst slew 89.4% of its limit at SS, clock pin slew 44.0 ps at TT:
       nothing to repair
   * - port register clocks
     - 115 s
     - +29.3
     - +5.9
     - no port register over 40 ps after the mean (scan −18.4 to +38.0 ps,
       west −12.1 to +28.5, east −21.0 to +28.5 at SS): nothing moved
   * - finish, views (three corners)
     - 67 s, 392 s
     - –
     - –
     - –

With the margin at global route the detailed route left the worst slew at
SS at 89.4% of the limit, under the 90% at which flow/eco.tcl repairs, so
the eco stage took 107 s where the fifth run's took 4,477 s, and no port
register came near the 40 ps at which flow/port_clocks.tcl moves one.

.. image:: layout.png
   :width: 640

The picture is drawn by flow/finish.tcl from the base's final database.

Sign-off
^^^^^^^^

The sign-offs and the ECO routes took turns on one lock; ECO A's route ran
ahead of the base's sign-off. The eco and port register stages ran a second
time, with the same results, before the base's sign-off, since each had
copied its database with the source's date (mended in commit fca10f2,
which the run did not take).

.. code-block:: text

   SIGNOFF PASS jasmine_csid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off against the fourth and fifth runs (func; setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - Fourth run, base
     - Fifth run, base
     - Sixth run, base
     - Fourth run, ECO A / ECO B
     - Sixth run, ECO A / ECO B
   * - verdict
     - PASS, 28 passed
     - FAIL, ``clocks``
     - PASS, 28 passed
     - FAIL / FAIL, ``electrical``
     - PASS, 29 passed / PASS, 29 passed
   * - setup WNS (ps)
     - +28.8
     - +24.9
     - +29.3
     - +30.6 / +29.8
     - +29.0 / +30.2
   * - hold WNS (ps)
     - +4.8
     - +5.3
     - +5.9
     - +3.6 / +4.7
     - +5.0 / +5.7
   * - worst slew at SS (ns, limit 0.32)
     - 0.300
     - at most 0.288
     - 0.286
     - 0.323 / 0.323
     - 0.293 / 0.293
   * - port registers after the mean clk arrival at SS (ps, limit 44.4)
     - 39.1
     - 44.6
     - 38.0
     - passed / passed
     - 37.0 / 37.1
   * - clock pin slew at TT (ps, limit 60)
     - 44.7
     - –
     - 44.0
     - –
     - 44.8 / 48.5
   * - IR drop VDD / VSS (%)
     - 2.12 / 2.46
     - –
     - 2.12 / 2.46
     - –
     - 2.12 / 2.46 both
   * - cells, fill and taps aside
     - 120,705
     - 120,726
     - 120,715
     - –
     - 120,715 / 120,715

The base's worst setup path runs from ``dsc_tready`` to a descriptor queue
entry's clock gate enable, its worst hold at FF from lane 1's
``amp_pp_hi[17]`` to a beam bank word's scan input. Power is 113.0 mW at
TT on the workload. ``rtl`` passed 7 of 7 on the base, with 44 of 45,238
compare points left to its random runs.

ECO A took 114 spares (20 inv1, 20 xnor2, 46 nor2, 8 xor2, 20 nand2) and
added, removed, resized and moved no cell (``cells_added`` 0 of at most
200, ``cells_moved`` 0 of at most 1,207 in the sign-off's goals); 6,946
nets were routed again in 1,398 s with no marker, and ``frozen`` found no
change to the base layers, the placement or the clock tree. Its ``rtl``
passed 7 of 7 with 45 compare points left to random runs.

The own checks passed on the base, ECO A and ECO B: scan shift through the 16
chains (960, 960, 961, 961, 960, 961, 961, 960, 961, 961, 961, 961, 960,
961, 961 and 435 registers), SLVT share 12.36%, starting utilization
46.33%, all 120,715 cells placed, the floorplan check with the spare rules
(15 of 15) and the four-state reset run.

ECO B on ECO A took 99 spares (8 flops, 41 inv1, 23 nand2, 18 nor2, 5
aoi21, 4 aoi22), reused 19 gates and recycled 8, and added, removed,
resized and moved no cell (``cells_added`` 0 of at most 200,
``cells_moved`` 0 of at most 1,207); 12,773 nets were routed again in
2,902 s with no marker, and ``frozen`` found no change to the base layers,
the placement or the clock tree. Its worst setup at SS is +30.2 ps and its
worst hold at FF +5.7 ps, its clock pin slew 48.5 ps at TT. Its ``rtl``
check passed 7 of 7 with only the eight registers on spare flops under
``[[retimed]]``, leaving 43 of 45,262 compare points to its random runs
(``u_walker.pick_passes[1]``, ``start_lane[2]``, ``start_lane[3]`` and 40
more). ``make eco-b-rtl-names``, which is not part of ``make signoff``, was
not run on it.

``make signoff`` thus laid out the base, ECO A and ECO B once and signed
off all three at every corner and mode.
