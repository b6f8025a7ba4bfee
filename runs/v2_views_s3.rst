Hand-off views on the s3 database, v2
=====================================

v2 built the hand-off views from a copy of the final database, GDS, DEF,
netlist and SPEF files of run s3 (RTL of commit de5a4ee, fixed outline
239.760 x 334.800 um), the current best routed database, and read them back.
The copied files were marked old so that make did not rebuild them, and the
OpenROAD sessions ran at four threads, which the view hashes record
(``threads 4``)::

    make views FLOW_THREADS=4 -o build/doradito_cps/final.odb -o build/doradito_cps/final.gds
    make test-check-views FLOW_THREADS=4

The run of record used the flow of commit 3d12186, which adds the early
timing models. Its four OpenROAD sessions took 261 s (func constraints,
abstract and netlists), 210 s (shift constraints), 129 s (SS models) and
129 s (FF models). The read-back took about five minutes, and the whole
target 17 min 19 s. An earlier ``make views`` on the same files, whose model
sessions already ran the early-model step from the working tree, gave the
same early-model moves and the same read-back result in 19 min 39 s.

Read-back
---------

The read-back failed, and ``make views`` ended with::

   Error: check_views_flat.tcl, 38 drivers with loads but no parasitics: clk_quarter_2/Y clk_tap_9/A
   views: FAIL: flat_func_slow flat_func_fast flat_shift_slow flat_ports_slow flat_ports_fast abstract_models

Every read-back that times the netlist with its SPEF stopped at the same
check, and the comparison of the models with flat timing then had no flat
figures. The flat figures measured for this record outside the read-back
(below) would have been picked up by a later ``make check-views``, so the
read-back now removes them before its flat step (commit fa73bfd). Run again
with those files in place, it removed them and failed with
``no flat figures in build/doradito_cps/views_flat_slow.txt`` (5 min 21 s).
Every other view read back:

.. csv-table::
   :header: View, Tool, Result
   :widths: 22, 14, 64

   Abstract, OpenROAD, "239.760 x 334.800 um, equal to the layout's die and the fixed outline; 1,431 signal pins each on its own edge and on M4 or M5; VDD 21 and VSS 22 straps on M9; M1 to M9 blocked over the whole macro"
   Timing models, OpenROAD, "all four read (late and early at SS and FF); 1,328 ports with arcs against their own clock in each, 103 without, all clocks, ``scan_en``, reserved or constant ports"
   GDS, KLayout, "one top cell, outline equal to the abstract's, 1,474 pin rectangles of 1,433 pins found as labelled pin shapes"
   Netlist and SPEF, OpenSTA, "130,291 cells linked; 163 drivers without parasitics, two of them with loads (``clk_quarter_2/Y`` and ``clk_tap_9/A``): failed"
   Power netlist, OpenSTA, linked
   SDC of both modes, OpenSTA, "not read back, since the flat steps that read them stopped first; the separate sessions below read both without a warning beyond the divider of ``axi_clk``"

An open on a clock trunk net
----------------------------

The two pins are the driver and one load of ``clk_quarter_2_out``, the net
from the branch buffer ``clk_quarter_2`` to the tap buffers ``clk_tap_8`` to
``clk_tap_11``. A union of the resistor network of every net of
``final_slow.spef`` finds this net alone split in two, with ``clk_tap_9:A``
on its own. The DEF of the final database shows why: the route of that
branch ends on M6 at (67.404, 228.240) um, and the piece that climbs from the
input pin of ``clk_tap_9`` reaches M6 at (77.724, 228.240) um, with no M6
wire between them::

      NEW M5 ( 77724 228240 ) ( * 228252 )
      ...
      NEW M6 ( 67404 228240 80 )
      ...
      NEW M5 ( 77724 228240 ) VIA56

The SPEF extracted from the routes before the repair stage
(``route_slow.spef``) has no split net, so the open arose after routing,
either in the repair stage, which dropped and routed 3,050 nets again, or in
the final stage. The router's zero violations do not cover opens, and no
layout of s3 has been through the sign-off LVS check. OpenSTA still times the
branch, so the flow's reports and every figure of s3 that involves the
registers below ``clk_tap_9`` (1,267 clock pins when the tree was built)
are not those of a connected tree. The views of s3 must not be taped out.
Finding where the open arose and routing the net again belong to the next
closure run.

Timing models against flat timing
---------------------------------

To compare the models anyway, the flat figures of the twelve sampled ports
were measured by the procedures of ``scripts/views_ports.tcl`` in a separate
OpenSTA session that reads the same netlist and SPEF without the annotation
check, and ``scripts/check_views.tcl`` was then run on its own. With the
late models alone, as the flow wrote them before this run, the earliest
clock to output came late in every sampled output, as in run v1 (11 to 25 ps
late on s1):

