Jasmine-CSID specification
==========================

Jasmine-CSID decodes NR enhanced Type II CSI reports and synthesizes 32-port
precoder vectors from them. The SoC carries two copies, one in each uplink
control cluster, in the uplink row between the UCI decoder (west) and the
beamforming weight loader (east). Reports arrive on a 64-bit AXI4-Stream from
the west. For each report a descriptor leaves east for the scheduler, and the
decoded coefficients are combined with spatial and frequency DFT bases into
precoder vectors that leave east on a 256-bit AXI4-Stream. Configuration and
status use a 32-bit AHB-Lite slave.

The block is one flat level named ``jasmine_csid`` in ASAP7, with four
``fakeram7_256x34`` payload SRAMs and twelve ``fakeram7_64x28`` beam banks. The
part-2 layout follows 3GPP TS 38.212, section 6.3.2.1.2 (UCI bit sequence for
enhanced Type II CSI, priority reporting and omission), in the simplified form
given here. The payload parity code is the 2-adjacent interleaved parity code
of "Amélioration de la sûreté de fonctionnement des systèmes à commandes
unidirectionnelles basée sur la conception d'interfaces en ASIC" (H. Berviller,
Université de Metz, 1998), Chapter I, section 3.2.4.1. The ports and
registers are listed in the interface document (doc/interface.rst), which also
gives the outcome wherever two requests can meet.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.888 ns (1.126 GHz)
     - everything but the register file
   * - ``hclk``
     - 2.0 ns
     - AHB-Lite slave and configuration registers

The clocks are asynchronous to each other. Setup is signed off at SS (0.63 V,
100 C) with 27 ps of uncertainty and hold at SS and FF with 8 ps, with 5% OCV
on cells and nets, early and late. The constraints are in ps and fF.

The ``func`` mode runs both clocks at the periods above with ``test_mode`` and
``scan_en`` low. The ``shift`` mode runs both clocks at 10 ns with
``test_mode`` and ``scan_en`` high. Scan capture uses the ``func``
constraints. There are sixteen scan chains, fifteen in the clk domain and one
in the hclk domain. Every clock gate is an ``ICGx1`` behind
``csid_clock_gate``, whose test enable is ``test_mode | scan_en``.

Resets
~~~~~~

``rst_n`` resets the clk domain. Both of its edges pass through a two-stage
synchronizer that has no asynchronous clear, and every clk flop uses the
synchronizer output as a synchronous reset. The reset therefore takes effect
at the second or third clk edge after ``rst_n`` falls and ends at the second
or third edge after it rises, and ``pl_tready``, ``dsc_tvalid`` and
``vec_tvalid`` only ever change at a clk edge. In ``test_mode`` the
synchronizer is bypassed and the port drives the internal reset directly.

``hresetn`` resets the hclk domain. The SoC's reset controller asserts it and
releases it synchronously to ``hclk``, and the hclk domain uses it directly as
a synchronous reset, so an AHB transfer whose address phase is in the first
cycle after release is taken.

Every flop except the two synchronizer stages of ``rst_n`` has a synchronous
reset or none, so every flop can be an ASAP7 scan flop.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 4 clk cycles
     - two synchronizer stages, then one clk edge with the internal reset
       asserted, which clears every clk pipeline and handshake state
   * - ``hresetn``
     - 2 hclk cycles
     - one hclk edge for the register file and one more so that the
       handshake synchronizers in the hclk domain hold a settled value

A reset of one domain alone leaves the other domain running and consistent.

``rst_n`` alone
   Every report, descriptor and vector in flight is lost. ``pl_tready``,
   ``dsc_tvalid`` and ``vec_tvalid`` are low while the internal reset is
   asserted. Afterwards the clk side marks every profile copy invalid and asks
   the hclk side for a fresh copy of every profile, and ``pl_tready`` stays low
   until all four copies have arrived. The ingress then drops beats until one
   with ``pl_tuser`` high, so that a reset in mid-packet never turns a part-2
   beat into a part-1 beat. The register file and its counters keep their
   values. The scheduler and the weight loader must reset their inputs with
   ``rst_n``, because a descriptor or vector cut short by it is not finished.

``hresetn`` alone
   The register file returns to its reset values, which makes every profile
   invalid and clears every counter. The hclk side then sends all four
   profiles to the clk side as invalid, so reports whose part-1 beat is
   accepted after those copies arrive are malformed until software commits a
   profile again. Reports accepted earlier keep the copy they took and finish
   normally.

Both resets together
   Both domains restart from their reset state. The clk side receives all four
   profiles, as invalid, before it accepts a part-1 beat.

Crossings
~~~~~~~~~

Every transfer between the clocks uses a four-phase handshake. The request is
a level that returns to zero, the data are held stable while it is high, and
the receiver acts only on a rising edge of its synchronized copy. The
register that detects that edge resets to one, so a request that is still
high when the receiver leaves reset is acknowledged without being acted on.
After its own reset a sender starts a new transfer only once it sees the
acknowledge low. A transfer in flight when either side is reset is therefore
either completed once or dropped, never repeated.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Content
   * - profile
     - hclk to clk
     - one whole profile (index, fields, valid bit) a transfer
   * - refresh
     - clk to hclk
     - a level, high from at most 4 clk and 3 hclk cycles after ``rst_n``
       rises until all four profiles have arrived
   * - command
     - hclk to clk
     - flush and parity-inject commands
   * - status
     - clk to hclk
     - event counts accumulated in the clk domain since the last transfer

Status events (reports, vectors, malformed reports, framing errors and parity
mismatches) are counted in the clk domain in 8-bit accumulators that saturate.
A status transfer carries the accumulated counts and clears exactly what it
carried, so events that arrive during a transfer, in consecutive cycles or
two in one cycle, are all counted. The hclk side adds each transfer to its
32-bit saturating counters.

Data flow
---------

