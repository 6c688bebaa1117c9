Spare islands and trials of the changes
=======================================

The 2.0 base places spare islands before global placement (flow/spares.tcl,
table in flow/islands.tcl) and strengthens the ground grid. Both changes
are then made by spares on a candidate base before it is routed
(``make eco-trials``), and the islands or the base are changed where a trial
misses.

First attempt
-------------

Global placement stopped after the spares stage with ``scan: 134 registers
on '', which no chain serves``. The stage had connected only pins of signal
type, and a flop's CLK pin is of clock type, so no spare flop had a clock.
The stage now connects the clock pin to the root net of the flop's clock.

Candidate 1
-----------

With 83 islands, the floorplan check on a global placement of the stage's
output put the walker's farthest instance 20.1 um from an ``oai21`` spare,
against 20 um. The walker's cells reach x = 99 um and its islands stopped at
x = 56 um, so two walker islands were added at x = 80 um.

The trials on the candidate's clock tree (commit fe11e84):

.. list-table::
   :header-rows: 1

   * - Change
     - Spares taken
     - Setup at endpoints (ps)
     - Hold at endpoints (ps)
     - Delay cells
   * - ECO A
     - 114
     - +154.4
     - +19.8
     - 0
   * - ECO B on it
     - 105 (8 flops)
     - +178.8
     - +32.9
     - 0

At twice the need the p stage lacked ``nor2`` (40 taken, 72 in its islands)
and the register file lacked ``inv1`` and ``nand2``, so the arith islands got
a fourth NOR2 and the control islands six INV and seven NAND2. The two stages
of ``u_hold_sync`` took flops of two islands 9 um apart, so a synchronizer's
second stage now takes the other flop of its first stage's island.

Equivalence by name
-------------------

Sign-off's ``equiv`` on the trial ECO B failed: 13 registers and 3 outputs
differed, all of them the new registers or their readers. The taken flops
kept their spare names, with only their output nets named after the
registers. The same layout with the eight flops renamed passed 6 of 6, which
shows that the check pairs registers by instance name. Renaming the flops
would break ``frozen`` (M5), so the patched netlist that ``equiv`` reads
names the new registers after their spares instead (flow/spare_names.py).
On the trial layout that passed 6 of 6, ``crossings`` passed 8 of 8 on the
output net names, and ``frozen`` with ``base_layers``, ``placement`` and
``clock_tree`` passed 7 of 7 against the trial ECO A.

The ``rtl`` check, which compares with the patched RTL itself, failed on the
same trial with 2,537 registers and 3 outputs differing, since the eight
spare flops had no partner by name and everything they feed went unmatched.
With the eight RTL registers listed under ``[[retimed]]`` it passed 7 of 7,
with 42 of 42,919 compare points resting on random cycles, as in the base.
With the flops renamed instead, ``base_layers`` still passed, but
``placement`` and ``clock_tree`` failed on eight removed and eight added
cells, as M5 says.

Ground grid
-----------

The static VSS drop read 2.96% at the south end of the bank column in
release 1.1, 31 um from the nearest ground bump. Variants of the grid were
rebuilt on release 1.1's final database and solved with the layer and via
resistances, feed points and instance powers of its sign-off, which the
unchanged grid reproduced exactly:

.. list-table::
   :header-rows: 1

   * - Ground grid
     - VSS drop
     - VDD drop
   * - release 1.1
     - 2.957%
     - 2.115%
   * - one more M7 ground strap per 5 um over the core
     - 2.690%
     - 2.115%
   * - one more M6 ground strap per 2.5 um over the core
     - 2.727%
     - –
   * - two more M7 and one more M6 ground strap over the core
     - 2.323%
     - 2.115%
   * - two more M7 over the bank column, one more M6 over the south 40 um
     - 2.45%
     - 2.12%

M9 carried about 40% of the drop on the worst path, M4 (the SRAM's own
straps) 16% and M8 14%. M8 and M9 are at the kit's 2 um maximum width, and
another M9 strap near a bump would add a feed point, so the ground grid took
the last row, which keeps the new straps to the region that needs them.

Candidate 2
-----------

