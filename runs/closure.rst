Closure of the base revision
============================

The full pass from a clean checkout (release_pass.rst) ended with
``SIGNOFF FAIL``, failed: slack, clocks, and the own target check failed on
the instance count. This record takes each class of miss to its cause, the
fix that followed, and the figures of the closing run.

Hold at FF
----------

Sign-off read −2.357 ps on ``scan_in[0]`` to ``u_walker.cache_data[0][19]/SI``
in both modes. The flow's ECO session, with the slow and fast corners loaded
together, read +0.6 ps on the same database and repaired nothing.

The difference was found by timing that database four ways at FF. With the
stock or sign-off's Liberty, the flow's or sign-off's SPEF, the plain or the
flow's constraints, hold read +0.56 ps whenever the constraints came before
the parasitics, and −2.357 ps, exactly sign-off's figure, whenever the SPEF
was read first. The port budgets count from the register nearest the mean
clock arrival (``at_mean_arrival``), and that register is chosen when the SDC
is read. Read before the parasitics, the choice rests on unloaded wires and
falls on a register whose clock arrives 4 ps later than sign-off's reference
(``u_desc_pipe.queue[2].entry[24]``), so every input's hold looked 4 ps
better. Extraction was not the cause: both SPEFs gave the same slack.

The first register of chain 0 made that path the worst. ``scan_in[0]`` sits
at x = 65.7 um on the south edge, while chain 0 took the west-most stripe of
registers (x below about 17 um) and began at the stripe's south-west corner,
about 50 um from its pin. That register, a walker cache bit, hangs on the
ungated register tree behind five delay buffers that the tree builder added
to balance it against the gated lanes, so its clock arrived 34.6 ps after
the mean at FF (257.8 against 223.2 ps), and the hold check against an input
launched at the mean had that much less room.

Fixes:

- The report sessions, the global route stage and the ECO stage read the
  parasitics before the constraints, as sign-off does.
- The ECO stage decides from the route stage's sessions of one mode and one
  corner each, which now read as sign-off does, and repairs when setup or
  hold is under 2 ps. When it repairs, its own two-corner session compares
  its hold slack at FF with those sessions over the 50 worst endpoints of
  each mode and adds the largest difference to its 10 ps hold margin.
- Global routing repairs hold with 15 ps of margin instead of 10, since
  routing moved the fast corner's hold by up to 12 ps against its estimate.
- Chains now go to the stripes in the order of their pins along the south
  edge, and each chain starts at the register nearest its ``scan_in`` pin
  and ends at the register nearest its ``scan_out`` pin.

Port-register skew
------------------

Sign-off read two scan chain ends 45.0 ps ahead of the mean clk arrival at
SS (``u_lane[2].u_mac_lane.im_re_low[14]`` at 326 ps against 371 ps), 0.6 ps
over its 44.4 ps bound, and the east edge's registers reached +34.4 ps
against the 30 ps that the integration notes give the SoC. The tree builder
balances every register as a plain leaf, so a port register's arrival is
whatever its cluster's branch gives: the east edge lies far from the root
at the middle of the north edge, and the chain ends sat on short branches.

Fix: after the tree is built and the SRAMs are hung on it, cts.tcl finds
every register that launches to or captures from a port in func (scan
inputs and outputs included) and brings each one that is more than 12 ps
from the mean at SS towards it, one step a round for up to four rounds. A
group that is early, on one leaf net, gets a ``BUFx12`` in front of its
clock pins. A group that is late is driven by a buffer of its own from two
buffers further up the tree where the tree has them, and from one where it
does not; a step that leaves its group no nearer the mean is taken back.
The first version of this step, which had no such check, put one south
chain end at +84 ps on the closing run, which was stopped at the tree stage
and restarted from it once the check was in.

Offsets in ps against the mean clk arrival at SS, lowest and highest on each
edge (func; the north edge holds the ``rst_n`` synchronizer only, since the
AHB ports are on hclk):

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Routed, before (full pass)
     - Tree stage, before balancing
     - Tree stage, after balancing
   * - west (payload)
     - 79
     - +12.5 / +25.7
     - +13.8 / +24.0
     - −10.8 / +15.9
   * - east (descriptor, vectors)
     - 385
     - −25.2 / +34.4
     - −26.7 / +31.5
     - −5.2 / +18.9
   * - south (scan)
     - 30
     - −45.0 / +29.8
     - −41.6 / +24.2
     - −9.9 / +18.4
   * - north (``rst_n``)
     - 1
     - −2.5 / +16.2
     - +15.2
     - +9.0

