Engineering change runs
=======================

ECO A and ECO B were made by ``make eco-a`` and ``make eco-b`` (flow file
flow/eco_change.tcl with the recipes eco/eco_a/change.tcl and
eco/eco_b/change.tcl) on the routed database of the closing run
(closure.rst), the database that ``make`` rebuilds at the netlist freeze.
ECO B starts from ECO A's final database. The runs recorded here ran at
eight threads. The flow files of commit cab0623 are those of commit f8d001d
for the layout of a change, and commit 7f4f660 changes only how a copied
cone reads an input port (ECO B below); each run below names the commit
whose flow files made it.

How a change is made
--------------------

The patched RTL is synthesized as the base is, and the netlist change is
then made on the routed database by query. A copy of the resynthesized
cones was tried first (eco_a_trial.rst) and rebuilt the whole p adder, so
both revisions now use a recipe of their own:

- ECO A puts an incrementer of 14 cells a lane on bits 10 to 17 of
  ``amp_pp_lo``, ahead of the frozen adder. The registers give QN, so the
  incrementer works on inverted bits. Every functional reader of a bit moves
  to the incremented bit, and the scan path stays on the register.
- ECO B gates ``job_valid`` at the four readers whose logic leads only to
  walker registers, ORs the hold into the D input of ``flushed``, and ORs
  STATUS bits 9 and 10 into ``ahb_hrdata`` ahead of their port buffers. The
  cones of the five new registers are copied from the patched netlist, with
  11 of their 34 gates matched to existing gates and shared. Each new register
  joins the nearest leaf of its clock and is spliced into the nearest chain.

Each change is checked before routing by a random simulation of 2,048
register values: every changed register, every new register and each
changed port must give the patched netlist's function.

New cells are legalized with every other cell locked. The route stage then
times the change's endpoints on placement estimates (both corners loaded)
and, where hold is under 15 ps, the margin that the base's global route
keeps, puts a buffer in front of the endpoint and legalizes it the same way.
The detailed route holds every routed net that the change left alone: its
wires are copied as special wires of a shape that the router reads as
drawn, its own wires are detached, and the net is marked special, so the
router routes the changed nets only and keeps off the rest. A net with a
wire within a micron of a changed net's guides is routed again with it,
because the copies leave out the wires' patches. The held wires and guides
are given back after the route, and the routed database is written before
it is extracted, by a session of its own.

What failed on the way
----------------------

- The first ECO A route ran the router on the whole database. It swept the
  die at the cost of a full route: 35 min and 35 GB for the first pass,
  which ended with 1,452 markers, and a second pass as slow. It was stopped.
- Holding the untouched nets as special nets stopped the router at the end
  with a segmentation fault in ``updateDbAccessPoints``. Clearing the stored
  pin access of the start database first cured it.
- The router removed the wires of every net it read, the held special nets'
  included. The held wires are now detached during the route and attached
  again after it.
- Extraction reorders the wires of the database it runs on, and a database
  written after it failed the DRC deck (27,024 V1 enclosures on M2) and LVS.
  The database is now written first and extracted in a session of its own.
- The first recorded ECO A sign-off (commit acc489a) failed ``routing``
  (215 markers) and ``drc`` (52). The held copies were special wires of
  shape NONE, which the router reads as extended by half a width at both
  ends, beyond the path shape that already holds the extension. It therefore
  saw a parallel run where a rerouted wire ended diagonally beside a held
  wire's true end. Of the 215 markers, 176 paired a rerouted net with a held
  one, 38 paired two nets whose wires kept their length and via count, and
  none paired two rerouted nets. Copies of a shape that the router reads as
  drawn (commit f8d001d) removed every M3 marker and every M2 and M3 deck
  marker: 49 routing and 2 DRC markers were left (ECO A below).
