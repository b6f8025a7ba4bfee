Integration
===========

``doradito_cps`` is a flat ASAP7 hard macro for 1.0 GHz at the SS corner. It
holds ten SRAM macros and about 130,000 cells, takes its clocks, resets and
scan from the south edge, and talks to the HBM fabric on the west, the
bootstrap cluster on the east and the host on the north edge. The ports and
protocols are specified in :doc:`interface` and :doc:`spec`. This page gives
what you need to place the macro, connect it and time it in its parent.

The design is not signed off. The figures on this page come from the release
run s10 (runs/s10_release_run.rst), whose final database is that of commit
8ee88e3 and whose whole sign-off run was made at commit 1cd2d44. The views
described under `Hand-off views`_ are those that ``make views`` built from
that database. A few figures need a timing session that was not repeated on
s10, so they still come from run s3 (RTL of commit de5a4ee), from its final
database or the views built from it (runs/v2_views_s3.rst), and name that
run. These are the delay of the port driver on the ``clk`` pin and
what the flat timing reports showed behind the early arrival of outputs (the
part of the clock in that of ``cmd_rsp_valid`` and the registers behind
``hbm_evict_data``). Outline, power, drop and skew figures of earlier runs
stand beside those of s10 for comparison. Figures that rest on the kit's SRAM
views, which have a typical corner only, are estimates.

Outline and pins
----------------

The outline is a rectangle of 239.760 x 334.800 um, fixed at RTL freeze, with
its origin at the lower left corner and the core 4.32 um inside every edge.
The abstract of run s10 has exactly this outline. Run s1 predates the fixed
outline and is 238.464 x 334.800 um, so its views must not be used to reserve
the macro's area.

Every signal pin is a 0.024 um wide stub on the macro edge, on M4 on the west
and east edges and on M5 on the north and south edges. No pin lies above M7.
The pins are placed by connectivity in each run, so their positions along an
edge move between runs. Take them from the LEF of the release run. The
abstract of run s10 holds 1,431 signal pins and the two supply pins. Its
signal pins, as read by ``scripts/views_figures.py``, are:

.. csv-table::
   :header: Edge, Layer, Pins, Ports, Span along the edge in s10 (um)
   :widths: 10, 8, 8, 46, 28

   West, M4, 527, "``hbm_*``", "y 88.0 to 327.0"
   East, M4, 331, "``bsi_*``, north half", "y 167.4 to 308.3"
   East, M4, 266, "``bsr_*``, south half", "y 135.0 to 167.4"
   North, M5, 270, "``cmd_*``, ``s_axi_*``", "x 107.6 to 235.7"
   South, M5, 37, "``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``", "x 4.0 to 182.4"

``clk`` and ``axi_clk`` stand within 10 um of the middle of the south edge
(x 109.9 and 129.8 um in s10, 9.9 um either side of the middle).

Blockages and supplies
----------------------

The abstract blocks every metal layer, M1 to M9, over the whole macro, as
well as the Vt implant layers. Your routing must not cross the macro, and you
reach its pins only from outside its edges.

The supplies ``VDD`` and ``VSS`` are pins on M9. Each rail is a set of
vertical straps 1.6 um wide over the full height of the core. The grid of the
frozen flow puts a strap of each rail every 10.8 um on M9 and M8, with M7,
M6 and M5 straps below (see :doc:`spec`, Power grid). The abstract of run s10
has 21 ``VDD`` straps from x = 9.52 um and 22 ``VSS`` straps from
x = 7.52 um, each every 10.8 um. Because M8 and M9 are blocked over the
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

The constraints drive every input, the clock pins included, from the
specification's port driver (``BUFx2_ASAP7_75t_L``), so the insertion delays
below start at that driver's input. Its delay is part of them (32.7 ps at SS
in run s3 up to the first buffer of the ``clk`` spine, about 18 ps more than
a 60 ps transition at the pin gives).

The insertion delay from each pin to the registers of run s10 is given below
against the specification's caps of 350 ps on ``clk`` and 420 ps on
``axi_clk``. Each register's latency is taken midway between its early and
late arrival. The figures come from the final stage's clock report of the
release run (commit 8ee88e3). ``axi_clk`` meets its cap, and ``clk`` misses
it at the latest register at SS by 50 ps.

.. csv-table::
   :header: Clock, Corner, Registers, Earliest (ps), Mean (ps), Latest (ps), Cap (ps), Run
   :widths: 12, 8, 10, 11, 11, 11, 9, 18

   ``clk``, SS, "21,285", 297.4, 362.8, 400.1, 350, "s10, final"
   ``clk``, FF, "21,285", 212.1, 257.9, 292.2, 350, "s10, final"
   ``axi_clk``, SS, 190, 330.0, 337.7, 343.2, 420, "s10, final"
   ``axi_clk``, FF, 190, 226.8, 233.4, 238.8, 420, "s10, final"