A report is one packet on the payload port: one part-1 beat with ``pl_tuser``
high, then the part-2 beats, with ``pl_tlast`` on the last beat. The ingress
allocates one of eight payload slots of 64 beats to every report and writes
its part-2 beats there, one beat a cycle, with parity. The part-1 parser takes
the report's profile copy in the cycle that accepts the part-1 beat, computes
the group sizes and the omission level, and sends the descriptor east through
``csid_desc_pipe``. The walker reads each report's part 2 once the packet has
ended, emits every coefficient position of the report, and the remap crossbar
writes the decoded coefficients into the twelve beam banks. The vector
scheduler then starts one vector every 240/LANES cycles, each in one of the
LANES multiply-accumulate lanes, and the egress sends finished vectors east in
the order they started.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``csid_ingress``
     - input register, packet framing, payload-slot allocation, part-2
       writes
   * - ``csid_part1_parser``
     - group sizes, omission level, malformed checks, descriptor, walker job
   * - ``csid_desc_pipe``
     - descriptor transport to the east edge and its output register
   * - ``csid_payload_store``
     - four ``fakeram7_256x34`` behind ``csid_sram_256x34`` as two 64-bit
       banks, parity encode and check
   * - ``csid_walker``
     - group 0, reference amplitudes, the bitmap 16 positions a cycle,
       running count, field extraction, omission
   * - ``csid_coef_decode``
     - amplitude code to 12-bit linear amplitude, phase code to cosine and
       sine
   * - ``csid_remap_xbar``
     - a write queue for each beam bank
   * - ``csid_beam_banks``
     - twelve ``fakeram7_64x28`` behind ``csid_sram_64x28``, reads before
       queued writes
   * - ``csid_vector_sched``
     - coefficient-slot table, vector starts, slot release, global stall
   * - ``csid_basis_gen``
     - frequency DFT basis values for each vector start
   * - ``csid_mac_lane``
     - one complex multiply-accumulate lane, LANES instances
   * - ``csid_egress``
     - gathers finished vectors onto the 256-bit east port
   * - ``csid_ahb_regs``
     - AHB-Lite slave, profiles, control, status and counters (hclk)
   * - ``csid_cfg_cdc``, ``csid_status_cdc``
     - the four crossings above
   * - ``csid_sync``, ``csid_reset_sync``, ``csid_clock_gate``
     - synchronizer, reset synchronizer and clock-gate wrappers

Part 1
------

The part-1 beat carries these fields of ``pl_tdata``. Bits 63 to 37 are not
used by part 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - report ID
   * - 9:8
     - rank minus one (rank v is 1 to 4)
   * - 13:10
     - wideband CQI
   * - 21:14
     - total nonzero-coefficient count K_NZ
   * - 23:22
     - codebook profile (0 to 3)
   * - 36:24
     - part-2 length in bits, LEN

The profile gives L (beams per polarization), Mv (frequency taps), N3
(subbands), the antenna layout N1 x N2 and the largest allowed K_NZ. With
P = v·2L·Mv bitmap positions, the part-2 field counts and sizes are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - F1 (group-1 fields)
     - max(0, ⌈K_NZ/2⌉ − v)
   * - F2 (group-2 fields)
     - K_NZ − v − F1
   * - B1 (group-1 bitmap bits)
     - P − ⌊K_NZ/2⌋
   * - B2 (group-2 bitmap bits)
     - ⌊K_NZ/2⌋
   * - G0
     - 4 + 4L + v·(4 + 5·Mv)
   * - G1
     - 4v + B1 + 7·F1
   * - G2
     - B2 + 7·F2

A report is malformed when its profile copy is invalid, when K_NZ < v, when
K_NZ exceeds the profile's maximum or P, or when LEN exceeds 4,096 bits. A
malformed report gets a descriptor with the malformed flag set, omission level
3 and a vector count of 0, and produces no vectors.

The omission level of a report that is not malformed follows from LEN:

.. list-table::
   :header-rows: 1

   * - Level
     - Condition
     - Meaning
   * - 0
     - LEN ≥ G0 + G1 + G2
     - nothing omitted
   * - 1
     - G0 + G1 ≤ LEN < G0 + G1 + G2
     - group 2 omitted
   * - 2
     - G0 ≤ LEN < G0 + G1
     - groups 1 and 2 omitted
   * - 3
     - LEN < G0
     - all of part 2 omitted

Levels 0 to 2 produce N3·v vectors. Level 3 produces a descriptor and no
vectors. Part-2 bits beyond G0 + G1 + G2 are padding and are ignored.

Part 2
------

Part-2 bit k is ``pl_tdata[k mod 64]`` of part-2 beat ⌊k/64⌋, the first beat
after the part-1 beat. A packet has 1 + ⌈LEN/64⌉ beats. A field of width w at
offset o has the value Σ bit(o+j)·2^j for j < w, so fields are read LSB
first. The fields follow each other without gaps in this order:

.. list-table::
   :header-rows: 1

   * - Group
     - Field
     - Width
   * - 0
     - rotation factor q1
     - 2
   * - 0
     - rotation factor q2
     - 2
   * - 0
     - beam index of beam k, for k = 0 to L−1
     - 4 each
   * - 0
     - for each layer l = 0 to v−1: strongest-coefficient indicator SCI_l,
       then the frequency index n3(l, m) of each tap m = 0 to Mv−1
     - 4, then 5 each
   * - 1
     - reference amplitude code r_l of each layer's weaker polarization
     - 4 each
   * - 1
     - bitmap bits of positions 0 to B1−1
     - 1 each
   * - 1
     - fields 0 to F1−1
     - 7 each
   * - 2
     - bitmap bits of positions B1 to P−1
     - 1 each
   * - 2
     - fields F1 to F1+F2−1
     - 7 each

A field holds the amplitude code a in its bits 2:0 and the phase code φ in
bits 6:3.

Bitmap positions run layer first, then beam, then tap. Beam i runs from 0 to
2L−1, beams 0 to L−1 in polarization 0 and L to 2L−1 in polarization 1, so the
coefficient of layer l, beam i and tap m is at position

   pos = l + v·(i + 2L·m)

The strongest coefficient of layer l is at beam i* = SCI_l and tap 0. An SCI
of 2L or more is read as 0. Strongest positions carry no field, and their
bitmap bits are ignored. The field index of any other set position is the
number of set bitmap bits at lower positions that are not strongest
positions. Field j lies at offset G0 + 4v + B1 + 7j when j < F1, and at
G0 + G1 + B2 + 7(j − F1) otherwise.

Coefficients
~~~~~~~~~~~~

Each coefficient (l, i, m) with i < 2L and m < Mv takes the first of these
rules that applies:

1. The strongest coefficient of the layer reads as amplitude code 7 and phase
   code 0, at every omission level up to 2.
2. At level 2, every other coefficient reads as zero.
3. At level 1, a position at or beyond B1 reads as zero.
4. A position whose bitmap bit is clear reads as zero.
5. At level 1, a set position whose field index is F1 or more reads as zero,
   because a group-1 bitmap bit can own a group-2 field.
6. A set position whose field index is F1 + F2 or more reads as zero, because
   the bitmap claims more coefficients than K_NZ.
7. Otherwise the coefficient takes the amplitude and phase codes of its field.

Rule 1 holds whenever group 0 has arrived, so a layer never loses its
strongest coefficient to the B1 and F1 cut-offs. The walker never reads a
payload bit at or beyond LEN.

The reference amplitude of layer l is 1 (code 15) in the polarization of the
strongest beam (polarization 0 when i* < L) and code r_l in the other. At
level 2 the codes r_l are not present and read as 0.

Number formats
~~~~~~~~~~~~~~

All arithmetic is on integers. Shifts of signed values are arithmetic (floor).
Amplitudes are unsigned with 11 fractional bits (2048 is 1.0).

.. list-table:: Differential amplitude, AMP[a]
   :header-rows: 1

   * - a
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - AMP
     - 181
     - 256
     - 362
     - 512
     - 724
     - 1024
     - 1448
     - 2048