- The 49 markers still pair a rerouted net with a held one, 28 of them on
  M4 and 11 of those with a clock net. Holding every untouched net with its
  patches (read from the database's DEF) and routing only the 88 changed
  nets (commit 57d7673) cut the route from 1,216 s to 357 s and left 12
  routing markers, but 8 of them were M2 shorts between changed and held
  nets, which also failed LVS. Sign-off of that run: ``SIGNOFF FAIL
  jasmine_csid_eco_a: 26 passed; failed: drc, lvs; open: routing``, where
  ``drc`` failed only because nothing failed under its pending row. The
  cause of the shorts was not found, so the flow went back to routing the
  near nets again (commit cab0623). The figures that runs/signoff.csv holds
  for ``jasmine_csid_eco_a`` come from that run, the last one recorded.
- ECO B's first route found hold −24.1 ps at its endpoints, and its repair
  branch ran a second route in the same session. Its incremental global
  route, on a database whose held nets had lost their guides, left 7,760 nets
  without wires. With the guides kept, the second route stopped on DRT-0218,
  a released net whose guide no longer covered a pin. Hold is now repaired
  before the single route.
- A check of the rerouted area with the router's own checker
  (``drt::check_drc`` on 110 x 131 um) needed more than 47 GB and was killed
  by the kernel twice, so the flow has no own check of it; sign-off's
  ``routing`` check judges the area.

Reproducibility
---------------

A clean clone of commit 261c240 was built from an empty build folder at the
start of this work and stopped at its global route, to give the ECO runs
the memory. Its ``synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``3_gpl.odb``, ``4_place.odb`` and ``5_cts.odb`` had the same SHA-256 as the
closing run's. ECO A's route, run twice on the same inputs, wrote a database
with the same SHA-256 both times.

ECO A
-----

``make eco-a`` at eight threads (flow files of commit f8d001d), sign-off by
``signoff run signoff/jasmine_csid_eco_a.toml --record``:

.. code-block:: text

   SIGNOFF OPEN jasmine_csid_eco_a (not signed off): 27 passed; open: routing, drc
   fail rules/Corner_Spacing/M2: 21, rules/Corner_Spacing/M4: 11,
        rules/Lef58EolKeepOut/M4: 12, rules/Lef58SpacingEndOfLine/M4: 4,
        rules/Metal_Spacing/M4: 1
   fail rule/M4.S.2: 2 at (157.39, 14.56), (157.35, 14.56)

The run was OPEN rather than FAIL because the pending rows of the earlier
run still stood; its markers are those that signoff/pending now names.
Every marker lies in the lanes' rerouted area (x 114 to 178 um, and one at
x 73 um). Equivalence against the resynthesized patched RTL, the frozen
check, bench, gate simulation, coverage, mutants, LVS, timing, power, IR,
clocks and the SDC checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - Limit
   * - cells added, removed, resized, moved
     - 56, 0, 0, 0
     - added 200, moved 1,119 (1% of the start)
   * - nets routed by the change (flow)
     - 3,746 (88 changed and 3,658 near)
     -
   * - router markers at the end of the route
     - 0
     - 0
   * - sign-off routing markers, DRC deck markers
     - 49, 2
     - 0
   * - change stage, route stage, finish
     - 33 s, 1,216 s, 68 s
     -
   * - setup WNS func SS / TT / FF (ps)
     - +19.0 / +169.4 / +244.9
     - ≥ 0
   * - setup WNS shift SS / TT / FF (ps)
     - +408.7 / +554.5 / +632.7
     - ≥ 0
   * - hold WNS func SS / TT / FF (ps)
     - +8.8 / +8.4 / +3.1
     - ≥ 0
   * - p-stage setup slack at SS
     - 159.3 ps (160.9 in the base)
     - ≥ 100 ps
   * - static IR drop, power at TT on the workload
     - pass (under 3%), 110.8 mW
     - 3%
   * - peak memory, route stage and sign-off
     - 17 GB, 22 to 27 GB (whole machine)
     - 47 GB on the machine

The timing figures are the flow's report of the same database, one session
a mode and corner. The own checks on ECO A's final database passed: scan
shift through all 16 chains with 0 mismatches, check_targets 4 of 4 (12.04%
SLVT), check_floorplan 9 of 9 and the four-state reset run on the patched
RTL. The views (GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF per
corner, SDC per mode) were written.

ECO B
-----