The timing models also state the tree on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. For the rising edge in
run s10 these are 166.6 and 364.7 ps on ``clk`` and 307.3 and 332.0 ps on
``axi_clk`` at SS, and 126.5 and 278.6 ps and 216.3 and 234.6 ps at FF. The
models take an ideal edge at the clock pin, whereas the table above starts at
the port driver's input. They do not bound the flat latencies of the same
database either. Timed flat from the s10 views without derates
(``scripts/views_latency.tcl``), ``clk`` reaches the clock pin of an SRAM
first (bank 3 at 206.8 ps at SS, bank 0 at 144.7 ps at FF) and the
scheduler register ``u_sched.residency.slot_handle_q[29]`` last (408.0 ps at
SS, 297.4 ps at FF), above the models' 364.7 and 278.6 ps. ``axi_clk``
reaches its registers between 324.2 and 349.4 ps at SS and between 223.8
and 242.2 ps at FF. The cause of the difference was not found, so take the
tree from the table above and not from these attributes.

Balance your tree to the mean insertion delay, not to these bounds. The port
budgets refer to the mean clock arrival at the port registers, so your tree
should reach the ``clk`` pin earlier than your own registers that talk to the
macro by the macro's mean insertion delay at each corner. Your registers and
the macro's port registers then see the same edge at the same time, and the
arcs of the timing models, which carry the macro's tree, time the boundary
directly. Sign-off's clocks check on the release run's final database (s10,
commit 8ee88e3) reads the skew at the port registers of ``clk`` as 53.3 ps
at SS against 50 ps: one of 1,478 port registers is over, lane 0's
``product_carry[20]`` at 309.5 ps against a mean of 362.8 ps. The same check
meets its bar at TT and FF, on ``axi_clk`` and on the clock pin slew. So a
port register of ``clk`` may see its edge up to 54 ps before the mean at SS;
this is open (s6 read 58.8 ps, s1 156 ps).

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
* The cluster gives its issue credits as ``bsi_credit`` pulses. Counting the
  ``clk`` cycle in which ``rst_n`` rises as the first, the macro counts every
  pulse from the third cycle on, and the cluster must send none earlier. It
  must keep at most 1,023 beats of credit outstanding.
* The macro sends eight ``bsr_credit`` pulses, one a cycle, the first in the
  20th cycle counted the same way. The cluster must count all of them.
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

The power and the static drop are estimates, since the SRAMs have no power
model of their own and draw the specification's 6 mW per slot bank and 3 mW per
smaller macro. The drop budget is 3% of the 0.63 V supply of the SS corner
(18.9 mV), and sign-off judges power and drop at that corner. The figures
at SS below are of run s13's final database, which has had no whole
sign-off run. The delivered database of run s10 was judged at the typical
corner only.

.. csv-table::
   :header: Figure, Value, Database
   :widths: 40, 30, 30

   "Static drop VDD / VSS at SS, M7 straps every 10.8 um", "15.7 mV / 14.9 mV, 2.50% / 2.37% of 0.63 V, worst at the payload SRAM (estimate)", "s13 final database, sign-off ir check alone"
   "Power on the workload at SS", "129.7 mW (estimate)", "s13 final database, sign-off power check alone"
   "Power on the workload at the typical corner", "136.2 mW (estimate)", "s10 final database, whole sign-off run (1cd2d44)"

Every flop is LVT, and SLVT serves the clock buffers and the data paths that
need it. At most 25% of the cells may be SLVT.

.. csv-table::
   :header: Flavour, Share of cells in s10
   :widths: 40, 60

   SLVT, "7.64% (9,992 of 130,860 cells)"
   LVT, 27.35%
   RVT, 65.02%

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
core domain on ``clk``, balanced in length. In the netlist view of run s10
chains 0 to 14 hold 1,403 to 1,436 flops each and chain 15 holds 189. The
chains are stitched after placement and again along the clock leaves after
the clock tree, so their order and lengths change with every layout, and each
scan flop feeds the next one from its inverting output (``QN``). The SRAMs
are not scanned.

Shift mode holds ``scan_en`` at 1, which also enables every clock gate, and
runs ``clk`` and ``axi_clk`` at 5.0 ns from the tester, in phase. In
functional mode ``scan_en`` must be held at 0. The scan shift simulation
(``make scan-shift``) shifts patterns through every chain of the final
netlist. On the final netlist of run s10 it passed on all 16 chains in 1,692
cycles. Shift timing in the final report of s10 reads 283.9 ps of setup slack
and 39.2 ps of hold slack at SS, and 12.2 ps of hold slack at FF. Timed flat
from the views of s10 in the read-back, the shift mode gives the same setup
and hold at SS.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/doradito_cps/views/`` and then reads each one back with a tool that
uses it. You can repeat the read-back alone with ``make check-views``. None
of the views is committed. The views of run s10 read back in full. Their
SPEF leaves 163 drivers without parasitics, none of them with a load, and
sign-off's lvs check passes on the final database of s10.

