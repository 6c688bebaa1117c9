Jasmine-CSID verification
=========================

The design is verified at the top level by one self-checking testbench
(tb/jasmine_csid_tb.sv), written from the specification, against the
expected descriptors and vectors that the reference model (model/) writes
into tests/cases/. The testbench drives only the ports of ``jasmine_csid``.
The sign-off command runs it in Verilator, once for each run below, and
judges coverage and mutants from the same runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows
   * - ``workload``
     - workload
     - a sustained stream at L = 6, Mv = 4, N3 = 13, ranks 1 to 4; prints
       the vector spacing, the lane count and the descriptor latency, and
       gives the activity for power
   * - ``omission``
     - omission
     - every omission level, the review cases R2, R3 and S1, malformed
       reports and out-of-range SCI
   * - ``dense``
     - dense
     - dense bitmaps at rank 4 with L = 2 and 6 (R8), rank 3 with L = 2 and
       Mv of 2 and 4 (S2), weight saturation
   * - ``framing``
     - framing
     - early and late ``pl_tlast``, a part-1 beat inside a packet, stray
       beats, one-beat packets, an uncommitted profile
   * - ``backpressure``
     - mixed
     - random ``dsc_tready``, ``vec_tready`` and ``pl_tvalid`` gaps with the
       AXI4-Stream rules checked on every port
   * - ``parity``
     - mixed
     - parity injection, consecutive bad words (S6), no count without
       injection
   * - ``profile``
     - profile_a, profile_b
     - a profile rewritten and committed between reports and while its
       reports stream, and a write without a commit (R6, S4)
   * - ``ahb``
     - mixed
     - reset values, access types, every ERROR case, wait states of other
       slaves, back-to-back transfers, read after write, counter loads, and
       an access in the first cycle after ``hresetn`` (R7)
   * - ``reset_clk``
     - mixed
     - ``rst_n`` alone at 4 cycles in mid-packet, mid-vector and with a
       descriptor pending (R1, S3), after odd event counts (S5), and a
       part-1 beat in the first cycle after the reset
   * - ``reset_hclk``
     - mixed
     - ``hresetn`` alone at 2 cycles in mid-traffic, after odd flush counts
       (S5), with an access in the first cycle after it
   * - ``reset_both``
     - mixed
     - both resets at their minimum lengths from a random start state and
       swept over every cycle of a transfer between the clocks
   * - ``flush``
     - mixed
     - flush under traffic: cut reports deliver an exact prefix of their
       vectors, later reports are whole
   * - ``flush_stall``
     - mixed
     - a flush behind a vector port stopped at each of the 60 cycles after
       the first vector, with reports walked before and after the flush
       while the port is stopped (W1)
   * - ``rate``
     - rate_l6, rate_l2
     - 184 one-vector reports of rank 1 back to back after both resets at
       their minimum lengths, at L = 6, Mv = 4 and at L = 2, Mv = 1; from
       the ninth vector on, one vector must leave every 240/LANES cycles

``reset_clk`` and ``reset_hclk`` share one run of design.json, and so do
``flush`` and ``flush_stall``, because the
sign-off takes at most twelve runs. A run can name several tests
(``+test=reset_clk,reset_hclk +seed=5,7``), and each test after the first
starts again from both resets.

Results
-------