AMP[a] = ⌊2048·2^(−(7−a)/2) + 0.5⌋.

.. list-table:: Reference amplitude, REF[r]
   :header-rows: 1

   * - r
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - REF
     - 0
     - 181
     - 215
     - 256
     - 304
     - 362
     - 431
     - 512
     - 609
     - 724
     - 861
     - 1024
     - 1218
     - 1448
     - 1722
     - 2048

REF[r] = ⌊2048·2^(−(15−r)/4) + 0.5⌋ for r ≥ 1. Code 0 is reserved and reads
as 0.

Angles are in units of 1/256 of a turn. The quarter-wave table is
Q[k] = ⌊127·sin(2πk/256) + 0.5⌋ for k = 0 to 64, and for any angle x

- S(x) = Q[x] for x ≤ 64, Q[128−x] for 64 < x ≤ 128, −S(x−128) for x > 128
- C(x) = S((x + 64) mod 256)

with x taken mod 256. S and C are signed 8-bit values (127 is about 1.0). A
phase code φ is the angle 16φ.

A coefficient word in a beam bank is 28 bits: amplitude AMP[a] in bits 27:16,
C(16φ) in bits 15:8 and S(16φ) in bits 7:0. A zero coefficient is the word 0.
The strongest coefficient is {2048, 127, 0}.

Bases
~~~~~

The frequency basis value of layer l, tap m and subband t is the angle

   yf(l, m, t) = ⌊256·t·n3(l, m) / N3⌋ mod 256

and y = C(yf) + j·S(yf).

The spatial basis uses the antenna layout (N1, N2), one of (4, 4), (8, 2) and
(16, 1), with fourfold oversampling. Beam k (k < L) has the beam index b_k,
from which n1 = b_k mod N1, n2 = ⌊b_k / N1⌋, m1 = 4·n1 + q1 and
m2 = 4·n2 + q2. Port p (0 to 31) belongs to polarization ⌊p/16⌋ and has the
element index e = p mod 16, with e1 = e mod N1 and e2 = ⌊e / N1⌋. Its angle
for beam k is

   ys(p, k) = (m1·e1·(64/N1) + m2·e2·(64/N2)) mod 256

where the second term is 0 when N2 = 1, and v = C(ys) + j·S(ys).

Lane arithmetic
~~~~~~~~~~~~~~~

A vector is the precoder of one layer l and one subband t of a report. A lane
computes it in 240 cycles: 48 cycles of phase A and 192 cycles of phase B.

Phase A forms the beam sums of the vector's layer. For each bank
b = 0 to 11 (polarization ⌊b/6⌋, beam k = b mod 6 within it, bank b holding
beam i = k in polarization 0 and i = L + k in polarization 1) and each tap
m = 0 to 3, the lane reads the coefficient word (AMP, COS, SIN). Coefficients
with k ≥ L or m ≥ Mv count as zero. With RA the reference amplitude of the
bank's polarization in linear form (2048 or REF[r_l]):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - partial products
     - PP_LO = AMP·(RA mod 64), PP_HI = AMP·⌊RA/64⌋·64
   * - amplitude
     - p = ⌊(PP_HI + PP_LO) / 2048⌋ (12 bits, truncated)
   * - coefficient
     - c_re = (p·COS) >> 7, c_im = (p·SIN) >> 7 (signed 12 bits)
   * - beam sum
     - BA = Σ over m of (c_re·y_re − c_im·y_im), BB = Σ of
       (c_re·y_im + c_im·y_re), with y the frequency basis of (l, m, t)
   * - stored sum
     - B_re = BA >> 6, B_im = BB >> 6 (signed 16 bits)

The partial products are registered under the names ``amp_pp_lo`` and
``amp_pp_hi`` and added in the stage that registers p, where ECO A inserts its
rounding.

Phase B forms the 32 weights. For port p in polarization g = ⌊p/16⌋:

   W = Σ over k < L of v(p, k)·B(6g + k)

with complex multiplication, v = C(ys) + j·S(ys). The weight is
W_re' = sat16(W_re >> 8) and W_im' = sat16(W_im >> 8), where sat16 limits to
−32768 to 32767. The 32-bit weight word holds W_re' in bits 15:0 and W_im' in
bits 31:16.

Vectors
~~~~~~~

A report of omission level 0 to 2 produces N3·v vectors in the order subband
t = 0 to N3−1 and, within each subband, layer l = 0 to v−1. A vector is four
beats of ``vec_tdata``. Beat j holds ports 8j to 8j+7, port 8j+n in bits
32n+31:32n, and ``vec_tlast`` marks beat 3. ``vec_tuser`` is the same on all
four beats:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - report ID
   * - 9:8
     - layer l
   * - 14:10
     - subband t
   * - 15
     - last vector of the report

Vectors leave in report order and, within a report, in the order above. A
vector that has started in a lane always finishes. Vectors of a report are
suppressed, and so never leave, when the report's packet ended with a framing
error, or when a flush command arrives before they start.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - report ID
   * - 9:8
     - rank minus one
   * - 13:10
     - wideband CQI
   * - 21:14
     - K_NZ
   * - 23:22
     - omission level
   * - 24
     - malformed
   * - 31:25
     - vector count, N3·v, or 0 for a malformed report or level 3

Descriptors leave in the order of the part-1 beats. Every accepted part-1 beat
produces exactly one descriptor, unless ``rst_n`` intervenes.

Framing
~~~~~~~

The ingress tracks packets by ``pl_tuser`` and ``pl_tlast`` alone. A packet
starts with a beat whose ``pl_tuser`` is high and ends with a beat whose
``pl_tlast`` is high. A part-1 beat with ``pl_tlast`` high is a packet of one
beat. Beats outside a packet are accepted and dropped. A beat with
``pl_tuser`` high inside a packet ends the packet before it, as if that packet
had ended early, and starts a new one.

A packet whose length in beats differs from 1 + ⌈LEN/64⌉ has a framing
error. A packet ended by a part-1 beat has a framing error, whatever its
length. Because the descriptor leaves before the packet ends, a framing error
does not change it. The report's vectors are suppressed instead, and the
framing-error counter records it. Part-2 beats beyond the 64th are dropped.
A malformed or level-3 report still consumes its packet, and framing errors
are counted for it too.

Payload store and parity
~~~~~~~~~~~~~~~~~~~~~~~~

SRAMs 0 and 1 form bank A (low and high 32 bits of a beat) and SRAMs 2 and 3
form bank B. Payload slot s (0 to 7) lies in bank s mod 2 at word addresses
64·⌊s/2⌋ to 64·⌊s/2⌋ + 63. Each 34-bit word holds 32 data bits in bits 31:0
and two interleaved odd-parity bits. Bit 32 makes the number of ones among
itself and the even-numbered data bits odd, and bit 33 does the same for the
odd-numbered data bits, so that an error in two adjacent bits is detected. The ingress writes one beat a cycle. When the ingress and
the walker want one bank in one cycle, the ingress wins and the walker waits.

