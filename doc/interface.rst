Jasmine-CSID interface
======================

This is what is seen at the ports and registers of ``jasmine_csid``. The
formats of reports, descriptors and vectors, and the arithmetic behind them,
are in the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - main clock, 0.888 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - clk-domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, 2.0 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - hclk-domain reset, active low, released synchronously
   * - ``pl_tvalid``
     - in
     - 1
     - clk
     - west
     - payload beat valid
   * - ``pl_tready``
     - out
     - 1
     - clk
     - west
     - payload beat accepted
   * - ``pl_tdata``
     - in
     - 64
     - clk
     - west
     - payload beat
   * - ``pl_tuser``
     - in
     - 1
     - clk
     - west
     - part-1 beat
   * - ``pl_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a report
   * - ``dsc_tvalid``
     - out
     - 1
     - clk
     - east
     - descriptor valid
   * - ``dsc_tready``
     - in
     - 1
     - clk
     - east
     - descriptor accepted
   * - ``dsc_tdata``
     - out
     - 32
     - clk
     - east
     - descriptor
   * - ``vec_tvalid``
     - out
     - 1
     - clk
     - east
     - vector beat valid
   * - ``vec_tready``
     - in
     - 1
     - clk
     - east
     - vector beat accepted
   * - ``vec_tdata``
     - out
     - 256
     - clk
     - east
     - eight 32-bit weights
   * - ``vec_tlast``
     - out
     - 1
     - clk
     - east
     - fourth beat of a vector
   * - ``vec_tuser``
     - out
     - 16
     - clk
     - east
     - report ID, layer, subband, last vector of the report
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - north
     - transfer type (bit 0 unread)
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - north
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - north
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - north
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - north
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - north
     - this slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - north
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - north
     - ERROR response
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk, hclk
     - south
     - scan chain inputs, chain 15 in hclk
   * - ``scan_out``
     - out
     - 16
     - clk, hclk
     - south
     - scan chain outputs, chain 15 in hclk

Every bit of every port carries function. The one exception is
``ahb_htrans[0]``, which is never read, because an AHB-Lite slave answers SEQ
as NONSEQ and BUSY as IDLE. The scan chains are stitched in the layout, so in
the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

Streams
-------

All three streams follow AXI4-Stream. A beat moves at a clk edge where both
valid and ready are high. A master never lowers valid and never changes its
data before the beat moves, and never waits for ready before raising valid.
``pl_tready``, ``dsc_tvalid`` and ``vec_tvalid`` are low while the clk-domain
reset is asserted.

``pl_tready`` can be low at any time. It is low until the profile copies have
arrived after ``rst_n``, and it is low in the cycle after every accepted
part-1 beat. While all eight payload slots are in use, four reports have
descriptors that ``dsc_tready`` has not yet taken, or the walker's job queue
is full, it holds every beat, so a part-1 beat is never accepted to wait.
Part-2 beats are otherwise accepted one a cycle. A beat may still wait for two
cycles after room appears. The part-1 parser and the walker never wait
for each other, so descriptors keep flowing while vectors wait on
``vec_tready``, and vectors of reports whose packets have ended keep flowing
while descriptors wait on ``dsc_tready``.

Registers
---------

The register file is in the hclk domain. Addresses are byte addresses, and
every register is 32 bits wide. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0xC51Drrnn
     - bits 7:0 LANES (nn), bits 15:8 revision code (rr: 01 in the base
       revision, 02 with ECO A, 03 with ECO B), bits 31:16 0xC51D
   * - 0x004
     - CTRL
     - RW1
     - 0
     - bit 0 FLUSH and bit 1 INJECT: writing 1 issues the command, which
       reads 1 until the clk domain has taken it
   * - 0x008
     - STATUS
     - RO
     - 0
     - bits 3:0 profile n committed and valid, bits 7:4 profile n transfer
       pending (set by a COMMIT n write until its transfer is done; the
       copies sent after ``hresetn`` and for a refresh do not set them),
       bit 8 clk side asks for a refresh
   * - 0x010
     - REPORTS
     - RW
     - 0
     - part-1 beats accepted
   * - 0x014
     - VECTORS
     - RW
     - 0
     - vectors sent (beats with ``vec_tlast``)
   * - 0x018
     - MALFORMED
     - RW
     - 0
     - malformed reports
   * - 0x01C
     - FRAMING
     - RW
     - 0
     - packets with a framing error
   * - 0x020
     - PARITY
     - RW
     - 0
     - payload words read with a parity mismatch
   * - 0x100 + 0x10·n
     - PROFILE n
     - RW
     - 0
     - working fields of profile n (n = 0 to 3)
   * - 0x104 + 0x10·n
     - COMMIT n
     - RW1
     - 0
     - write bit 0 = 1 to commit profile n; reads bit 0 committed and valid,
       bit 1 transfer pending (set by a COMMIT n write until its transfer is
       done; the copies sent after ``hresetn`` and for a refresh do not set
       it)

RW1 registers act on a write of 1 and ignore a write of 0. The counters are
32 bits wide and saturate at 0xFFFFFFFF. A write loads the written value, so
software clears a counter by writing 0. A status transfer that arrives in
the cycle of the write is added after the load, in the next cycle, so no
event is lost. An event reaches its counter within 16 hclk cycles while both
clocks run, and events from the last 16 hclk cycles before ``rst_n`` or the
release of ``hresetn`` may or may not be counted.