.. csv-table::
   :header: File, View, Read back by
   :widths: 30, 40, 30

   ``doradito_cps.gds``, layout, "KLayout, which finds every LEF pin as a labelled pin shape"
   ``doradito_cps.lef``, "abstract, pins on their edges and layers, every metal layer blocked", "OpenROAD, which checks each pin's edge and layer"
   "``doradito_cps_slow.lib``, ``doradito_cps_fast.lib``", "timing models of the ``func`` mode at SS and FF, for late (max) analysis", "OpenROAD, which checks each port's arcs and times a parent that holds the macro"
   "``doradito_cps_slow_early.lib``, ``doradito_cps_fast_early.lib``", "the same models with early clock-to-output tables, for early (min) analysis", "OpenROAD, as above"
   ``doradito_cps.v``, netlist without supplies, "OpenSTA, linked and timed flat"
   ``doradito_cps_power.v``, netlist with ``VDD`` and ``VSS``, OpenSTA
   "``doradito_cps_slow.spef``, ``doradito_cps_fast.spef``", extracted parasitics, "OpenSTA, which also refuses a loaded pin that the parasitics leave unannotated"
   "``doradito_cps_func.sdc``, ``doradito_cps_shift.sdc``", "constraints of each mode, resolved on the layout", OpenSTA

The two SPEF files hold the same values, because the kit has one set of
extraction rules, and the corners differ only in their Liberty. The SDC of
each mode is the project's constraints as resolved on the layout, so the port
budgets name the register nearest the mean clock arrival as their reference
pin. The timing models of each corner are written in an OpenROAD session that
holds only that corner, from the functional constraints without their driving
cells. With both corners loaded, the fast model would take the slow
clock-to-output times, and a driving cell on the clock port would be counted
into every arc. A port on ``axi_clk`` has its arcs against ``axi_clk``.

Views of run s3
~~~~~~~~~~~~~~~

The figures on this page that still name run s3 come from its final database
or its views, which fail the read-back. Their parasitics leave the input of
the tap buffer ``clk_tap_9`` unconnected from the rest of the trunk net
``clk_quarter_2_out``, and the routes of s3's final database have the same
open (runs/v2_views_s3.rst). Timing tools still time that branch, so the s3
figures that involve the registers below ``clk_tap_9`` (1,267 clock pins when
the tree was built) are not those of a connected tree. The views of s3 must
not be used in place of those of s10.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Read both models of a corner, the late one for max and the early one for
min analysis. In OpenSTA or OpenROAD::

    define_corners slow fast
    read_liberty -corner slow -max doradito_cps_slow.lib
    read_liberty -corner slow -min doradito_cps_slow_early.lib
    read_liberty -corner fast -max doradito_cps_fast.lib
    read_liberty -corner fast -min doradito_cps_fast_early.lib

The timing models contain setup and hold arcs for every input and a
clock-to-output arc for every output, against the port's own clock, apart
from the ports that the functional mode leaves without arcs: the clocks,
``scan_en`` (held at 0), the 89 reserved ``cmd_data`` bits, and the constant
response bits ``cmd_rsp_data[15:9]``, ``s_axi_bresp`` and ``s_axi_rresp``.
The reset pins have a setup arc only. The early models hold the same arcs,
and only their clock-to-output tables differ. Note the following when you use
the models:

* The models leave out on-chip variation and clock uncertainty, which your
  constraints apply at the boundary.
* The clock-to-output tables are indexed by the output load alone, and the
  setup and hold values are single numbers. The models take an ideal edge at
  the clock pins, so a slow edge from your clock driver, which slows the
  macro's first trunk buffer, is not in them.
* A late model alone states the earliest output change too late, in run
  s10 by 8.5 to 30.6 ps on most outputs and by up to 296.8 ps on
  ``hbm_evict_data``. Use the early models for hold into your registers.
* The models list ``VDD`` and ``VSS`` as input pins without arcs, not as
  supply pins. Leave them unconnected in a timing netlist.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back times twelve ports through each model and through the flat