Parity is checked on every walker read, on both words of the beat, and each
word with a mismatch counts as one parity event. The walker may read a
payload word more than once in a report, so a bad word adds one or more to
the counter, and a report with no bad word never moves it. A parity-inject
command inverts both parity bits of the low word of the next part-2 beat
written.

Flush
~~~~~

A flush command suppresses every vector that has not started, of every report
whose part-1 beat was accepted before the command reached the clk domain.
Descriptors are not affected, and the ingress keeps accepting. Reports
accepted after the command arrives are processed normally. A report accepted
in the few cycles while the command crosses may fall on either side.

Throughput
~~~~~~~~~~

The vector scheduler has a start slot every 240/LANES cycles and gives the
slots to the lanes in turn, so a lane starts a vector every 240 cycles and
the lanes stay staggered. A slot with no vector ready stays empty. The walker
fills up to four coefficient slots ahead of the lanes, so with ``vec_tready``
high a sustained stream of reports leaves one vector every 240/LANES cycles
when the input supplies each report's packet, and the idle cycle after its
part-1 beat, within its vectors' start slots, and when the walker needs no
more time for a report than its vectors' start slots give. A coefficient
slot is released once the last vector of its report has finished phase A.

The walker's running count takes one chunk of 16 bitmap positions a cycle.
Around it, a report takes the reads and passes of its header, bitmap rows
and fields, and the writes of its chunks. With packets back to back, a
report of rank v takes the walker at most

   T = 13 + v + n_b + Σ max(2, p_c + 1) + R + B

cycles from one job take to the next. n_b is the number of bitmap passes,
one for each row of 48 positions and one more when B1 is not a multiple of
48. p_c is the number of field passes of chunk c, one for each group with
fields in each half of the chunk (at most 3), and a chunk with no field
pass still takes two cycles because two chunk writes cannot follow each
other. R is the wait for payload words. It is 0 when LEN is at most 256
bits, because the first four words stay in the walker's cache, and at most
five cycles for each bitmap and field pass otherwise. B is one cycle for
each part-2 beat that the ingress writes into the report's payload bank
during the walk, at most the next packet's beats, and 0 when LEN is at most
64 bits. At rank 3 and 4 with Mv = 4, chunk writes can also wait for
bank-queue credits, which T leaves out.

For rank-1 reports with LEN = G0 + G1 + G2, the largest T of each profile
shape sets the largest LANES at which a stream of one-vector reports keeps
one vector every 240/LANES cycles:

.. list-table::
   :header-rows: 1

   * - L, Mv
     - Largest T (cycles)
     - Largest LANES
   * - 2, 1
     - 19
     - 12
   * - 2, 2 and 4, 1
     - 21
     - 10
   * - 2, 4 and 4, 2 and 6, 1
     - 23
     - 10
   * - 6, 2
     - 26
     - 8
   * - 4, 4
     - 28
     - 8
   * - 6, 4
     - 44
     - 5

At L = 6, Mv = 4 the figure takes R as at most 11 cycles, the largest wait
seen over every K_NZ and every count of set positions in each chunk
(runs/walker_bound.rst). The general limit on R gives more. The rate also
needs each coefficient slot back within four start slots.

``vec_tvalid`` high with ``vec_tready`` low is registered into a global stall
that freezes every lane, the scheduler and the basis generator for as long as
it lasts, which keeps the stagger.

Latency
~~~~~~~

Without backpressure on ``dsc_tready``, the descriptor is accepted at most 7
cycles after the clk edge that accepts the part-1 beat. The pipeline uses
six: the input register, three parser stages, one stage that crosses the
block and the output register, so one cycle is held in hand.

Sizing
------

LANES is the sizing parameter, 4 to 12 with 240 mod LANES = 0. With scan, a
lane takes about 12,200 cells (1,938 flops and eight 16 x 8 multipliers) and
the rest of the block about 41,000. LANES is therefore 4, the smallest
allowed value, and a vector takes 60 cycles on the east port.

The signed-off base has 90,307 synthesized cells and 120,715 standard cells
in the routed layout, where the clock tree, the port buffers, the spare
islands and the timing repair add the difference (tap, fill and decap cells
are not counted). The limits keep ``cells = 100000`` as the planned
synthesized size, so sign-off's size check bounds synthesis at 150,000 cells. The layout
count is reported by the project's own target check and is not judged
against a ceiling.

Lanes in phase A at the same time start at least 20 cycles apart, and phase
A reads bank ⌊c/4⌋ in its cycle c, so two lanes never read one bank in one
cycle.

Sizes and margins
-----------------

The outline is fixed. It is sized for 46% starting utilization at two to one
from the synthesized netlist of four lanes at RTL freeze, whose standard
cells take 12,520 um2 once every flop is swapped for its scan twin, with
116 um2 of taps and 2,554 um2 for the sixteen macros (four of 8.93 x 42.0 um
and twelve of 14.63 x 6.0 um):

.. list-table::
   :header-rows: 1

   * - Box
     - Size
     - Area
   * - Die
     - 262.44 x 131.22 um
     - 34,438 um2 (limit 34,440 um2)
   * - Core
     - 260.28 x 129.06 um
     - 33,592 um2

The core is inset by 20 sites (1.08 um) east and west and by four rows
(1.08 um) north and south. The lanes take two rows of two in the east half.

The port budgets leave the block the rest of the period after the time
outside and the 27 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Path inside
   * - ``pl_*`` inputs
     - 400 ps
     - 461 ps
     - input buffer to the input registers of the ingress
   * - ``pl_tready``
     - 400 ps
     - 461 ps
     - a register of the ingress to the port
   * - ``dsc_*``, ``vec_*`` outputs
     - 355 ps
     - 506 ps
     - the output registers, placed at the east edge, to the port
   * - ``dsc_tready``, ``vec_tready``
     - 355 ps
     - 506 ps
     - the port to the descriptor queue and the egress stall register
   * - ``ahb_*``
     - 1,100 ps
     - 873 ps
     - address decode and the read-data multiplexer on hclk

The parser sits behind the west pins and the descriptor queue behind the
east pins, about 250 um apart, so one register stage of its own crosses the
block. A repeated wire on M4 and M5 covers 250 um in about 300 ps at SS,
which fits one cycle with room for the queue's input logic.

Floorplan
---------

The outline is a rectangle twice as wide (east-west) as tall, at 46%
starting utilization (standard cells after scan, taps and macros over the
core). Data flow west to east.

- The two payload banks sit at the south-west and north-west corners. In each
  bank the outer SRAM is flush with the west edge and mirrored (pins east),
  and the inner SRAM is not mirrored (pins west), so that both pin edges face
  one shared channel of at least 14 um, which holds the parity logic and the
  hold buffers that the SRAM inputs need.
- The payload pins sit on the west edge between the banks, with the ingress,
  parser and walker behind them.
- The twelve beam banks stand in two columns of six in the centre, pins
  facing outward, with the crossbar on the west side of the cluster and the
  lanes' read multiplexers around it. Channels of at least 14 um keep pin
  access, taps and routing open.
