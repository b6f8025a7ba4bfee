Release notes
=============

Release 1.0
-----------

Release 1.0 hands ``doradito_cps`` to chip integration as a hard macro with
its GDS, LEF, timing models at SS and FF, netlists, parasitics and the
constraints of both modes (see :doc:`integration`). It is built from the RTL
frozen at commit e5910a0 with the handle map's slot policy change of commit
6d44e1a (runs/w1_workload_slots.rst).

**Release 1.0 is not signed off.** The table below holds the current state.
Each row marked *release run* must be replaced by the figure of the
``make signoff`` run that closes the design, and the commit of that run must
be named.

.. csv-table::
   :header: Item, Current state, Release run
   :widths: 26, 50, 24

   Commit whose ``make signoff`` gave the figures, "None. The last whole sign-off run is that of run s1, on the RTL and flow of commit d86cb04, with the sign-off configuration of commit 28cdf1d.", *release run*
   Verdict of that run, "s1 failed: the clocks and record checks failed, and the rtl, slack, electrical, ir and goals checks stood open on the pending list (runs/s1_first_signoff.rst).", *release run*
   ``signoff run signoff/doradito_cps.toml --release``, "Not run. A release run allows no open item, and signoff/pending lists six, so it cannot pass on any layout built so far.", *release run*
   "Own checks (scan shift, clock, Vt, outline) and four-state simulation", "On s1: scan shift, check_vt and check_outline passed, check_clock was not valid (runs/s1_first_signoff.rst).", *release run*
   Hand-off views, "Built by ``make views`` on the final database of the release run s10 (commit 8ee88e3) inside its ``make signoff``, and read back in full: the abstract, the four timing models (sampled port arcs within 0.5 ps of flat timing), the GDS with every LEF pin, and flat timing of the netlist, SPEF and SDC of both modes (runs/s10_release_run.rst).", *release run*

Figures
~~~~~~~

The figures of the release run go in the last column. Until then the
current column names the run that measured each figure.

.. csv-table::
   :header: Figure, Limit, Current, Run, Release run
   :widths: 24, 14, 26, 16, 20

   Setup WNS at SS, 0 ps, +1.3 ps, "s10, sign-off slack check", *release run*
   Hold WNS at SS and FF, 0 ps, "+15.5 ps (flow's report), +9.5 ps", "s10, sign-off slack check", *release run*
   ``clk`` insertion delay at SS (mean / latest), 350 ps, "362.8 / 400.1 ps", "s10, final, extracted", *release run*
   ``axi_clk`` insertion delay at SS (mean / latest), 420 ps, "337.7 / 343.2 ps", "s10, final, extracted", *release run*
   Skew at the port registers, 50 ps, 58.8 ps, "s6, sign-off clocks check", *release run*
   Static IR drop (VDD / VSS), 3%, "2.64% / 2.56% (estimate)", "s5, sign-off ir check", *release run*
   Power on the workload, , 136.2 mW (estimate), "s5, sign-off power check", *release run*
   SLVT share of cells, 25%, 7.18%, "s1, check_vt", *release run*
   Issue interval at full load, 128 cycles, 132 cycles, "bench, 6d44e1a", *release run*
   Return to dependent issue, 13 cycles, 12 cycles, "bench, 6d44e1a", *release run*
   Credit stall, "hold, no beat lost", "308 stalls, 3,800 hold checks, pass", "bench, RTL of 6d44e1a", *release run*
   Placed cells, "about 50,000", "130,665", "s2, global route", *release run*
   Outline, "239.760 x 334.800 um", "238.464 x 334.800 um", s1, *release run*

Known limits of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

* The timing models leave out on-chip variation and clock uncertainty. Each
  corner has a late model for max and an early model for min analysis, and
  a late model read alone states the earliest output change too late (by up
  to 255.9 ps on ``hbm_evict_data`` at SS in s3).
* The timing models list ``VDD`` and ``VSS`` as input pins without arcs, and
  their clock tree path attributes do not bound the flat clock latencies.
* Every figure that involves an SRAM pin rests on the kit's typical-only
  SRAM views and is an estimate.
* The views of s3 carry the open on ``clk_quarter_2_out`` and must not be
  taped out. The views of s1 have the outline of s1, not the fixed one.
* Functional hold at SS reads +0.9 ps in flat timing of the s3 views and
  -14.8 ps in the final report of s3. The final stage reads the constraints
  before the parasitics, so its port budgets refer to a register chosen on
  unextracted latencies, while the views' SDC is resolved on the extracted
  layout (runs/v2_views_s3.rst). The shift hold of s1 (-36.3 ps from the
  views against -62.8 ps) probably differs for the same reason, which was
  not checked.

Open items
~~~~~~~~~~

The open items are those of ``signoff/pending`` and :doc:`integration`, Open
items. The release run must close each of them, or the pending list must
keep it with its best figure and cause and this section must say so.
