Full pass from a clean checkout
===============================

``make signoff`` on a fresh clone of commit 56f7337, whose flow files are
those of the commits after it up to the ECO stage, which came from commit
e10f0bc before the run reached it (no earlier stage reads that file). The
back end ran at eight threads, placement at four.

Stage figures
-------------

Timing in ps at SS (slow), TT (typical) and FF (fast) from the flow's own
sessions; the clock tree and routed rows take one session a mode and
corner, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - func setup WNS (slow)
     - Hold WNS (worst corner)
     - Other
   * - synthesis
     - 224
     - –
     - –
     - 91,975 cells, 13,948 registers, 10.1% SLVT, 14,118 um2
   * - floorplan, grid
     - 7, 83
     - –
     - –
     - core 260.28 x 129.06 um, starting utilization 45.97%; the flow's
       own drop estimate at placement 2.13% VDD, 3.51% VSS
   * - placement with setup repair
     - 1,477
     - +4.0
     - −0.1 (ideal clocks)
     - 93,332 cells, 4.5% SLVT
   * - clock tree and repair
     - 362
     - +2.0
     - +9.1 (func, FF); shift +9.6 (FF)
     - clk mean arrival 394.7 ps at SS; 12.3% SLVT
   * - global route and repair
     - about 720
     - −2.8 (clk group)
     - +9.7
     - zero overflow; M2 40.4%, M3 37.0%, M4 19.3% used
   * - detailed route
     - 8,083
     - +13.5
     - +0.6 (func, FF); shift +1.8 (FF)
     - 0 router violations after 35,466 in the first pass; 108,790 cells,
       utilization 51.4%
   * - ECO
     - 105
     - +13.5
     - +0.6
     - nothing missed in the stage's session, so nothing was repaired
   * - fill and GDS
     - 47
     - –
     - –
     - runs/layout.png

Port registers against the mean clock arrival after routing, lowest and
highest offset in ps (func, slow): west 12.5/25.7, east −25.2/34.4, north
−2.5/5.0, resets −2.5/16.2, scan −45.0/29.8.

The denser grid cost the detailed router about a quarter more time than the
first routed pass (8,083 s against 6,449 s), with more violations after
each early pass (5,748 against 4,757 after the second).

Sign-off run
------------

``signoff run signoff/jasmine_csid.toml --record`` on that database, in
both modes at SS, TT and FF (runs/signoff.csv). Its last line::

   SIGNOFF FAIL jasmine_csid (not signed off): 26 passed; failed: slack,
   clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items, as the tool printed them::

   fail hold/func/FF: -0.002357 ns (at least 0), scan_in[0] to
     u_walker.cache_data[0][19]/SI; 1 of 28701 endpoints miss
   fail hold/shift/FF: -0.002357 ns (at least 0), scan_in[0] to
     u_walker.cache_data[0][19]/SI; 1 of 28702 endpoints miss
   fail port_skew/func/SS/clk: 0.044959 ns (at most 0.0444),
     u_lane[2].u_mac_lane.im_re_low[14]/CLK at 0.326, mean 0.371;
     2 of 492 port registers over

Diagnosis. The hold path runs from ``scan_in[0]`` through three hold
buffers to the first register of chain 0, which sits on a late branch; the
flow's ECO session read +0.6 ps on the same database and, with no miss in
its view, left the database as routed. The two registers over the skew
bound end scan chains and drive ``scan_out`` in func; the clock tree
balances them as plain leaves, 45 ps ahead of the mean. Neither is
repaired yet: a hold margin in the ECO stage and a buffer on those two
registers' clock pins, then a reroute, are the next steps.

Figures: setup slack func +13.5 / +165.4 / +242.5 ps and shift +408.3 /
+555.2 / +633.7 ps at SS / TT / FF; hold +16.5 / +4.7 / −2.4 ps in both
modes; IR drop 2.12% VDD and 2.95% VSS (worst at beam-bank SRAMs 5 and 0);
power 110.5 mW at TT on the workload run (macros 78.9 mW, clock 10.4 mW,
leakage 2.4 mW); 0 judged DRC markers (138,973 in rules that stock blocks
break too, not judged); 0 opens and shorts; 549,110 um of wire; clock-pin
slew 28.2 ps at TT; clock latency 371 ps at SS.

Own checks after the command: scan shift of all sixteen chains passed
(0 mismatches); the target check passed 4 of 5 (108,790 cells in the layout
over the ceiling of 100,000); the floorplan check passed 9 of 9; the
four-state reset run passed.
