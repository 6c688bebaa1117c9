Jasmine-CSID design review
==========================

The plan was reviewed twice before design work, against the requirements
alone, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Severity is high where a requirement would be missed and
medium where a corner case or a later stage would fail. The testbench runs
are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls after beats 1 to 4 of a 10-beat report. Beat 5, still
       offered, is taken as a part-1 beat after the reset and yields a
       descriptor for a report that does not exist. A vector beat moves
       during reset and a pending descriptor is withdrawn.
     - high
     - after ``rst_n`` the ingress drops beats until one with ``pl_tuser``
       high; ``pl_tready``, ``dsc_tvalid`` and ``vec_tvalid`` are gated by
       the synchronized reset; the scheduler and loader inputs must be reset
       with ``rst_n``
     - ``reset_clk``
   * - R2
     - Rank 1, L = 4, Mv = 2, K_NZ = 8, positions 0 to 7 set, position 0
       strongest, group 2 omitted. B1 = 12 and F1 = 3, so positions 4 to 7
       lie in group 1 but own fields 3 to 6, which lie beyond the report.
     - high
     - at level 1 a set position whose field index is F1 or more reads as
       zero, and the walker never reads beyond LEN
     - ``omission``, against the model
   * - R3
     - Rank 4 with K_NZ of 4 to 6: ⌈K_NZ/2⌉ − v is negative, so an
       unsigned group-1 size wraps. A part-2 length below G0 decodes group 0
       from another report's words.
     - high
     - F1 = max(0, ⌈K_NZ/2⌉ − v) and F2 = K_NZ − v − F1; K_NZ < v is
       malformed; LEN < G0 is omission level 3, with a descriptor and no
       vectors
     - ``omission``: each rank with K_NZ from v to 2v, LEN of 0, G0 − 1 and
       4,096 bits
   * - R4
     - All 79 signal pins of ``fakeram7_256x34`` lie on one M4 edge. With
       both SRAMs of a pair mirrored and abutted, one pin edge faces the
       other macro's obstruction, and the hold buffers have no rows.
     - high
     - the outer SRAM of each pair is mirrored and the inner one is not, so
       both pin edges face a shared channel of at least 14 um
     - floorplan check in CI; global route with no overflow at the payload
       banks
   * - R5
     - Rounding p half up after truncation is a 12-bit increment: about 32
       cells and 185 ps a lane in prefix form, which breaks the 200-cell ECO
       limit at eight lanes.
     - high
     - the base revision registers the product as two partial products
       (``amp_pp_lo``, ``amp_pp_hi``) and adds them in the stage that
       registers p, which keeps 100 ps of setup slack at SS, so the ECO is
       one row of adders ahead of that adder
     - the p-stage slack in every timing run; the ECO A script rehearsed on
       the first routed database
   * - R6
     - A profile written register by register crosses about 11 cycles
       apart, and a report in between sees a profile that nobody sent.
       After ``hresetn`` alone about 60 short reports see mixed profiles.
     - medium
     - a profile commits as one transfer with a valid bit; either reset
       invalidates the clk-side copies; a report that names an invalid
       profile is malformed; part-1 beats wait while a refresh is in flight
     - ``profile``, ``reset_hclk``
   * - R7
     - The fabric releases ``hresetn`` and puts a write in its address phase
       at the next edge. Behind a release synchronizer the slave misses it
       and answers OKAY with the data lost.
     - medium
     - ``hresetn`` is released synchronously by the SoC and used directly as
       a synchronous reset
     - ``ahb``, ``reset_hclk``: a write and a read in the first cycle after
       release
   * - R8
     - Rank 4, L = 2, Mv = 4: every chunk sends four writes to each of four
       banks. A four-entry queue fills in cycle 3 while two more chunks are
       already in the pipeline.
     - medium
     - the walker issues a chunk only when every queue it writes has credit
       for all of the chunk's writes, counting those in flight; a slot is
       ready only when its writes are done
     - ``dense``, against the model
   * - R9
     - The descriptor as first planned left 7 of 32 bits constant, and an
       AHB-Lite slave never needs ``ahb_htrans[0]``.
     - medium
     - the descriptor carries the vector count in bits 31:25;
       ``ahb_htrans[0]`` is an allowed unread input with its reason
     - the structure check of the sign-off
   * - R10
     - At 20,000 + 4,800·LANES instances, the size of about 50,000 picks 6
       lanes, while the outline and the lane rows were drawn for 8.
     - medium
     - the outline and the lane rows are derived from the LANES that the
       first synthesis sets
     - trial synthesis record in runs/
   * - R11
     - A spare status bit that reads zero is a constant, and synthesis
       removes its flops, so ECO B would need a new crossing.
     - medium
     - each parity mismatch already crosses to hclk for its counter, and
       the flush command already crosses to clk, so ECO B adds one flop in
       each domain
     - the ECO B script, with its cell and flop count

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Rank 1, L = 2, Mv = 1, K_NZ = 2, strongest at position 3, group 2
       omitted: B1 = 3 and F1 = 0 zero every coefficient, including the
       strongest that group 0 identifies, so the precoder is all zeros.
     - high
     - the strongest coefficient of each layer reads as amplitude 1 and
       phase 0 at every level up to 2, ahead of the B1 and F1 rules
     - ``omission``, against the model
   * - S2
     - Rank 3, L = 2, Mv = 2: a tap spans 12 positions, so the first chunk
       sends six writes to bank 0, not four. A four-port queue drops two,
       and a four-deep queue can never give credit for six.
     - high
     - each bank queue takes up to six writes a cycle and is eight deep
     - ``dense``: rank 3, L = 2, Mv of 2 and 4
   * - S3
     - ``rst_n`` falls just before a clk edge. An asynchronously cleared
       synchronizer drops ``pl_tready`` inside the decoder's setup and hold
       window, and the decoder's pointer and beat counter disagree.
     - high
     - both edges of ``rst_n`` pass a two-stage synchronizer without
       asynchronous clear, so ``pl_tready`` changes only at a clk edge; the
       minimum reset length includes its delay
     - ``reset_clk`` at the minimum length; the structure and crossing
       checks of the sign-off
   * - S4
     - Software has written a new L but not Mv or the commit bit when
       ``rst_n`` alone asks for a refresh. The half-written profile would
       cross as valid.
     - medium
     - the register file keeps a separate committed copy of each profile
       and answers refresh requests from it
     - ``profile``, ``reset_clk``
   * - S5
     - After one flush the toggle and the clk side's copy are both 1.
       ``hresetn`` alone returns the toggle to 0 and the clk side performs a
       flush that nobody asked for. The same happens to a parity event after
       ``rst_n``.
     - medium
     - every crossing is a four-phase handshake whose request returns to
       zero, the receiver acts on a rising edge only, and its edge detector
       resets to one
     - ``reset_clk`` and ``reset_hclk`` after an odd number of events
   * - S6
     - Two bad words read in consecutive cycles send two toggles within one
       hclk period, and the second is lost.
     - medium
     - events are counted in the clk domain and the accumulated count
       crosses, clearing only what was sent; two bad words in one read
       count as two
     - ``parity``: consecutive bad words