All twelve runs pass on the RTL (the sign-off's ``bench`` check), and also
on the RTL as yosys-slang flattens it, which the mutation check uses. The
sign-off's figures from the same runs are a vector spacing of 60 cycles at
4 lanes, a descriptor latency of 6 cycles, and 10,500 cycles for vectors 9
to 184 of both rate cases, the bound at 4 lanes.

Other lane counts
~~~~~~~~~~~~~~~~~

The sign-off builds the testbench at the RTL's LANES of 4 and lets it reach
only the ports. scripts/bench_lanes.sh (``make bench-lanes``, 12 lanes by
default) builds it with ``-DWHITE_BOX`` at another LANES and runs the given
runs, or all of design.json. In that build a monitor also watches the
walker's running count and fails a run in which a chunk of a report is
taken more than one cycle after the chunk before it. It was seen to fail on
the walker of release 2.0 (``walker count took chunk 1 4 cycles after chunk
0``).

CI runs every run of design.json at 12 lanes, with the rate run split by
case. ``rate_l2`` passes with 3,500 cycles. ``rate_l6`` misses with 4,860
cycles against 3,500 and is listed in signoff/pending, so CI accepts it only
while it fails on that bound and on nothing else (runs/walker.rst).

.. list-table:: Coverage and mutants of the base revision (commit 82d835c)
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - line coverage
     - 90%
     - 97.6% (1,382 of 1,416)
   * - branch coverage
     - 90%
     - 94.9% (665 of 701)
   * - mutants caught, all modules
     - 85%
     - 96.7% (29 of 30; 2 more proved equivalent, 1 set aside)
   * - mutants caught, control logic
     - 70%
     - 90.0% (18 of 20)

Three mutants of that draw survive. By the reasoning in the table, each
changes no port in any zero-delay simulation, so no test of the RTL can catch
it. This is argued from the RTL, not proved by a tool. The fourth, listed
last, is outside the current draw and would survive for the same reason.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - clock inverted at one job-queue entry gate of the parser (survivor
       11, all modules)
     - the entry then loads half a cycle early from inputs that are already
       stable; only static timing sees it
   * - ``sum_last`` stuck at 1 in the write enable of lane weight 16
       (survivor 99, control)
     - the weight is rewritten in every cycle of its sum and its last write
       is the finished value, which the egress reads only after it
   * - reset lost on ``tap_head`` of beam-bank queue 9 (survivor 103,
       control)
     - the first write of every report restarts ``tap_head`` before any pop
       uses it, so the reset is redundant
   * - ``|cmd_queue`` stuck at 1 in the command sender (outside the current
       draw)
     - the sender then runs empty handshakes that carry no command, which
       delay a later command by a few cycles and change nothing else

The mutation check reads the RTL through yosys-slang, which loses writes
through part-selects with a variable base, so the walker's per-layer header
fields and the egress order queue are written with constant indices.

Own checks
----------

scripts/four_state.sh runs a short Icarus simulation in which no control
output (``pl_tready``, ``dsc_tvalid``, ``vec_tvalid``, ``vec_tlast``,
``ahb_hreadyout``, ``ahb_hresp``) is unknown after both resets. It was seen
to fail on a copy whose ``pl_tready`` was driven unknown.

``make signoff`` runs these after the sign-off command, on the final
database, whatever the command's verdict:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Seen to fail on
   * - scripts/scan_shift.sh
     - traces all sixteen chains from scan output to scan input through
       the database and flushes a random pattern through each in shift
       mode; any differing bit fails
     - a broken copy of the chains, when the script was added
   * - scripts/check_targets.tcl
     - SLVT share at most 32% of the standard cells, starting utilization
       46 ± 1%, every standard cell placed; it prints the instance count
       (synthesized and in the layout, taps and fill aside) without a
       ceiling, since sign-off's size check judges the synthesized netlist
     - a missing synthesis report (``FAIL synth_report: cannot read``)
   * - scripts/check_floorplan.tcl
     - outline (die 262.44 x 131.22 um, core 260.28 x 129.06 um, two to
       one), starting utilization 46 ± 0.5%, payload and beam-bank SRAM
       positions, channels, halos, pin edges, routing layers and the
       sixteen chains
     - a copy of the placed database with one beam-bank SRAM moved 20 um
       west and 30 um south (``FAIL beam_banks``, ``FAIL channels``,
       ``FAIL halos``), and a copy whose die was widened to 263.52 um
       (``FAIL outline``)
   * - scripts/four_state.sh
     - see above
     - see above

Each check also fails when a file it reads is missing or unreadable. An
item that signoff/pending lists under ``check_floorplan_NAME`` or
``check_targets_NAME`` is printed as ``MISS`` and does not fail its check,
and a listed item that is met fails it (``FAIL utilization 45.97%: met, but
listed in signoff/pending`` on the release 2.0 RTL, and ``FAIL utilization
46.16%: met, but listed in signoff/pending`` on a trial of the present
synthesis, runs/synthesis.rst). No utilization row is listed now: the
present synthesis starts at 46.33%.

scripts/check_supplies.tcl, run by global placement on its own database and
by ``make check-supplies``, fails on any supply pin of an instance that is on
no net or on the other supply net. It was seen to fail on a copy of the
placed database with the VDD pin of one spare disconnected
(runs/spares.rst).

Engineering changes
-------------------

Each revision's testbench is the base one with its patch, run in the
revision's own copy by ``make eco-a-bench`` and ``make eco-b-bench`` and by
the sign-off from the revision's design.json, twelve runs each. The
revision's runs name its own cases with ``+cases``, because the sign-off runs
every testbench from the project's root. The directed runs are listed in the
specification's Engineering changes section and in the review of the
changes in doc/design_review.rst.

ECO B's bench ends every hold the way software does, with 0xC (RESUME and
clear HOLD), or with 0xD where the reports queued behind the held one must be
dropped as well. Each directed hold test was seen to fail on a copy of the
patched RTL with one fault switched on:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Tests that failed
   * - a flush ends the hold again
     - ``hold_flush_scan``, ``hold_stall``, ``hold_resume_stale``
   * - RESUME ignored in the clk domain
     - every test that ends a hold, ``hold_repeat``, ``hold_resume_hresetn``
       and ``hold_second`` among them
   * - RESUME also acting as FLUSH
     - ``hold_resume_stall``, ``hold_resume_hresetn``
   * - RESUME queued whatever HELD reads, or not dropped when HELD falls
     - ``hold_resume_idle``, ``hold_resume_stale``
   * - the held report's coefficient slot handed to the scheduler
     - ``hold_repeat``
   * - HOLD not set again after the first hold
     - ``hold_second``
   * - HOLD not cleared by the refresh request
     - ``hold_both``, ``hold_rst_n``, ``hold_reset_meet``
   * - the hold drops the next report instead of the held one
     - ``hold_read_ahead`` (as a time-out, not a named check)
   * - the walker leaves its drain once the bank writes end, without
       waiting for its reads
     - ``hold_last_read``
   * - a mismatch that meets a resume starts a new hold
     - ``hold_resume_meet``

