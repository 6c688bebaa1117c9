Engineering change runs
=======================

ECO A and ECO B are made by ``make eco-a`` and ``make eco-b`` (flow file
flow/eco_change.tcl with the recipes eco/eco_a/change.tcl and
eco/eco_b/change.tcl) on the routed database of the closing run
(closure.rst), the database that ``make`` rebuilds at the netlist freeze.
ECO B starts from ECO A's final database. Each run names the commit whose
flow files made it. The amended changes of release 1.1 were made on the
development build and are recorded first; the runs of release 1.0 (commit
3e356cb) follow, with what failed on the way to them.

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
wires and patches are copied as special wires of a shape that the router
reads as drawn, its own wires are detached, and the net is marked special,
so the router routes the changed nets and keeps off the rest. The path walk
of a wire does not give its patches, so flow/def_patches.py reads them from
the database's DEF. A net with a wire within a micron of a changed net's
guides is routed again with it. The held wires and guides are given back
after the route, and the routed database is written before it is
extracted, by a session of its own.

Release 1.1
-----------

Both changes were amended. ECO A also sets the ID read's revision code to 2,
and ECO B ends a hold with a new RESUME command instead of FLUSH, adds
RESUME's three command bits, and reads revision code 3 (the specification's
Engineering changes section, review findings E5, E8 and E11). Both were made
again from the start: ECO A on the frozen base's final database, ECO B on
the amended ECO A's. The recipes gained the new read bits. The revision
code is ORed or ANDed into ``ahb_hrdata[8]`` and ``[9]`` ahead of their port
buffers, like the status bits, and RESUME's pending bit into ``[3]``. The
command sender's registers are copied from the patched netlist with the
cones of the new registers. The route stage and everything after it are as
in release 1.0. A new report, flow/eco_endpoints.tcl, times the change's own
endpoints (D of the changed and new registers, the scan inputs that the
splice moved and the changed ports) in one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - ECO B
     - Limit
   * - cells added, removed, resized, moved (sign-off)
     - 60, 0, 0, 0
     - 58 (55 and three hold buffers), 3, 0, 0
     - added 200, moved 1,119
   * - registers changed, added (flow)
     - 48, 0
     - 9, 8
     -
   * - gates reused, dead gates recycled (flow)
     - 0, 0
     - 14, 8
     -
   * - nets routed by the change (flow), nets rerouted (sign-off)
     - 4,706, 2,299
     - 8,837, 3,965
     -
   * - router markers after each pass
     - 2,182, 311, 191, 10, 5, 5, 6, 0
     - 3,355, 406, 215, 8, 1, 1, 0
     - 0 at the end
   * - change stage, route stage, finish (s)
     - 27, 821, 55
     - 31, 967, 56
     -
   * - setup WNS func SS / TT / FF (ps)
     - +19.0 / +169.4 / +246.0
     - +19.0 / +169.1 / +244.5
     - ≥ 0
   * - setup WNS shift SS / TT / FF (ps)
     - +408.7 / +554.5 / +632.7
     - +409.5 / +555.5 / +633.9
     - ≥ 0
   * - hold WNS SS / TT / FF (ps), both modes
     - +8.3 / +8.6 / +4.3
     - +9.3 / +8.7 / +4.0
     - ≥ 0
   * - hold at the change's endpoints at FF, func / shift (ps,
       flow/eco_endpoints.tcl)
     - +30.0 / +89.8
     - +19.4 / +19.4 (``hold_level/SI``)
     - ≥ 0
   * - setup at the change's endpoints at SS, func (ps)
     - +157.6 (``scaled_amplitude[11]``)
     - +196.4 (``ahb_hrdata[8]``)
     - ≥ 0
   * - hold repair before the route: endpoints, placed, repaired (ps)
     - 48, +27.5, no repair
     - 33, −1.5, +15.6 with three buffers
     -
   * - p-stage setup slack at SS (flow's report)
     - 157.6 ps
     - 159.0 ps
     - ≥ 100 ps
   * - port registers against the mean clk arrival at SS, worst (sign-off)
     - 19.8 ps of 493
     - 19.9 ps of 493
     - 44.4 ps
   * - static IR drop VDD / VSS (sign-off)
     - 2.117% / 2.957%
     - 2.117% / 2.957%
     - 3%
   * - coverage lines / branches, mutants all / control (sign-off)
     - 97.7% / 95.0%, 96.7% / 90.0%
     - 97.8% / 95.3%, 96.7% / 90.0%
     - 90%, 85% / 70%

Sign-off's lines for the two revisions, from the development build
(``make eco-a-signoff`` and ``make eco-b-signoff``, recorded):

.. code-block:: text

   SIGNOFF PASS jasmine_csid_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on both final databases: scan shift through all 16
chains with 0 mismatches, check_targets 4 of 4, check_floorplan 9 of 9 and
the four-state reset run on the patched RTL. The views were written for
both. The static drop on VSS is 2.9567% of VDD in both revisions against
2.9566% in the base's release run, at the same point at the south end of the
beam-bank column (20.7 mV at ``beam_bank[0]``), so ECO A adds 0.0001% there
and ECO B nothing more. On VDD the drop is 2.1153% in the base, 2.1169%
with ECO A and 2.1173% with ECO B.

ECO B's eight new registers joined the nearest leaves of their clocks and
chains: the clk chains 12 and 13 grew to 903 and 904 registers and the hclk
chain 15 from 411 to 417, and scan shift passed through all of them. The
worst hold endpoint of the change at FF is the hclk chain's splice into
``hold_level/SI`` (+19.4 ps); the route stage had put three buffers in
front of the endpoints that placement estimates gave −1.5 ps. Mutants left
the same three survivors in both revisions as in the base (numbers 11, 99
and 103, doc/verification.rst).

A rehearsal of the release run followed, on a clean clone of commit c2fcfcc
under the working area, so that sign-off found the locked limits and compared
them. Its build folder started with the base's stages copied from release
1.0's run (runs/release.rst), whose databases are the frozen base's bit for
bit; ``make signoff`` then rebuilt the stale reports and views of the base
and ran everything after them. It is not the release run, which must start
from an empty folder.

.. code-block:: text

   SIGNOFF PASS jasmine_csid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jasmine_csid_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended without error, and the own checks of all three
revisions passed. Both changes' ``5_eco.odb`` and ``6_final.odb`` had the
same SHA-256 as on the development build. ECO A's route took 2,401 s there,
including its wait for the base's sign-off, and ECO B's waited for ECO A's
sign-off in the same way. A clean-clone ``.ci/run`` ran beside the rehearsal's
first hour and passed 7 of 7 in 1,576 s.

The release run, one ``make signoff`` on a clean clone of commit f0e84e4
from an empty build folder with the locked limits beside it, then gave
SIGNOFF PASS for all three revisions with the lock compared, in 15,114 s, and
made every database of both changes again bit for bit (release.rst). ECO A's
route took 2,059 s there, with its wait for the lock, and ECO B's 895 s.

What failed on the way to 1.1:

- The first ECO B change, tried on the release 1.0 ECO A database while the
  new ECO A was routing, stopped in its random simulation:
  ``eco: 1 registers or ports take another function than in the netlist:
  {ahb_hrdata[9]}``. That database had no revision code 2 in bit 9; on the
  new ECO A database the same recipe agreed on every register and port.
- ECO B's first patch let a flush end a hold, as in release 1.0. The review
  of the amended section (E11) showed a flush taken one clk cycle after a
  mismatch ends a hold of 0.89 ns, which ``u_hold_sync`` misses. The patch
  was changed before ECO B was synthesized for the route, so no layout was
  made of the first patch; the testbench's existing hold tests, which ended
  holds with 0x5, were changed to 0xC and 0xD.
- The first sign-off of the amended ECO B failed ``frozen``: ``fail
  placement: 3 changes: _134393_ (removed), _166447_ (removed), _166448_
  (removed)``. The three gates computed the command sender's start and queue
  from two command bits. The copied cones of the three-bit sender left them
  without a reader, and the change stage removes such gates rather than
  leave them dead. They are listed under ``except`` in ECO B's ``[frozen]``
  table with that reason; no start cell moved.
- The next sign-off failed ``rtl``: ``96 of 14023 registers' next states
  differ from the RTL: cw_addr[0], ...`` with ``9 registers of the final
  netlist have no partner: u_lane[0].u_mac_lane.amp_pp_hi[17], ...,
  u_walker.beam_step[0] and 4 more``. For this revision the check went on
  from its first read of the RTL to an optimised one (its folder holds
  ``read_slang-optimised``, which ECO A's and release 1.0's do not), and
  there the walker's step table has no registers. Synthesis folds that table,
  a case on ``rank_m1`` and ``beams_code``, into a ROM whose read port takes
  in those two registers, so ``beam_step`` and ``tap_step`` are registers of
  the netlist only. Why the check left its first read for this revision was
  not found. With the two RTL registers listed under ``[[retimed]]`` the
  check passed, but it says that 25 of the registers behind them
  (``cw_addr`` bits among them) never changed in its 64 random runs, so the
  rtl check leaves them unjudged. They are judged by ``equiv``, which proves
  the final netlist equal to the resynthesized patched RTL, and by the
  testbench on the netlist (``gatesim``).
- ``make eco-b`` stopped after the route at the revision's design.json,
  because the release 1.0 bench patch of ECO B no longer applied on the
  amended ECO A bench. The new bench patch was in place for the sign-off.

What failed on the way to 1.0
-----------------------------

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
  near nets again (commit cab0623).
- Markers of ECO B's run of commit cab0623 (which carry ECO A's) were read
  against the DEF of its routed database: all eight end-of-line spacing
  markers, two of the M4 corner-spacing markers and the M4 short. At each
  one, a patch (a short RECT that the router adds at a via or a line end)
  of one of the two nets lies on the marker's layer within 0.15 um, and the
  other net's wire or via stands at end-of-line or corner spacing from it,
  or on it. The held copies left the patches out, so the router could not
  see them. The other markers were not read one by one; that the next run
  left none supports the same cause for them. The shorts of commit 57d7673
  were of another kind: in the five read in full, a changed net's via
  stood on a held M2 wire, where the near nets were no longer routed again. Commit 3e356cb therefore
  holds the patches and keeps routing the near nets again; its runs are
  below.
