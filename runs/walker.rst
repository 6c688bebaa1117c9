Walker running count at one chunk a cycle
==========================================

The walker's running set-bit count took one chunk of 16 bitmap positions per
4 to 9 cycles. A chunk was issued only once the previous chunk's field
passes, its code output and a show cycle had finished, and the registered
bits of the next chunk were refreshed for a cycle after that. The rate of
vectors hid it at four lanes, where a vector start slot is 60 cycles, but at
twelve lanes a stream of one-vector reports fell well below one vector every
20 cycles.

Fault seen
----------

The testbench gained a ``rate`` run (cases ``rate_l6`` and ``rate_l2`` of
model/gen_cases.py: 184 rank-1 reports back to back after both resets at
their minimum lengths, K_NZ 1 to 48 at L = 6, Mv = 4 and 1 to 4 at L = 2,
Mv = 1, LEN equal to G0 + G1 + G2). From the first beat of the ninth vector
to that of the last, 175 start slots of 240/LANES cycles are allowed. A
white-box build (scripts/bench_lanes.sh, ``-DWHITE_BOX``) also watches the
walker and fails a chunk taken by the count later than one cycle after the
chunk before it. On the walker of release 2.0, with the monitor attached
to its issue signal:

.. code-block:: text

   rate_l6: vectors 9 to 184 took 7340 cycles, over 3500 at one every 20
   rate_l2: vectors 9 to 184 took 3960 cycles, over 3500 at one every 20
   BENCH FAIL [omission] at 275.724 ns: walker count took chunk 1 4 cycles after chunk 0
   BENCH FAIL [rate] at 118.548 ns: walker count took chunk 1 9 cycles after chunk 0

At four lanes both cases met their bound of 10,500 cycles exactly.

Change
------

rtl/csid_walker.v now splits the walk in three:

- the running count takes one chunk a cycle from the first cycle of the
  walk, whatever the chunks hold, and stores the count, field offset and
  bit count of every chunk (12 entries);
- a pick stage registers the next chunk's bits, field runs, passes and
  offsets from those entries, with a bypass for the chunk that the count
  takes in the same cycle;
- the extraction stage reads the fields of the picked chunk in passes of
  eight and writes the chunk to the crossbar. Its credit check is registered
  from the positions of the cycle before, so chunks leave at most every
  other cycle.

Around the walk, the fill of a report waits for its bank writes while the
next report is read and walked, with the fill parameters held in their own
register, and the next job is taken in the cycle that the last read of the
report returns, in place of separate release, idle and take cycles.

The first version computed the bank needs of the next chunk's positions in
the cycle that a chunk left, and took every pick in the cycle it was
selected. Its placement (THREADS=4, placement parasitics, ideal clocks)
failed by 64.9 ps from ``u_walker.bank_gap[1]`` through the position
advance and the bank count to ``u_walker.need[1][2]``, by 56.4 ps into
``u_walker.pass_x`` and by 51.9 ps into ``u_walker.step_count``. The pick
stage, the registered credit check and a registered copy of the strongest
positions followed.

