Engineering change runs
=======================

ECO A and ECO B were made by ``make eco-a`` and ``make eco-b`` (flow file
flow/eco_change.tcl with the recipes eco/eco_a/change.tcl and
eco/eco_b/change.tcl) on the routed database of the closing run
(closure.rst), the database that ``make`` rebuilds at the netlist freeze.
ECO B starts from ECO A's final database. The runs recorded here ran at
eight threads, on the flow files of the commit that records them.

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

New cells are legalized with every other cell locked. The detailed route
then holds every routed net that the change left alone: its wires are
copied as special wires, its own wires are detached, and the net is marked
special, so the router routes the changed nets only and keeps off the rest.
A net with a wire within a micron of a changed net's guides is routed again
with it, because the copies leave out the wires' patches. The held wires
are given back after the route, and the routed database is written before
it is extracted, by a session of its own.

What failed on the way
----------------------

- The first ECO A route ran the router on the whole database. It swept the
  die at the cost of a full route: 35 min and 35 GB for the first pass,
  which ended with 1,452 markers, and a second pass as slow. It was stopped.
  Removing the guides of the untouched nets did not make the sweep faster.
- Holding the untouched nets as special nets stopped the router at the end
  with a segmentation fault in ``updateDbAccessPoints``. Clearing the stored
  pin access of the start database first cured it.
- The router then removed the wires of every net it read, the held special
  nets' included, so the first routed ECO A database had 88 routed nets and
  read hold −36.8 ps at SS with a clock insertion 90 ps short. The held
  wires are now detached during the route and attached again after it, and
  a comparison of every net's wire before and after the route found only
  the 88 changed nets different.
- The route stage's marker report name was not substituted, so the first
  route ended with ODB-0269 after a clean route.
- The first sign-off of ECO A (without the function group) failed ``lvs``
  on eight shorts between changed nets and held nets beside the new cells, where the held copies
  lacked the wires' patches. Routing the nets near the change again (3,658
  for ECO A) removed them.
- The first full sign-off failed ``routing`` (7,000 corner-spacing and end-of-line
  markers over the whole die), ``drc`` (27,024 V1 enclosures on M2 and 1,340
  M3 corner spacings) and ``lvs`` (12 M2 shapes of the database missing
  from the GDS). Extraction reorders the wires of the database it runs on,
  and the route stage wrote its database after extracting it, so every net
  was written in that order. Writing the database first and extracting it
  in a session of its own left every held net's wire as in the base (a
  comparison of all wires found differences on the rerouted nets only).
- A check and reroute of the nets at the router's own markers in the changed
  area, with all nets regular again, was added to remove the corner-spacing
  markers below. Its second detailed route in the same session grew to 49 GB
  and was killed by the kernel, so it was taken out again; the flow file is
  as it was for the recorded ECO A run.
- ECO B's route found hold −24.1 ps at its endpoints and took the repair
  branch (three hold buffers). The incremental global route of that branch,
  on a database whose held nets had lost their guides, left 7,760 nets
  without wires, so ECO B's routed database is unusable and its sign-off was
  not run.
- A clean rebuild of the base from a clone, started beside this work, was
  killed by the kernel for memory in its detailed route, while several
  database sessions of this work ran at once. It was not restarted.

ECO A
-----

``make eco-a`` at eight threads, sign-off by
``signoff run signoff/jasmine_csid_eco_a.toml --record``:

.. code-block:: text

   SIGNOFF FAIL jasmine_csid_eco_a (not signed off): 27 passed; failed: routing, drc
   fail rules/Corner_Spacing/M2: 53 ...  rules/Corner_Spacing/M3: 130 ...
   fail rule/M2.S.6: 11, rule/M3.S.6: 39, rule/M4.S.2: 2

Every marker lies in the lanes' area that the change rerouted (x 115 to
180 um). The router keeps its spacing to the held nets' special wires but
does not apply the corner-spacing rules to them, so rerouted wires end
closer than 20 nm corner to corner to held wires. Equivalence against the
resynthesized patched RTL, the frozen check, bench, gate simulation,
coverage, mutants, LVS, timing, power and IR all pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - Limit
   * - cells added, removed, resized, moved
     - 56, 0, 0, 0
     - added 200, moved 1,119 (1% of the start)
   * - nets routed by the change (flow), nets rerouted (sign-off)
     - 3,746 (88 changed and 3,658 near), 1,706
     -
   * - router markers at the end of the route
     - 0
     - 0
   * - sign-off routing markers, DRC deck markers
     - 215, 52
     - 0
   * - change stage, route stage, finish
     - 26 s, 899 s, 50 s
     -
   * - setup WNS func SS / TT / FF (ps)
     - +19.0 / +169.8 / +244.8
     - ≥ 0
   * - setup WNS shift SS / TT / FF (ps)
     - +408.7 / +554.5 / +632.7
     - ≥ 0
   * - hold WNS SS / TT / FF, both modes (ps)
     - +8.3 / +8.6 / +3.1
     - ≥ 0
   * - p-stage setup slack at SS
     - 158.5 ps (160.9 in the base)
     - ≥ 100 ps
   * - static IR drop
     - 2.96%
     - 3%
   * - power at TT on the workload
     - 110.8 mW
     -

The p stage read 161.0 ps before the neighbours were routed again, so the
incrementer does not lie on the stage's worst path. The own checks on
ECO A's final database passed: scan shift through all 16 chains with 0
mismatches, check_targets 4 of 4 (12.04% SLVT), check_floorplan 9 of 9 and
the four-state reset run on the patched RTL. The views (GDS, netlist, LEF,
Liberty at SS, TT and FF, SPEF per corner, SDC per mode) were written.

ECO B
-----

The change stage made the change on ECO A's final database: 28 cells (five
registers), none removed or moved, 59 nets to route; the random simulation
agreed on four changed registers, five new ones and two ports. The route
stage failed as described above, so ECO B has no routed database, no views
and no sign-off.
