Lane mapping in an abc run of its own
=====================================

The lanes' operand and term sums were the block's narrowest paths in every
build of the new walker, and a small change elsewhere in synthesis moved
them by some 60 ps. A build whose synthesis kept the walker's ``take_job``
net (commit 889466f) ended its placement repair at −55.1 ps and its clock
tree at −66.1 ps at SS, on ``u_lane[0].u_mac_lane.term_re[24]``:

.. code-block:: text

   Startpoint: u_lane[0].u_mac_lane.im_im_high[1]
   Endpoint: u_lane[0].u_mac_lane.term_re[24]
        3    2.8   43.8   75.6  461.0 v u_lane[0].u_mac_lane.im_im_high[1]/QN (SDFHx1_ASAP7_75t_L)
        ...  25 gates, OR4, OA211 and AO222 in a carry chain, all SLVT
        1    0.6   16.6   27.3 1280.3 v _164404_/Y (AO221x1_ASAP7_75t_SL)
                                -66.1   slack (VIOLATED)

The path is a four-operand sum of registered products. The lane module
synthesized alone with the same mapping commands (a scratch run, not kept)
gave 21 gates and an arrival of 604 ps at the same endpoint, with ideal
clocks and no wires.

Cause
-----

flow/synth.tcl maps the flat block in one abc run. Its script has no delay
target, so abc maps every cone for delay and then recovers area on each one
until it reaches the delay of the deepest cone in the run. That was
1,022.40 ps in abc's model of the whole block (``Delay = 1022.40 ps`` in
the synthesis log), so the lanes' cones were relaxed to about 900 ps before
any wire was added. A delay target does not help: with ``&nf -D 650`` and
``-D 720`` the netlist was the same, cell for cell, since no target below
the deepest cone is reachable.

Fix
---

The lanes keep their hierarchy through mapping and are flattened after it
(commit 5c98888), so abc maps them in a run of their own. The lane run's
deepest cone is 839.22 ps in abc's model, and the run of the rest of the
block 750.44 ps.

``make synth-timing`` (scripts/synth_timing.tcl) times the synthesized
netlist at SS in the ``func`` mode with ideal clocks and no wires, with the
flow's constraints:

.. list-table:: Synthesis of commit 0c0f130's RTL
   :header-rows: 1

   * - Figure
     - One abc run
     - Lanes mapped alone
   * - worst slack (ps)
     - −54.1 (``u_lane[3].u_mac_lane.operand[11]``)
     - +118.8 (``u_lane[0].u_mac_lane.term_im[23]``)
   * - total negative slack (ps)
     - −1,903.2
     - 0
   * - endpoints under 0 / 100 / 150 / 200 ps
     - 106 / 638 / 1,128 / 1,667
     - 0 / 0 / 128 / 310
   * - cells
     - 95,605
     - 98,413
   * - cell area (um²)
     - 14,572.5
     - 14,847.6
   * - starting utilization at the floorplan
     - 47.48%
     - 48.30%

The lanes lose the constants that flattening used to carry into them, and
their cones are no longer relaxed, so the cell area grows by 275 um² (1.9%).
The starting utilization, already a listed miss, rises to 48.30% and is
listed at that figure in signoff/pending.
