Jasmine-CSID integration notes
==============================

The SoC carries two copies of ``jasmine_csid``, one in each uplink control
cluster. Each sits in the uplink row between the UCI decoder (west) and the
beamforming weight loader (east), with the AHB fabric and the clocks to the
north.

Clocks and resets
-----------------

``clk`` (0.888 ns) and ``hclk`` (2.0 ns) are asynchronous, and both must run
whenever either reset is asserted, because both resets act synchronously.
``hclk`` may stop between AHB transfers while neither reset is asserted.
Transfers wait for it, and while it is stopped the clk side holds up to 255
events of each kind, so later events of that kind may not be counted.

``rst_n`` may be asserted and released at any time, asynchronously. It must
stay low for at least 4 clk cycles. The UCI decoder needs no reset with it,
because ``pl_tready`` changes only at a clk edge. The scheduler's descriptor
input and the weight loader's vector input must be reset together with
``rst_n``, because a descriptor or a vector cut short by it is never
finished.

``hresetn`` must be asserted for at least 2 hclk cycles and released
synchronously to ``hclk``, as the SoC's reset controller does for every AMBA
slave. The block takes an AHB transfer in the first cycle after the release.

After ``rst_n`` the block accepts no report until the profiles have crossed
from the hclk domain, which takes a few tens of clk cycles when ``hclk`` is
running and never ends while ``hresetn`` is held.

Software
--------

After ``hresetn`` every profile is invalid. Software writes PROFILE n and
then COMMIT n for each profile that the UCI decoder will name, and can poll
COMMIT n bit 1 until the transfer is done. Reports that name an invalid
profile produce a descriptor with the malformed flag and no vectors. A
profile can be rewritten while reports stream. Reports accepted before the
new copy arrives use the old one, and none ever sees a mix.

The counters saturate at 0xFFFFFFFF, and a write loads them (0 clears).

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Time outside the block
     - Drive and load assumed
   * - ``pl_*``
     - 400 ps, input and output
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``dsc_*``, ``vec_*``
     - 355 ps, input and output
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``ahb_*``
     - 1.1 ns, input and output
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - resets and test ports
     - half of their clock's period
     - ``BUFx4_ASAP7_75t_R``, 4 fF

Times count from the mean clock arrival at the block's registers, and the
port registers on each edge arrive within 30 ps of that mean. The flow
balances them after the tree is built, and the signed-off base reads at most
28.5 ps at SS on the west, east and north edges and for the resets. The
registers behind the scan outputs on the south edge read up to 38.0 ps at
SS (``pr_rdata[41]``, behind ``scan_out[0]``), within the test ports' budget
of half a period.

Power
-----

The block's M9 straps are fed by the SoC's bumps at a 40 um pitch for each
rail, each rail's bumps on a 40 um lattice from the die's south-west corner
(supply rows at y = 15, 55 and 95 um, ground rows at 35, 75 and 115 um). The
static IR drop inside the block is held to 3% of the supply on each rail;
the signed-off base uses 2.12% on VDD and 2.46% on VSS with workload
activity at TT, so the levels above must budget their own drop on top of
that. The worst points are the two ends of the beam-bank column. The
power and drop figures rest on the SRAMs' typical-only views and are
estimates.

Test
----

Scan is sixteen chains, fifteen on clk and one on hclk, with
``scan_in[15]`` and ``scan_out[15]`` on hclk. ``test_mode`` must be held
high for the whole of a scan test, because it bypasses the reset
synchronizer and enables every clock gate. Chains 0 to 14 hold 960 or 961
registers each and chain 15 holds 435, spare flops included, in every
revision.

Revisions
---------

Three revisions share the outline, the pins, the macros, the clock tree and
every cell. The base carries islands of spare cells, and ECO A and ECO B are
made by changing metal and via layers only, each on the routed database of
the revision before it, so the level above sees the same abstract and the
same port timing model shape in all three, and the base's masks other than
metal and via serve all three.

.. list-table::
   :header-rows: 1

   * - Revision
     - Ports
     - Registers
     - Software
   * - base
     - as in the interface
     - as in the interface
     - as in the interface
   * - ECO A, rounding
     - unchanged
     - unchanged; the p stage of each lane gains an incrementer of spare
       gates
     - precoder values rounded half up (specification, section Engineering
       changes), ID revision code 2
   * - ECO B, parity hold, with ECO A
     - unchanged
     - eight on spare flops: ``parity_hold`` and ``cmd_resume`` in clk, the
       two stages of ``u_hold_sync``, ``hold_seen``, ``hold_status``,
       ``cmd_queue[2]`` and ``cmd_carried[2]`` in hclk
     - STATUS bits 9 (HOLD) and 10 (HELD), CTRL bit 2 clears HOLD, CTRL bit 3
       (RESUME) ends a hold, ID revision code 3

ECO B adds one crossing, the walker's hold level into hclk through a
two-stage synchronizer, built from two abutted spare flops of one island.
The reset rules are those of the base revision, with one addition: after
``hresetn`` alone, HOLD sets again if the walker is still held. ECO B's new
registers are spare flops that were chain members in the base, so every
revision has the same sixteen chains.

Views
-----

``make views`` and the revisions' ``eco-a-views`` and ``eco-b-views`` write
the hand-off views of each revision into its build folder: GDS, the
Verilog netlist, a LEF abstract, Liberty timing models at SS, TT and FF,
SPEF at each corner and the SDC of each mode (func and shift). Each timing
model is written in a session of its own with one corner loaded, from the
func SDC without the ports' driving cells, since write_timing_model would
otherwise add the driving cell's delay to every arc. The models carry the
clock tree's insertion delay at the clock ports. The SRAMs have typical
views only, so every figure that passes through them (timing at SS and FF
through the macros, power and IR drop) is an estimate.