The step added 66 clock buffers and took back 12. The routed figures of the
closing run are below.

Instance count
--------------

The own target check held the 108,790 standard cells of the layout to the
``cells`` setting of 100,000, which is the planned synthesized size that
sign-off's size check judges (at up to 1.5 times). The check now prints the
layout count without a ceiling and fails only on an unplaced cell, and the
specification states the corrected planned size: about 92,000 synthesized
cells and about 109,000 in the layout, from trial synthesis at four lanes
(trial_synthesis.rst), with the function neither cut nor padded. The
pending row was removed.

Detailed-route run time
-----------------------

The detailed route of the full pass took 8,083 s, after 35,466 markers in
its first pass (10,116 end-of-line keep-out, 6,127 re-checks and 2,966
shorts on M2, and 3,793 re-checks and 2,769 spacing markers on M3). Global
routing had left no overflow, but with the stock adjustment of 0.25 on every
layer it filled M2 to 40.4% and M3 to 37.0% while M6 and M7 carried 3.6% and
2.3%. The markers were spread over the whole core rather than gathered at a
channel: binned at 20 um, no bin held more than 3% of them, and the densest
bins lay in the crossbar (x = 60 to 100 um) and behind the east edge. M2 is
the pin-access layer of the ASAP7 cells, so global routes on it compete with
the router's own access paths. The cause is that competition, not a
congested region, so padding and channel blockages had no place to act.

Fix: global routing holds back 0.6 of M2, 0.45 of M3, 0.25 of M4 and 0.15 of
M5 to M7 (settings.tcl, ``set_layer_adjustments``). On the same placement
and tree the global route then used M2 at 52% of its smaller resource
(203,646 against 321,142 demand before), M3 at 44% and M5 to M7 more, for
0.6% more wire, still with no overflow, and a first pass of the router alone
(six threads, ``-droute_end_iter 0``) left 28,599 markers against 35,466.

On the closing run the router's passes left 29,004, 3,619, 2,495, 113, 6,
3, 3 and 0 markers, against 35,466, 5,748, 4,267, 260, 16, 3, 3 and 0 in the
full pass, and the detailed route took 7,397 s instead of 8,083 s (8%
less). The first pass itself is no faster (about 35 minutes), so the gain
is in the later passes. Global routing took 1,988 s, up from about 720 s,
because its hold repair now keeps 15 ps of margin and inserted 3,400 hold
buffers; most of the time saved in detailed routing went there.

.. list-table::
   :header-rows: 1

   * - Run
     - M2 demand
     - M3 demand
     - First-pass markers
     - Detailed route
   * - full pass (stock adjustments)
     - 321,142
     - 354,882
     - 35,466
     - 8,083 s
   * - trial, same placement
     - 203,646
     - 291,424
     - 28,599
     - first pass only
   * - closing run
     - 203,286
     - 291,556
     - 29,004
     - 7,397 s

The detailed route now runs at fourteen threads (flow/backend.mk,
``ROUTE_THREADS``), since it runs alone on the machine. On the closing run's
global-routed database (``5_grt.odb``) it passed through the same markers at
every step (29,004, 3,619, 2,495, 113, 6, 3, 3 and 0) and wrote a
``5_route.odb`` with the same SHA-256 as the closing run's at eight threads
(b9c809fa...), and a SPEF that differs only in its date line. The stage took
3,763 s against 7,397 s, with a peak of 39.9 GB against about 36 GB. The
release run (release.rst), a whole ``make signoff`` on a clean clone of
commit 82d835c, routed the base in 3,761 s to the same database and took
about 2 h 35 min from synthesis to the end of the base's own checks, against
about 4.1 hours in the closing run.

Static IR drop
--------------

The full pass read 2.12% on VDD and 2.95% on VSS against 3%. The worst VSS
point is the south-west corner of beam-bank SRAM 0, at the south end of the
bank column (20.7 mV at x = 110.9 um, y = 3.8 um); the worst VDD point is
the north end of the same column (beam-bank SRAM 5, 14.8 mV at y =
127.3 um). The column carries the densest current of the core, 1.2 mW for
each of its twelve SRAMs beside the lanes' read multiplexers, and the bump
lattice (pdn.tcl) puts its first ground row 35 um from the south edge and
its last supply row 36 um from the north edge, so each end of the column is
fed from about 31 um away on M9 for one rail.