- The lanes sit in two rows in the east half, north and south of a middle
  channel, with the egress and the ``vec_*`` and ``dsc_*`` pins on the east
  edge.
- ``clk``, ``hclk``, the resets and the AHB pins are near the middle of the
  north edge, with the register file and the configuration synchronizers
  behind them. The descriptor crosses the block through ``csid_desc_pipe``.
- The test ports are on the south edge.

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5, M6 and
M7 straps over the core, and M8 and M9 straps. M7 carries straps of both
nets at a 5 um pitch, and more ground straps over the bank column. The SoC's
bumps feed the M9 straps at a 40 um pitch for each rail. Static IR drop is
at most 3% of the supply on each rail, with 3.5 mW for each 256x34 macro and
1.2 mW for each 64x28 macro. SLVT cells are at most 32% of cells, and LVT is
the main flavour.

The clk tree is built from the middle of the north edge and balanced over the
whole core, so that port registers on the west and east edges arrive within
30 ps of the mean. SRAM clock pins join the register tree.

Engineering changes
-------------------

Two engineering changes are defined on the base revision. ECO A rounds the
amplitude product of the lanes, and ECO B holds the walker on a payload parity
mismatch. The revision with ECO B contains ECO A. Everything not stated in
this section is as in the base revision.

Each revision reads its own revision code in bits 15:8 of the ID register:
1 in the base revision, as frozen, 2 with ECO A and 3 with ECO B. Software tells from the
code whether products are rounded (2 or more) and whether a hold can happen
(3). The code changes the constant of the ID read in the register file and
nothing else.

ECO A, rounding of the amplitude product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every lane the amplitude step of the lane arithmetic becomes

   p = ⌊(PP_HI + PP_LO + 1024) / 2048⌋

so p is AMP·RA/2048 rounded half up. With R = (PP_HI + PP_LO) mod 2048, a
product with R of 1023 or less rounds down and one with R of 1024 or more
rounds up, so a product exactly half an LSB above an integer (R = 1024) rounds
up. The other steps of the lane arithmetic are unchanged.

The rounded p always fits its 12 bits, and no saturation is needed. A
coefficient word holds 0 or one of the AMP values, so AMP ≤ 2048, and RA is
2048 or REF[r] ≤ 2048. The largest product is therefore
AMP·RA = 2048·2048 = 2^22, for which p = ⌊(2^22 + 1024)/2048⌋ = 2048, well
below 4095. The rounding never carries out of the result.

The products of the two tables nearest half an LSB, and the largest, are:

.. list-table::
   :header-rows: 1

   * - AMP
     - RA
     - R
     - p truncated
     - p rounded
   * - 724 (a = 4)
     - 304 (r = 4)
     - 960
     - 107
     - 107
   * - 1024 (a = 5)
     - 181 (r = 1)
     - 1024
     - 90
     - 91
   * - 1448 (a = 6)
     - 1722 (r = 14)
     - 1040
     - 1217
     - 1218
   * - 2048 (a = 7)
     - 2048 (r = 15)
     - 0
     - 2048
     - 2048

No product of the tables has R between 960 and 1024 or between 1024 and 1040.

The constant is added to the low partial product ahead of the adder of the
stage that registers p. ``amp_pp_lo`` + 1024 is an incrementer on bits 10 to
17 of ``amp_pp_lo``, and the adder keeps its two operands, ``amp_pp_hi``·64
and the rounded low product, with p taken from bits 22 to 11 of the sum. The
incrementer adds up to three cell levels to the stage. It never carries out of bit 17,
because the low partial product is at most 4095·63 = 257,985, below
2^18 − 1024 = 261,120, so the result is exactly the p above. Every register of
the lane (``amp_pp_lo``, ``amp_pp_hi``, ``scaled_amplitude`` and the rest)
keeps its name, and no register is added.

ECO B, parity hold
~~~~~~~~~~~~~~~~~~

A payload word that the walker reads with a parity mismatch (an event of the
PARITY counter) sets the hold flag ``parity_hold`` of ``csid_walker`` at the
next clk edge, unless a flush has already dropped the report being walked.
The walker takes the next job only once every read of the current report has
returned and been checked, so the word always belongs to the report being
walked. While the flag is set:

- the report being walked is dropped exactly as a flushed one. The chunks
  it wrote before the flag are in the next coefficient slot, but the slot is
  never handed to the scheduler, so none of its vectors starts. Its
  outstanding reads and bank writes finish, its payload slot is released,
  and the next report walked writes the same coefficient slot again. A held
  report therefore takes no coefficient slot, however many holds follow each
  other.
- the walker takes no new job, as on an empty job queue. The part-1 parser
  keeps accepting reports and sending their descriptors until the job queue
  or the payload slots are full, and ``pl_tready`` then holds the input.
- reports walked earlier keep their coefficient slots, and their vectors keep
  leaving.

The walker reads a part-2 beat, and checks both of its words, whenever the
report decodes a bit of that beat, so a bad word in such a beat always holds
the walker. It never reads a beat at or after beat ⌈E/64⌉, where E is the end
of the last group the report decodes (G0 + G1 + G2 at level 0, G0 + G1 at
level 1 and G0 at level 2), and a bad word there holds nothing. A bad word in a
beat between the two may or may not be read, because the walker fetches up to
four beats ahead. If it is read, it holds the walker with the report it
belongs to still being walked, so that report is dropped and no other.
Reports that are not walked (malformed, level 3, framing error, suppressed by
a flush) are never read. Because INJECT makes the next part-2 beat written
bad, an injected word that the walker reads holds the walker.

Once the flag is set the walker stops requesting words, during the walk once
it has finished the chunk of fields it is extracting, and the reads already
under way complete. A bad word among them is counted in PARITY and starts no
new hold, because its report is already dropped. PARITY therefore rises by at
least one for a held report, and it can count several bad words of that
report.

The descriptor of a held report is neither withdrawn nor changed. It may leave
before the mismatch or after it, and it carries the vector count N3·v with the
malformed flag clear, although no vector of the report leaves. As for a
framing error or a flush, the scheduler must take the vector count as the
most the report can produce.

Ending a hold
^^^^^^^^^^^^^

The hold ends only when a resume command reaches the clk domain, or with
``rst_n``. The flag is cleared at the clk edge after the command is taken
there.

A resume suppresses nothing. The held report was dropped when the hold
started, and the reports walked before it keep their coefficient slots, so
all of their vectors leave as ``vec_tready`` allows, however long the hold and
the backpressure last. After the resume the walker takes the next job, and the
reports accepted after the held one are walked normally. Their descriptors
are not affected by the hold.

