Integration
===========

``doradito_cps`` is a flat ASAP7 hard macro for 1.0 GHz at the SS corner. It
holds ten SRAM macros and about 130,000 cells, takes its clocks, resets and
scan from the south edge, and talks to the HBM fabric on the west, the
bootstrap cluster on the east and the host on the north edge. The ports and
protocols are specified in :doc:`interface` and :doc:`spec`. This page gives
what you need to place the macro, connect it and time it in its parent.

The design is not signed off. Every layout figure on this page comes from
run s1 (RTL of commit d86cb04), the only routed layout so far, which is not
the frozen design. The hand-off views were built and read back on that
layout to prove the flow. The closure run of the frozen RTL will replace
these figures, and each place that it must fill is marked *release run*.
Figures that rest on the kit's SRAM views, which have a typical corner only,
are estimates.

Outline and pins
----------------

The outline is a rectangle of 239.760 x 334.800 um, fixed at RTL freeze, with
its origin at the lower left corner and the core 4.32 um inside every edge.
Run s1 predates the fixed outline and is 238.464 x 334.800 um, so its views
must not be used to reserve the macro's area.

Every signal pin is a 0.024 um wide stub on the macro edge, on M4 on the west
and east edges and on M5 on the north and south edges. No pin lies above M7.
The pins are placed by connectivity in each run, so their positions along an
edge move between runs. Take them from the LEF of the release run. The pins of
run s1 are:

.. csv-table::
   :header: Edge, Layer, Pins, Ports, Span along the edge in s1 (um)
   :widths: 10, 8, 8, 46, 28

   West, M4, 527, "``hbm_*``", "y 87.8 to 327.4"
   East, M4, 331, "``bsi_*``, north half", "y 167.4 to 311.2"
   East, M4, 266, "``bsr_*``, south half", "y 112.4 to 167.3"
   North, M5, 270, "``cmd_*``, ``s_axi_*``", "x 100.3 to 234.4"
   South, M5, 37, "``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``", "x 4.0 to 206.8"

``clk`` and ``axi_clk`` stand within 10 um of the middle of the south edge
(x 109.3 and 112.4 um in s1).

Blockages and supplies
----------------------

The abstract blocks every metal layer, M1 to M9, over the whole macro, as
well as the Vt implant layers. Your routing must not cross the macro, and you
reach its pins only from outside its edges.

The supplies ``VDD`` and ``VSS`` are pins on M9. Each rail is a set of
vertical straps 1.6 um wide over the full height of the core. The grid of the
frozen flow puts a strap of each rail every 10.8 um on M9 and M8, with M7,
M6 and M5 straps below (see :doc:`spec`, Power grid). Run s1 was built with
the first grid and has six straps of each rail, 43.2 um apart (VDD at
x = 10.32 um and every 43.2 um after). Because M8 and M9 are blocked over the
macro, you connect to the M9 straps from above, through V9 from your Pad layer
straps, at as many crossings as your grid allows. Your own drop to the M9
pins adds to the macro's, so the static drop limit of 3% must be shared
between your grid and the macro's (see `Power and IR drop`_).

Clocks
------

``clk`` runs at 1.0 ns. ``axi_clk`` runs at 2.0 ns and is made outside the
macro by dividing ``clk`` by two. Its rising edges must reach the ``axi_clk``
pin together with every other rising edge of ``clk`` at the ``clk`` pin,
because the crossings between the two domains inside the macro are timed as
synchronous with no offset between the pins. Which of the two ``clk`` edges
the divider picks does not matter, since every crossing request is held for a
whole ``axi_clk`` cycle. In shift mode your divider must be bypassed, so that
``axi_clk`` is the tester clock in phase with ``clk``.

The insertion delay from each pin to the registers, as extracted in run s1,
is given below against the specification's caps of 350 ps on ``clk`` and
420 ps on ``axi_clk``. The s1 tree carried known faults (runs/s1_first_signoff.rst),
and ``clk`` misses its cap by 176 ps at the mean. The current RTL, routed
clean in run s3 and extracted before its repair stage, reads 368 ps mean and
422 ps at the latest ``clk`` register at SS, still 72 ps over the cap at the
latest register, and ``axi_clk`` 367 ps mean, within its cap.

