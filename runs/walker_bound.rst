The walker's cycles per report
==============================

The specification's Throughput section gives a bound on the walker's
cycles for one report and, from it, the largest LANES for each profile
shape. The bound was derived from csid_walker's passes and checked in
simulation on commit 07a4c92, whose RTL is main's.

Method
------

The testbench was built at LANES 5, 6, 8, 10 and 12 with the monitor of
bench.patch, which logs each report's walk: the span from its job take to
the next, the cycles spent waiting for a coefficient slot, for bank-queue
credits and for payload words, and the header, bitmap and field passes.
The walker's own time is the span less the slot wait. Streams were made by
gen_stream.py (184 rank-v reports of one profile, N3 = 1, LEN = G0 + G1 +
G2, back to back) and gen_pattern.py (the same with a chosen count of set
positions in each chunk, which is the only property of the bitmap that the
walk depends on).

- sweep.py: 339 streams at LANES 12, every shape and rank, rank 1 at every
  K_NZ, ranks 2 to 4 at K_NZ = v, the middle, max − 1 and max, max with
  every position set, and random K_NZ.
- exhaust.py: every K_NZ with every count per chunk for rank 1 at each
  shape (121,688 reports at L = 6, Mv = 4).
- sample.py: 56,700 reports of ranks 2 to 4 with random counts per chunk.
- verify.py: rank-1 streams of every K_NZ, two random streams and every
  count pattern at the largest LANES of each shape, and at LANES 6 for
  L = 6, Mv = 4.
- summary.py: the bound of bound.py against every walk.

Results
-------

Every run passed the testbench's vector and descriptor checks.

.. list-table:: Rank 1, largest walker cycles per report
   :header-rows: 1

   * - L, Mv
     - Reports
     - Largest measured
     - Largest bound
   * - 2, 1
     - 710
     - 18
     - 19
   * - 2, 2
     - 1,436
     - 21
     - 21
   * - 2, 4
     - 2,936
     - 23
     - 23
   * - 4, 1
     - 1,436
     - 21
     - 21
   * - 4, 2
     - 2,936
     - 23
     - 23
   * - 4, 4
     - 10,088
     - 28
     - 28
   * - 6, 1
     - 2,178
     - 23
     - 23
   * - 6, 2
     - 6,000
     - 26
     - 26
   * - 6, 4
     - 121,688
     - 42
     - 44

The worst report at L = 6, Mv = 4 has K_NZ 42 with 5, 0 and 16 set
positions in its three chunks. Its payload waits reach 11 cycles, which
the bound takes as R for that shape. At the other rank-1 shapes R is 0.

.. list-table:: Vector spacing at the largest LANES (cycles)
   :header-rows: 1

   * - LANES
     - Shapes
     - Streams
     - Largest spacing
   * - 12
     - 2, 1
     - 7
     - 20.0
   * - 10
     - 2, 2; 2, 4; 4, 1; 4, 2; 6, 1
     - 75
     - 24.0
   * - 8
     - 4, 4; 6, 2
     - 97
     - 30.0
   * - 6
     - 6, 4
     - 698
     - 40.0
   * - 5
     - 6, 4
     - 698
     - 48.0

At LANES 12 the five shapes of the LANES 10 row reached 20.6 to 22.4
cycles, over the 20-cycle slot, as the bound predicts. At LANES 6,
L = 6, Mv = 4 kept 40.0 in every stream tried, but the bound
does not cover a stream of 42-cycle reports, so the specification gives
LANES 5.

Misses and limits
-----------------

- At rank 3 and 4 with Mv = 4, chunk writes waited for bank-queue credits
  for up to 9 cycles, and three streams went over the bound without a
  credit term (L = 2, Mv = 4 rank 3 by 3 cycles and rank 4 by 8, L = 4,
  Mv = 4 rank 3 by 2). The specification leaves credits out of T.
- R at L = 6, Mv = 4 rests on the exhaustive run, not on a derivation. The
  derived limit on R (five cycles for each bitmap and field pass) is far
  looser.
- The monitor is a scratch addition to the testbench (bench.patch), not part
  of the project's bench, so no CI run repeats these figures.

The scripts read ``WALKER_BOUND_DIR``, which holds a clone of the
repository with bench.patch applied (``repo``) and the benches
(``build12``, ``build10`` and so on, each from ``scripts/bench_lanes.sh``).
For example, ``python3 verify.py 5 6,4 v5.json`` runs the LANES 5 check
of L = 6, Mv = 4, and ``python3 exhaust.py 6 4 1 ex_l6m4r1.json`` the
exhaustive rank-1 run.