``make eco-b`` at eight threads on ECO A's final database (flow files of
commit cab0623), sign-off by
``signoff run signoff/jasmine_csid_eco_b.toml --record``:

.. code-block:: text

   SIGNOFF FAIL jasmine_csid_eco_b (not signed off): 25 passed;
        failed: routing, drc, lvs, electrical
   fail routing: 106 markers (M2 corner spacing 41, end-of-line keep-out 6;
        M3 end-of-line keep-out 3; M4 corner spacing 14, end-of-line keep-out
        30, end-of-line 8, spacing 2; M5 corner spacing 1; M4 short 1)
   fail rule/M4.S.2: 4, at (157.39, 14.56), (157.35, 14.56), (133.22, 99.76) and 1 more
   fail lvs shorts: _076686_ to net17263 (M4 at 122.536, 84.348 um)
   fail electrical port_buffers: ahb_hwdata[2] meets logic with no buffer

The change stage made the change with 28 cells (five registers), none
removed or moved, 59 nets to route; the random simulation agreed on four
changed registers, five new ones and two ports. The route stage timed the
19 endpoints at −15.5 ps of hold on placement estimates, put three
``BUFx2`` hold buffers in front of them (+15.2 ps), and routed once:
+11.5 ps of hold at the endpoints after extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO B
     - Limit
   * - cells added, removed, resized, moved
     - 31 (28 and three hold buffers), 0, 0, 0
     - added 200, moved 1,119 (1% of the start)
   * - nets routed by the change (flow)
     - 7,696 (62 changed and 7,634 near)
     -
   * - router markers at the end of the route
     - 0
     - 0
   * - sign-off routing markers, DRC deck markers
     - 106 (49 of them ECO A's), 4
     - 0
   * - change stage, route stage, finish
     - 29 s, 1,270 s, 55 s
     -
   * - setup WNS func SS / TT / FF (ps)
     - +19.0 / +168.9 / +244.7
     - ≥ 0
   * - setup WNS shift SS / TT / FF (ps)
     - +407.3 / +553.9 / +633.4
     - ≥ 0
   * - hold WNS func SS / TT / FF (ps)
     - +9.0 / +8.3 / +3.2
     - ≥ 0
   * - hold at the change's endpoints: placed, repaired, routed (ps)
     - −15.5, +15.2, +11.5
     - ≥ 0
   * - p-stage setup slack at SS
     - 159.5 ps
     - ≥ 100 ps

The timing figures are the flow's report of the same database, one session
a mode and corner. The routing markers include ECO A's 49, which
ECO B's start database carries; the rest lie where ECO B's 7,696 rerouted
nets meet held ones, across the die, since ECO B's changed nets run from
the walker to the AHB block. The single short, on M4 between a rerouted near
net (``_076686_``) and a held one (``net17263``), was not diagnosed. The port-buffer failure is the
recipe's: the copied cone of the HOLD clear read ``ahb_hwdata[2]`` ahead of
its input buffer. Commit 7f4f660 connects such a cone to the buffer's
output; it was tried on the change stage alone (the port keeps only its
buffer, the random simulation agrees, 28 cells), and ECO B was not routed
or signed off again.

Equivalence against the resynthesized patched RTL (both patches), the
frozen check (31 cells added, none moved, 0 changes to ports, clock tree,
placement, pins and outline), bench (12 runs), coverage (97.8% lines, 95.3%
branches), mutants (96.7%, control 90.0%), gate simulation, crossings,
timing in both modes at every corner, clocks, power (110.8 mW) and IR drop
(2.12% VDD, 2.96% VSS) pass. Sign-off counted 3,469 nets rerouted against
ECO A's database.

The own checks on ECO B's final database passed: scan shift through all 16
chains with 0 mismatches (chain 12 grew from 902 to 903 registers and the
hclk chain 15 from 411 to 415), check_targets 4 of 4 (12.04% SLVT),
check_floorplan 9 of 9 and the four-state reset run on the patched RTL.
They ran by hand, with the commands of ``make eco-b-checks``, because after
commit 7f4f660 make would first have made both revisions again. The views
were written.