.. csv-table::
   :header: Clock, Corner, Earliest (ps), Mean (ps), Latest (ps), Cap (ps), Run
   :widths: 12, 10, 12, 12, 12, 10, 20

   ``clk``, SS, 361, 526, 649, 350, "s1, extracted"
   ``clk``, FF, 278, 413, 534, 350, "s1, extracted"
   ``axi_clk``, SS, 399, 408, 422, 420, "s1, extracted"
   ``axi_clk``, FF, 273, 282, 297, 420, "s1, extracted"
   ``clk``, SS, 310, 368, 422, 350, "s3, extracted before repair"
   ``clk``, FF, 223, 262, 310, 350, "s3, extracted before repair"
   ``axi_clk``, SS, 359, 367, 373, 420, "s3, extracted before repair"
   ``axi_clk``, FF, 244, 250, 256, 420, "s3, extracted before repair"
   ``clk``, SS, *release run*, *release run*, *release run*, 350, 
   ``axi_clk``, SS, *release run*, *release run*, *release run*, 420, 

The timing models also state the tree on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. For the rising edge in
s1 these are 96 and 640 ps on ``clk`` and 373 and 411 ps on ``axi_clk`` at
SS, and 71 and 534 ps and 261 and 294 ps at FF. The minimum on ``clk`` is an
SRAM clock pin, which is clocked ahead of its registers (bank 0 of s1 hangs
on the first spine buffer), and not a register.

Balance your tree to the mean insertion delay, not to these bounds. The port
budgets refer to the mean clock arrival at the port registers, so your tree
should reach the ``clk`` pin earlier than your own registers that talk to the
macro by the macro's mean insertion delay at each corner. Your registers and
the macro's port registers then see the same edge at the same time, and the
arcs of the timing models, which carry the macro's tree, time the boundary
directly. Skew among the port registers was 156 ps at SS in s1, against 50 ps,
and is open.

Resets and start-up
-------------------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain. The constraints bound the wire from
each reset pin to its first synchronizer stage to 500 ps without clock
latency, and the timing models carry a setup arc for each reset pin and no
hold arc.

.. csv-table::
   :header: Reset, Minimum low time, Clears
   :widths: 14, 22, 64

   ``rst_n``, 16 ``clk`` cycles, "Every command, backlog, map, stream and credit state, the pool registers and the status counters. The function table keeps its contents, and a running command is lost without a response."
   ``axi_rst_n``, 8 ``axi_clk`` cycles, "The AXI interface only. Outstanding AXI transfers are dropped, and the core keeps running."

The neighbours must do the following at start-up:

* The bootstrap cluster and the HBM fabric reset from the same ``rst_n``,
  because a reset of one side alone would cut the stream framing. The
  cluster must leave reset within 16 cycles of the macro.
* The cluster gives its issue credits as ``bsi_credit`` pulses. The macro
  counts every pulse from the fourth ``clk`` cycle after ``rst_n`` rises, and
  the cluster must send none earlier. It must keep at most 1,023 beats of
  credit outstanding.
* The macro sends eight ``bsr_credit`` pulses, one a cycle, starting 16
  cycles after its internal reset ends. The cluster must count all of them.
* ``cmd_ready``, ``hbm_fill_ready`` and the AXI ready signals rise only after
  the reset of their domain ends, and every valid output is low until then.
  A neighbour may drive a valid request in the first cycle after the reset
  and hold it until ready rises. The host should poll ``STATUS[0]`` before
  it touches a core register.

The ``reset_core`` bench run on the RTL of commit 6d44e1a asserts the core
reset four times in the middle of a command, with the cluster leaving reset
4 to 16 cycles after the macro, and passes with 6 commands checked in 74,953
cycles. The ``reset_axi`` run asserts the AXI reset during a command and
passes with 3 commands checked in 82,491 cycles.

Port timing
-----------

Every output comes straight from a register placed beside its pin, except
``hbm_evict_data``, which adds a two-way select after its registers. Every
input is registered at the edge, except the ready inputs ``hbm_req_ready``,
``hbm_evict_ready``, ``cmd_rsp_ready``, ``s_axi_bready`` and
``s_axi_rready``, which each reach at most four registers in their cycle. The
budgets below are the delay allowed outside the macro, as input or output
delay against the mean clock arrival at the port registers.