.. code-block:: text

   views: cmd_rsp_valid      early      438.1     418.5      19.6
   views: hbm_evict_data[0]  early      667.3     464.7     202.6

The flat timing reports of the outputs give the cause. ``write_timing_model``
builds each clock-to-output table from the late arrival only, so a parent's
early analysis reads the smaller of the late rise and fall tables. The flat
early arrival comes sooner for two reasons:

* The kit's Liberty gives input pins a capacitance range (``BUFx24``:
  ``rise_capacitance_range (1.79762, 2.34533)`` at SS), and early analysis
  takes its low end. On ``cmd_rsp_valid`` at SS the clock reaches the
  launching register at 312.6 ps early and 325.0 ps late, and the output
  falls at 418.5 ps early against 438.1 ps in the late model.
* The latest change of ``hbm_evict_data[0]`` comes from the select register
  ``u_datapath.u_hbm.show_next`` through three buffers of its select line
  (681.2 ps at SS), the earliest from the data register
  ``u_datapath.u_hbm.g_entry[0].data[0]`` (464.7 ps).

The output loads, the clock's slew and the derates were ruled out. The
sampled flat figures and the models both use the constraints' loads, an
ideal clock edge and no derates, and the latest clock to output agrees to
0.6 ps. Setup and hold, which ``write_timing_model`` takes from both
analyses, agree to 0.1 ps.

The fix is the flow's (commit 3d12186). Each model session now measures,
without derates and at the constraints' loads, the early and the late
arrival of every output and edge, and writes an early model in which each
clock-to-output table is moved by their difference. The parent reads it with
``read_liberty -min``. A trial library with two ``rising_edge`` groups between
the same pins showed that OpenSTA uses only the first, so the early tables
cannot share a file with the late ones.
The moves on s3:

.. code-block:: text

   Early timing model of the slow corner written to .../doradito_cps_slow_early.lib, 1356 tables moved by -255.9 to -14.8 ps
   Early timing model of the fast corner written to .../doradito_cps_fast_early.lib, 1356 tables moved by -155.5 to -9.0 ps

The moves below -31.0 ps at SS and -19.0 ps at FF are all on
``hbm_evict_data``. The read-back now fails a sampled figure more than 2 ps
from flat timing, and ``make test-check-views`` shows it refusing the late
models read in place of the early ones::

   PASS: views_late_as_early refused: FAIL slow cmd_rsp_valid early differs from flat timing by 19.6 ps

Model less flat in ps, with the late models alone (before) and with the
early models (after):

