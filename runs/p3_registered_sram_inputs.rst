Registered SRAM inputs, p3
==========================

p3 placed the RTL of commit d781366, in which every bank and table SRAM input
comes from a register beside its macro and the scheduler carries the fixes
that made the nine bench runs pass.

The SRAM input paths are closed: the twenty worst endpoints all lie in the
scheduler, and the worst bank input path now runs from one flop through one
inverter. Setup got worse overall, because the scheduler grew (claim
protection for the oldest ready entry, a faster partner query) while its
insert path was left as it was::

   Startpoint: u_sched.dependency.insert_payload[24]$_DFFE_PP_
   Endpoint: u_sched.residency.readers_q[836]$_SDFFE_PP0P_
                                  -127.35   slack (VIOLATED)
   u_sched.dependency.grant_q[11]$_SDFF_PP0_/D   -124.08 (VIOLATED)
   u_sched.residency.slot_used_q[6]$_SDFFE_PP0P_/D   -117.75 (VIOLATED)

.. csv-table::
   :header: Figure, p2, p3

   Cells after synthesis, "104,312", "109,720"
   Cells after placement, "109,400", "117,101"
   Core, 225.504 x 315.360 um, 228.960 x 319.680 um
   WNS at placement, -105.1 ps, -127.4 ps
   TNS at placement, -43.2 ns, -194.5 ns
   Worst SRAM input path, -88 ps (bank ``wd_in``), met

The fix that follows is in the scheduler: the decoded insert handles, the
reader-count update and the age-matrix insert each get a register stage, and
the grant path is split from the slot bookkeeping.

The die of p2 and p3 was 1.384 times as tall as wide, because the core, not
the outline, was sized at 1.4. The floorplan now solves for a 1.4 outline
(about 1.401 with the row and track grid), which the next run shows.

.. image:: runs_p3_place.png
   :width: 360
