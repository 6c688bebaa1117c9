Jasmine-CSID microarchitecture
==============================

This is the split of ``jasmine_csid`` into units and the signals between
them. The function is in the specification (doc/specification.rst). Every
unit is one module in one file of rtl/, named after it. LANES (default 4) is
the only parameter that crosses units, and QUEUE_DEPTH (8) is the depth of
each beam-bank write queue.

Clocking and reset
------------------

``csid_reset_sync`` turns ``rst_n`` into ``clk_reset``, active high and
synchronous to clk, from a two-stage synchronizer without asynchronous clear.
In ``test_mode`` it gives ``~rst_n`` directly. The hclk domain uses
``hclk_reset = ~hresetn`` directly. Every clk flop resets synchronously on
``clk_reset`` or not at all. ``csid_sync`` is a two-stage synchronizer with no
reset. ``csid_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` (ports ``clk``,
``enable``, ``test_enable``, ``gated_clk``), and its test enable is
``test_mode | scan_en``. The SRAM wrappers ``csid_sram_256x34`` and
``csid_sram_64x28`` pass ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata`` to the macro. The SRAM model drives X on its output in a cycle with
``ce`` low, so read data are always captured in the cycle after the read and
never taken from the macro's output later.

``stall`` is the registered ``vec_tvalid & ~vec_tready`` from the egress. While
it is high every lane, the vector scheduler, the basis generator and the
read-select pipeline of the beam banks hold their state.

Payload side
------------

.. list-table:: ``csid_ingress``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``pl_*``
     - port
     -
     - the west stream
   * - ``prof_ready``
     - in
     - 1
     - all four profile copies have arrived since ``clk_reset``
   * - ``p1_hold``
     - in
     - 1
     - the parser cannot take another part-1 beat
   * - ``p1_valid``
     - out
     - 1
     - a part-1 beat sits in the input register (one cycle per report)
   * - ``p1_data``
     - out
     - 37
     - ``pl_tdata[36:0]`` of that beat
   * - ``p1_slot``
     - out
     - 3
     - the payload slot allocated to the report
   * - ``pw_valid``, ``pw_slot``, ``pw_beat``, ``pw_data``
     - out
     - 1, 3, 6, 64
     - write of part-2 beat ``pw_beat`` of slot ``pw_slot``
   * - ``slot_ended``
     - out
     - 8
     - the packet of slot s has ended (level, until released)
   * - ``slot_error``
     - out
     - 8
     - the packet of slot s ended with a framing error (level)
   * - ``slot_release``, ``slot_release_id``
     - in
     - 1, 3
     - the walker has finished with a slot
   * - ``ev_framing``
     - out
     - 1
     - one framing error

The ingress accepts a beat only when ``prof_ready`` is high, ``p1_hold`` is
low and a payload slot is free, sampled a cycle earlier because ``pl_tready``
is a register. The cycle after a part-1 beat is idle, because ``p1_hold``
does not yet count that report.

.. list-table:: ``csid_part1_parser``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``p1_valid``, ``p1_data``, ``p1_slot``
     - in
     -
     - from the ingress
   * - ``prof_valid``, ``prof_fields``
     - in
     - 4, 96
     - clk-side profile copies; copy n is ``prof_fields[24n+23:24n]`` in the
       PROFILE register layout
   * - ``p1_hold``
     - out
     - 1
     - no descriptor credit or no job-queue room for one more report
   * - ``dsc_push``, ``dsc_word``
     - out
     - 1, 32
     - a descriptor, valid three cycles after ``p1_valid``
   * - ``dsc_credit``
     - in
     - 1
     - a descriptor has left the block
   * - ``job_valid``, ``job``
     - out
     - 1, JOB_WIDTH
     - head of the eight-entry job queue
   * - ``job_pop``
     - in
     - 1
     - the walker takes the head
   * - ``cmd_flush``
     - in
     - 1
     - marks every queued job suppressed
   * - ``ev_report``, ``ev_malformed``
     - out
     - 1, 1
     - events

A job is made for every report, in order. Its fields, in this order from
bit 0, are: payload slot (3), report ID (8), rank minus one (2), L code (2),
Mv code (2), N3 (5), layout code (2), omission level (2), skip (1, malformed
or level 3), suppressed (1), P (8), B1 (8), F1 (8), F2 (8), and the bit
offsets of the reference amplitudes, group-1 bitmap, group-1 fields, group-2
bitmap and group-2 fields (13 each), so JOB_WIDTH is 125.

.. list-table:: ``csid_desc_pipe``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``dsc_push``, ``dsc_word``
     - in
     - 1, 32
     - from the parser
   * - ``dsc_credit``
     - out
     - 1
     - a descriptor moved on the port
   * - ``dsc_*``
     - port
     -
     - the descriptor stream

One register stage crosses the block, then a four-entry queue whose head is
the output register.

.. list-table:: ``csid_payload_store``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``pw_*``
     - in
     -
     - ingress writes, which always win
   * - ``pr_valid``, ``pr_slot``, ``pr_word``
     - in
     - 1, 3, 6
     - walker read request
   * - ``pr_grant``
     - out
     - 1
     - the request is taken this cycle (no ingress write to its bank)
   * - ``pr_rdata_valid``, ``pr_rdata``
     - out
     - 1, 64
     - read data, two cycles after the granted request
   * - ``cmd_inject``
     - in
     - 1
     - invert the parity of the low word of the next write
   * - ``ev_parity``
     - out
     - 2
     - words with a parity mismatch in the data now returned (0 to 2)

Coefficient side
----------------

.. list-table:: ``csid_walker``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``job_valid``, ``job``, ``job_pop``
     - in, in, out
     -
     - job queue
   * - ``slot_ended``, ``slot_error``
     - in
     - 8, 8
     - packet state of the payload slots
   * - ``slot_release``, ``slot_release_id``
     - out
     - 1, 3
     - payload slot done
   * - ``pr_*``
     - out/in
     -
     - payload reads
   * - ``cslot_free``
     - in
     - 4
     - coefficient slot n holds no report
   * - ``fill_valid``, ``fill_slot``, ``fill_params``
     - out
     - 1, 2, FILL_WIDTH
     - a coefficient slot is written and every queued write for it is done
   * - ``cw_valid``
     - out
     - 1
     - a chunk of 16 positions
   * - ``cw_enable``
     - out
     - 16
     - the position exists (below P)
   * - ``cw_bank``, ``cw_addr``, ``cw_code``
     - out
     - 16x4, 16x6, 16x8
     - bank, address {slot, layer, tap} and code {nonzero, phase[3:0],
       amplitude[2:0]} of each position
   * - ``bank_done``
     - in
     - 12
     - one queued write performed in bank b (a credit back)
   * - ``cmd_flush``
     - in
     - 1
     - suppresses the report being walked

The walker reads a report's group 0, reference amplitudes and bitmap rows in
passes over a window of two payload words, then walks the bitmap in chunks
of 16 positions. The running count takes one chunk a cycle, whatever the
chunks hold, and keeps the count and field offset of every chunk of the
report. An extraction stage behind it takes the chunks in order, one
registered pick stage after their counts, reads each chunk's fields in passes
of eight, and writes the chunk to ``cw_*`` once its last pass is done. The
credit check is registered from the positions of the previous cycle, so
chunks are written at most every other cycle, which is about what the bank
queues take at one write a cycle each.

The walker counts credits for every bank queue, QUEUE_DEPTH each, takes the
credits of every write of a chunk when it writes the chunk, and gets one back
on each ``bank_done``. Once a report's last read has returned, its payload
slot is released and the next job is taken in the same cycle. Its fill
parameters are held until all credits have returned, then ``fill_valid``
rises, while the next report is read and walked. The next report's first
chunk waits for that fill and for every credit, because the crossbar
restarts its queues with a report's first chunk, and a report that a flush
dropped has no fill to wait for its writes. The walker walks into the free coefficient slots
in turn (0, 1, 2, 3). A report
that is skipped, suppressed or has a framing error is read no further, gets
no fill, and its payload slot is released once its packet has ended.

FILL_WIDTH is 156: report ID (8), rank minus one (2), L code (2), Mv code
(2), N3 (5), layout code (2), q1 (2), q2 (2), beam indices (6x4, beam k in
bits 4k+3:4k), frequency indices (16x5, index of layer l and tap m at
position 4l+m), strongest polarization of each layer (4), reference
amplitude codes of the weaker polarizations (4x4), and the vector count (7),
from bit 0 in this order.

.. list-table:: ``csid_remap_xbar``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cw_*``
     - in
     -
     - chunks from the walker
   * - ``bw_valid``, ``bw_addr``, ``bw_data``
     - out
     - 12, 12x6, 12x28
     - head write of each bank queue, data decoded by ``csid_coef_decode``
   * - ``bw_accept``
     - in
     - 12
     - the head write is performed this cycle
   * - ``bank_done``
     - out
     - 12
     - ``bw_valid & bw_accept``

Each queue takes up to six writes a cycle, because a chunk of rank 3 with
L = 2 holds six positions of one beam.

.. list-table:: ``csid_beam_banks``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``bw_*``
     - in/out
     -
     - queued writes, accepted when no lane reads the bank
   * - ``lane_rd_valid``, ``lane_rd_bank``, ``lane_rd_addr``
     - in
     - LANES, LANESx4, LANESx6
     - lane read requests
   * - ``lane_rd_data``
     - out
     - LANESx28
     - each lane's word, two unstalled cycles after its request, through its
       own 12:1 multiplexer
   * - ``stall``
     - in
     - 1
     - holds the read-select pipeline

Vector side
-----------

.. list-table:: ``csid_vector_sched``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``fill_*``
     - in
     -
     - from the walker
   * - ``cslot_free``
     - out
     - 4
     - to the walker
   * - ``lane_start``
     - out
     - LANES
     - one lane starts a vector
   * - ``vs_params``
     - out
     - VS_WIDTH
     - the vector's parameters, valid with ``lane_start``
   * - ``lane_a_done``
     - in
     - LANES
     - a lane has finished phase A
   * - ``bg_*``
     - out/in
     -
     - basis generator request and result for the next vector
   * - ``start_lane``, ``start_push``
     - out
     - 4, 1
     - lane index of each start, in order, for the egress
   * - ``cmd_flush``, ``stall``
     - in
     - 1, 1
     -

VS_WIDTH is 140: coefficient slot (2), layer (2), subband (5), report ID
(8), last vector (1), L code (2), Mv code (2), layout code (2), q1 (2), q2
(2), beam indices (24), reference amplitude of polarization 0 and 1 in
linear form (12 each), and the frequency basis of taps 0 to 3 as {cosine,
sine} (4x16), from bit 0 in this order.

.. list-table:: ``csid_mac_lane``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``start``, ``vs_params``
     - in
     - 1, VS_WIDTH
     - captured at start
   * - ``rd_valid``, ``rd_bank``, ``rd_addr``, ``rd_data``
     - out, out, out, in
     - 1, 4, 6, 28
     - phase A reads
   * - ``a_done``
     - out
     - 1
     - phase A finished
   * - ``vec_ready``
     - out
     - 1
     - 32 weights held for the egress
   * - ``beat_select``, ``beat_data``, ``vec_user``
     - in, out, out
     - 2, 256, 16
     - one beat of the held vector
   * - ``vec_taken``
     - in
     - 1
     - the egress has sent the vector
   * - ``stall``
     - in
     - 1
     -

.. list-table:: ``csid_egress``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``start_lane``, ``start_push``
     - in
     - 4, 1
     - order of the vectors
   * - ``lane_vec_ready``, ``lane_beat_data``, ``lane_vec_user``
     - in
     - LANES, LANESx256, LANESx16
     - from the lanes
   * - ``lane_beat_select``, ``lane_vec_taken``
     - out
     - 2, LANES
     - to the lanes
   * - ``vec_*``
     - port
     -
     - the vector stream
   * - ``stall``
     - out
     - 1
     - registered ``vec_tvalid & ~vec_tready``
   * - ``ev_vector``
     - out
     - 1
     - a vector has left

Register side
-------------

``csid_ahb_regs``, ``csid_cfg_cdc`` and ``csid_status_cdc`` give the clk
domain ``prof_valid``, ``prof_fields``, ``prof_ready``, ``cmd_flush`` and
``cmd_inject`` (one-cycle pulses), and take ``ev_report``, ``ev_vector``,
``ev_malformed``, ``ev_framing`` (one-cycle pulses) and ``ev_parity`` (0 to
2 a cycle).