A sign-off ``ir`` run on the same database with the lattice centred in y
(supply rows at 25.6, 65.6 and 105.6 um) read 1.78% on VDD, down from
2.12%. The matching ground rows (5.6 to 125.6 um) could not be judged, since
the grid's ground M9 straps end at y = 122.2 um, at the last ground M8
strap, and sign-off refused a feed point beyond them. So the drop follows
the lattice's offset from the die edges, and what would lower VSS is a
ground bump row nearer the south edge, with the ground M9 straps carried
to the north edge for a row there. The bump plan is the SoC's, so the
closing run kept the lattice, and the grid is unchanged; its figure is
below. What would raise the drop: more current in the bank column (an ECO
that adds switching logic there), narrower or fewer M8 and M9 straps, or a
wider bump pitch.

Closing run
-----------

``make signoff`` on a clean clone of commit a6a0382, back end at eight
threads and placement at four, stopped in global placement, whose supply
check failed on the unlegalized cells. With the check moved to detailed
placement (9f4fa9d) the run was started again on a fresh clone of that
commit. The port
balancing then put one south chain end at +84 ps, so the run was stopped at
the tree stage, cts.tcl was fixed (c233cf6), and ``make signoff`` was run
again in the same clone, which redid the tree stage onwards; the stages
before it had unchanged inputs and were kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - func setup WNS (slow)
     - Hold WNS (worst corner)
     - Other
   * - synthesis
     - 254
     - –
     - –
     - 91,975 cells, 13,948 registers, 10.1% SLVT
   * - floorplan, grid
     - 8, 125
     - –
     - –
     - fixed outline, 45.97% starting utilization
   * - global placement and scan stitching
     - 1,575
     - –
     - –
     - 16 chains, ends at their ports
   * - placement with setup repair
     - 498
     - +4.0
     - −0.1 (ideal clocks)
     - 93,332 cells
   * - clock tree, port balancing and repair
     - 590
     - +7.2
     - +9.0 (func, FF)
     - 66 balancing buffers; 12.4% SLVT
   * - global route and repair
     - 1,988
     - −4.1 (clk group)
     - +12.9
     - zero overflow, 3,400 hold buffers
   * - detailed route
     - 7,397
     - +18.7
     - +4.6 (func, FF); shift +5.6 (FF)
     - 0 violations; 111,909 cells, utilization 52.1%
   * - ECO
     - 1
     - +18.7
     - +4.6
     - no miss under the 2 ps guard, nothing repaired
   * - fill and GDS, views
     - 63, 133 + 124 + about 130
     - –
     - –
     - runs/layout.png

The flow's own sessions of one mode and one corner now agree with sign-off
on the routed database: setup +18.7 / +169.3 / +245.1 ps in func and hold
+7.5 / +7.9 / +4.6 ps at SS / TT / FF in both, to the tenth of a ps.

Port registers against the mean clk arrival after routing, lowest and
highest in ps (func):

.. list-table::
   :header-rows: 1

   * - Corner
     - West
     - East
     - Scan
     - Resets
   * - SS
     - −7.7 / +14.8
     - −5.2 / +18.1
     - −13.8 / +19.7
     - −2.2 / +7.2
   * - TT
     - −3.8 / +13.5
     - −5.8 / +15.7
     - −9.7 / +18.1
     - −1.9 / +4.5
   * - FF
     - −2.3 / +12.1
     - −5.8 / +13.6
     - −6.6 / +16.6
     - −1.9 / +3.7

Sign-off's port skew reads 19.7 ps at SS over 493 clk port registers
(``u_remap_xbar.queue[6].codes[1]``), against 44.4 ps, so both the bound and
the 30 ps of the integration notes are met on the west and east edges.

Sign-off of that database::

   SIGNOFF FAIL jasmine_csid (not signed off): 25 passed; failed: slack,
   clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record
   fail pending/hold/func/FF: nothing fails under the pending row
     jasmine_csid:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row ...
   fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...

Every item with a figure passed; the three failures are the pending rows of
the full pass, which no longer cover a miss. The lock was not compared
because the clone has no lock folder beside it; CI compares it. With the
rows removed (commit 276aa45) the command was run again on the same
database:

   SIGNOFF PASS jasmine_csid: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