- ECO B's first route found hold −24.1 ps at its endpoints, and its repair
  branch ran a second route in the same session. Its incremental global
  route, on a database whose held nets had lost their guides, left 7,760 nets
  without wires. With the guides kept, the second route stopped on DRT-0218,
  a released net whose guide no longer covered a pin. Hold is now repaired
  before the single route.
- ECO B's run of commit cab0623 (on ECO A's f8d001d database) ended
  ``SIGNOFF FAIL jasmine_csid_eco_b: 25 passed; failed: routing, drc, lvs,
  electrical``: 106 routing markers (49 of them ECO A's) and 4 M4.S.2 deck
  markers of the same kind, one M4 short between a rerouted via and a held
  patch, and ``ahb_hwdata[2]`` read by a copied gate ahead of its input
  buffer. Commit 7f4f660 connects such a cone to the buffer's output.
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

ECO A's route, run again at fourteen threads on the same change database,
passed through the same markers (1,704, 250, 142, 6, 1, 1, 0) and wrote a
``5_eco.odb`` with the same SHA-256 as at eight threads (a17281b3...), in
678 s against 1,099 s, with a peak of 21.5 GB. ECO B's route at fourteen
threads did the same (3,093, 366, 210, 11, 3, 2, 2, 0 markers; c0558452...)
in 853 s against 1,424 s, with a router peak of 27.1 GB. The ECO routes
therefore run at fourteen threads (``ECO_ROUTE_THREADS``).

The release run (release.rst), a clean clone of commit 82d835c built from
an empty folder by one ``make signoff``, wrote both revisions' ``5_eco.odb``
and ``6_final.odb`` with the same SHA-256 as the signed-off runs below, and
signed off both again (``SIGNOFF PASS``, 28 passed each, with ``lock`` not
applicable in that clone). ECO A's route took about 700 s there once it had
the lock, ECO B's 866 s.

ECO A, release 1.0
------------------

``make eco-a`` at eight threads (flow files of commit 3e356cb), sign-off by
``make eco-a-signoff`` (``signoff run signoff/jasmine_csid_eco_a.toml
--record``, then the own checks):

.. code-block:: text

   SIGNOFF PASS jasmine_csid_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  routing      6 of 6 items passed
   PASS  drc          4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed

The first sign-off run of this database ended ``SIGNOFF FAIL ... failed:
routing, drc`` only because nothing failed under the pending rows of the
f8d001d run any more: 0 routing markers and 0 DRC deck markers. With the
rows removed, the run above signed it off. Sign-off counted 1,730 nets
rerouted against the base's database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - Limit
   * - cells added, removed, resized, moved
     - 56, 0, 0, 0
     - added 200, moved 1,119 (1% of the start)
   * - nets routed by the change (flow)
     - 3,746 (88 changed and 3,658 near), with 173,647 held patches
     -
   * - router markers at the end of the route
     - 0 (1,704 after the first pass)
     - 0
   * - sign-off routing markers, DRC deck markers
     - 0, 0 (49 and 2 at commit f8d001d)
     - 0
   * - change stage, route stage, finish
     - 33 s, 1,099 s, 63 s
     -
   * - setup WNS func SS / TT / FF (ps)
     - +18.9 / +169.8 / +244.8
     - ≥ 0
   * - setup WNS shift SS / TT / FF (ps)
     - +408.7 / +554.5 / +632.7
     - ≥ 0
   * - hold WNS SS / TT / FF (ps), both modes
     - +8.6 / +8.8 / +3.2
     - ≥ 0
   * - p-stage setup slack at SS (flow's report)
     - 158.1 ps (160.9 in the base)
     - ≥ 100 ps
   * - static IR drop VDD / VSS, power at TT on the workload
     - 2.12% / 2.96%, 110.8 mW
     - 3%
   * - coverage lines / branches, mutants all / control
     - 97.7% / 95.0%, 96.7% / 90.0%
     - 90%, 85% / 70%
   * - peak memory, route stage and sign-off
     - 17 GB (run of commit f8d001d, not measured again), 22 to 27 GB
       (whole machine)
     - 47 GB on the machine

The figures are sign-off's, except the route figures and the p-stage slack,
which are the flow's. The worst setup path at SS is
``u_lane[1].u_mac_lane.im_re_high[1]`` to ``term_im[24]``; the worst hold
endpoint at FF is ``u_lane[2].u_mac_lane.params[16]/SI`` from
``lane_vec_user[39]``, as in the base. The own checks on ECO A's final
database passed: scan shift through all 16 chains with 0 mismatches,
check_targets 4 of 4 (12.04% SLVT), check_floorplan 9 of 9 and the
four-state reset run on the patched RTL. The views (GDS, netlist, LEF,
Liberty at SS, TT and FF, SPEF per corner, SDC per mode) were written,
one session a corner.

ECO B, release 1.0
------------------

``make eco-b`` at eight threads on ECO A's signed-off database (flow files
of commit 3e356cb), sign-off by ``make eco-b-signoff``:

.. code-block:: text

   SIGNOFF PASS jasmine_csid_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  routing      6 of 6 items passed
   PASS  drc          4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  frozen       7 of 7 items passed

The change stage made the change with 28 cells (five registers), none
removed or moved, 59 nets to route; the random simulation agreed on four
changed registers, five new ones and two ports. The copied cone of the HOLD
clear now reads ``ahb_hwdata[2]`` behind its input buffer (commit 7f4f660),
which the earlier run had failed at ``electrical``. The route stage timed
the 19 endpoints at −15.5 ps of hold on placement estimates, put three
``BUFx2`` hold buffers in front of them (+15.2 ps), and routed once:
+11.2 ps of hold at the endpoints after extraction. A first start of this
route beside ECO A's sign-off run took the machine to its 47 GB and was
stopped by the kernel; the route above ran alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO B
     - Limit
   * - cells added, removed, resized, moved
     - 31 (28 and three hold buffers), 0, 0, 0
     - added 200, moved 1,119 (1% of the start)
   * - nets routed by the change (flow)
     - 8,044 (62 changed and 7,982 near), with 166,185 held patches
     -
   * - router markers at the end of the route
     - 0 (3,093 after the first pass)
     - 0
   * - sign-off routing markers, DRC deck markers
     - 0, 0 (106 and 4 at commit cab0623)
     - 0
   * - change stage, route stage, finish
     - 29 s, 1,424 s, 51 s
     -
   * - setup WNS func SS / TT / FF (ps)
     - +18.9 / +168.8 / +244.5
     - ≥ 0
   * - setup WNS shift SS / TT / FF (ps)
     - +407.4 / +553.6 / +632.9
     - ≥ 0
   * - hold WNS SS / TT / FF (ps), both modes
     - +8.5 / +8.3 / +3.2
     - ≥ 0
   * - hold at the change's endpoints: placed, repaired, routed (ps, flow)
     - −15.5, +15.2, +11.2
     - ≥ 0
   * - p-stage setup slack at SS (flow's report)
     - 159.3 ps
     - ≥ 100 ps
   * - static IR drop VDD / VSS, power at TT on the workload
     - 2.12% / 2.96%, 110.8 mW
     - 3%
   * - coverage lines / branches, mutants all / control
     - 97.8% / 95.3%, 96.7% / 90.0%
     - 90%, 85% / 70%

The figures are sign-off's, except the route figures and the p-stage slack,
which are the flow's. Sign-off counted 3,573 nets rerouted against ECO A's
database. Equivalence against the resynthesized patched RTL (both patches),
bench (12 runs), gate simulation and crossings pass as well.

The own checks on ECO B's final database passed, run by
``make eco-b-signoff`` after the command: scan shift through all 16 chains
with 0 mismatches (chain 12 grew from 902 to 903 registers and the hclk
chain 15 from 411 to 415), check_targets 4 of 4 (12.04% SLVT),
check_floorplan 9 of 9 and the four-state reset run on the patched RTL. The
views were written, one session a corner.