netlist with its parasitics under the same conditions: only the clocks, an
input edge at the clock edge with no driving cell, and the output loads of
the constraints (2 fF, and 5 fF on ``hbm_*``). It fails when a figure differs
by more than 2 ps. In run s10 every sampled figure is within 0.5 ps. The
table gives model less flat in ps, by arc and corner, over the sampled ports.
The columns with the early model are those of the read-back, and the columns
of the late model alone were computed by ``scripts/views_figures.py`` from
the late model's tables at the same loads and the read-back's flat figures.

.. csv-table::
   :header: Arc, "SS, late model only", "SS, with early model", "FF, late model only", "FF, with early model"
   :widths: 28, 18, 18, 18, 18

   Setup (6 inputs), 0.0, 0.0, 0.0, 0.0
   Hold (6 inputs), 0.0, 0.0, 0.0, 0.0
   "Clock to output, latest (6 outputs)", -0.4 to -0.2, -0.4 to -0.2, -0.4 to -0.1, -0.4 to -0.1
   "Clock to output, earliest (5 outputs from one register)", +14.4 to +19.9, -0.4 to -0.1, +9.3 to +11.6, -0.5 to -0.1
   "Clock to output, earliest (``hbm_evict_data[0]``)", +222.4, -0.3, +130.9, -0.3

Setup and hold agree to 0.1 ps. The latest clock to output is up to 0.4 ps
early in the model, which reads its table between load points. The earliest
clock to output is late in the late model because ``write_timing_model``
builds the clock-to-output tables from the late arrival only, and a parent's
early analysis reads the smaller of the rise and fall tables. The flat early
arrival comes sooner for two reasons, found in the timing reports of the flat
netlist of run s3:

* The kit's Liberty gives each input pin a capacitance range (1.80 to
  2.35 fF on a ``BUFx24`` input at SS), and early analysis takes its low end.
  On ``cmd_rsp_valid`` at SS in s3 this brought the clock to the launching
  register 12.4 ps sooner (312.6 against 325.0 ps) and the output 19.6 ps
  sooner in all. In s10 the output comes 18.1 ps sooner than the late model
  gives.
* An output behind a select changes first from another register. The latest
  change of ``hbm_evict_data[0]`` comes from the select register
  ``show_next`` through its buffered select line, the earliest from the data
  register of entry 0. Timed flat at SS in s10, the two changes come at 706.5
  and 469.6 ps.

The output loads, the clock's slew and the derates do not add to the
difference, because the flat measurement and the models both use the
constraints' loads, an ideal clock edge and no derates. The early models move
every clock-to-output table of the late model by the early less the late
arrival of its output and edge, measured in the model's own session without
derates at the constraints' loads. In run s10 the moves are -14.5 to -30.6 ps
at SS and -8.5 to -18.8 ps at FF, and down to -296.8 and -189.4 ps on
``hbm_evict_data``. ``make test-check-views`` shows the read-back refusing
the late models read in place of the early ones
(tests/cases/views_late_as_early.tcl).

The hold arcs are large because they count from the ``clk`` pin while the
input registers see the edge several hundred ps later (362.8 ps at the mean
at SS in s10). A parent that balances its tree to the macro's mean insertion,
as described under `Clocks`_, launches its data that much later and meets
them.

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
session, the two models of each corner in a session of their own, copies the
GDS and SPEF, and runs ``scripts/check_views.sh``. The read-back fails on a
view that cannot be read, on a loaded pin without parasitics, on a pin off
its edge or layer, on a port without its arcs, on a sampled port more than
2 ps from flat timing and on any warning that a correct view does not give.
``make test-check-views`` shows it refusing an abstract with ``cmd_valid``
moved off its edge (tests/cases/views_pin_off_edge.tcl) and the late models
in place of the early ones. In run s10 the four timing sessions took 133 to
214 s each at eight threads (runs/s10_release_run.rst).

Open items
----------

Every miss stands in ``signoff/pending`` with its figure. Those that concern
integration are, on the release run's final database (s10, commit 8ee88e3):

* The ``clk`` insertion delay is over its 350 ps cap: 400.1 ps at the
  latest register at SS (mean 362.8 ps); balance to the mean as above.
* The skew at the port registers is 53.3 ps against 50 ps at SS on one
  register (sign-off clocks check).
* 83 pins on 20 internal nets are over the kit's 320 ps slew limit at SS
  (26 at TT and FF), worst 428 ps; no port is among them, and timing is
  met with these slews in sign-off's slack check.
* The SRAMs of banks 4 and 6 lead their launching registers by 48.9 and
  48.2 ps at FF against DR-7's 50 ps; hold at their inputs is met in
  sign-off's slack check, on the kit's typical-only SRAM views.
* The timing models list ``VDD`` and ``VSS`` as input pins, and their
  ``min_clock_tree_path`` and ``max_clock_tree_path`` do not bound the flat
  clock latencies of s10 (408.0 ps flat against 364.7 ps at SS).
