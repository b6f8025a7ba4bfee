Repair routing with the trunk under obstructions, s8
====================================================

Run s8 routes run s6's repaired database (``repair_global.odb`` of s6, RTL
de5a4ee, repair of commit ddb7ac8) again with the routing stage of commit
1ecd1c7, which holds only the 26 trunk nets on the wide-wire rule, puts an
obstruction over each of their M6 and M7 shapes grown by the layer's spacing,
locks the instances beside their cell-layer shapes against the moves off
window edges, and leaves the leaf nets routed (:doc:`s7_trunk_layers`). It
tests whether that removes the two shorts that sign-off's lvs check found on
s6 (:doc:`s6_fixed_clock_reroute`). It ran the stage's script directly
(seed 1, 6 threads requested, the script's 8 used), then ``make final`` and
sign-off's lvs check in a separate work tree of commit 164aad8 whose build
folder held only the two databases.

Routing
-------

The stage held 26 trunk nets, locked 403 instances, placed 929 obstructions
and moved 1,076 of the 1,197 instances within 40 nm of a window edge. The
detailed router started from more violations than s6's (the obstructions
cover signal wires that stood at the plain spacing from the trunk) and ended
with none, in 4,142 s:

.. csv-table::
   :header: Iteration, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14
   :widths: 12, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6

   s8, "50,823", "7,277", "4,979", "1,424", 508, 177, 88, 21, 11, 11, 9, 9, 1, 1, 0
   s6 (second attempt), "40,527", "4,450", "2,471", 548, 199, 84, 35, 31, 31, 2, 2, 2, 2, 2, 12

Sign-off's lvs check on the final database passes::

   PASS  lvs          7 of 7 items passed, 368 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

So the trunk is held without an open and the moved pins and the vias beside
the wide wires no longer short: this is the first final database of the
current RTL with no router violation, no open and no short. Sign-off's
routing and parasitics checks pass on it as well (same work tree)::

   PASS  routing      6 of 6 items passed, 1277 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 2271 s

Timing
------

The final stage's report (extracted, both modes):

.. csv-table::
   :header: "Figure", "s6 final", "s8 final"
   :widths: 40, 20, 20

   "setup at SS, func (ps)", -88.8, -92.4
   "TNS at SS, func (ns)", -2.76, -2.54
   "hold at SS / FF, func (ps)", "-8.0 / -16.8", "-4.2 / -12.9"
   "shift: setup SS, hold SS / FF (ps)", , "+260.5, +31.1 / +9.5"
   "clk at SS, earliest / mean / latest (ps)", "292.1 / 350.9 / 406.5", "281.3 / 338.3 / 389.9"
   "axi_clk at SS, latest (ps)", 353.8, 350.4
   "SRAM lead at FF, least to most (ps)", "56.4 to 115.4", "51.4 to 108.1"
   "pins over the slew limit, SS / FF", "188 / 69 (sign-off)", "198 / 79 (flow)"

Sign-off's slack and electrical checks read the same figures as the flow
(the pending reasons left out)::

   OPEN  slack        29 of 36 items passed, 2272 s
           fail setup/func/SS: -0.092403 ns (at least 0), u_sched.dependency.grant_normal_q$_SDFF_PP0_/QN to u_sched.dependency.grant_q[10]$_SDFF_PP0_/D; 170 of 46427 endpoints miss, by 2.538 ns in all
           fail hold/func/FF: -0.012905 ns (at least 0), u_datapath.g_bank[7].u_bank.captured_word[63]$_DFF_P_/QN to u_datapath.g_bank[5].u_bank.u_memory.write_data[4]$_DFF_P_/SI; 2 of 46425 endpoints miss, by 0.01596 ns in all
   OPEN  electrical   7 of 13 items passed, 2262 s
           fail slew/func/SS: 198 pins over; worst _165858_/B2 0.5343 ns (at most 0.32), place23150/A 0.5324 ns (at most 0.32)

The hold misses are two scan inputs: bank 5's ``write_data[4]`` SI from bank
7's ``captured_word[63]`` (-12.9 ps at FF, -4.2 ps at SS, behind 45.1 ps of
clock skew between the two registers at FF) and bank 4's ``address[5]`` SI
(-3.1 ps at FF). Shift mode meets hold.