Review of the engineering changes
---------------------------------

The engineering-change section of the specification and the ECO B register
rules were reviewed once, against the requirements and the specification,
by working cases at limits, errors and mode changes. ECO A was found sound:
the rounding gives ⌊(PP_HI + PP_LO + 1024)/2048⌋ for every product of the two
tables, ties round up and the largest product (2^22) gives 2048 with no
carry out. The ECO B patch fixes E1 to E4, E6, E7 and E10, and the table
names the testbench run that shows each fix, by its test name within
``+test=``. E9 is fixed in the specification. E5 and E8 were left open in
the first release of the changes and are fixed by the amendment below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A held report with bad words in part-2 beats 0 and 1 raises two
       parity events one clk cycle apart, which cross in two status
       transfers about 12 ns apart. Software that writes 0x5 between them
       reads HOLD = 1 again although the flush has freed the walker, and the
       second flush it then writes drops the vectors of good reports.
     - high
     - fixed: HOLD is set when the hold flag, synchronized to hclk, rises,
       so once for each hold, and STATUS bit 10 (HELD) follows the flag
     - ``hold_transfers``: two bad words, the release written between the
       two transfers
   * - E2
     - ``rst_n`` alone while held clears the flag and the walker runs, but
       HOLD stays 1; a driver that answers HOLD with 0x5 flushes a running
       walker.
     - medium
     - fixed: HOLD is cleared while the refresh request that every
       ``rst_n`` sends is high
     - ``hold_rst_n``, ``reset_clk``
   * - E3
     - ``hresetn`` alone hides a hold, so software must flush after every
       ``hresetn``; in the order that the specification gives, reports
       accepted between a commit and that flush lose their vectors.
     - medium
     - fixed: the register that detects the rise of the hold level resets
       to 0, so HOLD is set again after ``hresetn`` while the walker is held
     - ``hold_hresetn``, with a report accepted after the commits;
       ``hold_first_cycle``
   * - E4
     - A report that the releasing flush has already dropped can still read
       a bad word late and hold the walker again.
     - medium
     - fixed: only a report that no flush has dropped sets the flag
     - ``hold_flush_scan``: the flush meets the held report's reads at every
       clk offset
   * - E5
     - Held while ``vec_tready`` is low, VECTORS stops rising because of
       backpressure, and the release flush then drops the unsent vectors of
       earlier good reports.
     - medium
     - fixed: the hold ends with RESUME (CTRL bit 3), which drops nothing,
       and the reports behind the held one are walked after it. FLUSH keeps
       its base meaning.
     - ``hold_resume_stall``: three good reports, the next one bad,
       ``vec_tready`` low for 500 cycles across the mismatch, 0xC written as
       soon as HOLD reads 1, every vector of each earlier report counted at
       the east port; ``hold_resume_next``
   * - E6
     - After the flag is set the walker still reads up to three cycles of
       words, so a bad word beyond the hold point can still be counted.
     - low
     - fixed: the specification says that reads under way complete and are
       counted but start no hold
     - ``hold_late``: every beat bad, PARITY rises by two or more
   * - E7
     - CTRL mixes write-one commands with the write-one-to-clear HOLD bit,
       so a read-modify-write that sets INJECT clears HOLD without a flush.
     - low
     - fixed: HOLD read-only in STATUS bit 9, CTRL bit 2 a clear that reads 0
     - ``ahb``; ``hold_first``, a read-modify-write of CTRL that issues
       INJECT
   * - E8
     - The ID register is the same in all three revisions, so software
       cannot tell whether a hold can happen.
     - low
     - fixed: ID bits 15:8 read 1 in the base revision, 2 with ECO A and 3
       with ECO B
     - ``ahb`` in each revision's bench (0xC51D01nn, 0xC51D02nn,
       0xC51D03nn)
   * - E9
     - Sizes and margins placed the rounding full adder at bit 11, where
       half an LSB of p is bit 10; built so, p would be one too high.
     - low
     - fixed: the specification names bit 10
     - ``rounding``
   * - E10
     - The specification gives no bound on when HOLD sets after a
       mismatch, so a testbench cannot check it.
     - low
     - fixed: the specification states the bound, one clk cycle and three
       hclk cycles from the mismatch
     - ``hold_bound``