and its figures went to runs/signoff.csv.

Figures: setup func +18.7 / +169.3 / +245.1 ps and shift +408.7 / +554.5 /
+632.7 ps at SS / TT / FF, hold +7.5 / +7.9 / +4.6 ps in both modes, TNS 0;
IR drop 2.12% VDD and 2.96% VSS; power 110.8 mW at TT (SRAMs 78.9 mW, clock
10.7 mW, leakage 2.4 mW); 0 judged DRC markers (140,278 in rules that stock
blocks break too); 0 opens and shorts; 550,000 um of wire, 1,068,082 vias;
clock-pin slew 24.4 ps at TT; clock latency 374 ps at SS; p-stage setup
slack 160.9 ps at SS (flow). Own checks: scan shift of all sixteen chains
(0 mismatches), targets 4 of 4, floorplan 9 of 9, four-state pass.

Worst paths after closure
-------------------------

As sign-off's reports list them (worst first), in ps::

   setup, func, SS:
        +18.7 ps  u_lane[1].u_mac_lane.im_re_high[1] to u_lane[1].u_mac_lane.term_im[24]
        +20.7 ps  u_lane[0].u_mac_lane.im_im_high[1] to u_lane[0].u_mac_lane.term_re[24]
        +20.8 ps  u_lane[0].u_mac_lane.im_im_high[1] to u_lane[0].u_mac_lane.term_re[23]
        +25.6 ps  u_walker.pass_x[6] to fill_params[45]
        +31.5 ps  stall to u_lane[1].u_mac_lane.u_lane_gate.u_icg
   setup, shift, SS:
       +408.7 ps  u_cfg_cdc.prof_index[1] to prof_fields[78]
       +408.9 ps  u_cfg_cdc.prof_index[1] to prof_fields[77]
       +409.0 ps  u_cfg_cdc.prof_index[1] to prof_fields[79]
       +410.0 ps  u_cfg_cdc.prof_index[1] to prof_fields[73]
       +410.0 ps  u_cfg_cdc.prof_index[1] to prof_fields[74]
   hold, func, FF:
         +4.6 ps  lane_vec_user[39] to u_lane[2].u_mac_lane.params[16]
         +4.6 ps  scan_in[7] to u_lane[2].u_mac_lane.ports[10].stored[10]
         +5.6 ps  pr_word[1] to u_payload_store.u_sram0.u_ram
         +6.1 ps  u_lane[2].u_mac_lane.cos_sin_pp[8] to u_beam_banks.beam_bank[0].word[15]
         +6.3 ps  dsc_tready to u_desc_pipe.queue_filled[3]
   hold, shift, FF:
         +4.6 ps  lane_vec_user[39] to u_lane[2].u_mac_lane.params[16]
         +4.6 ps  scan_in[7] to u_lane[2].u_mac_lane.ports[10].stored[10]
         +5.6 ps  pr_word[1] to u_payload_store.u_sram0.u_ram
         +6.1 ps  u_lane[2].u_mac_lane.cos_sin_pp[8] to u_beam_banks.beam_bank[0].word[15]
         +6.3 ps  dsc_tready to u_desc_pipe.queue_filled[3]

Free area beside the lanes' p stage, measured afterwards on the closing
run's final database within 5 um of the bounding box of each lane's
``amp_pp_lo``, ``amp_pp_hi`` and ``scaled_amplitude`` registers (fill cells
count as free):

.. list-table::
   :header-rows: 1

   * - Lane
     - Box (um)
     - Rows (um2)
     - Free (um2)
     - Free share
   * - 0
     - 20.2 x 55.4
     - 1,088.0
     - 367.5
     - 34%
   * - 1
     - 32.2 x 23.2
     - 733.3
     - 279.7
     - 38%
   * - 2
     - 27.2 x 23.8
     - 548.8
     - 251.9
     - 46%
   * - 3
     - 22.0 x 31.6
     - 694.8
     - 244.7
     - 35%

ECO A's incrementer takes about 2 um2 a lane (7.7 um2 in all) and took free sites in these
boxes with no cell moved (eco.rst).

Not run
-------

A second clean ``make signoff`` without the restart at the tree stage (one
was started later and killed for memory, see eco.rst); a run with the bump
lattice moved. CI's run of the final commit is given in the README. The ECO
revisions are recorded in eco.rst.