.. csv-table::
   :header: Interface, Clock, Outside, Left inside
   :widths: 30, 15, 20, 35

   Bootstrap issue and return, ``clk``, 400 ps, 570 ps
   HBM fabric, ``clk``, 500 ps, 470 ps
   Command, ``clk``, 450 ps, 520 ps
   AXI4-Lite, ``axi_clk``, "1,000 ps", 970 ps
   Scan, "``clk``, ``axi_clk`` for chain 15", 500 ps, 

The load assumed on every output is 2 fF, and 5 fF on the ``hbm_*`` outputs,
which cross a channel. The timing models give the arcs as the parent sees
them (see `Hand-off views`_).

Power and IR drop
-----------------

The sign-off power check of run s1 read 134.75 mW on the sustained workload,
of which 54 mW are the SRAMs at the specification's 6 mW per slot bank and
3 mW per smaller macro. The figure is an estimate, since the SRAMs have no
power model of their own. The static drop on that layout was 4.82% on VDD
and 4.67% on VSS against 3%, worst at the payload SRAM on the north edge,
with the first grid. The denser grid of the frozen flow is estimated at 2.4%
(run g1) and not yet judged.

.. csv-table::
   :header: Figure, Value, Run
   :widths: 40, 30, 30

   Power on the workload, 134.75 mW (estimate), "s1, sign-off power"
   Static drop VDD / VSS, 4.82% / 4.67% (estimate), "s1, sign-off ir"
   Static drop with the current grid, 2.4% (estimate), g1
   Power and drop of the frozen RTL, *release run*, 

Every flop is LVT, and SLVT serves the clock buffers and the data paths that
need it. At most 25% of the cells may be SLVT.

.. csv-table::
   :header: Flavour, Share of cells in s1
   :widths: 40, 60

   SLVT, "7.18% (check_vt, 126,854 cells)"
   LVT, 26.72%
   RVT, 66.11%
   SLVT of the frozen RTL, *release run*

Credit stall
------------

When the bootstrap cluster withholds its credits, every lane register and
source bank holds in the next cycle, and the beat stream resumes at release
without a lost or repeated beat. The ``stall`` bench run on the RTL of commit
6d44e1a plans credit stalls at block boundaries, in mid-block, on the last
beats and one credit at a time, over five commands. The cluster model
checks that every ``bsi_*`` output holds its value in the cycle after the
credits run out and that no beat is sent without a credit, and the bench
checks every result against the reference model.

.. csv-table::
   :header: Figure, stall run
   :widths: 50, 50

   Planned stalls reached, 308
   Hold checks, "3,800"
   Commands checked, 5
   Blocks issued, 366
   Cycles, "106,309"
   Verdict, BENCH PASS

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south
edge. Chain 15 holds the AXI domain on ``axi_clk``, and chains 0 to 14 the
core domain on ``clk``, balanced in length. In run s1 the longest chain held
1,401 flops. The chains are stitched after placement in placement order, so
their order and lengths change with every layout, and each scan flop feeds
the next one from its inverting output (``QN``). The SRAMs are not scanned.

Shift mode holds ``scan_en`` at 1, which also enables every clock gate, and
runs ``clk`` and ``axi_clk`` at 5.0 ns from the tester, in phase. In
functional mode ``scan_en`` must be held at 0. The scan shift simulation
(``make scan-shift``) shifts patterns through every chain of the final
netlist. On run s1 all 16 chains shifted in order. Shift timing in the final
report of s1 read 254.6 ps of setup slack at SS, and hold misses of 62.8 ps
at SS and 83.7 ps at FF, which the release run must close. The shift views of
s1 read -36.3 ps of hold at SS in a session with that corner alone, and the
cause of the difference is not known.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/doradito_cps/views/`` and then reads each one back with a tool that
uses it. You can repeat the read-back alone with ``make check-views``. None
of the views is committed.