RESUME is bit 3 of CTRL and crosses to the clk domain in the command transfer,
with FLUSH and INJECT, as a third command bit (``cmd_resume`` in the clk
domain). The command sender queues a resume only while HELD reads 1, and it
drops a queued resume whose transfer has not started once HELD reads 0. A
resume written while the walker runs is therefore ignored. Because only the
resume and ``rst_n`` end a hold, a resume arrives while the hold it was written
for lasts, or after ``rst_n``, when it finds no hold. The rule applies to bit 3
alone, so FLUSH and INJECT written in the same transfer are issued whatever
HELD reads. CTRL bit 3 reads 1 until the clk domain has taken the resume, or
until it is dropped, as bits 1:0 do for their commands. A write of 0xC to CTRL
issues RESUME and clears HOLD in one transfer, and software clears HOLD in that
write or before it, never after it, since a later clear can erase the HOLD of
the next hold.

A flush keeps its base meaning and does not end a hold. It suppresses every
vector that has not started, of every report whose part-1 beat was accepted
before the command arrived. That includes vectors of earlier reports that
have not started because ``vec_tready`` is low, and the reports queued behind
the held one, which the walker drops when it takes them after the resume. A
flush never cuts a vector that has started. Software that wants to drop the
queued reports as well writes 0xD (FLUSH, clear HOLD and RESUME).

Hold status
^^^^^^^^^^^

The flag is carried to the hclk domain by a two-stage synchronizer
(``u_hold_sync`` in ``csid_status_cdc``, with no reset) as ``hold_level``,
which STATUS bit 10 (HELD) reads directly. The register file keeps
``hold_seen``, the value of ``hold_level`` one hclk cycle earlier, and sets the
sticky bit HOLD (STATUS bit 9, ``hold_status``) when ``hold_level`` is 1 and
``hold_seen`` is 0, so HOLD is set once for each hold, however many words of
the held report are bad. Since a hold lasts until a resume that is issued
only while HELD reads 1, or until ``rst_n``, every hold that ``rst_n`` does not
end sets HOLD. A write to CTRL with bit 2 = 1 clears HOLD, and CTRL bit 2
reads as 0, so a read-modify-write of CTRL never clears HOLD.

.. list-table:: HOLD, STATUS bit 9
   :header-rows: 1

   * - Event
     - HOLD
   * - ``hresetn``
     - 0
   * - ``hold_level`` rises (``hold_level`` 1 and ``hold_seen`` 0)
     - set to 1
   * - write to CTRL with bit 2 = 1
     - cleared
   * - refresh request (STATUS bit 8) high after ``rst_n``
     - cleared in every hclk cycle in which it is high
   * - write to CTRL with bit 2 = 0, the end of the hold
     - unchanged

A set in the cycle of a clear wins. Both ``hold_seen`` and HOLD reset to 0, so
if ``hold_level`` is 1 when ``hresetn`` ends, HOLD is set again in the first
hclk cycle after it.

HOLD follows the mismatch within a fixed bound. The flag is set one clk edge
after the payload store registers the mismatch, ``hold_level`` rises at the
second hclk edge after that, and HOLD is set at the next hclk edge. HOLD
therefore reads 1 at most one clk cycle and three hclk cycles after the
mismatch, 6.9 ns at the nominal clocks, or one hclk cycle later when the first
synchronizer stage samples the flag as it changes. HELD rises one hclk edge
before HOLD. At the end of the hold, HELD falls at the second hclk edge after
the flag is cleared, or at the third when the first stage samples the flag as
it changes.

The command is taken at the clk edge at which the synchronized request rises,
and the flag is cleared two clk edges later. The acknowledge is that
synchronized request, carried back by two hclk stages, and CTRL bit 3 reads 0
from the hclk edge after the acknowledge has risen. When both synchronizers
resolve at their first sample, HELD therefore reads 0 no later than CTRL bit 3
does, since two clk cycles (1.8 ns) are shorter than one hclk cycle. When the
hold synchronizer takes one more edge, HELD can read 1 for one hclk cycle
after CTRL bit 3 reads 0. Software that waits for the end of the hold polls
HELD.

After a resume the flag stays low for at least six clk cycles before another
report can set it. The walker takes the next job, waits for its payload slot,
reads the first beat and checks it, in that order. Six clk cycles (5.3 ns)
span two hclk edges, so the first stage samples the flag low at least once.
HELD therefore falls and rises again for each hold, and HOLD is set again for a
second bad report.

.. list-table:: Outcomes of ECO B where requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - a mismatch and the arrival of a flush in one clk cycle, in a report
       that no flush has dropped
     - the mismatch wins and a hold starts. The report is dropped by both,
       HOLD is set, and the walker stays held until a resume.
   * - a flush that arrives while the walker is held
     - the flush acts as in the base revision and the hold goes on. The
       reports queued behind the held one are dropped when the walker takes
       them after the resume.
   * - a mismatch and the arrival of a resume in one clk cycle
     - the mismatch comes from a read still under way for the held report,
       the only report that a resume can meet. It starts no hold and is
       counted in PARITY, and the hold ends.
   * - a resume written while HELD reads 0
     - ignored. CTRL bit 3 stays 0.
   * - a second resume written while the first is still crossing
     - it waits behind the first transfer and is dropped when HELD falls.
       CTRL bit 3 returns to 0 without a second command being taken.
   * - a resume that arrives while the held report's reads or bank writes are
       still under way
     - the hold ends and the report stays dropped. A bad word among those
       reads is counted in PARITY and starts no hold. The walker takes the
       next job once the held report's payload slot is released.
   * - a resume that ends a hold while ``vec_tready`` is low
     - no vector is dropped. The earlier reports' vectors leave once
       ``vec_tready`` rises, and the reports behind the held one follow them.
   * - a resume and a flush in one command transfer (0x9 or 0xD, or both
       pending when the transfer starts)
     - the flush acts as in the base revision and the hold ends. The reports
       queued behind the held one are dropped.
   * - a resume and INJECT in one command transfer
     - both act. The hold ends, and the next part-2 beat written carries bad
       parity, which holds the walker again if the walker reads it.
   * - a resume and INJECT written together after HELD has fallen
     - the resume is ignored or dropped, and INJECT is issued.
   * - a second report with a bad word after a resume
     - a new hold. HELD has fallen in between, so HOLD is set again.
   * - a mismatch after the flag is set or after a flush has arrived, from a
       read still under way for the report that the hold or the flush dropped
     - no new hold. The word is counted in PARITY.
   * - two or more mismatches in one report (two words of one beat, beats read
       in consecutive cycles)
     - one hold, and HOLD is set once. PARITY counts every word, in one status
       transfer or in several.
   * - a set of HOLD and a clearing write or the refresh request in one hclk
       cycle
     - the set wins and HOLD reads 1 afterwards, so no hold goes unseen
   * - a clearing write while the walker stays held
     - HOLD reads 0 and HELD 1 until the hold ends. HOLD is not set again by
       the same hold.
   * - ``rst_n`` alone and a held walker
     - the flag is cleared with the rest of the clk domain, HELD falls, and
       HOLD is cleared while the refresh request is high. Reports are walked
       again once the profile copies have arrived, with no resume. A resume
       in flight is dropped by the reset or arrives after it and finds no
       hold, because ``pl_tready`` stays low until four profile transfers
       have ended, and a queued resume is dropped when HELD falls.
   * - ``hresetn`` alone and a held walker
     - HOLD and ``hold_seen`` return to 0 and the flag stays set, so HOLD is
       set again in the first hclk cycle after the reset and HELD reads 1. A
       resume still queued in the hclk domain is dropped by the reset.
       Software commits the profiles again and writes 0xC to CTRL. The
       reports queued behind the held one are then walked, each with the
       profile copy it took when its part-1 beat was accepted.
   * - ``hresetn`` alone while a resume transfer is under way
     - the clk side takes the resume or drops it, as for any command. If it
       takes it, the hold ends, and HOLD can still be set in the first hclk
       cycle after the reset from the value that ``u_hold_sync`` sampled
       before the flag was cleared, while HELD falls within two hclk cycles.
       Software reads HELD to learn whether the walker is still held.
   * - an access in the first hclk cycle after ``hresetn`` with the walker
       held
     - a read of STATUS returns HOLD 1 and HELD 1. A clearing write in that
       cycle or the next is taken, and HOLD then reads 0 while HELD reads 1.
       A resume written in that cycle is issued.
   * - both resets and a held walker
     - the flag is cleared by the clk reset. ``u_hold_sync`` has no reset, so
       when ``hresetn`` ends less than two hclk edges after the flag is
       cleared, ``hold_level`` still reads 1 and HOLD is set in the first
       hclk cycle. HOLD is then cleared while the refresh request is high,
       and HELD falls within two hclk cycles. With ``hresetn`` at least four
       hclk cycles long and asserted with ``rst_n``, HOLD and HELD read 0
       from the first cycle. Software reads HOLD after STATUS bit 8 has
       fallen.