.. csv-table::
   :header: Port, Arc, SS flat, SS before, SS model less flat before, SS after, SS model less flat after, FF flat, FF before, FF model less flat before, FF after, FF model less flat after
   :widths: 12, 14, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7

   ``cmd_valid``, "setup", -166.7, -166.7, 0.0, -166.7, 0.0, -163.7, -163.7, 0.0, -163.7, 0.0
   ``cmd_valid``, "hold", 206.7, 206.7, 0.0, 206.7, 0.0, 191.8, 191.8, 0.0, 191.8, 0.0
   ``hbm_fill_data[0]``, "setup", -130.4, -130.4, 0.0, -130.4, 0.0, -145.7, -145.7, 0.0, -145.7, 0.0
   ``hbm_fill_data[0]``, "hold", 182.4, 182.4, 0.0, 182.4, 0.0, 175.5, 175.5, 0.0, 175.5, 0.0
   ``bsi_credit``, "setup", -150.2, -150.2, 0.0, -150.2, 0.0, -155.3, -155.3, 0.0, -155.3, 0.0
   ``bsi_credit``, "hold", 190.8, 190.8, 0.0, 190.8, 0.0, 184.0, 184.0, 0.0, 184.0, 0.0
   ``bsr_valid``, "setup", -175.8, -175.8, 0.0, -175.8, 0.0, -159.5, -159.5, 0.0, -159.5, 0.0
   ``bsr_valid``, "hold", 222.8, 222.8, 0.0, 222.8, 0.0, 185.7, 185.7, 0.0, 185.7, 0.0
   ``s_axi_awvalid``, "setup", -156.7, -156.7, 0.0, -156.7, 0.0, -150.8, -150.8, 0.0, -150.8, 0.0
   ``s_axi_awvalid``, "hold", 198.9, 198.9, 0.0, 198.9, 0.0, 176.7, 176.7, 0.0, 176.7, 0.0
   ``s_axi_wdata[0]``, "setup", -163.2, -163.2, 0.0, -163.2, 0.0, -154.6, -154.6, 0.0, -154.6, 0.0
   ``s_axi_wdata[0]``, "hold", 208.6, 208.6, 0.0, 208.6, 0.0, 178.2, 178.2, 0.0, 178.2, 0.0
   ``cmd_rsp_valid``, "clock to output, latest", 441.6, 441.5, -0.1, 441.5, -0.1, 304.4, 304.2, -0.2, 304.2, -0.2
   ``cmd_rsp_valid``, "clock to output, earliest", 418.5, 438.1, +19.6, 418.3, -0.2, 291.1, 303.5, +12.4, 291.0, -0.1
   ``hbm_evict_data[0]``, "clock to output, latest", 681.2, 680.8, -0.4, 680.8, -0.4, 436.2, 435.9, -0.3, 435.9, -0.3
   ``hbm_evict_data[0]``, "clock to output, earliest", 464.7, 667.3, +202.6, 464.4, -0.3, 312.2, 424.1, +111.9, 311.9, -0.3
   ``bsi_valid``, "clock to output, latest", 458.1, 458.0, -0.1, 458.0, -0.1, 308.1, 307.9, -0.2, 307.9, -0.2
   ``bsi_valid``, "clock to output, earliest", 440.5, 455.1, +14.6, 440.3, -0.2, 297.9, 307.6, +9.7, 297.8, -0.1
   ``bsr_credit``, "clock to output, latest", 544.9, 544.3, -0.6, 544.3, -0.6, 354.0, 353.4, -0.6, 353.4, -0.6
   ``bsr_credit``, "clock to output, earliest", 523.6, 539.7, +16.1, 523.0, -0.6, 342.6, 352.5, +9.9, 342.0, -0.6
   ``s_axi_rvalid``, "clock to output, latest", 497.0, 496.7, -0.3, 496.7, -0.3, 318.7, 318.5, -0.2, 318.5, -0.2
   ``s_axi_rvalid``, "clock to output, earliest", 474.4, 495.0, +20.6, 474.1, -0.3, 308.3, 318.3, +10.0, 308.1, -0.2
   ``s_axi_rdata[0]``, "clock to output, latest", 478.6, 478.3, -0.3, 478.3, -0.3, 308.4, 308.2, -0.2, 308.2, -0.2
   ``s_axi_rdata[0]``, "clock to output, earliest", 456.3, 476.5, +20.2, 456.0, -0.3, 298.1, 307.8, +9.7, 297.9, -0.2

Flat timing of the views
------------------------

Because the read-back's flat steps stopped, the netlist and SPEF views were
also timed flat under their own SDC in separate OpenSTA sessions of one
corner each:

.. csv-table::
   :header: Mode and corner, Views setup WNS (ps), Views hold WNS (ps), s3 final report (ps)
   :widths: 22, 22, 22, 34

   "func, SS", "-34.5 (TNS -1,062.1)", +0.9, "-34.5 (TNS -1,062.1), -14.8"
   "func, FF", +198.7, -9.8, "+214.2, -9.8"
   "shift, SS", +276.3, +29.4, "+276.3, +29.4"

The final stage reads the constraints before the parasitics, so the
register nearest the mean clock arrival, which each port budget refers to,
is chosen there on latencies without wires. The views' SDC is resolved after
the SPEF is read. On the worst hold path of the final report at SS, from
``scan_in[11]`` to ``u_datapath.g_bank[6].u_bank.skid_word[2]$_DFF_P_/SI``,
the reference reaches 337.35 ps in the final stage and 353.06 ps under the
views' SDC, which turns -14.8 ps into +0.9 ps. The sign-off slack check of
s3 listed hold misses at FF only. The difference in FF setup was not traced,
and the shift hold difference of run v1 probably has the same cause, which
was not checked.

Insertion delay and clock tree paths
------------------------------------

The clock figures in doc/integration.rst are those of the final stage's
clock report of s3. The late models state ``max_clock_tree_path`` on ``clk``
as 404.5 ps at SS and 308.3 ps at FF, while the flat views timed without
derates reach a register of bank 4 at 446.0 and 325.8 ps. The minimum,
165.0 ps at SS, is below the earliest flat latency (204.8 ps, bank 5's SRAM
clock pin). The cause was not found.

Not done
--------

* The read-back fails on the open in ``clk_quarter_2_out``, and the open was
  neither located in the repair or final stage nor repaired.
* The SDC views were read only in the separate flat sessions, not by the
  read-back.
* The comparison of models and flat timing covers the twelve sampled ports
  only, with the flat figures measured outside the read-back.
* The models still list ``VDD`` and ``VSS`` as input pins, and no shift-mode
  model was written.
* The scan shift simulation was not run on the final netlist of s3.
