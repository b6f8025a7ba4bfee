First placements, p1 and p2
===========================

Both runs took the full RTL through Yosys synthesis, floorplan, power grid,
scan flop swap, timing-driven global placement, scan stitching and detailed
placement on eight threads.

p1 had the scheduler at a backlog depth of 96. Synthesis gave 120,941 cells and
placement missed setup by 178 ps. The worst paths ran from the handle map's
reader counts into the backlog age matrix::

   Startpoint: u_sched.residency.readers_q[895]$_SDFFE_PP0P_
   Endpoint: u_sched.dependency.age_q[4119]$_SDFFE_PP1P_
                                  -178.14   slack (VIOLATED)

The scheduler alone mapped to 42,485 ASAP7 cells at depth 64, 57,557 at 96 and
67,439 at 112, so depth 64 is the setting nearest the planned 50,000 placed
cells. p2 is the same flow at depth 64.

.. csv-table::
   :header: Figure, p1 (depth 96), p2 (depth 64)

   Cells after synthesis, "120,941", "104,312"
   Flip-flops, n/a, "17,101"
   Cells after placement, n/a, "109,400"
   Core, n/a, 225.504 x 315.360 um
   Utilization at floorplan / after placement, n/a, 0.530 / 0.549
   WNS at placement, -178 ps, -105.1 ps
   TNS at placement, n/a, -43.2 ns
   Failing endpoints, "8,535", "1,955"

In p2, about 1,950 of the failing endpoints lie in the scheduler
(``residency.readers_q`` 743, ``dependency.age_q`` 516,
``residency.state_q`` 345). The worst path starts at the held op of the
insert stage and decodes its handles into the reader counters::

   Startpoint: u_sched.dependency.insert_payload[24]$_DFFE_PP_
   Endpoint: u_sched.residency.readers_q[303]$_SDFFE_PP0P_
   arrival 1052 ps, required 946 ps

Outside the scheduler, the bank ``wd_in`` pins miss by 88 ps and the
``hbm_evict_data`` registers by 31 ps. Both are long wires from the edge
registers through the bank port select. Once the clock tree clocks the SRAMs
80 ps early at SS, the bank inputs would miss by about 170 ps.

Fixes that follow: the reader-count update and the age-matrix insert get
their own pipeline stage, and every SRAM input comes from a register beside
its macro.

The placed layout of p2 (banks south in two rows of four columns, table and
payload SRAMs on the north edge, grid straps over the cells):

.. image:: runs_p2_place.png
   :width: 360

Not checked in these runs: clock tree, hold, routing, DRC, and the real
timing of the SRAM views, which have a typical corner only (estimates).