Review of the amended engineering changes
-----------------------------------------

The amended ECO section of the specification, with RESUME and the revision
codes, was reviewed once against the requirements by a reviewer who had no
part in it, before the patches were made, by working cases at limits,
errors and mode changes. The reviewer read the specification and the
interface only. Cases that held up include backpressure across a resume, a
resume that meets a late read of the held report, a resume written while
the walker runs, a resume queued behind another command, ``rst_n`` during a
hold with a resume in flight, and the revision codes. The findings are E11
to E18.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E11
     - A flush that software wrote for another reason is taken one clk
       cycle after a mismatch. The flag is set for one clk cycle (0.89 ns)
       and cleared by the flush, which ``u_hold_sync`` misses in most phase
       alignments, so HOLD is never set for that hold.
     - medium
     - fixed: a flush no longer ends a hold. A hold ends only with a resume,
       which is issued only while HELD reads 1, or with ``rst_n``.
     - ``hold_flush_scan``: the flush meets the held report's reads at
       twelve clk offsets. In the seven where the first mismatch comes
       first, the walker stays held with HOLD set until 0xC; in the others
       the flush dropped the report first and no hold starts.
   * - E12
     - A bad word in a beat that the walker fetched ahead, beyond the last
       decoded bit, returns after the walk has ended. Read literally, the
       plan then holds and drops the next report instead.
     - medium
     - fixed in the specification: the walker takes the next job only once
       every read of the current report has returned and been checked, as
       the RTL does, so the word always belongs to the report being walked
     - ``hold_read_ahead``: INJECT puts the bad word in a beat beyond the
       last decoded bit of three reports, eight trials. The next report is
       walked whole every time, and where the walker holds (six trials) the
       report without vectors is the one with the bad word.
   * - E13
     - Both resets at their minimum lengths: ``u_hold_sync`` has no reset
       and still carries the flag when ``hresetn`` ends, so HOLD is set in
       the first hclk cycle, against the row that said both are cleared.
       ``hresetn`` alone during a resume transfer had no outcome.
     - medium
     - fixed in the specification: the rows state the transient (HOLD set,
       then cleared by the refresh request) and the outcome of a resume in
       flight; software reads HOLD after STATUS bit 8 has fallen and reads
       HELD to learn whether the walker is held
     - ``hold_both``: both resets at minimum length with the walker held,
       STATUS read every hclk cycle until bit 8 falls; ``hold_reset_meet``:
       ``hresetn`` of 2, 3 and 4 hclk cycles against 32 offsets of ``rst_n``,
       every read checked against the HOLD table; ``hold_resume_hresetn``:
       ``hresetn`` 2 to 6 hclk edges after 0xC
   * - E14
     - The plan did not say what becomes of the held report's coefficient
       slot. Freed only by the phase-A rule, four holds in a row would take
       every slot and stop the walker unseen.
     - medium
     - fixed in the specification: the held report's coefficients go to the
       next slot, which is never handed to the scheduler and is written
       again by the next report walked
     - ``hold_repeat``: four held reports in a row, each resumed, then a
       clean report checked vector by vector
   * - E15
     - The flush sentence said that a flush suppresses vectors waiting for
       ``vec_tready``, which read literally cuts a vector that has started.
     - low
     - fixed in the specification: vectors that have not started, including
       those held back by ``vec_tready``; a started vector always finishes
     - ``flush``, ``hold_resume_flush``
   * - E16
     - The fall of HELD had no allowance for a late first stage, the order
       of HELD and CTRL bit 3 at the end of a hold rested on timing that the
       plan did not give, and no limit is given from a port event to the
       flag.
     - low
     - partly fixed: the specification gives the acknowledge timing, the
       order and its one-cycle exception, and tells software to poll HELD.
       No limit at the ports is given, so the tests poll with a timeout.
     - every test that ends a hold reads HELD 0 once CTRL bit 3 reads 0
   * - E17
     - A driver writes 0x8, logs PARITY and then writes 0x4. A second bad
       report sets HOLD in between, and the late clear erases it.
     - low
     - fixed in the interface: HOLD is cleared in the resuming write or
       before it, never after it, and software polls HELD as well
     - ``hold_second``: the documented sequence sets HOLD again for a
       second hold, and the late clear is shown to erase it
   * - E18
     - Three points could not be decided from the plan: whether the frozen
       base already reads revision 1, whether INJECT written with a resume
       after HELD has fallen is still issued, and the cells and moves of
       ECO B.
     - low
     - fixed: the base reads 1 as frozen, INJECT is issued whatever HELD
       reads, and the cells added and moved are reported by the flow against
       the limits of the change
     - ``ahb``, ``hold_resume_inject``, runs/eco.rst