With 85 islands (236.2 um², 0.70% of the core), the floorplan check passed
15 of 15 on the clock tree database, with the farthest spares at 11.2 um of
the p stage (12 allowed), 13.8 um of the register file (15) and 18.1 um of
the walker (20). The p stage read 163.8 ps of setup slack after the tree.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares taken
     - Setup at endpoints (ps)
     - Hold at endpoints (ps)
     - Delay cells
   * - ECO A
     - 114
     - +150.9
     - +26.0
     - 0
   * - ECO B on it
     - 104 (8 flops)
     - +178.5
     - +29.3
     - 0

The spares taken per region are in the specification, section Sizing. The
register file's 48 inverters cover 1.33 times the 36 that both changes take
there, short of twice the need.

Base route
----------

Candidate 2 reached global routing with no overflow and −11.4 ps of setup
(TNS −22.9 ps) and +14.0 ps of hold at SS after the stage's repairs, against
−4.1 ps and +12.9 ps for release 1.1's base, which gained 23 ps by the
detailed route.

Its first detailed route, at fourteen threads, was stopped by the kernel
28 minutes in, at 38 GB, while two sign-off test runs of the trials stood
beside it. The second, alone on the machine, went through the first four
passes as release 1.1's did (19,155, 3,310, 2,285 and 84 markers against
18,119, 3,246, 2,254 and 85), but then held 24 markers from the fifth pass
on, where release 1.1's fell to 0 by the eighth. Its stubborn-tile passes
grew from 35 GB to 45 GB, and the kernel stopped it in the eighth.

A third route, at ten threads and with a marker report after every pass,
took 37.2 to 40.3 GB in its first passes, as at fourteen threads, and 25 to
26 minutes a pass against about 18, so the thread count does not bound the
router's memory. It came to the same 24 markers after its seventh pass:

.. list-table::
   :header-rows: 1

   * - Marker after pass 7
     - Count
   * - M3 spacing between VSS and a signal net
     - 16
   * - M3 spacing between VDD and a signal net
     - 1
   * - M2 spacing between a lane's gated clock net and VDD
     - 2
   * - M2 end-of-line keep-out, VSS and a signal net
     - 1
   * - shorts (one with VSS)
     - 2
   * - rechecks
     - 2

The supply shapes on M3 are the landing pads of the M2-to-M5 via stacks,
which release 1.1's grid has too. No marker of pass 7 names a spare, a tie
net or an M2 access obstruction, although 205 of the 3,728 markers of the
first pass did. The markers lie from x = 53 to 250 um, not in the south band
or the bank column where the new ground straps are. The route was stopped
in its eighth pass at the end of the session.

.. list-table::
   :header-rows: 1

   * - Route of candidate 2
     - Threads
     - Markers after passes 0 to 3
     - Memory
     - End
   * - first
     - 14
     - –
     - 38 GB at 28 min
     - stopped by the kernel, test runs beside it
   * - second
     - 14
     - 19,155, 3,310, 2,285, 84, then 27, 25, 24, 24
     - 35 to 45 GB
     - stopped by the kernel in pass 8
   * - third
     - 10
     - 19,155, 3,310, 2,285, 84, then 24 after pass 7
     - 37.2 to 40.3 GB
     - stopped in pass 8 at the end of the session

Cause of the 24 markers
-----------------------

All 16 M3 spacing markers against VSS of the second and third routes named
scan-enable nets (the ``net*`` fanout tree of ``scan_en``), each at the SE
pin of an ``SDFHx1``. That pin's M2 bar runs along the bottom of the cell,
36 to 54 nm above its edge, and in the five markers examined the flop stood
with the bar under the M3 landing pad of a VSS via stack from M2 to M5, so
that vias up from the bar came within the M3 spacing of the pad. The router cannot move a cell,
and its ninth pass, the second on stubborn tiles, grew past the machine's
memory.