With the leaf nets routed instead of fixed, the latest ``clk`` register is
16.6 ps earlier than in s6 and 5.5 ps earlier than on s5's routed database
before any repair (395.4 ps), still 39.9 ps over the 350 ps cap. Every SRAM
leads its launching registers by at least DR-7's 50 ps at FF.

Nine of the ten worst setup endpoints are the dependency engine's
``grant_q`` registers (-92.4 to -48.8 ps), all behind the same select
fan-out; the tenth is bank 4's ``captured_word[61]`` (-55.6 ps).
The repair stage's own view of ``grant_q[10]`` (its repaired database with
the routed parasitics that it read, timed again here) was -16.4 ps. Two
repeater stages account for the loss:

.. csv-table::
   :header: "Stage (SS)", "Repair view (ps)", "s8 final (ps)", "Wire before / after repair (um)"
   :widths: 36, 14, 14, 24

   "place31274 (BUFx3, 25 loads, net31273)", 60.1, 89.7, "33.0 / 33.4"
   "place23663 to place23661 (BUFx10, 32 loads, net23663)", 226.4, 275.4, "232.7 / 248.2"

Both nets have new wires after the repair's routing, though none of their
loads moved and their only change is a Vt swap of one cell on each (from the
L to the SL flavour), which the repair stage keeps wired. So the detailed
router ripped them up and routed them again while it mended the violations
around the changed nets; why the first stage lost 30 ps on a wire of about
the same length was not traced. The
fan-out net ``net23663`` spans 36 um with 32 loads on 248 um of wire, and the
repair does not split it.

.. image:: runs_s8_final.png
   :width: 320
   :alt: Final layout of run s8

Hold ECO, s8e
-------------

A new stage, ``eco`` (commit 1983c5e, ``flow/doradito_cps/eco.tcl``),
sits between the repair stage's routing and the final stage. It extracts the
repaired database, times it with the scan enable free as the repair stage
does, buffers the hold misses (``repair_timing -hold -hold_margin 10``),
legalises only the new cells, drops the wires of the nets that the buffers
changed, and routes them with the trunk held as in the repair's routing. The
cell notes, legalisation and wire drops that the repair stage used are now
procedures of ``flow/doradito_cps/edits.tcl``, and the trunk hold those of
``wire_types.tcl``, shared by both stages.

Run s8e is that stage on s8's repaired database (scripts copied out of the
work tree before the run): it found 3 endpoints missing hold (worst -12.9
ps, bank 5's ``write_data[4]`` SI), inserted 5 hold buffers (estimated
worst hold +10.4 ps), locked 131,920 cells for the legalisation (largest
move 0.4 um) and dropped the wires of 9 nets. Its detailed routing went from
15 violations at iteration 0 (10.5 minutes, peak 31.7 GB) to 1, 1 and 0,
and the stage wrote its database after 2,204 s. The stage's log printed the
starting hold slack scaled by 1e12 (fixed after the run).

``make final`` on s8e's database (a work tree of commit bcfa366 with the
stage's files copied in, build folder holding only the databases) reads:

.. csv-table::
   :header: "Figure", "s8 final", "s8e final"
   :widths: 40, 20, 20

   "setup at SS, func (ps)", -92.4, -92.4
   "TNS at SS, func (ns)", -2.54, -2.55
   "hold at SS / FF, func (ps)", "-4.2 / -12.9", "+16.1 / +10.4"
   "hold at SS / FF, shift (ps)", "+31.1 / +9.5", "+31.1 / +10.4"
   "clk at SS, latest (ps)", 389.9, 389.9
   "least SRAM lead at FF (ps)", 51.4, 51.4
   "pins over the slew limit at SS (flow)", 198, 195

So the ECO stage closes hold in both modes at both corners on the flow's
report and leaves setup and the clock as they were. Sign-off's lvs check on
s8e's final database passes (7 of 7 items, 324 s).

Not done
--------

* Sign-off's clocks check on the final database had not ended at this
  record; its power and ir checks were not run.
* The grant_q paths above: the router rewrote untouched critical nets. Not
  tried: holding fixed the nets of near-failing paths that the repair left
  alone while its changed nets are routed, or repairing with a setup margin
  that covers the step.
* Sign-off's checks on s8e's final database other than lvs (slack above all) were not run.
* s8 is not the release run: it starts from s6's repaired database, whose
  clock stage and global routes predate the release run's.