ECO B adds eight flops and one crossing. The flops are ``parity_hold`` in the clk domain, the
two stages of ``u_hold_sync``, ``hold_seen`` and ``hold_status`` in the
register file, and for RESUME the third bits of ``cmd_queue`` and
``cmd_carried`` in the command sender and ``cmd_resume`` in the clk domain.
No register of the base revision is renamed. The hold level reaches the hclk
domain so that HOLD is set once for each hold, not by every status transfer
that carries a parity count, and is set again after ``hresetn`` alone while
the walker stays held. The new crossing carries a level, like the refresh
request, and not a handshake, since HELD only follows the flag, HOLD acts on
its rising edge and the resume queue only reads it.

Spare cells and metal-only changes
----------------------------------

The base revision carries islands of spare cells, so that ECO A, ECO B and a
later change can be made by changing metal and via layers only, on the
base's masks. A spare island is a fixed group of standard cells in two
abutted rows, placed before global placement. Its inputs are held low by tie
cells of the island and its outputs drive nothing, except that spare flops
are clock sinks and scan-chain members from the start.

Instances are named ``spare_iNNN_TYPE_K`` (``spare_i017_nand2_0``), where
NNN is the island and K counts the type within it. Spare flops are named
``spare_iNNN_clk_flop_K`` or ``spare_iNNN_hclk_flop_K`` after their clock,
and the island's tie cells ``spare_iNNN_tie_K``, with output nets
``spare_iNNN_tie_K_low``. Each tie cell holds at most 16 inputs.

.. list-table:: Spare types
   :header-rows: 1

   * - Type
     - Cell
     - Use
   * - inv1, inv2
     - ``INVx1``, ``INVx2``
     - inversion, polarity of a flop's QN
   * - buf2, buf4
     - ``BUFx2``, ``BUFx4``
     - buffering a long or loaded net
   * - nand2, nor2
     - ``NAND2x1``, ``NOR2x1``
     - general logic
   * - aoi21, oai21, aoi22
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - and-or terms, multiplexers
   * - xor2, xnor2
     - ``XOR2x1``, ``XNOR2x1``
     - arithmetic, comparison
   * - maj
     - ``MAJx2``
     - carry of an adder
   * - delay
     - ``HB4xp67``
     - hold repair
   * - tielo, tiehi
     - ``TIELOx1``, ``TIEHIx1``
     - a constant for a new input
   * - clk flop, hclk flop
     - ``SDFHx1``
     - a new register of that clock

All cells are LVT. A spare flop has its clock pin on the root net of its
clock, so the clock tree builder takes it as an ordinary sink on an ungated
leaf, its D pin tied low and its SE pin on ``scan_en``. It is stitched into a
chain of its own clock and is never the last flop of a chain. The two flops
of a clock in one island abut, so that both stages of a synchronizer can be
taken from one island. Each open output of a spare gate has an M2 routing
obstruction over one track of its pin. The obstruction keeps an access point
free in the base and is removed by the change that takes the spare.

Islands
~~~~~~~

There are three kinds of island. The mix of each is:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - logic
     - 2 inv1, inv2, buf2, buf4, 2 nand2, 2 nor2, aoi21, oai21, aoi22, xor2,
       xnor2, maj, 2 delay, tielo, tiehi, 2 clk flops
   * - arith
     - 2 inv1, 3 nand2, 4 nor2, aoi21, oai21, 2 xor2, 3 xnor2, delay, tielo,
       tiehi
   * - control
     - 9 inv1, inv2, buf2, 7 nand2, 4 nor2, 2 aoi21, 2 oai21, 2 aoi22, xor2,
       xnor2, 2 delay, tielo, tiehi, 2 flops of each listed clock

Each island is placed at the free pair of rows nearest its point. A point on
a macro or its halo moves to the nearest rows that are free.

.. list-table::
   :header-rows: 1

   * - Region
     - Kind
     - Islands
     - Points (um)
     - Flops
   * - core (lattice)
     - logic
     - 45
     - x = 14 to 254 in steps of 30, y = 14 to 118 in steps of 26
     - 2 clk each
   * - p stage of the lanes
     - arith
     - 24
     - x = 136, 148, 160, y = 12 to 82 in steps of 10
     - none
   * - register file
     - control
     - 8
     - x = 88 to 124 in steps of 12, y = 106 and 118
     - 2 hclk and 2 clk each
   * - walker
     - control
     - 8
     - x = 20 to 80 in steps of 20, y = 70 and 86
     - 2 clk each

The 85 islands hold the following spares, ties aside:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
     - Type
     - Count
   * - inv1
     - 282
     - xor2
     - 109
   * - inv2
     - 61
     - xnor2
     - 133
   * - buf2
     - 61
     - maj
     - 45
   * - buf4
     - 45
     - delay
     - 146
   * - nand2
     - 274
     - tielo
     - 85
   * - nor2
     - 250
     - tiehi
     - 85
   * - aoi21
     - 101
     - clk flop
     - 122
   * - oai21
     - 101
     - hclk flop
     - 16
   * - aoi22
     - 77
     -
     -

The spares and their ties take 238.3 um² (0.71% of the core). The
utilization is 46.68% with them and 45.97% without.