Which requests of the table "Outcomes of ECO B where requests meet" in the
specification really meet is counted by ``make eco-b-meets``
(scripts/eco_meets.sh). It adds a monitor for each meeting to a copy of ECO
B's patched RTL, runs the twelve bench runs on that copy and prints, for each
meeting, the clock cycles in which it occurred and the runs that made them.
It fails when a monitor's line is not found in the RTL (seen with a copy of
the walker whose hold condition was written differently), when the build
fails, or when a run does not pass. With ``hold_reset_meet`` in the runs it
prints:

.. code-block:: text

   MEET flush_with_mismatch: 4 cycles, in test=hold_bound,...,hold_reset_meet (4)
   MEET resume_with_mismatch: 1 cycles, in test=hold_resume_scan,...,hold_resume_meet (1)
   MEET resume_with_hold_start: 0 cycles
   MEET hold_set_with_clearing_write: 4 cycles, in test=hold_bound,...,hold_reset_meet (1) test=hold_resume_scan,...,hold_resume_meet (3)
   MEET hold_set_with_refresh_request: 0 cycles

``resume_with_hold_start`` counts a mismatch that starts a hold in the cycle
of a resume, which the specification rules out. It reads 0 on the patched
RTL and 1 on the faulty copy described below.

A resume and a mismatch in one clk cycle are brought together by
``hold_resume_meet``. It injects bad parity into part-2 beats 15 and 16 of
report 5 of the ``dense`` case, with report 2 behind it and report 1
written to the same payload SRAM. Ingress writes win the bank, and report 1
leaves one idle cycle after its eighth part-2 beat and another 11 to 17
beats later. Beat 15 is read in the first idle cycle and starts the hold,
while the chunk being walked still needs beat 16, which is read in the
second. A write of 0xC at a fixed hclk edge after HELD rises brings the
resume, and with a gap of 16 beats it arrives in the cycle of the second
mismatch. Every step must end the hold without a new one, count both words
in PARITY and drop report 5 alone. A copy of the walker in which a mismatch
that meets a resume starts a new hold fails this test at gap 16 and passes
every other run. The outcome is the same at the ports whether or not the
meeting happens, so only the count of ``make eco-b-meets`` shows that it was
reached.

A set of HOLD in the hclk cycle of the refresh request is reached by no
simulation run. ``make eco-b-proofs`` shows with SymbiYosys, in two steps on
ECO B's patched copy (formal/), that it cannot occur once ``hresetn`` has
been held low for four hclk cycles at power-up, and a third step reaches it
from the power-up state with a shorter ``hresetn`` and proves its outcome:

- ``flag_refresh_apart`` runs on the patched top level with every hclk flop,
  every unit off the path from the payload port to the hold flag, the
  parser's gated queue entries and the SRAM contents left free. It assumes
  the ``func`` mode and ``rst_n`` low for at least three clk edges each
  time, the specification's minimum less one edge for the synchronizer, and
  proves that after the first clk reset the hold flag and the refresh flop
  are never high within three clk edges of each other.
- ``hold_set_refresh`` takes that result as an assumption and runs the
  register file and both crossing units on a 0.888 ns clk and an hclk of
  1.78 to 2.22 ns at any phase, changing from cycle to cycle. A synchronizer
  may take any change one hclk edge late. The clk reset takes effect by the
  third clk edge at power-up, and ``hresetn`` is low for the first four hclk
  cycles and free after them, so every later ``hresetn`` is covered, of any
  length and with or without ``rst_n``. It proves that HOLD is never set in
  a cycle in which the refresh request is high.
- The ``meet_prove`` and ``meet_cover`` tasks of ``hold_set_refresh`` run
  the same model with ``hresetn`` low for only the first two hclk cycles,
  the specification's minimum, and free after them. The cover reaches a set
  of HOLD in a cycle of the refresh request at step 17 and HOLD read as 1
  after it at step 25, and the unbounded proof shows that HOLD reads 1 after
  every such cycle, as the table requires.