The route stage now stops after eight passes (flow/route.tcl), and a new
stage, flow/route_mend.tcl, mends what
is left, in at most three rounds of one session each: every marker at a pin
moves that pin's cell along its row to the nearest free sites where the
pin's shapes keep 0.1 um from every supply M3 pad, or, with no free sites in
the row, lets the legalizer place it from eight sites away with its old
sites blocked. The moved cells' nets lose their wires and are routed again
with only their near neighbours, every other wire held (flow/held_routes.tcl,
the procedure of the changes' routes). The base's timing repair on the
routed database (flow/eco.tcl) routes the same way now, in place of a full
pass of the router over the die.

The stage was tried on release 1.1's routed base (the database of its
release run) with markers written by hand: a marker away from any pin
rerouted its two nets with 1,208 neighbours, and two markers at SE pins
under VSS pads moved one flop four sites along its row and the other, whose
row was full, by the legalizer to the next row; each round ended with 0
markers, in about 19 minutes a round, mostly the router's pin access, with
a peak of 12.7 GB.

Real markers came later, from candidate 3's global route (development
build) routed with ``-droute_end_iter 5`` in a scratch folder. The router
ran passes 0 to 5, with the counts of the whole route up to there (29,436,
3,811, 2,892, 108, 9 and 2), in 3,699 s. Both markers left were M3 spacing
to a VSS pad at the SE pin of an ``SDFHx1``, the case that the mend was
written for. One round cleared them in 1,428 s:

.. code-block:: text

   markers_before 2
   moved u_lane\[0\].u_mac_lane.ports\[11\].stored\[0\] SDFHx1_ASAP7_75t_L 246.186 32.670 to 245.970 32.670, for Metal Spacing at 247.140 32.909 on M3
   still_under_pad u_lane\[0\].u_mac_lane.ports\[11\].stored\[0\]
   moved u_lane\[2\].u_mac_lane.im_im_low\[6\] SDFHx1_ASAP7_75t_L 173.124 14.850 to 173.340 14.850, for Metal Spacing at 174.204 15.089 on M3
   still_under_pad u_lane\[2\].u_mac_lane.im_im_low\[6\]
   cells_moved 2
   nets_rerouted 10
   violations 0

Each flop moved four sites, to the nearest free sites, which still left its
pin under the pad, and the reroute of its 10 nets with 3,986 neighbours
cleared the markers all the same. The timing of the mended database was not
run.

The same trial showed that ``-droute_end_iter`` names the last pass, not the
number of passes: 5 ran six. The route stage had it at 8, so a route with
markers left after pass 7 would have gone on to pass 8, the one that ran out
of memory on candidate 2. It is now 7. Candidate 3 on the development build
and the release 2.0 run reached 0 markers in pass 7 and stopped there, so the
change leaves their routes as they were. The stage with 7, run again on the
development build's global route at fourteen threads, gave the same counts
after each of the eight passes and a ``5_drt.odb`` byte for byte the same
as the one written with 8 (3,586 s).

Candidate 3
-----------

The control islands hold nine inv1 in place of six, so the register file's
islands hold 72, twice the 36 that both changes take there. The spares are
1,993 (238.3 um², 0.71% of the core), and utilization is 46.68% with them
and 45.97% without (base flow of commit 1a029c0, development build).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree (one session a mode and corner)
     - setup +7.0 ps at SS (func), hold +9.3 ps at FF, p stage +172.5 ps
   * - global route
     - no overflow; setup −13.8 ps (TNS −40.6 ps), hold +13.6 ps at SS in
       the stage's two-corner session
   * - detailed route, 14 threads
     - 29,436, 3,811, 2,892, 108, 9, 2, 2 and 0 markers after passes 0 to
       7, 4,344 s, peak 40.9 GB
   * - route mend
     - no marker to mend, 39 s (the database and its parasitics)
   * - after routing (one session a mode and corner)
     - setup +7.3 ps at SS (func), +370.6 ps (shift); hold +6.1 ps at FF
       (func), +7.6 ps (shift); p stage +176.7 ps
   * - timing repair on the routed database
     - nothing to repair (guard 2 ps)

This placement left no marker after eight passes, so the mend was not needed
on it; the stage stays as the route's last step.

First sign-off of candidate 3
-----------------------------

``make signoff-base`` on the development build (base flow of commit
1fc4e28) ended with ``SIGNOFF FAIL jasmine_csid (not signed off): 25
passed; failed: grid, ir, electrical``:

- ``grid``: 3,710 supply pins on no net, the VDD and VSS pins of the 1,855
  spare gates and tie-type spares. ``global_connect`` in flow/finish.tcl
  passes over dont_touch instances, and every spare but the flops is
  dont_touch. ``ir`` stopped on the same pins, since their current cannot
  be counted. flow/finish.tcl now releases the dont_touch instances for
  ``global_connect`` and holds them again.
- ``electrical``: 10 pins over the 320 ps slew limit at SS in both modes,
  the worst 345 ps, all on the routed net of ``cw_code[47]/QN``. The flow's
  own route report showed the same 10 pins, but no stage acted on it. The
  route report now counts pins over the slew and load limits, and the
  timing repair on the routed database (flow/eco.tcl) runs
  ``repair_design`` with a 5% margin when any is over.

Every other check passed, among them ``slack`` 36 of 36, ``drc``, ``lvs``,
``routing`` 6 of 6, ``equiv`` 6 of 6, ``rtl`` 7 of 7 and ``crossings``
7 of 7.

Sign-off of candidate 3
-----------------------

With the two fixes, the base's stages from the timing repair on the routed
database onwards ran again (base flow of commit f6b1a8e). The repair buffered
5 nets (10 buffers) for slew and added 28 hold buffers at endpoints under
10 ps; the 104 nets it touched and 18,407 signal nets near them were routed
again, every other wire held, to 0 markers in 2,698 s at up to 35 GB.

``make signoff-base`` then ended with ``SIGNOFF PASS jasmine_csid: 28
passed`` (``lock`` 2 of 2, ``grid`` 7 of 7, ``ir`` 2 of 2, ``electrical``
13 of 13, ``slack`` 36 of 36, ``routing`` 6 of 6 after 1,684 s), and the own
checks passed: scan shift through the 16 chains, targets 4 of 4 (12.66%
SLVT), floorplan 15 of 15 and the four-state run. The spare rules read:

.. list-table::
   :header-rows: 1

   * - Region
     - Allowed
     - Farthest spare of a listed type
   * - p stage (144 cells)
     - 12 um
     - 7.6 um (inv1, xor2)
   * - register file (384 cells)
     - 15 um
     - 14.0 um (oai21)
   * - walker (960 cells)
     - 20 um
     - 18.1 um (oai21)
   * - core
     - 45 um
     - 36.0 um (clk flop)

Slack at sign-off: setup +6.0, +146.9 and +229.3 ps at SS, TT and FF in
``func`` and +370.6, +529.3 and +614.7 ps in ``shift``; hold +13.7, +15.9
and +2.2 ps. Static drop 2.12% on VDD and 2.45% on VSS, against the 2.8%
asked of the 2.0 base. Power 110.8 mW at TT on the workload.

Changes by spares on candidate 3
--------------------------------

``make -j 2 eco-a-signoff eco-b-signoff`` on the signed-off base of the
development build (change scripts of commit f6b1a8e), ECO B's route and
sign-off in a later run of ``make eco-b-signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A
     - ECO B
   * - spares taken, of 200
     - 114: 46 nor2, 20 inv1, 20 nand2, 20 xnor2, 8 xor2
     - 105: 44 inv1, 27 nand2, 17 nor2, 5 aoi21, 4 aoi22, 8 flops
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (moved allowed up to 1,151)
     - 0, 0, 0, 0 (moved allowed up to 1,119)
   * - setup at the change's endpoints, SS (flow)
     - +175.5 ps
     - +132.1 ps
   * - hold at the change's endpoints, FF (flow)
     - +30.9 ps
     - +21.8 ps
   * - router markers
     - 0, with 7,405 nets routed again and every other wire held
     - 0, with 8,636 nets routed again and every other wire held
   * - route time
     - 1,208 s at fourteen threads, with its wait for the lock
     - 1,482 s at fourteen threads, beside the release run's first
       stages