.. list-table:: Placement of the new RTL (development builds, THREADS=4, after the stage's setup repair)
   :header-rows: 1

   * - Build
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints before repair
     - Cell area (um²)
   * - first version
     - −67.9
     - −14,018
     - 908 (WNS −141.6 at ``u_walker.need[3][2]``)
     - 13,858
   * - pick stage and registered credit check (commit 6f6ee2d)
     - +5.5
     - 0
     - 379 (WNS −44.5 at ``u_lane[2].u_mac_lane.term_im[24]``)
     - 13,788
   * - the same with the islands of commit d7a2828
     - +3.6
     - 0
     - –
     - 13,822

Review finding
--------------

A review of the change (doc/design_review.rst, W1) found that a report
dropped by a flush, or by a hold of ECO B, could leave writes queued in a
bank that a stopped lane held, and that the next report's first chunk then
went into the same coefficient slot. The crossbar restarts its queues with a
report's first chunk, so credits were lost and the block stopped. The
release 2.0 walker waited for every credit before it took the next job. A
report's first chunk now waits for every credit instead.

The testbench's ``flush_stall`` stops the vector port at each of the 60
cycles after the first vector, walks two reports, flushes and walks three
more before the port restarts. Before the fix it failed::

   BENCH FAIL [flush_stall] at 8348.088 ns: flush behind a vector port stopped 2 cycles after the first vector:
   no handshake for 4000 cycles, 0 descriptors and 28 vectors outstanding, 0 beats queued west, pl_tvalid 0
   pl_tready 1 dsc_tvalid 0 vec_tvalid 0

and after it every run passes at 4 and 12 lanes, with the rate figures
unchanged.

Results
-------

.. list-table:: Bench, scripts/bench_lanes.sh with every run of design.json
   :header-rows: 1

   * - Figure
     - Release 2.0 walker
     - Walker now
   * - chunks taken by the count, largest gap (cycles)
     - 4 to 9
     - 1
   * - ``rate_l6`` at 12 lanes, vectors 9 to 184 (bound 3,500)
     - 7,340
     - 4,860
   * - ``rate_l2`` at 12 lanes (bound 3,500)
     - 3,960
     - 3,500
   * - ``rate_l6`` and ``rate_l2`` at 10 lanes (bound 4,200)
     - not run
     - 4,896 and 4,200
   * - ``rate_l6`` and ``rate_l2`` at 8 lanes (bound 5,250)
     - not run
     - 5,250 and 5,250
   * - ``rate_l6`` and ``rate_l2`` at 4 lanes (bound 10,500)
     - 10,500 and 10,500
     - 10,500 and 10,500

``rate_l6`` at twelve lanes still misses: the walker takes about 28 cycles
a report there (4,860 / 175). The rest of that time is the header, bitmap
and field passes, the read latency of the payload banks, and reads that
wait while the ingress writes the same bank. Reading the next report's
payload during a walk would cut it, but a parity mismatch in such a word
would then arrive while another report is walked, against the rule of the
parity hold that a bad word belongs to the report being walked. The miss
stands in signoff/pending as ``bench_lanes_rate_l6``. CI runs the run and
accepts it only while it fails on that bound alone.

The block grows by 752 registers, all in the walker. At the frozen outline
the starting utilization rises from 45.97% to 47.48% (synthesis of commit
45607d4: 95,605 cells against 91,975; 47.66% and 96,171 cells at commit
6f6ee2d, whose synthesis did not keep the ``take_job`` net), outside the floorplan check's 46 ± 0.5% and the target check's
46 ± 1%. Both checks now report an item that signoff/pending lists under
``check_floorplan_NAME`` or ``check_targets_NAME`` as a miss, and fail on a
listed item that is met. On the release 2.0 RTL, where the utilization is
45.97%, the floorplan check failed with ``FAIL utilization 45.97%: met, but
listed in signoff/pending``.

Trials of the changes
---------------------

``make eco-trials`` on the clock tree database of a build of commit 889466f
(the new walker before W1's fix, with ``take_job`` kept by synthesis):

.. code-block:: text

   eco: 60 cells, the incrementers ahead of the p adders of four lanes and the revision code
   eco: 48 registers rewired, 0 gates reused, 0 dead gates recycled, 0 cells added, 0 removed
   eco: 48 changed and 0 new registers and 2 ports agree with the netlist over 2048 random values
   Error: eco_change.tcl, 682 eco: no net u_walker.take_job in the database

ECO A took 114 spares (46 nor2, 20 inv1, 20 nand2, 20 xnor2, 8 xor2), as
in release 2.0, with its endpoints at +122.6 ps of setup at SS and +30.0 ps
of hold at FF on placement estimates. ECO B stopped: global placement had
removed the second of the two buffers that synthesis put on ``take_job``,
and the net's name with it. The floorplan now holds the net as dont_touch
(commit 2d98f1c). ECO B's trial has not been run again.

The same build placed worse than the development build: its placement
repair ended at −55.1 ps and its clock tree at −66.1 ps at SS, both on
``u_lane[0].u_mac_lane.term_re[24]``, a path of 26 cells through the lane's
25-bit term sum with 54 ps of skew against it. The walker's paths were not
among the worst. The lanes' term sums are the block's narrowest paths, and
a change of one kept net in synthesis moved them by some 60 ps, so the next
layout may need them mended.

Development build of the base
-----------------------------

The base was laid out from commit d7a2828's flow and RTL (the walker of
commit 6f6ee2d, before W1's fix and before synthesis kept ``take_job``) in a
development build folder, with ``make signoff-base``. It reached the routed
and repaired database; its sign-off had not ended when this record was
written.

.. list-table:: Flow reports, func mode unless named, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - global placement
     - 1,212 s
     - –
     - –
     - 207,936 supply pins, 0 off their nets
   * - placement
     - 431 s
     - +3.6
     - −0.1
     - 100,634 cells, 4.6% SLVT
   * - clock tree
     - 691 s
     - +2.3
     - +9.0
     - port registers −9.3 to +32.5 ps at SS
   * - global route
     - 2,314 s
     - −20.4
     - +13.7 (SS)
     - 0 overflow, 756,376 um of wire
   * - detailed route (14 threads)
     - 6,265 s
     - +6.0
     - +3.0
     - violations after each pass 30,150, 3,827, 2,799, 98, 17, 15, 15, 0;
       peak memory 41.3 GB
   * - repair on the routed database
     - 1 s
     - +6.0
     - +3.0
     - nothing to repair; shift +411.1 ps setup, +3.6 ps hold

.. image:: walker_layout.png
   :width: 640

The picture is drawn by flow/finish.tcl from the build's final database,
with the walker (green) west of the beam banks.

After the route, the port registers lay −8.1 to +11.6 ps (west) and −5.0
to +32.9 ps (east) from the mean clk arrival at SS, the worst clock-pin slew
at TT was 27.0 ps, and the p stage kept 170.4 ps of setup for ECO A. The
layout holds 120,196 cells (fill and taps aside), 13.1% SLVT, at 55.0%.

The build's sign-off ran with the testbench and RTL of commit 7d4230d,
which are newer than the build's netlist, and ended with ``SIGNOFF FAIL
jasmine_csid (not signed off): 26 passed; failed: gatesim, rtl``. Every
check of the layout passed: setup at SS, TT and FF of +6.0, +166.5 and
+244.9 ps (func) and +411.1, +558.8 and +640.1 ps (shift), hold of +19.9,
+9.3 and +3.0 ps, static IR drop 2.45%, 113.1 mW at TT on the workload, 0
DRC markers, LVS, the grid and the slew, load and fanout limits. ``rtl``
found 2,185 registers' next states different, as the netlist is of the
walker before W1's fix. ``gatesim`` failed ``flush_stall`` for the same
reason, and the rate run at the first clk edge with a descriptor
(``descriptor 0xb28b65d5 left with no report outstanding`` at 0.444 ns),
because the rate run's power-up holds ``rst_n`` without ``test_mode``, so
the ports are unknown until the internal reset reaches them through its
synchronizer, and the testbench judged handshakes from the first edge. The
testbench now judges the ports from the end of the first reset. Run again
on the same netlists with that testbench, ``gatesim`` passed 22 of 24, and
only ``flush_stall`` still failed on both netlists, as it must on the walker
before W1's fix.

