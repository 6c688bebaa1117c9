Release runs
============

Each release is one ``make signoff`` on a clean clone of its commit, from an
empty build folder. Release 2.0 is recorded first.

Release 2.0
-----------

Release 2.0 is commit 7433d74. One ``make signoff`` on a clean clone of that
commit, made under the project's working area so that the locked limits lay
beside it, with an empty build folder, built the spare-island base, ECO A by
spares on it and ECO B by spares on ECO A, with their views, and ran their
sign-offs and own checks. It was started 1 minute into a session. Two hours
into the run, before any sign-off began, signoff/pending of the clone was
replaced by that of commit 9b20e81, which adds the 'tool:' row for ECO B's
``rtl`` check (runs/spares.rst, section ECO B's rtl check). No step of the
flow reads that file, and the base's and ECO A's sign-offs have no row in
it. The run ended ``make signoff rc=0`` after 24,078 s (6 h 41 min).

The run
^^^^^^^

As in release 1.1, the base runs to GDS and views, then ``make -k -j 2
signoff-base eco-a-signoff eco-b-signoff``, with the ECO routes and the
three sign-off runs taking turns on one lock. In its first 70 minutes ECO B's
route and sign-off of the development build ran beside it. During the base's
detailed route a sign-off ``rtl`` check of about 5 GB ran beside it for 20
minutes, and the machine's use peaked at 45,859 MiB of 47 GB, the highest of
the run. CI's ``.ci/run`` on a clean clone of commit e5afe83 ran beside the
base's views and sign-off.

.. code-block:: text

   SIGNOFF PASS jasmine_csid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN jasmine_csid_eco_b (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record
   make signoff rc=0 elapsed=24078 s

Stage times
^^^^^^^^^^^

Wall times from the run's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 272 s
   * - floorplan, power grid, spare islands
     - 9 s, 93 s, 11 s
   * - global placement with scan (4 threads)
     - 1,234 s
   * - placement
     - 462 s
   * - clock tree
     - 913 s
   * - global route
     - 2,645 s
   * - detailed route (14 threads), then the mend stage
     - 4,977 s, 0 markers after eight passes (29,651, 3,901, 2,779, 103,
       13, 3, 3, 0); the mend found no marker (53 s)
   * - repair on the routed database
     - 2,631 s: 11 pins over the slew limit repaired, 119 nets routed
       again, 0 markers
   * - finish, views (three corners)
     - 71 s, 464 s
   * - base sign-off, then own checks
     - 2,071 s, then the own checks beside the ECO steps
   * - ECO A: synthesis, change, route (with its wait for the lock behind
       the base's sign-off), finish, views
     - 291 s, 56 s, 3,458 s (0 markers, 7,336 nets routed again), 72 s,
       434 s
   * - ECO B: synthesis, change, route, finish, views
     - 287 s, 57 s, 1,383 s (0 markers, 9,075 nets routed again), 82 s,
       421 s
   * - ECO A sign-off, ECO B sign-off
     - 1,929 s, 1,951 s
   * - whole run
     - 24,078 s (6 h 41 min)

Global route is not repeatable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every database up to the clock tree had the same SHA-256 as that of the
development build (``synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``3_spares.odb``, ``3_gpl.odb``, ``4_place.odb``, ``5_cts.odb``). The global
route's did not: with the same inputs and the same eight threads, its log
was the same line for line, but the guide of one net differed (10 lines of
``5_grt.guide``). The detailed route then saw 29,651 markers after its
first pass against 29,436, and every later database differs. The figures of
this run are therefore its own, close to but not the same as those of the
development build in runs/spares.rst. In release 1.1's run the global
route's database was not among those compared.

After the release the stage was run again on the release's clock tree
database, from a copy of flow/global_route.tcl that also writes the first
guide and, after each repair step, every instance with its cell, location
and orientation. Two runs side by side at seven threads, a third beside a CI
run and a pair that stopped after the first route all gave the same first
guide. The three whole runs also gave the same instances after every step,
the same figures and the final guide of the development build. The release's ``5_grt.odb`` has the same
instances too. It differs in one net alone:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Guide
   * - ``_005369_``
     - ``u_lane[3].u_mac_lane.ports[0].stored[18]/QN``, ``hold31859/A``,
       ``_124208_/B``
     - across its two gcell columns on M2 in the lower gcell row in the
       release run, on M4 in the upper row in the four others

The difference therefore arises in the incremental global route after the
repair, in one run of five, and not in the placement or repair before it. No
cause was found in the stage's settings, which are the same in every run.
The OpenROAD issue "Global route non-determinism in sky130hd/microwatt"
reports the same kind of fault.

Results
^^^^^^^

Sign-off's ``lock`` compared the project's limits with the locked ones in
each of the three runs and passed (2 of 2). Each revision's own checks
passed on its final database: scan shift through all 16 chains (``SCAN
SHIFT PASS``), targets 4 of 4, floorplan 15 of 15 with the spare rules and
the four-state reset run (``FOUR STATE PASS``). ``frozen`` kept
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` in both changes with no exception, and
``equiv`` passed 6 of 6 in both against the resynthesized patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - ECO A
     - ECO B
   * - setup func SS / TT / FF (ps)
     - ≥ 0
     - +5.8 / +147.4 / +229.8
     - +5.9 / +149.3 / +229.4
     - +5.9 / +147.2 / +229.6
   * - setup shift SS / TT / FF (ps)
     - ≥ 0
     - +371.1 / +530.0 / +615.4
     - +371.2 / +530.1 / +615.4
     - +372.3 / +531.1 / +616.4
   * - hold SS / TT / FF (ps), both modes
     - ≥ 0
     - +13.9 / +15.6 / +3.1
     - +14.4 / +15.2 / +2.1
     - +13.6 / +16.5 / +3.8
   * - static IR drop VDD / VSS
     - ≤ 3% (≤ 2.8% asked of the 2.0 base)
     - 2.12% / 2.45%
     - 2.12% / 2.45%
     - 2.12% / 2.45%
   * - power at TT on the workload
     - –
     - 110.8 mW
     - 110.9 mW
     - 110.9 mW
   * - cells added, removed, resized, moved
     - ≤ 200 added, ≤ 1% moved
     - –
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     - –
     - –
     - 3,777
     - 4,389
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - coverage lines / branches
     - ≥ 90%
     - 97.6% / 94.9%
     - 97.7% / 95.0%
     - 97.8% / 95.3%
   * - mutants all / control
     - ≥ 85% / 70%
     - 96.7% / 90.0%
     - 96.7% / 90.0%
     - 96.7% / 90.0%
   * - spares taken (flow), against 200 added cells
     - ≤ 200
     - –
     - 114: 46 nor2, 20 inv1, 20 nand2, 20 xnor2, 8 xor2
     - 105: 44 inv1, 27 nand2, 17 nor2, 5 aoi21, 4 aoi22, 8 flops
   * - setup at the change's endpoints at SS, hold at FF (flow, func)
     - ≥ 0
     - –
     - +172.8 ps, +30.7 ps
     - +140.7 ps, +21.7 ps
   * - port registers against the mean clk arrival at SS (flow)
     - ≤ 44.4 ps
     - 27.2 ps
     - 28.5 ps
     - 28.2 ps
   * - p-stage setup reserve at SS (flow)
     - ≥ 100 ps
     - 174.3 ps
     - 172.8 ps
     - 172.7 ps
   * - die area
     - ≤ 34,440 um²
     - 34,437 um²
     - 34,437 um²
     - 34,437 um²
   * - SLVT share (scripts/check_targets.tcl)
     - ≤ 32%
     - 12.66%
     - 12.66%
     - 12.66%
   * - utilization at the floorplan, with and without the spares
     - –
     - 46.68%, 45.97%
     - 46.68%, 45.97%
     - 46.68%, 45.97%
   * - latency, vector spacing × lanes (bench)
     - ≤ 7 cycles, ≤ 240
     - 6 cycles, 60 × 4 = 240
     - 6 cycles, 60 × 4 = 240
     - 6 cycles, 60 × 4 = 240

ECO B's ``rtl`` check is open under the 'tool:' row. The run's commit
precedes ``make eco-b-rtl-names``, so the stand-in ran after the ECO B
route, on the run's own final database with the scripts of commit 9b20e81
(scripts/rtl_names.tcl, ``signoff run signoff/jasmine_csid_eco_b.toml
--only rtl -D final=names/6_final``): ``PASS  rtl  7 of 7 items passed``,
with 42 of 42,920 points on random cycles as in the base.

runs/signoff.csv holds the figures that ``--record`` wrote in this run for
all three revisions, and runs/layout.png is the picture of its base. The
views (GDS, netlist, LEF abstract, Liberty at SS, TT and FF, each written in
a session of its own, SPEF at each corner, the SDC of each mode) were built
for all three revisions; none is committed.

Release 1.1
-----------

Release 1.1 is commit f0e84e4. One ``make signoff`` on a clean clone of that
commit, made under the project's working area so that the locked limits lay
beside it as CI has them, with an empty build folder, built and signed off
the base, the amended ECO A and ECO B, their views and their own checks. It
ended ``make signoff rc=0`` after 15,114 s (4 h 12 min).

The run
^^^^^^^

The run is the same as release 1.0's (below): the base to GDS and views,
then ``make -k -j 2 signoff-base eco-a-signoff eco-b-signoff``, with the ECO
routes and the three sign-off runs taking turns on one lock. The machine's
peak use was 40,093 MiB, during the base's detailed route. For its first 70
minutes, from synthesis to the start of the detailed route, testbench builds
of up to three compile jobs ran beside it; after that it ran alone.

.. code-block:: text

   SIGNOFF PASS jasmine_csid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff rc=0 elapsed=15,114 s

Sign-off's ``lock`` check compared the project's limits with the locked ones
in each of the three runs and passed (``PASS  lock  2 of 2 items passed``);
in release 1.0's run it was not applicable. Each revision's own checks
passed on its final database: scan shift through all 16 chains with 0
mismatches (``SCAN SHIFT PASS``), targets 4 of 4, floorplan 9 of 9 and the
four-state reset run (``FOUR STATE PASS``). ``--record`` wrote the same
figures to runs/signoff.csv as those committed for all three revisions, so
the file did not change.

Stage times
^^^^^^^^^^^

Wall times from the run's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 204 s
   * - floorplan, power grid
     - 6 s, 85 s
   * - global placement with scan (4 threads)
     - 1,091 s
   * - placement
     - 351 s
   * - clock tree
     - 453 s
   * - global route
     - 1,586 s
   * - detailed route (14 threads)
     - 4,104 s, 0 violations
   * - ECO stage (no repair needed), finish, views (three corners)
     - 1 s, 53 s, 300 s
   * - base sign-off, then own checks
     - about 21 min, then the own checks beside the ECO steps
   * - ECO A: synthesis, change, route (with its wait for the lock), finish,
       views
     - 202 s, 32 s, 2,059 s, 59 s, 280 s
   * - ECO B: synthesis, change, route, finish, views
     - 205 s, 28 s, 895 s, 57 s, 325 s
   * - ECO A sign-off, ECO B sign-off
     - about 24 min, about 24 min
   * - whole run
     - 15,114 s (4 h 12 min)

The base's stages took longer than in release 1.0's run (detailed route
4,104 s against 3,761 s, global placement 1,091 s against 814 s); their
databases were the same, bit for bit.

Reproducibility
^^^^^^^^^^^^^^^

Every database of the run had the same SHA-256 as the one signed off from
the development build folder: ``synth.v``, ``2_floorplan.odb``,
``3_pdn.odb``, ``3_gpl.odb``, ``4_place.odb``, ``5_cts.odb``,
``5_route.odb`` (b9c809fa...) and ``6_final.odb`` (5dc4eb64...), which are
release 1.0's; ECO A's ``synth.v``, ``5_eco.odb`` (15fa6b30...) and
``6_final.odb`` (5d072527...); and ECO B's ``synth.v``, ``5_eco.odb``
(b2783671...) and ``6_final.odb`` (e15041a8...). The GDS files were not
compared, since a GDS stream holds the time it was written.

Results
^^^^^^^

Figures are sign-off's unless the flow's report is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO A
     - ECO B
   * - setup WNS func SS / TT / FF (ps)
     - +18.7 / +169.3 / +245.1
     - +19.0 / +169.4 / +246.0
     - +19.0 / +169.1 / +244.5
   * - setup WNS shift SS / TT / FF (ps)
     - +408.7 / +554.5 / +632.7
     - +408.7 / +554.5 / +632.7
     - +409.5 / +555.5 / +633.9
   * - setup and hold TNS, every mode and corner
     - 0
     - 0
     - 0
   * - hold WNS SS / TT / FF (ps), both modes
     - +7.5 / +7.9 / +4.6
     - +8.3 / +8.6 / +4.3
     - +9.3 / +8.7 / +4.0
   * - hold at the change's endpoints at FF, func (flow's
       eco_endpoints.txt)
     - –
     - +30.0
     - +19.4
   * - port registers against the mean clk arrival at SS (ps), sign-off
     - 19.7
     - 19.8
     - 19.9
   * - port registers at SS (ps), flow's report: west, east, scan
     - −7.7/+14.8, −5.2/+18.1, −13.8/+19.7
     - −7.7/+15.0, −5.3/+18.7, −13.8/+19.8
     - −7.5/+17.5, −5.4/+19.0, −13.9/+19.9
   * - static IR drop VDD / VSS
     - 2.1153% / 2.9566%
     - 2.1169% / 2.9567%
     - 2.1173% / 2.9567%
   * - routing markers, DRC deck markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - p-stage setup slack at SS, flow's report
     - 160.9 ps
     - 157.6 ps
     - 159.0 ps
   * - cells added, removed, resized, moved (limits 200 added, 1,119 moved)
     - –
     - 60, 0, 0, 0
     - 58, 3, 0, 0
   * - nets rerouted (sign-off's count)
     - –
     - 2,299
     - 3,965
   * - coverage lines / branches
     - 97.6% / 94.9%
     - 97.7% / 95.0%
     - 97.8% / 95.3%
   * - mutants all / control
     - 96.7% / 90.0%
     - 96.7% / 90.0%
     - 96.7% / 90.0%

What each change adds to the static drop on VSS, at the south end of the
beam-bank column: ECO A 0.0001 points (2.9567% against 2.9566%), ECO B
nothing more (2.9567%). The views (GDS, Verilog netlist, LEF abstract, Liberty at
SS, TT and FF, each written in a session of its own, SPEF at each corner,
the SDC of each mode) were built for all three revisions; none is
committed.

Release 1.0
-----------

Release 1.0 is commit 82d835c. One ``make signoff`` on a clean clone of that
commit, with an empty build folder and the machine otherwise idle, built and
signed off the base, ECO A and ECO B, their views and their own checks. It
ended ``make signoff rc=0`` after 13,754 s (3 h 49 min).

The run
^^^^^^^

``make signoff`` builds the base to GDS and views, then runs
``make -k -j 2 signoff-base eco-a-signoff eco-b-signoff``: the base's
sign-off and own checks, ECO A on the base's final database and ECO B on
ECO A's, each with its views, its sign-off (``--record``) and its own checks.
The ECO routes and the three sign-off runs take turns on one lock, since two
of them side by side need more than the machine's 47 GB; the ECO synthesis,
change, finish and view steps run beside them. The machine's peak use over
the whole run was 40.7 GB, during the base's detailed route.

.. code-block:: text

   SIGNOFF PASS jasmine_csid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   make signoff rc=0 elapsed=13754 s

Each revision's own checks passed on its final database: scan shift through
all 16 chains with 0 mismatches (``SCAN SHIFT PASS``), targets 4 of 4
(``check_targets: 4 passed, 0 failed``), floorplan 9 of 9
(``check_floorplan: 9 passed, 0 failed``) and the four-state reset run
(``FOUR STATE PASS``). The figures that ``--record`` wrote to
runs/signoff.csv were the same as the committed ones, for all three
revisions, so the file did not change.

The clone was made outside the project's working area, where sign-off finds
no locked limits to compare, so its ``lock`` check was not applicable. The
lock check was run on the working checkout of the same commit
(``signoff run signoff/jasmine_csid*.toml --only lock``, one run for each of
the three configurations) and passed for all three; CI, which runs the
lock check, passed on the same commit in 1,093 s.

Stage times
^^^^^^^^^^^

Wall times from the run's log. The base stages ran one after another; the
ECO steps overlapped as described above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 172 s
   * - floorplan, power grid
     - 4 s, 57 s
   * - global placement with scan (4 threads)
     - 814 s
   * - placement
     - 281 s
   * - clock tree
     - 372 s
   * - global route
     - 1,657 s
   * - detailed route (14 threads)
     - 3,761 s, 0 violations
   * - ECO stage (no repair needed), finish, views (three corners)
     - 1 s, 59 s, 252 s
   * - base sign-off, then own checks
     - about 21 min (22:41 to 23:02), then about 3 min
   * - base, start to the end of its own checks
     - about 2 h 35 min (9,300 s)
   * - ECO A: synthesis, change, route (with its wait for the lock), finish,
       views
     - 176 s, 28 s, 1,901 s (about 700 s after the base sign-off
       freed the lock), 59 s, 283 s
   * - ECO B: synthesis, change, route, finish, views
     - 169 s, 28 s, 866 s, 52 s, 287 s
   * - ECO A sign-off, ECO B sign-off
     - about 24 min each
   * - whole run
     - 13,754 s (3 h 49 min)

Reproducibility
^^^^^^^^^^^^^^^

Every database of the run had the same SHA-256 as the one that was signed
off earlier from the development build folder: ``synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``3_gpl.odb``, ``4_place.odb``,
``5_cts.odb``, ``5_route.odb`` (b9c809fa...), ``6_final.odb`` (5dc4eb64...),
ECO A's ``5_eco.odb`` (a17281b3...) and ``6_final.odb`` (ba7e61f8...), and
ECO B's ``5_eco.odb`` (c0558452...) and ``6_final.odb`` (bd10e74e...). The
GDS files differ in their bytes, since a GDS stream holds the time it was
written; they were not compared by layer.

Results
^^^^^^^

Figures are sign-off's unless the flow's report is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO A
     - ECO B
   * - setup WNS func SS / TT / FF (ps)
     - +18.7 / +169.3 / +245.1
     - +18.9 / +169.8 / +244.8
     - +18.9 / +168.8 / +244.5
   * - setup WNS shift SS / TT / FF (ps)
     - +408.7 / +554.5 / +632.7
     - +408.7 / +554.5 / +632.7
     - +407.4 / +553.6 / +632.9
   * - setup and hold TNS, every mode and corner
     - 0
     - 0
     - 0
   * - hold WNS SS / TT / FF (ps), both modes
     - +7.5 / +7.9 / +4.6
     - +8.6 / +8.8 / +3.2
     - +8.5 / +8.3 / +3.2
   * - port registers against the mean clk arrival at SS (ps), flow's
       report: west, east, scan
     - −7.7/+14.8, −5.2/+18.1, −13.8/+19.7
     - −8.0/+14.6, −5.2/+17.9, −13.6/+19.4
     - −7.8/+18.5, −5.5/+18.8, −13.9/+19.6
   * - static IR drop VDD / VSS
     - 2.12% / 2.96%
     - 2.12% / 2.96%
     - 2.12% / 2.96%
   * - power at TT on the workload
     - 110.8 mW
     - 110.8 mW
     - 110.8 mW
   * - routing markers, DRC deck markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - p-stage setup slack at SS, flow's report
     - 160.9 ps
     - 158.1 ps
     - 159.3 ps
   * - cells: synthesized, in the layout (taps and fill aside)
     - 91,975, 111,909
     - 92,124, 111,965
     - 91,668, 111,996
   * - cells added, removed, resized, moved (limits 200 added, 1,119 moved)
     - –
     - 56, 0, 0, 0
     - 31, 0, 0, 0
   * - nets routed by the change (flow)
     - –
     - 3,746
     - 8,044

The port-register offsets are the flow's, from each revision's last report
(the base's route report, the ECOs' eco_timing.txt). The views (GDS, Verilog netlist, LEF abstract,
Liberty at SS, TT and FF, SPEF at each corner, the SDC of each mode) were
built for all three revisions; none is committed.