ECO A's sign-off ended with ``SIGNOFF PASS jasmine_csid_eco_a: 29
passed``, with ``frozen`` 7 of 7 keeping ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` with no
exception, ``equiv`` 6 of 6 against the resynthesized patched RTL,
``rtl`` 7 of 7, ``crossings`` 7 of 7, ``drc``, ``lvs`` and ``routing``
(6 of 6). Slack at sign-off: setup +9.1, +149.0 and +228.3 ps (func, SS,
TT, FF), +370.3 ps at SS in shift; hold +17.5, +13.7 and +0.7 ps. Static
drop 2.12% on VDD and 2.45% on VSS. The hold at FF fell from the base's
+2.2 ps to +0.7 ps, at an endpoint outside the change, where the route of
7,405 nets near the change passed by. ECO A's own checks passed: scan
shift through the 16 chains, targets 4 of 4, floorplan 15 of 15 (1,741
spares left open, each tied and under its M2 keep-out) and the four-state
run.

ECO B's sign-off ended with ``SIGNOFF FAIL jasmine_csid_eco_b: 28 passed;
failed: rtl``. Every other check passed: ``frozen`` 7 of 7 with the same
seven kinds kept and no exception, ``equiv`` 6 of 6 against the
resynthesized patched RTL under the spare names, ``crossings`` 8 of 8
(with ``synchroniser/parity_hold``), ``bench`` 16 of 16, ``gatesim`` 24 of
24, ``drc``, ``lvs`` and ``routing`` 6 of 6. Slack at sign-off: setup +5.6,
+146.6 and +230.5 ps (func, SS, TT, FF), +371.7 ps at SS in shift; hold
+13.8, +15.5 and +3.6 ps. Static drop 2.12% on VDD and 2.45% on VSS. Power
110.9 mW. Its own checks passed: scan shift through the 16 chains, targets
4 of 4, floorplan 15 of 15 and the four-state run.

ECO B's rtl check
-----------------

``rtl`` compares the final netlist with the patched RTL register by
register, and pairs registers by instance name. ECO B's eight registers sit
on spare flops, which keep their base names because ``frozen`` compares
``placement`` and ``clock_tree`` by name (M5), so their RTL registers are
listed under ``[[retimed]]``. On the trial layout of candidate 1 that
passed 7 of 7. On candidate 3 it fails, the same way twice::

   FAIL  rtl          4 of 6 items passed, 1878 s
         fail registers: 1957 of 14035 registers' next states differ from the RTL: u_remap_xbar.rank_m1, bw_addr[0], ...
         fail macros: 30 of 624 macro inputs differ from the RTL: u_beam_banks.beam_bank[6].sram.macro/ce_in, ...

Only ``u_remap_xbar.rank_m1`` is reported as different. The check's list of
unproved points gives the other 1,956 registers and the 30 macro inputs as
unmatched, among them the walker's recoded state and the ``cw_enable`` bits
that synthesis merged. scripts/rtl_names.tcl writes a copy of the final database in which the
eight taken flops carry their registers' names, and nothing else changes.
The same ``rtl`` check on that copy passes::

   PASS  rtl          7 of 7 items passed, 552 s
         note: not a full proof: 42 of 42920 compare points rest on 20000 random cycles (start_lane[2], start_lane[3], ...)

The 42 points are those of the base and ECO A. The result is the same with
the eight ``[[retimed]]`` entries kept or taken out. ``equiv`` passes
against the resynthesized patched RTL on the real database.

The failure is therefore in how the command pairs registers, not in the
layout, and the metal-only change cannot rename the flops. signoff/pending
holds ``jasmine_csid_eco_b:rtl`` with a reason starting 'tool:', which
makes ECO B's verdict SIGNOFF OPEN rather than PASS, and ``make
eco-b-rtl-names`` (part of ``make eco-b-signoff``) runs the check on the
renamed copy in its place. scripts/rtl_names.tcl stops when a listed spare
is missing or does not drive the net named after its register (seen with a
listing that put ``cmd_resume`` on the flop of ``parity_hold``).

The check was run again, unchanged, on release 2.0's ECO B database with
the same command (signoff 1.6d). It failed in the same way in 838 s, and its
notes name the pairs that it did not make::

   note: 35 registers of the RTL have no partner: u_remap_xbar.rank_m1[1], u_remap_xbar.queue[6].head[2], u_walker.bitmap2_base[12], u_walker.state[3], u_walker.pass_kind[2] and 30 more
   note: 40 registers of the final netlist have no partner: _166659_, _166660_, u_lane[0].u_mac_lane.amp_pp_hi[17], u_lane[1].u_mac_lane.amp_pp_hi[17], u_lane[2].u_mac_lane.amp_pp_hi[17] and 35 more

None of the 35 is one of ECO B's eight registers. They are the walker's
recoded state, the merged ``cw_enable`` bits and a few parser and crossbar
registers, and the run on the renamed copy of the same database pairs all
of them, since it gives neither note. The eight base names thus also cost
the pairing of registers that the change did not touch.

runs/signoff.csv, which sign-off's ``--record`` writes, holds the figures
of the 2.0 base and ECO A sign-offs above, and of ECO B's failing run.

Supply pins of the spares
-------------------------

The spares stage connected only the signal and clock inputs of each spare
and set dont_touch on every spare but the flops. ``global_connect`` passes
over dont_touch instances, so the VDD and VSS pins of the 1,855 logic and
tie spares stayed on no net through placement, clock tree and route, until
flow/finish.tcl released them for its own ``global_connect``. The spare
flops and the cells that global placement adds waited for the
``global_connect`` of detailed placement. The only supply check before
then was the one of the power grid stage, which runs before the spares
exist, and ``check_power_grid`` walks only the pins already on a net. The
flow through global placement, which CI runs, therefore passed with supply
pins on no net.

The spares stage now connects every pin whose master terminal is of signal
type POWER to VDD, and every pin of type GROUND to VSS, as it creates each
spare and before dont_touch is set. Global placement runs
``global_connect`` after scan stitching, for the scan output buffers and
the buffers of its timing repair, and then scripts/check_supplies.tcl on
the database it has written. The check counts the supply pins of every
instance and stops the stage on a pin on no net or on the other supply net,
on a database with no supply pin, and on a missing VDD or VSS net.
``make check-supplies DESIGN_DB=...`` runs it on a later database
(4_place.odb by default). flow/finish.tcl no longer releases dont_touch
instances, and its ``global_connect`` is left for the fillers.

Both global placements below started from the same synthesis, floorplan and
grid (development build, commit 60e2dee) and ran beside other builds on the
machine:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Supply pins checked
     - On no net
     - On a wrong net
     - Stage time
   * - scripts as they were
     - 197,786
     - 19,344
     - 0
     - 1,102 s
   * - scripts as they are now
     - 197,786
     - 0
     - 0
     - 1,317 s, with 16 s for the spares
   * - the same, one spare's VDD pin disconnected
     - 197,786
     - 1
     - 0
     - –
   * - the same, one spare's VSS pin on VDD
     - 197,786
     - 0
     - 1
     - –

The check takes 4 to 6 s. Before the change it read::

   supplies: 197786 supply pins checked (98893 VDD, 98893 VSS) in 3_gpl.odb, 19344 on no net, 0 on a wrong net
   supplies: place14688/VDD on no net
   Error: check_supplies.tcl, 53 supplies: 19344 of 197786 supply pins not on their nets

Of the 19,344 pins, 3,710 belong to the dont_touch spares (the count that
sign-off's ``grid`` found), 818 to the 409 spare flops, 32 to the 16 scan
output buffers and 14,784 to the 7,392 buffers of the placement's timing
repair. After the change, the stage ended with::

   supplies: 197786 supply pins checked (98893 VDD, 98893 VSS) in 3_gpl.odb, 0 on no net, 0 on a wrong net

and a copy of its database with the VDD pin of ``spare_i000_inv1_0``
disconnected failed, under ``make check-supplies``::

   supplies: 197786 supply pins checked (98893 VDD, 98893 VSS) in scratch_one_open.odb, 1 on no net, 0 on a wrong net
   supplies: spare_i000_inv1_0/VDD on no net
   Error: check_supplies.tcl, 53 supplies: 1 of 197786 supply pins not on their nets

The stages from detailed placement on, sign-off's ``grid`` and ``ir``, and
the changes by spares were not run with the change. The change scripts
move only pins on nets that are not special, so a spare that a change
takes keeps its supply pins on their nets.