Review of the spare-cell base and metal-only changes
----------------------------------------------------

The plan for release 2.0, a base with spare islands and both changes made
by metal and via layers only, was reviewed once against the requirements and
release 1.1's change records, by working both changes through the budgets
and rules of a metal-only change. The findings are M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Moving the resynthesized fan-in cones of the changed registers onto
       spares copies ECO A's whole p adder, which resynthesis rebuilt from 38
       to 86 cells a lane and 22 levels (207 cells against 200, p-stage slack
       from 151.4 to 3.0 ps in the first ECO A trial). Two-input spares a
       lattice step away make it worse.
     - high
     - fixed: each change is its release 1.1 gate-level recipe, rebuilt from
       the island types gate by gate (specification, section A change by
       spares), and ``equiv`` proves it against the resynthesized patched
       netlist
     - ``equiv`` and the patched testbench on each revision; the trial on
       the candidate base took 114 spares for ECO A with +150.9 ps of setup
       at its endpoints (runs/spares.rst)
   * - M2
     - Routing only the changed nets with every other wire held left 12
       router markers in an earlier change route, 8 of them M2 shorts where
       a changed net's via landed on a held wire. Spare pins never routed in
       the base are harder to reach (DRT-1231).
     - high
     - fixed: the changed nets and every signal net within a micron of their
       guides are routed again, clock nets held, and the base keeps an M2
       access point free over every open spare output with a routing
       obstruction that the change removes
     - both metal-only routes with 0 router markers and ``routing``, ``drc``
       and ``lvs`` passing; the floorplan check's ``spare_access``
   * - M3
     - The spare supply was sized from ECO A's wire budget and an outdated
       count for ECO B, which as released takes six hclk and two clk
       registers and about 55 gates, many at the register file, where ECO
       A's revision code also takes spares.
     - medium
     - fixed: islands sized by type, clock and region from the mapping of
       both released changes at twice the need, synchronizer pairs abutted
       in one island, and a trial of ECO B on the trial ECO A before the
       base is frozen. The register file's inverters, 1.33 times the need
       on the second candidate, were raised to twice (nine inv1 a control
       island).
     - ``make eco-trials`` on the candidate base, with the spares taken per
       region (specification, section Sizing)
   * - M4
     - The VSS static drop reads 2.9566% of 3% (0.3 mV of headroom), the new
       base adds always-clocked spare flops and places the logic beside the
       bank column again, and a frozen base cannot have its grid mended by
       metal later.
     - medium
     - fixed: the ground grid gains M6 straps over the south 40 um and M7
       straps over the bank column, with the SoC's bump lattice unchanged,
       to at most 2.8% on each rail
     - IR drop per rail in each revision's sign-off
   * - M5
     - A taken spare renamed to its register shows in ``frozen`` as a cell
       removed and a sink added. Left with its spare name, the crossing
       entries that name ``parity_hold`` and ``u_cfg_cdc.cmd_carried`` match
       nothing and ``crossings`` fails.
     - medium
     - fixed: taken spares keep their instance names, each taken flop's
       output net carries its register's name, and the change script writes
       the mapping. ``equiv`` and ``rtl`` pair registers by instance name,
       so the patched netlist that ``equiv`` compares with names the new
       registers after their spares (flow/spare_names.py), and ``rtl``
       takes the eight RTL registers as retimed
     - ECO B's sign-off with ``frozen`` keeping ``base_layers``,
       ``placement`` and ``clock_tree`` with no exception, and
       ``crossings`` and ``equiv`` passing

