ECO routing as a stage of its own, s14
======================================

``make signoff`` at commit 0844a97 stopped in the ECO stage's detailed
routing when run on two other machines::

   [ERROR DRT-1231] Pin u_sched.dependency.slot_y_q\[63\]\[2\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_sched.residency.slot_q\[19\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 380 DRT-1231

The route and reroute stages run under ``flow/lib/route_attempts.sh``,
which runs a stage again with the next seed and the stopping instances
moved, but the ECO stage routed once, so one such stop ended the flow.
Run s13's ECO stage, on this kind of machine, routed with no violation.

Since commit 61d22f3 the ECO is two stages. ``make eco_global``
(``eco.tcl``) makes the edits and the incremental global route and saves
``eco_global.odb``. ``make eco`` (``eco_route.tcl``) routes the changed
nets in detail under ``route_attempts.sh``, with every other wire kept
and the trunk held. Before it routes, the instances that stopped an
earlier attempt lose the wires of their nets and move by a site or more
(unless on or beside a held trunk wire), and the unrouted cells with a pin
shape within 40 nm of a worker window edge move, as in the reroute stage.
A retry repeats only the routing.

The run
-------

s14 builds the flow from an empty build folder with ``make repair``,
started at commit 0844a97. The split changed only the ECO's inputs, so
every stage up to the repair stage has the same inputs at 61d22f3. This
machine (15 cores at 2.0 GHz) took 1.5 to 1.8 times s13's time for each
stage, and gave s13's figures to the cell and to the picosecond through
global routing (s12, on another machine, parted from them at global
routing)::

   synth done in 679 s
      118250  3.9E+04 cells
   place done in 1027 s
   place: 121621 cells, 18049.3 um2 of cells
   cts done in 3299 s
   [INFO RSZ-0032] Inserted 4532 hold buffers.
   Total          9364576       3018640           32.23%             0 /  0 /  0
   global_route_before_repair: 128370 cells, 18944.3 um2 of cells
   worst slack max -105.73
   [INFO RSZ-0032] Inserted 651 hold buffers.
   global_route: 130498 cells, 19324.4 um2 of cells
   worst slack max -51.24
   tns max -1714.01
   worst hold slack at the fast corner -53.72549648870283
   route_global done in 9181 s

.. csv-table::
   :header: Stage, s13 time (s), s14 time (s), Figures
   :widths: 20, 15, 15, 50

   Synthesis, 422, 679, "118,250 cells in both"
   Placement, 648, "1,027", "121,621 cells, -31.1 ps in both"
   Clock tree, "1,791", "3,299", "-162.3 ps, 4,532 hold buffers in both"
   Global routing, "6,227", "9,181", "3,018,640 units used, -105.7 ps before and -51.2 ps after the repair, 651 hold buffers, 130,498 cells in both"

.. image:: runs_s14_route_global.png
   :width: 240
   :alt: Estimated routing congestion of s14's global-routed database

The ECO routing stage before its router
---------------------------------------

``eco_route.tcl`` up to its router ran on a copy of s14's global-routed
database with the fillers taken out, with the two reported instances
listed as if an earlier attempt had stopped on them. That database has no
detailed wires, so every instance counted as unrouted. The names were
found from the escaped form in the router's message, and both instances
moved by one site (54 nm)::

   ECO route: 2 instances listed by earlier attempts, 2 of them free to move
   Nudge: 1304 instances with a pin less than 40 nm across a window edge, 1182 moved in all
   probe: u_sched.dependency.slot_y_q\[63\]\[2\]$_DFFE_PP_ at 50706 268650 PLACED
   probe: u_sched.residency.slot_q\[19\]$_DFFE_PP_ at 130518 237060 PLACED

Their places before were x 50652 and 130464 (nm). The placement statuses
were put back (9,504 LOCKED instances before and after) and
``check_placement`` passed. The probe did not run the router, and no
database with kept wires has been through this part yet.

Detailed routing
----------------

Detailed routing started after global routing and followed s13's course,
about twice as slowly. After iterations 0 to 2 it held 63,304, 15,983 and
16,030 violations, s13's counts, and it was still running at commit time.

Not done
--------

The end of detailed routing, the repair stage, the two ECO stages, the
final database, the views and the whole sign-off run are still to come. The stop reported from the other machines
was not reproduced here, so the retry has not yet met a real DRT-1231 in
the ECO's routing.
