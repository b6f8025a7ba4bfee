Release notes
=============

Release 1.0
-----------

Release 1.0 hands ``doradito_cps`` to chip integration as a hard macro with
its GDS, LEF, timing models at SS and FF, netlists, parasitics and the
constraints of both modes (see :doc:`integration`). It is built from the RTL
frozen at commit e5910a0 with the handle map's slot policy change of commit
6d44e1a (runs/w1_workload_slots.rst).

**Release 1.0 is not signed off.** Its figures come from the release run
s10 (runs/s10_release_run.rst): ``make signoff`` in a fresh clone, whose
final database was built at commit 8ee88e3 and whose whole sign-off run
ran at commit 1cd2d44 (documents and the pending list changed only, so no
stage was rebuilt).

.. csv-table::
   :header: Item, Release 1.0
   :widths: 30, 70

   Commit whose ``make signoff`` gave the figures, "1cd2d44 (final database of 8ee88e3), run s10"
   Verdict of that run, "SIGNOFF FAIL doradito_cps (not signed off): 25 passed; failed: clocks; open: electrical, goals. The clocks check fails on the skew at the port registers (53.3 ps against 50 ps at SS on one of 1,478 registers), whose pending row had been taken out for this run on an own check's reading and is back since; electrical (83 pins over the slew limit at SS) and the workload goal (132 cycles a block against 128) stand open on the pending list."
   ``signoff run signoff/doradito_cps.toml --release``, "SIGNOFF FAIL doradito_cps (not signed off): 26 passed; failed: clocks, electrical, goals. Run alone on the same final database at commit decb921 (documents only since 1cd2d44) in 11,025 s. The three checks that the whole run left open or failed fail here, since a release run takes no pending row; every other check passes as in the whole run."
   "Own checks and four-state simulation", "Scan shift passed (16 chains), four-state simulation passed, check_clock failed 8 items (``clk`` insertion at SS, SRAM lead of banks 4 and 6 at FF); check_vt (SLVT 7.64%) and check_outline passed when run by hand on the same database, since ``make own-checks`` stopped at check_clock inside that run (the target now uses ``make -k``)."
   Hand-off views, "Built by ``make views`` on the final database of s10 and read back in full: the abstract, the four timing models (sampled port arcs within 0.5 ps of flat timing), the GDS with every LEF pin, and flat timing of the netlist, SPEF and SDC of both modes."

Figures
~~~~~~~

.. csv-table::
   :header: Figure, Limit, Release 1.0 (s10), Source
   :widths: 26, 14, 30, 30

   Setup WNS (every mode and corner), 0 ps, +1.3 ps at SS, sign-off slack check
   Hold WNS (every mode and corner), 0 ps, +9.5 ps at FF, sign-off slack check
   ``clk`` insertion delay at SS (mean / latest), 350 ps, "362.8 / 400.1 ps (missed)", "check_clock, flow's final report"
   ``axi_clk`` insertion delay at SS (mean / latest), 420 ps, "337.7 / 343.2 ps", "check_clock, flow's final report"
   Skew at the port registers of ``clk`` at SS, 50 ps, "53.3 ps (missed, 1 of 1,478)", sign-off clocks check
   SRAM clock lead at FF (least), 50 ps, "48.2 ps, bank 6 (missed); 48.9 ps, bank 4", check_clock
   Pins over the slew limit (SS / TT / FF), 0, "83 / 26 / 26 (missed)", sign-off electrical check
   Static IR drop (VDD / VSS), 3% of 0.63 V, "18.4 / 17.9 mV at the typical corner, 2.92% / 2.84% of 0.63 V (estimate)", sign-off ir check at the typical corner
   Power on the workload at TT, , 136.2 mW (estimate), sign-off power check
   SLVT share of cells, 25%, 7.6%, ECO stage log
   Issue interval at full load, 128 cycles, 132 cycles (missed), sign-off goals check
   Return to dependent issue, 13 cycles, 12 cycles, sign-off goals check
   Synthesized cells, "150,000 (sign-off size check)", "118,346", sign-off size check
   Cells in the final netlist, , "130,870", hand-off views
   Die area, "80,300 um2", "80,271.6 um2 (239.760 x 334.800 um)", sign-off figures

Known limits of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

* The timing models leave out on-chip variation and clock uncertainty. Each
  corner has a late model for max and an early model for min analysis, and
  a late model read alone states the earliest output change too late (by up
  to 296.8 ps on ``hbm_evict_data`` at SS in s10).
* The timing models list ``VDD`` and ``VSS`` as input pins without arcs, and
  their clock tree path attributes do not bound the flat clock latencies.
* Every figure that involves an SRAM pin rests on the kit's typical-only
  SRAM views and is an estimate.
* The views of s3 carry the open on ``clk_quarter_2_out`` and must not be
  taped out. The views of s1 have the outline of s1, not the fixed one.
  Release 1.0 hands off the views of s10 only.
* Flat timing of the s10 views equals the flow's final report (setup
  +1.3 ps, functional hold +15.5 ps at SS). On the s3 views the two differed
  (functional hold +0.9 ps flat against -14.8 ps in the final report), since
  that final stage read the constraints before the parasitics
  (runs/v2_views_s3.rst).

Open items
~~~~~~~~~~

The open items are those of ``signoff/pending``, the README and
:doc:`integration`, Open items: the skew at the port registers, the slew
limit, the ``clk`` insertion delay, the SRAM lead of banks 4 and 6 and the
workload goal. The timing ECO stage on branch ``next`` (slew repair, delayed SRAM
launchers, the scan chains' ends among the port registers, and detailed
routing of the changed nets only) addresses three of them and is not part
of Release 1.0.