Two lesser points were folded into the plan: unused inputs of a taken
complex spare stay tied, and a spare flop that ends a scan chain is never
taken as a synchronizer's first stage (no spare flop ends a chain). Island
sites are reserved before global placement, so that the placer does not push
cells out of the worst setup and hold regions.

Review of the walker at one chunk a cycle
-----------------------------------------

The walker whose running count takes one chunk a cycle, with the extraction
behind it, a fill that waits for its writes while the next report is walked,
and the next job taken in the cycle of the last read, was reviewed once
against the specification and the RTL, by working cases through it and by
comparing its chunk and fill streams with those of the walker before it.
The finding is W1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - ``vec_tready`` falls while a lane reads bank 3, so bank 3 takes no
       write. A report then walked leaves six writes queued there, and a
       flush drops it. The next report's first chunk goes into the same
       coefficient slot while those writes are still queued, the crossbar
       restarts bank 3's queue, credits are lost, and no fill comes again:
       the block stops until ``rst_n``. A hold of ECO B drops a report the
       same way.
     - high
     - fixed: a report's first chunk waits until every bank credit has
       returned
     - ``flush_stall``, which stops the port at each of the 60 cycles after
       the first vector; it hung with the stop 2 cycles after it before the
       fix

Differential runs against the previous walker (1,000 random streams of 40
reports, with the crossbar in 150 of them) gave the same chunk and fill
streams, and random resets, holds of ECO B and level 0 to 3 reports showed no
other fault.
