First routed pass and its sign-off run
======================================

The first pass through clock tree, routing and fill used the flow at commit
1051182 (placement with setup repair, the clock tree, global route, a
detailed route of 6,449 s at eight threads) and the RTL before the register
naming fixes. Its finished database went through a whole
``signoff run signoff/jasmine_csid.toml`` (about 21 minutes at ten cores,
not recorded, since the layout was not the one to be handed off). This
record keeps what that run decided.

Flow figures
------------

Timing in ps from the flow's own sessions, one a mode and corner, at SS
(slow), TT (typical) and FF (fast).

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS (slow)
     - func hold WNS (fast)
     - shift hold WNS (slow)
     - Other
   * - clock tree (after repair)
     - −34.1
     - 0.0
     - −35.1
     - clk mean arrival 378.8 ps at SS, port registers within
       −14.1/+24.5 ps of it
   * - global route (after repair)
     - −23.7 (clk group)
     - 9.3
     - –
     - zero overflow; M2 40.6%, M3 35.9%, M4 20.0% used
   * - detailed route
     - −9.7
     - −4.3
     - −33.3
     - 0 router violations; 109,454 cells, 12.9% SLVT, 51.8%
       utilization

Sign-off run on that database
-----------------------------

Passed: lock, size, structure, bench, design, crossings, equiv, coverage,
mutants, gatesim, placement, grid, routing, macros, lvs, corners,
exceptions, constrained, clocks, sdc, electrical, goals. Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - The tool's line
     - Diagnosis
     - Fix (commit)
   * - parasitics, power, ir
     - ``304 of 108744 loaded nets have no or partial parasitics
       (unrouted or open?): vec_tdata[206], ...``; ``the parasitics do not
       fit the layout (pin vec_tuser[13]:24 not found)``
     - synthesis named each output register after its port
       (``vec_tdata[11]``), and the SPEF reader took the inner node
       ``vec_tdata[11]:12`` of the port's net for pin 12 of that register
     - output registers take the suffix ``_reg`` in synthesis (afa68ff);
       on a renamed copy of the same database parasitics and power passed
   * - rtl
     - ``208 of 14014 registers' next states differ from the RTL:
       u_walker.fields[1][0], ...``
     - synthesis kept the walker's 16 x 7 field array as a memory and
       widened it to two 56-bit words, so ``fields[1][0]`` of the netlist
       was word 8 of the RTL; the names paired the wrong registers
     - the array is marked ``mem2reg`` (afa68ff); the RTL check then
       passed 7 of 7 on a trial netlist
   * - slack
     - ``hold/shift/SS: -0.03905 ns, rst_n to
       u_reset_sync.u_sync.first_stage/D``; ``hold/func/FF: -0.000385 ns,
       lane_rd_addr[10]/QN to u_beam_banks.beam_bank[0].sram.macro/addr_in[4]``
     - the flow repaired hold in ``func`` only, where ``rst_n`` has no hold
       check; in ``shift`` the same wire is a clk input. The func bound of
       888 ps on ``rst_n`` counted the input delay's clock latency, which
       left 8.6 ps of setup, so no hold delay fitted
     - the flow times that hold, the bound is two periods, and an ECO
       stage repairs setup and hold on the routed database (56f7337)
   * - drc
     - ``rule/M7.W.2: 26 of 'Max. horizontal width of M7 : 640nm' at
       (130.95, 42.08) ...``
     - M6 and M8 straps both run east-west, and the stacked vias between
       them left an M7 bar along each M8 strap, 26 in all
     - M7 gets its own north-south straps and M6 reaches M8 at their
       crossings (56f7337)
   * - ir (on the renamed copy)
     - ``drop/VSS: 4.1743 % (at most 3), 29.2 mV at
       u_beam_banks.beam_bank[11].sram.macro``; VDD 2.80%
     - every hot spot sits on a beam-bank SRAM: a 6 um tall SRAM had M6
       straps of only one net over it (M6 every 10 um), so its ground
       current ran along the 0.12 um M5 straps
     - M5 straps 0.216 um, M6 every 2.5 um (56f7337); the flow's own
       estimate went from 3.82/6.18% to 2.18/3.80% (VDD/VSS) on the same
       placement
   * - record
     - ``runs/signoff.csv has no row for jasmine_csid``
     - no recorded run yet
     - the release run records it

Setup at sign-off passed in both modes at every corner on this database
(worst +0.76 ps, func at SS), although the flow's own session read
−9.7 ps. Power at TT with the workload's activity was 110.8 mW.

Grid experiments
----------------

The grid variants were judged on the placed database of the same run with
the flow's own static analysis (default activity, SS, feeds at the bumps),
each rebuilt by pdngen on that placement; VDD / VSS worst drop:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop (%)
   * - as routed: M5 0.12 um, M6 every 10 um, M6 to M8 stacked
     - 3.82 / 6.18
   * - M7 straps every 5 um a net, M6 to M8 through them
     - 4.15 / 6.29
   * - M7 straps every 2.5 um a net
     - 3.95 / –
   * - M7 every 5 um, M6 every 5 um
     - 3.08 / 5.11
   * - M7 every 5 um, M6 every 5 um, M5 0.216 um
     - 2.39 / 4.29
   * - M7 every 5 um, M6 every 2.5 um, M5 0.216 um (taken)
     - 2.18 / 3.80

The flow's estimate read about 1.4 times sign-off's on the routed database
(6.18% against 4.17% for VSS), since its default activity is higher than
the workload's.