.. csv-table::
   :header: File, View, Read back by
   :widths: 30, 40, 30

   ``doradito_cps.gds``, layout, "KLayout, which finds every LEF pin as a labelled pin shape"
   ``doradito_cps.lef``, "abstract, pins on their edges and layers, every metal layer blocked", "OpenROAD, which checks each pin's edge and layer"
   "``doradito_cps_slow.lib``, ``doradito_cps_fast.lib``", "timing models of the ``func`` mode at SS and FF", "OpenROAD, which checks each port's arcs and times a parent that holds the macro"
   ``doradito_cps.v``, netlist without supplies, "OpenSTA, linked and timed flat"
   ``doradito_cps_power.v``, netlist with ``VDD`` and ``VSS``, OpenSTA
   "``doradito_cps_slow.spef``, ``doradito_cps_fast.spef``", extracted parasitics, OpenSTA
   "``doradito_cps_func.sdc``, ``doradito_cps_shift.sdc``", "constraints of each mode, resolved on the layout", OpenSTA

The two SPEF files hold the same values, because the kit has one set of
extraction rules, and the corners differ only in their Liberty. The SDC of
each mode is the project's constraints as resolved on the layout, so the port
budgets name the register nearest the mean clock arrival as their reference
pin. Each timing model is written in an OpenROAD session that holds only its
own corner, from the functional constraints without their driving cells. With
both corners loaded, the fast model would take the slow clock-to-output times,
and a driving cell on the clock port would be counted into every arc. A port
on ``axi_clk`` has its arcs against ``axi_clk``.

The timing models contain setup and hold arcs for every input and a
clock-to-output arc for every output, against the port's own clock, apart
from the ports that the functional mode leaves without arcs: the clocks,
``scan_en`` (held at 0), the 89 reserved ``cmd_data`` bits, and the constant
response bits ``cmd_rsp_data[15:9]``, ``s_axi_bresp`` and ``s_axi_rresp``.
The reset pins have a setup arc only. Note the following when you use the
models:

* The models leave out on-chip variation and clock uncertainty, which your
  constraints apply at the boundary.
* Each output has one clock-to-output table over its load, taken from the
  latest arrival, so the model states the earliest arrival too late by the
  spread shown below. Check hold into your registers with the flat netlist
  and parasitics.
* The models list ``VDD`` and ``VSS`` as input pins without arcs, not as
  supply pins. Leave them unconnected in a timing netlist.

The read-back timed a few ports through each model and through the flat
netlist with its parasitics under the same conditions: only the clocks, an
input edge at the clock edge with no driving cell, and the output loads of
the constraints. The table gives model less flat in ps, on run s1.

.. csv-table::
   :header: Port, Arc, SS model, SS flat, SS model less flat, FF model, FF flat, FF model less flat
   :widths: 16, 20, 9, 9, 10, 9, 9, 10

   ``cmd_valid``, "setup", -261.9, -261.9, 0.0, -269.8, -269.8, 0.0
   ``cmd_valid``, "hold", 312.3, 312.3, 0.0, 300.0, 300.0, 0.0
   ``hbm_fill_data[0]``, "setup", -433.0, -433.0, 0.0, -423.0, -423.0, 0.0
   ``hbm_fill_data[0]``, "hold", 485.4, 485.4, 0.0, 456.5, 456.5, 0.0
   ``bsi_credit``, "setup", -326.4, -326.4, 0.0, -294.0, -294.0, 0.0
   ``bsi_credit``, "hold", 372.4, 372.4, 0.0, 324.0, 324.0, 0.0
   ``bsr_valid``, "setup", -335.2, -335.2, 0.0, -297.5, -297.5, 0.0
   ``bsr_valid``, "hold", 381.4, 381.4, 0.0, 325.5, 325.5, 0.0
   ``s_axi_awvalid``, "setup", -199.4, -199.4, 0.0, -181.0, -181.0, 0.0
   ``s_axi_awvalid``, "hold", 242.8, 242.8, 0.0, 209.1, 209.1, 0.0
   ``s_axi_wdata[0]``, "setup", -235.8, -235.8, 0.0, -198.8, -198.8, 0.0
   ``s_axi_wdata[0]``, "hold", 277.3, 277.3, 0.0, 224.4, 224.4, 0.0
   ``cmd_rsp_valid``, "clock to output, latest", 697.3, 697.6, -0.3, 528.3, 528.5, -0.2
   ``cmd_rsp_valid``, "clock to output, earliest", 693.7, 668.9, 24.8, 527.5, 510.9, 16.6
   ``hbm_evict_data[0]``, "clock to output, latest", 704.0, 704.5, -0.5, 516.2, 516.6, -0.4
   ``hbm_evict_data[0]``, "clock to output, earliest", 698.7, 674.5, 24.2, 515.7, 500.3, 15.4
   ``bsi_valid``, "clock to output, latest", 634.0, 634.3, -0.3, 450.4, 450.6, -0.2
   ``bsi_valid``, "clock to output, earliest", 632.4, 613.9, 18.5, 449.5, 437.4, 12.1
   ``bsr_credit``, "clock to output, latest", 676.7, 677.1, -0.4, 473.1, 473.5, -0.4
   ``bsr_credit``, "clock to output, earliest", 660.9, 642.9, 18.0, 471.5, 459.8, 11.7
   ``s_axi_rvalid``, "clock to output, latest", 531.5, 531.8, -0.3, 346.5, 346.7, -0.2
   ``s_axi_rvalid``, "clock to output, earliest", 530.8, 508.1, 22.7, 346.4, 334.6, 11.8
   ``s_axi_rdata[0]``, "clock to output, latest", 532.1, 532.4, -0.3, 344.2, 344.4, -0.2
   ``s_axi_rdata[0]``, "clock to output, earliest", 529.1, 507.7, 21.4, 343.9, 333.0, 10.9