.. list-table:: PROFILE n fields
   :header-rows: 1

   * - Bits
     - Field
     - Codes
   * - 1:0
     - L
     - 0: 2, 1: 4, 2: 6, 3: invalid
   * - 3:2
     - Mv
     - 0: 1, 1: 2, 2: 4, 3: invalid
   * - 8:4
     - N3
     - 1 to 31, 0: invalid
   * - 10:9
     - antenna layout N1 x N2
     - 0: 4x4, 1: 8x2, 2: 16x1, 3: invalid
   * - 23:16
     - largest K_NZ
     - 0 to 255

Profiles
~~~~~~~~

Software writes PROFILE n and then COMMIT n. The commit copies the working
fields into the committed copy of profile n, marks it valid when every code is
valid and invalid otherwise, and sends the whole copy to the clk side in one
transfer. Only the committed copy is ever sent, so a profile that software has
only partly rewritten never reaches the clk side, even when ``rst_n`` asks for
a refresh in the middle of the rewrite. A commit while the profile's transfer
is pending is sent once the transfer is done, with the fields of the last
commit.

Bus protocol
~~~~~~~~~~~~

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Reads and writes have no wait states: read data
are driven in the data phase, and write data are taken at the end of it. A
read in the cycle after a write to the same register returns the written
value.

The slave answers with a two-cycle ERROR response (``ahb_hreadyout`` low and
``ahb_hresp`` high, then both high) to an address that is not in the table, a
write to ID or STATUS, a size other than 32 bits, or an address that is not a
multiple of 4. An erroring write changes nothing.

Parity hold status (ECO B revision only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision with ECO B adds two bits to STATUS and two to CTRL. In the base
revision and in the revision with ECO A alone these bits read as 0 and ignore
writes. Software finds the revision in ID bits 15:8.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Name
     - Access
     - Reset
     - Function
   * - STATUS (0x008)
     - 9
     - HOLD
     - RO
     - 0
     - a payload parity mismatch has held the walker; set when HELD rises,
       cleared by CTRL bit 2 and while bit 8 (refresh request) is 1
   * - STATUS (0x008)
     - 10
     - HELD
     - RO
     - 0
     - the walker is held now; the walker's hold flag through a two-stage
       synchronizer
   * - CTRL (0x004)
     - 2
     - clear HOLD
     - W1C
     - 0
     - writing 1 clears HOLD; reads as 0
   * - CTRL (0x004)
     - 3
     - RESUME
     - RW1
     - 0
     - writing 1 while HELD reads 1 issues the resume command, which ends the
       hold and reads 1 until the clk domain has taken it; ignored while HELD
       reads 0, and dropped if HELD falls before its transfer starts

HOLD is set once for each hold. A set in the same hclk cycle as a clear wins,
and HOLD then reads as 1. HOLD stays set after the hold has ended, until
software clears it or ``rst_n`` leads to a refresh request. ``hresetn`` clears
HOLD, and if the walker is still held HOLD is set again in the first hclk
cycle after the reset. Because CTRL bit 2 reads as 0, a read-modify-write of
CTRL that issues INJECT leaves HOLD as it is.

The hold ends only with a resume or ``rst_n``. A resume drops nothing: the
held report's vectors were suppressed when the hold started, the vectors of
earlier reports still leave, and the reports queued behind the held one are
walked. A write of 0xC to CTRL issues RESUME and clears HOLD in one transfer.
Software clears HOLD in the resuming write or before it, never after it,
because a later clear can erase the HOLD of the next hold. A flush acts as in
the base revision and leaves the hold in place, so 0xD is written to drop the
queued reports and resume. Software that waits for the end of a hold polls
HELD. The hold, the delay from a mismatch to HOLD and the outcomes where requests
meet are specified in the Jasmine-CSID specification, section Engineering
changes.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ingress write and walker read on one payload bank
     - the ingress wins, the walker waits a cycle, nothing is seen at the
       ports
   * - lane read and queued write on one beam bank
     - the read wins, the write waits in its queue, nothing is seen at the
       ports
   * - two lanes on one beam bank
     - cannot happen, because phase A starts are at least 20 cycles apart
   * - COMMIT n and a report naming profile n
     - a report uses the clk-side copy as of the cycle that accepts its
       part-1 beat, old or new, never a mix; for a report accepted while the
       commit crosses the order is free
   * - PROFILE n write and a report
     - no effect until COMMIT n
   * - flush and traffic
     - vectors not yet started of reports accepted before the command
       arrived are suppressed; for a report accepted while the command
       crosses the order is free; descriptors are never affected
   * - INJECT and traffic
     - the next part-2 beat written after the command arrives carries the
       bad parity, whichever report it belongs to
   * - ``dsc_tready`` low
     - descriptors wait in a four-entry queue; vectors of reports whose
       packets have ended keep flowing
   * - ``vec_tready`` low
     - every lane, the scheduler and the basis generator stall from the next
       cycle; descriptors keep flowing
   * - both east ports low
     - both waits as above; once the descriptor queue, the job queue or the
       payload slots fill, ``pl_tready`` holds the next beat
   * - counter write and status transfer in one cycle
     - the counter is loaded and the transfer is added
   * - ``rst_n`` and traffic
     - reports, descriptors and vectors in flight are lost; the register
       file keeps its values
   * - ``hresetn`` and traffic
     - reports already accepted finish with the profile they took;
       counters restart from 0, and events from the last 16 hclk cycles
       before the release may or may not be counted
   * - a CTRL command and ``rst_n``
     - a command that crosses while the clk domain is in reset is dropped,
       and so is an INJECT taken before ``rst_n`` whose part-2 beat has not
       been written
   * - a CTRL command and ``hresetn``
     - a pending command is dropped
