Hand-off views on the s1 layout, v1
===================================

v1 built the hand-off views with ``make views`` (flow of commit 1f509a9, four
threads) from a copy of the final database, GDS, DEF, netlist and SPEF files
of run s1 (RTL of commit d86cb04), and read every view back. s1 is the only
routed layout so far and not the frozen design, so v1 proves the views and
their read-back, not the release figures. The copied files were marked old
(``make views -o ...``) so that make did not rebuild them.

The four OpenROAD sessions took 223 s (func constraints, abstract and
netlists), 191 s (shift constraints), 127 s (SS model) and 133 s (FF model).
The read-back took about six minutes, and the whole target 17 min 42 s.
A second build from a fresh clone of commit dc8a542, with ``build/`` linked
to an empty folder and the s1 files copied in, gave the same LEF, Liberty,
SDC and netlist files byte for byte and passed the read-back in 18 min 36 s.

Read-back
---------

Every view read back, and ``make views`` ended with::

   views: PASS: every view read back

.. csv-table::
   :header: View, Tool, Result
   :widths: 22, 14, 64

   Abstract, OpenROAD, "238.464 x 334.800 um, equal to the layout's die; 1,431 signal pins each on its own edge and on M4 or M5; VDD and VSS six M9 straps each; M1 to M9 blocked over the whole macro"
   Timing models, OpenROAD, "both read; 1,328 ports with arcs against their own clock (``s_axi_*``, ``axi_rst_n``, ``scan_in[15]`` and ``scan_out[15]`` against ``axi_clk``); 103 without, all clocks, ``scan_en``, reserved or constant ports"
   GDS, KLayout, "one top cell, outline equal to the abstract's, 1,443 pin rectangles of 1,433 pins found as labelled pin shapes"
   Netlist and SPEF, OpenSTA, "126,864 cells linked; 249 drivers without parasitics, none with a load (89 unread ``cmd_data`` bits, 126 clock tree dummy loads, 34 unused payload SRAM outputs)"
   Power netlist, OpenSTA, "linked; the ten SRAMs' VDD and VSS find no pin, since their Liberty has none"
   SDC of both modes, OpenSTA, read without warnings apart from the divider of ``axi_clk`` lying outside the macro

The failing case (``make test-check-views``) refused an abstract with
``cmd_valid`` moved 1 um off the north edge::

   PASS: views_pin_off_edge refused: FAIL pin cmd_valid at (123.744 333.716) (123.768 333.8) touches no edge, not the north edge

Flat timing of the views under their own constraints, against the final
stage's report of s1:

.. csv-table::
   :header: Mode and corner, Views setup WNS (ps), Views hold WNS (ps), s1 final report (ps)
   :widths: 22, 22, 22, 34

   "func, SS", -444.2, -266.0, "-444.2, -266.0"
   "func, FF", 38.7, -234.5, "38.7, -234.5"
   "shift, SS", 254.6, -36.3, "254.6, -62.8"

The functional figures equal those of the sign-off run. The shift hold reads
-36.3 ps (scan inputs of ``pool_handles`` and ``slot_q``) in a session with
the SS corner alone, against -62.8 ps in the final stage's session, which
loads both corners. The cause of that difference was not found.

Timing models against flat timing
---------------------------------

Twelve ports were timed through each model and through the flat netlist with
its SPEF, with only the clocks, an input edge at the clock edge, no driving
cell and the constraints' output loads. Setup and hold agreed to 0.1 ps at
both corners. The latest clock to output was 0.2 to 0.5 ps early in the
model. The earliest clock to output was 11 to 25 ps late in the model,
because write_timing_model gives each output one table from the latest
arrival. The full table is in doc/integration.rst, under Hand-off views.

Not done
--------

* The views have the outline of s1, 238.464 um wide, not the fixed
  239.760 um.
* The timing models list VDD and VSS as input pins, not as supply pins.
* No shift-mode timing model was written, and shift timing was read back at
  SS only.