Reach
~~~~~

The floorplan check holds the largest distance from any instance of a region
to the centre of the nearest spare of each listed type:

.. list-table::
   :header-rows: 1

   * - Region
     - Instances
     - Types
     - Largest distance
   * - p stage
     - ``u_lane[*].u_mac_lane.amp_pp_*``
     - xor2, xnor2, nand2, nor2, inv1
     - 12 um
   * - register file
     - ``u_ahb_regs.*``, ``u_cfg_cdc.*``, ``u_status_cdc.*``
     - nand2, nor2, inv1, aoi21, oai21, aoi22, hclk flop, clk flop
     - 15 um
   * - walker
     - ``u_walker.*``
     - nand2, nor2, inv1, aoi21, oai21, clk flop
     - 20 um
   * - core
     - every instance
     - every type but the hclk flop
     - 45 um

Sizing
~~~~~~

The mix and the density by region follow from mapping both changes onto the
island types, with twice the need as the supply of each type in the region
where the change takes it. Mapped onto a placed base before routing, the
changes take these spares (runs/spares.rst):

.. list-table::
   :header-rows: 1

   * - Region
     - Type
     - ECO A
     - ECO B
     - Twice the need
     - Supply in the region
   * - p stage
     - inv1
     - 16
     - 0
     - 32
     - 48
   * - p stage
     - nand2
     - 15
     - 0
     - 30
     - 72
   * - p stage
     - nor2
     - 42
     - 0
     - 84
     - 96
   * - p stage
     - xnor2
     - 20
     - 0
     - 40
     - 72
   * - p stage
     - xor2
     - 8
     - 0
     - 16
     - 48
   * - register file
     - inv1
     - 2
     - 34
     - 72
     - 72
   * - register file
     - nand2
     - 4
     - 19
     - 46
     - 56
   * - register file
     - nor2
     - 2
     - 11
     - 26
     - 32
   * - register file
     - aoi21, aoi22
     - 0
     - 4, 3
     - 8, 6
     - 16, 16
   * - register file
     - hclk flop, clk flop
     - 0
     - 6, 1
     - 12, 2
     - 16, 16
   * - walker
     - clk flop, inv1, nor2
     - 0
     - 1, 3, 1
     - 2, 6, 2
     - 16, 72, 32
   * - core lattice
     - inv1, nand2, nor2
     - 2, 1, 2
     - 7, 7, 5
     - 18, 16, 14
     - 90, 90, 90

ECO B's and, or and and-or gates each end in an inverter once rebuilt from
NAND2 and NOR2, so the register file takes 36 inv1, and its control islands
hold nine inv1 each, 72 in all, twice the need. ECO A and ECO B together
take 218 of the 1,993 spares. A later change of unknown content has every
type left in every region, at least 36 inv1 and 33 nand2 within the register
file's islands, 32 inv1 and 57 nand2 beside the p stages, 10 hclk flops, and
the lattice's mix within 45 um of every point of the core.

A change by spares
~~~~~~~~~~~~~~~~~~

A change is its gate-level recipe (for ECO A the incrementer on ``amp_pp_lo``
ahead of the frozen adder and the revision code, for ECO B the
gates placed ahead of existing logic and the cones of its new registers
copied from the resynthesized patched netlist), moved onto the island types.
A gate of another type is rebuilt from island gates:

.. list-table::
   :header-rows: 1

   * - Gate
     - Island gates
   * - AND2, OR2
     - NAND2 or NOR2, then INV
   * - AND3, OR3
     - NOR2 of NAND2 and INV, NAND2 of NOR2 and INV
   * - AND4, OR4
     - NOR2 of two NAND2, NAND2 of two NOR2
   * - AND5, OR5
     - as AND4 and OR4, with a third input pair through NAND2 and INV or NOR2
       and INV
   * - NAND3, NOR3
     - NAND2 or NOR2 of an inverted pair and the third input
   * - AO21, OA21, AO22
     - AOI21, OAI21 or AOI22, then INV
   * - AO32
     - AOI22 of an AND2 and the other three inputs, then INV
   * - AOI211, OAI211, OA211
     - AOI21 or OAI21 with a NOR2 or NAND2 for the last input

Each gate then takes the free spare of its type nearest the middle of the
pins it connects, and each new register the nearest free spare flop of its
clock. A register fed from another new register of its clock through buffers
or inverters only is a synchronizer's second stage, and the pair takes both
flops of one island. A new register behind a clock gate has no spare and
stops the change. A taken spare keeps its instance name and its place. Its
unused inputs stay tied, and the output net of a taken flop is named after
its RTL register. Gates of the base that the change leaves without a reader
stay where they are, with their inputs moved to the nearest island's tie. Hold
at the change's endpoints below 15 ps on placement estimates is repaired with
the nearest free spare delay cell. No cell is added, removed, resized or
moved, filler and tap cells stay, and the M2 obstructions over the taken
spares' outputs are removed.

The nets that the change connects, and every signal net with a shape within
a micron of their guides, are routed again. Every other net, the clock nets
among them, keeps its wires as drawn. The change script writes the mapping
from each register and gate of the recipe to its spare in
``reports/change_cells.txt`` of the revision.

A change is signed off with the ``frozen`` table keeping ``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` from the revision it is made on, with no exception. ``equiv``
compares the layout with the resynthesized patched netlist, in which the new
registers carry the names of the spare flops that implement them, since the
check pairs registers by instance name. For the same reason the ``rtl``
check of ECO B lists the eight RTL registers under ``[[retimed]]``, so that
what they feed rests on its random runs. The crossing entries name the new
registers, which the check finds by their output nets. The spares brought
into the function, delay cells included, are counted against the limit of
200 added cells, and moved instances against 1% of the start's.

Margins of the base for the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base is frozen before either change is accepted, and metal cannot mend
it later, so it closes with room for both:

- Setup at ECO A's endpoints, the lanes' ``scaled_amplitude`` registers. The
  rounding row puts at most five island gates and an XNOR2 ahead of the
  adder's bits 10 to 17, with the nearest spares within 12 um of the p
  stage. At SS a ``NAND2x1`` switches in 10 to 25 ps into 0.7 to 2.9 fF (the
  kit's Liberty), so the row with its wires needs up to about 150 ps. The p
  stage therefore keeps at least 150 ps of setup slack at SS in the base.
- Hold at ECO B's endpoints. A spare ``HB4xp67`` adds 29 to 35 ps at FF
  and 50 to 63 ps at SS into loads up to 1.4 fF, and a change can take one
  for each endpoint short of hold.
- Static drop. Each rail reads at most 2.8% in the base, so that both
  changes, whose spares switch a few hundred gates of the 120,715, stay under
  the 3% limit. The ground grid gains a second M6 strap in each 2.5 um pitch
  over the south 40 um of the core and two M7 straps in each 5 um pitch over
  the bank column (x from 88 to 143 um). With them the worst drop is 2.46%
  on VSS, at the south end of the bank column, and 2.12% on VDD.
