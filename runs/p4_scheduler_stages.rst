Scheduler stages, p4
====================

p4 placed commit f04e75e, in which the scheduler's insert path was split into
stages: the held op's handles are decoded to one-hot lines when it is
accepted, the reader counts take registered increment and release vectors,
and the age matrix is written one cycle after the insert. The floorplan now
sizes the die at 1.4 times as tall as wide.

.. csv-table::
   :header: Figure, p3, p4

   Cells after synthesis, "109,720", "109,912"
   Cells after placement, "117,101", "111,862"
   Core, 228.960 x 319.680 um, 228.960 x 324.000 um
   Die, 237.600 x 328.320 um (1.382), 237.600 x 332.640 um (1.400)
   Utilization at floorplan, 0.530, 0.529
   WNS at placement, -127.4 ps, -71.0 ps
   TNS at placement, -194.5 ns, -2.26 ns

The reader counts, slot table and handle states no longer appear among the
failing endpoints. What is left is the backlog select: the oldest-ready
choice over 64 entries feeds both the registered grant and the clearing of
the granted entry's valid bit::

   u_sched.dependency.valid_q[39]$_SDFF_PP0_/D   required 946.81  actual 1017.85  -71.04 (VIOLATED)
   u_sched.dependency.grant_q[39]$_SDFF_PP0_/D   required 937.85  actual  989.14  -51.28 (VIOLATED)

The run misses the trial bar of 5% of the period (-50 ps) by 21 ps. The next
change clears the valid bit from the registered grant a cycle later, with
the granted entry masked out of the select meanwhile, which takes the valid
bits off the select's output.

.. image:: runs_p4_place.png
   :width: 360
