Runs
====

One line for each run that decided something, newest last. Timing is at the
SS corner in the ``func`` mode with 27 ps of setup uncertainty and 5% OCV.
Placement timing uses placement parasitics and ideal clocks. Area is the
standard-cell area without taps. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 8 lanes
     - synthesis
     - –
     - –
     - –
     - –
     - –
     - 17,775
     - trial_synthesis.rst
   * - synthesis, 4 lanes
     - synthesis
     - –
     - –
     - –
     - –
     - –
     - 11,277
     - trial_synthesis.rst
   * - placement, first four-lane netlist
     - placement
     - −1,833
     - –
     - 0.7
     - –
     - –
     - 12,974
     - placement.rst
   * - placement, scan enable fixed
     - placement
     - −216
     - –
     - 0.0
     - –
     - –
     - 12,859
     - placement.rst
   * - placement, decodes registered
     - placement
     - −149
     - –
     - 0.0
     - –
     - –
     - 12,947
     - placement.rst
   * - placement, multipliers split
     - placement
     - −65.8
     - −5,941
     - −0.2
     - –
     - –
     - 12,920
     - placement.rst
   * - placement, setup repair (commit 1808dc4)
     - placement
     - −8.9
     - −17.3
     - −0.2
     - –
     - –
     - 12,944
     - placement.rst
   * - first routed pass, flow at commit 1051182
     - detailed route
     - −9.7
     - −17.1
     - −4.3 (FF)
     - 0
     - 0 router; 26 at sign-off (M7.W.2)
     - 14,643
     - first_pass.rst
   * - same database, sign-off run (not recorded)
     - sign-off
     - +0.8
     - 0
     - −39.1 (shift, ``rst_n``)
     - –
     - 26 (M7.W.2)
     - 14,643
     - first_pass.rst
   * - full pass from a clean checkout (commit 56f7337, ECO stage e10f0bc)
     - sign-off
     - +13.5
     - 0
     - −2.4 (FF, ``scan_in[0]``)
     - 0
     - 0
     - 14,598
     - release_pass.rst
   * - first-pass trial with new layer adjustments (same placement)
     - detailed route, first pass
     - –
     - –
     - –
     - 0
     - 28,599 markers after the first pass (35,466 before)
     - 14,598
     - closure.rst
   * - closing run (commit 9f4fa9d, flow of c233cf6, restarted at the tree)
     - sign-off
     - +18.7
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 14,836
     - closure.rst
   * - same database, pending list emptied (commit 276aa45)
     - sign-off
     - +18.7
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 14,836
     - closure.rst
   * - ECO A on the closing run's database (make eco-a, commit acc489a)
     - sign-off
     - +19.0
     - 0
     - +3.1 (FF)
     - 0
     - 52 deck markers, 215 routing markers
     - 14,844
     - eco.rst
   * - ECO B on ECO A's database (make eco-b, commit 261c240)
     - detailed route, hold repair
     - –
     - –
     - −24.1 before repair
     - –
     - 7,760 nets left unrouted by the repair branch
     - –
     - eco.rst
   * - ECO A, held copies as drawn (commit f8d001d)
     - sign-off
     - +19.0
     - 0
     - +3.1 (FF)
     - 0
     - 2 deck markers, 49 routing markers
     - 14,844
     - eco.rst
   * - ECO A, held copies with patches, changed nets only (commit 57d7673)
     - sign-off
     - +18.6
     - 0
     - +4.6 (FF)
     - 0
     - 0 deck markers, 12 routing markers (8 M2 shorts, LVS failed)
     - 14,844
     - eco.rst
   * - ECO B, hold repaired before the route (commit cab0623)
     - sign-off
     - +19.0
     - 0
     - +3.2 (FF)
     - 0
     - 4 deck markers, 106 routing markers, 1 short (LVS failed)
     - 14,848
     - eco.rst
   * - ECO A, held copies with patches and near nets routed again (commit 3e356cb)
     - sign-off
     - +18.9
     - 0
     - +3.2 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 14,844
     - eco.rst
   * - ECO B on that database, port-buffer fix (commit 3e356cb)
     - sign-off
     - +18.9
     - 0
     - +3.2 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 14,848
     - eco.rst
   * - release 1.0, base (clean clone of commit 82d835c, one ``make signoff``)
     - sign-off
     - +18.7
     - 0
     - +4.6 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 14,836
     - release.rst
   * - release 1.0, ECO A (same run)
     - sign-off
     - +18.9
     - 0
     - +3.2 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 14,844
     - release.rst
   * - release 1.0, ECO B (same run)
     - sign-off
     - +18.9
     - 0
     - +3.2 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 14,848
     - release.rst
   * - release 1.1, ECO A amended with revision code 2 (development build,
       commit affb67d)
     - sign-off
     - +19.0
     - 0
     - +4.3 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 14,844
     - eco.rst
   * - release 1.1, ECO B amended with RESUME, first sign-off (frozen
       failed on three removed gates)
     - sign-off
     - +19.0
     - 0
     - +4.0 (FF)
     - 0
     - SIGNOFF FAIL, stopped and run again
     - 14,851
     - eco.rst
   * - release 1.1, ECO B, gates listed under frozen.except (rtl failed)
     - sign-off
     - +19.0
     - 0
     - +4.0 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF FAIL (rtl)
     - 14,851
     - eco.rst
   * - release 1.1, ECO B, step-table registers under [[retimed]] (commit
       affb67d)
     - sign-off
     - +19.0
     - 0
     - +4.0 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 14,851
     - eco.rst
   * - release 1.1 rehearsal, clean clone of commit c2fcfcc, base build
       copied from release 1.0 (base, ECO A and ECO B)
     - sign-off
     - +19.0
     - 0
     - +4.0 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS for all three, lock compared
     - 14,851
     - eco.rst
   * - release 1.1, base (clean clone of commit f0e84e4 with the locked
       limits beside it, one ``make signoff``)
     - sign-off
     - +18.7
     - 0
     - +4.6 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS, lock compared
     - 14,836
     - release.rst
   * - release 1.1, ECO A (same run)
     - sign-off
     - +19.0
     - 0
     - +4.3 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS, lock compared
     - 14,844
     - release.rst
   * - release 1.1, ECO B (same run)
     - sign-off
     - +19.0
     - 0
     - +4.0 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS, lock compared
     - 14,851
     - release.rst
   * - 2.0 candidate 1, spare islands (83), clock tree, trials of both
       changes by spares
     - clock tree
     - +154.4 and +178.8 at the changes' endpoints
     - –
     - +19.8 and +32.9 at the endpoints
     - –
     - –
     - –
     - spares.rst
   * - 2.0 candidate 2, spare islands (85), strengthened ground grid
     - clock tree
     - +8.3
     - 0
     - +8.8 (FF)
     - –
     - –
     - –
     - spares.rst
   * - 2.0 candidate 2, trials of both changes by spares
     - clock tree
     - +150.9 and +178.5 at the changes' endpoints
     - –
     - +26.0 and +29.3 at the endpoints
     - –
     - –
     - –
     - spares.rst
   * - 2.0 candidate 2, global route
     - global route
     - −11.4
     - −22.9
     - +14.0
     - 0
     - –
     - –
     - spares.rst
   * - 2.0 candidate 3, control islands with nine inv1, global route
     - global route
     - −13.8
     - −40.6
     - +13.6
     - 0
     - –
     - –
     - spares.rst
   * - 2.0 candidate 3, detailed route in eight passes
     - route
     - +7.3
     - 0
     - +6.1 (FF)
     - –
     - 0 routing markers
     - 15,130.1
     - spares.rst
   * - 2.0 candidate 3, first base sign-off
     - sign-off
     - –
     - –
     - –
     - –
     - SIGNOFF FAIL: grid, ir (spare supply pins on no net), electrical
       (10 pins over the slew limit)
     - 15,130.1
     - spares.rst
   * - 2.0 candidate 3, base sign-off after the slew repair and the spares'
       supply pins
     - sign-off
     - +6.0
     - 0
     - +2.2 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS, lock compared
     - 15,132.9
     - spares.rst
   * - release 2.0, base (clean clone of commit 7433d74, one ``make signoff``)
     - sign-off
     - +5.8
     - 0
     - +3.1 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 15,133
     - release.rst
   * - release 2.0, ECO A by spares (same run)
     - sign-off
     - +5.9
     - 0
     - +2.1 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF PASS
     - 15,133
     - release.rst
   * - release 2.0, ECO B by spares (same run)
     - sign-off
     - +5.9
     - 0
     - +3.8 (FF)
     - 0
     - 0 deck markers, 0 routing markers; SIGNOFF OPEN (rtl, 'tool:' row)
     - 15,133
     - release.rst
   * - release 2.0 clock tree database, global route run again (three
       whole stages, two first routes only)
     - global route
     - −13.8
     - −40.6
     - +13.6
     - 0
     - –
     - –
     - release.rst
   * - 2.0 candidate 3, detailed route stopped after six passes, then the
       route mend
     - route mend
     - –
     - –
     - –
     - –
     - 2 routing markers, 0 after one mend round
     - –
     - spares.rst
   * - 2.0 candidate 3, detailed route with its last pass at 7
     - route
     - –
     - –
     - –
     - –
     - 0 routing markers, database as with 8
     - –
     - spares.rst
   * - walker at one chunk a cycle, first version (development build)
     - placement
     - −67.9
     - −14,018
     - +0.1
     - –
     - –
     - 13,858
     - walker.rst
   * - walker with the pick stage and registered credit check (commit
       6f6ee2d, islands before d7a2828)
     - placement
     - +5.5
     - 0
     - −0.1
     - –
     - –
     - 13,788
     - walker.rst
   * - the same with the islands of commit d7a2828
     - placement
     - +3.6
     - 0
     - −0.1
     - –
     - –
     - 13,822
     - walker.rst
   * - walker at one chunk a cycle, development build of the base (RTL of
       commit 6f6ee2d, flow of d7a2828)
     - route and repair
     - +6.0
     - 0
     - +3.0 (FF)
     - 0
     - 0 routing markers
     - –
     - walker.rst
   * - the same RTL with take_job kept by synthesis (commit 889466f)
     - clock tree
     - −66.1
     - −225.9
     - +8.9 (FF)
     - –
     - –
     - –
     - walker.rst
   * - lanes mapped in an abc run of their own (commit 5c98888),
       synthesized netlist with ideal clocks and no wires
     - synthesis
     - +118.8 (−54.1 before)
     - 0 (−1,903 before)
     - –
     - –
     - –
     - 14,848
     - lane_mapping.rst
   * - first release run of the new walker (commit 5c98888), base
     - route and repair
     - +18.1
     - 0
     - +5.4 (FF)
     - 0
     - 0 routing markers; SIGNOFF FAIL (rtl, clocks)
     - 15,767
     - relayout.rst
   * - the same run's placement with the clock tree fixes
     - clock tree
     - +10.6
     - 0
     - +9.0 (FF)
     - –
     - –
     - –
     - relayout.rst
   * - second release run of the new walker (commit 2f0c1b7), stopped at
       global route
     - clock tree
     - +15.4
     - 0
     - +9.5 (FF)
     - –
     - –
     - –
     - relayout.rst
   * - synthesis with clock gates, no merged read ports, the lanes alone
       buffered by abc (commit c1bee30)
     - placement
     - +5.6
     - 0
     - −1.0
     - –
     - –
     - 12,834 at the floorplan
     - synthesis.rst
   * - the same, clock tree
     - clock tree
     - +2.7
     - 0
     - −91.9 (FF)
     - –
     - –
     - –
     - synthesis.rst
   * - synthesis without clock gates, abc relaxed by 20% and unbuffered
     - placement
     - −2.4
     - –
     - –
     - –
     - –
     - 12,892 at the floorplan
     - synthesis.rst
   * - fourth release run of the new walker (commit d808a60), clock tree
     - clock tree
     - +15.0
     - 0
     - +9.8 (FF)
     - –
     - –
     - 15,580 with the tree and repairs
     - relayout.rst
   * - fourth release run, base signed off; ECO A and ECO B failed ``electrical``
     - sign-off
     - +28.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - –
     - relayout.rst
   * - fifth run, the fourth's base from its eco stage; failed ``clocks``
     - sign-off
     - +24.9
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - –
     - relayout.rst
   * - sixth release run (commit 76b7f1b), global route with 90% slew margin
     - global route
     - +0.5
     - 0
     - +11.5 (SS)
     - 0
     - –
     - –
     - relayout.rst
   * - sixth release run, base signed off
     - sign-off
     - +29.3
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 15,831
     - relayout.rst
   * - sixth release run, ECO A signed off
     - sign-off
     - +29.0
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 15,831
     - relayout.rst
   * - sixth release run, ECO B signed off
     - sign-off
     - +30.2
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 15,831
     - relayout.rst