Both proofs are unbounded and take about two minutes together, and their
covers show the flag and the refresh flop reached in either order and HOLD
set right after the refresh request falls. They failed on a walker whose
hold flag survives the clk reset (step 2), on a refresh flop without reset
(step 27) and on a hold level crossed through three stages (step 33). The
hclk proof also fails when only three clk edges of separation are assumed,
and when ``hresetn`` lasts two or three hclk cycles at power-up. In the
counterexamples of the shorter resets the refresh flop is high from its
power-up value, which the proof leaves free until the first clk reset, and
the hclk side samples it together with a high flag. The specification allows
``hresetn`` as short as two hclk cycles, so the meeting can occur from that
power-up state only. After a hold it cannot, with resets of any legal
length, because ``hold_level`` and the refresh request are taken from the
flag and the refresh flop at the same hclk edges, and those two are never
high within three clk edges of each other. The outcome proof failed at step
37 on a copy of the register file in which a clear wins over a set in the
same cycle. CI runs the proofs.

``hold_reset_meet`` brings the specification's row "both resets and a held
walker" to the ports at the shortest reset lengths. Each step holds the
walker on report 0, 2, 4 or 6 of the ``hold`` case and asserts ``rst_n`` for
four clk cycles and ``hresetn`` for two or three hclk cycles, with ``rst_n``
falling from 2.3 ns before ``hresetn`` to just before its release in steps
of half a clk cycle (32 steps). Three more steps hold ``hresetn`` low for
four cycles. The clear of the flag is taken as the clk edge after
``pl_tready`` falls. STATUS is read in every hclk cycle from the release, and
the test requires:

- HELD to fall at the second hclk edge after the clear, and HOLD to be set
  in the first hclk cycle exactly when HELD is still 1 there
- every read to follow the HOLD table from the read before it, so that HOLD
  is cleared in each cycle of the refresh request unless it is set in it
- HOLD and HELD at 0 once STATUS bit 8 has fallen, and in every read of the
  steps with four cycles of ``hresetn``
- CTRL at 0, and a clean report walked whole without a resume once the
  profiles are committed again

HOLD is set in the first cycle in 9 of the 14 steps with two hclk cycles of
``hresetn`` and in 8 of the 18 with three, and the refresh request then
clears it. The request rises two hclk cycles after the set at the nearest,
so ``make eco-b-meets`` counts no meeting. The test fails on a copy of the
register file without the refresh clear, at the first step that sets HOLD.
A copy in which a clear wins over a set in the same cycle passes it, because
no run brings the set and the refresh request together. ``hold_set_clear``
catches that copy through the clearing write, and the outcome proof through
the refresh request.

``hold_last_read`` catches a walker that releases a report before its reads
return. It sends report 20 of the ``mixed`` case with bad parity in part-2
beat 5, which the walker fetches ahead in the last cycles of its walk, then
report 0, then report 17 one clk cycle later in each of 16 steps. Report 17
is written to the same payload SRAM and holds the read of beat 5 back, so the
walker either drops that read or is granted it in the first cycle of its
drain. The test requires a held step to be followed by a step whose read was
dropped, and in every held step the bad report alone must lose its vectors.
On the patched RTL 7 of the 16 steps hold. A copy of the walker that ends its
drain without waiting for its reads fails it in the first step, with four
vector beats of the bad report sent in place of report 0's, and fails
``hold_read_ahead`` too.

``hold_read_ahead`` names reports 2, 13 and 20 of the ``mixed`` case,
``hold_last_read`` reports 20, 17 and 0 of it, and ``hold_resume_meet``
reports 5, 1 and 2 of the ``dense`` case with fixed delays, found by running
the model over the cases. They must be checked again if the cases are
generated anew.

The script that makes a change on the routed database, flow/eco_change.tcl,
simulates the changed and new registers and the changed ports of the
database against the patched netlist over 2,048 random register values
before it places or routes anything, and stops on any difference. It was
seen to fail on a copy of the ECO A recipe with one XOR of bit 12 turned
into an XNOR (42 of the 48 changed registers differed).

Not covered
-----------

ECO B's configuration lists under ``[[retimed]]`` only the eight registers
that the change places on spare flops, so the logic that they feed rests on
the ``rtl`` check's random runs, while ``equiv`` proves them against the
patched netlist under the spare names. ``make eco-b-rtl-names`` runs the
``rtl`` check again on a copy whose spare flops carry their registers'
names. On the routed ECO B it fails with 1,357 registers differing and
registers of equal names left unpaired, for a cause not found, so it is not
part of ``make eco-b-signoff`` (runs/relayout.rst).

The testbench checks the parity counter only as a lower bound, because the
walker may read one payload word more than once. The flush outcome for a
report accepted while the command crosses is free, so the testbench accepts
any exact prefix of that report's vectors. Gate-level simulation, scan and
the layout checks are in the run records under runs/.