Setup and hold agree to 0.1 ps, and the latest clock to output is 0.2 to
0.5 ps early in the model, which reads its table between load points. The
earliest clock to output is 11 to 25 ps late in the model, as explained
above. The hold arcs are large because they count from the ``clk`` pin while
the input registers see the edge several hundred ps later (526 ps at the
mean at SS in s1). A parent that
balances its tree to the macro's mean insertion, as described under
`Clocks`_, launches its data that much later and meets them.

Building the views
~~~~~~~~~~~~~~~~~~

Make ``build/`` a link to a folder of your own, in which ``make final`` has
written the final database, its GDS, DEF, netlist and both SPEF files into
``doradito_cps/``. Then run::

    make views

If you copied those files from another build, mark the database and GDS as
old, so that make does not try to rebuild them from the earlier stages::

    make views -o build/doradito_cps/final.odb -o build/doradito_cps/final.gds

The target writes the SDC of each mode and the abstract and netlists in one
session, each timing model in a session of its own, copies the GDS and SPEF,
and runs ``scripts/check_views.sh``, which fails on a view that cannot be
read, on a pin off its edge or layer, on a port without its arcs and on any
warning that a correct view does not give. ``make test-check-views`` shows
the read-back refusing an abstract with ``cmd_valid`` moved off its edge
(tests/cases/views_pin_off_edge.tcl). On run s1 the views took about
11 minutes and the read-back about 6 (runs/v1_views_s1.rst). The flat timing
of the views under their own constraints gave the s1 sign-off figures,
setup -444.2 ps and hold -266.0 ps at SS and hold -234.5 ps at FF.

Open items
----------

Every miss stands in ``signoff/pending`` with its figure. Those that concern
integration are:

* Setup and hold of the frozen RTL have no extracted figure yet. Run s1 read
  -444 ps of setup and -266 ps of hold at SS, and its views carry those
  paths.
* The ``clk`` insertion delay is over its 350 ps cap (526 ps mean in s1,
  367 ps at the latest register on the global routes of s2), and the skew at
  the port registers is 156 ps against 50 ps.
* The static drop is 4.82% against 3% in s1, and the denser grid is not yet
  judged.
* The outline of run s1 is 238.464 um wide. The release views will have the
  fixed 239.760 um.
* Hold in shift mode misses by up to 83.7 ps in s1, and the views read the
  SS miss as 36.3 ps against 62.8 ps in the final report, for a reason not
  yet found.
* The timing models state the earliest clock to output 11 to 25 ps late and
  list ``VDD`` and ``VSS`` as input pins.
* A whole sign-off run of the frozen RTL, and with it these views, is still
  to come.
