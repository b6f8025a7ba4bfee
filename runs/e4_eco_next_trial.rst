ECO stage of branch next on s10's repaired database, e4
========================================================

Run e4 tried the timing ECO stage of branch ``next`` on the repaired
database of the release run s10 (commit 8ee88e3), with the repaired
database's own extracted parasitics, eight threads and the scripts of the
branch, outside the pipeline. The branch adds three edits ahead of the
threshold swaps of s10's stage: slew repair, a delay buffer ahead of the
registers that launch into an SRAM too soon after its clock, and the scan
chains' first and last registers in the set of port registers. No start
reached the end of its detailed routing, so e4 has no final database and
none of its edits is on main. No database was written, so the record has no
layout picture.

Edits
-----

The edits ran the same way in every start. Sign-off's clocks check had
failed s10 on lane 0's ``product_carry[20]``, the last register of scan
chain 13, which s10's set of port registers (1,452, from the ``hbm_*``,
``bsi_*``, ``bsr_*`` and ``cmd_*`` ports) did not hold. With ``scan_in``
and ``scan_out`` added, the set holds 1,480 registers, 1,478 of them on
``clk``, which is sign-off's count::

   Port registers: 1 early registers of u_datapath.g_lane\[0\].u_lane.product_clock behind port_eco_delay_0
   Port registers: 0 of 1480 moved and 90 delayed, worst offset -61.9 ps before
   SRAM launchers: u_datapath.g_bank\[4\].u_bank.u_memory.u_macro leads by 48.9 ps at FF, 2 registers under 55 ps to delay
   SRAM launchers: u_datapath.g_bank\[6\].u_bank.u_memory.u_macro leads by 48.2 ps at FF, 9 registers under 55 ps to delay
   [INFO RSZ-0038] Inserted 78 buffers in 93 nets.
   ECO: 558 cells swapped to a lower threshold, then sized, worst setup slack -170.6 ps before and -11.9 ps after
   [INFO RSZ-0032] Inserted 13 hold buffers.
   ECO: 273 nets to route again
   Edits: 0 tracks over capacity after the incremental global route (limit 10)

.. csv-table::
   :header: Item, s10's ECO stage, e4 (branch next)
   :widths: 40, 30, 30

   Port registers in the set, "1,452", "1,480"
   Port registers delayed, 89, 90
   SRAM launchers delayed, 0, "16 behind 9 buffers (banks 2, 4, 6)"
   Nets repaired for slew, 0, "93, with 78 buffers"
   Cells swapped to a lower threshold, 569, 558
   Worst setup after the size-up (stage's own view), -11.9 ps, -11.9 ps
   Hold buffers, 9, 13
   Nets to route again, 86, 273

Detailed routing
----------------

The stage's detailed routing lays every net out again from its guides. In
s10 it peaked at 32.2 GB and took 46 minutes for 86 changed nets. The first
three starts of e4 ran beside the release bars' sign-off run, whose own
process held 16 to 21 GB, and the kernel stopped each of them for memory in
the first pass (the trial ran at the higher kill priority, so the sign-off
run went on).

The fourth start ran alone, with the guides taken off the 131,887 nets that
kept their wires (commit 0057b7f on ``next``). A test of that change on s10's
final database, with 52 nets unrouted, had given 1,351 guides, 1,033 wires
in track assignment and 383 violations after the first pass. In the stage
it did not converge, so it was stopped after 13 passes:

.. csv-table::
   :header: Pass, 0, 1, 2, 3, 5, 8, 12
   :widths: 16, 12, 12, 12, 12, 12, 12, 12

   s10 (guides on every net), "15,707", "3,372", "2,562", "1,029", 211, 84, 6
   e4 (guides on changed nets only), "23,736", "6,119", "4,979", "3,721", "2,795", "2,116", "1,857"

The first pass still walked the whole die (10.9 minutes, 31.3 GB), as
with every guide kept. The likely cause of the stall, which was not traced,
is that a kept net without guides cannot be laid out again where it meets
a changed one, so those violations are left to the changed nets alone. The
change was reverted on ``next`` (1a4a6ff).

Open
----

- The ECO stage of ``next`` at 1a4a6ff has not been run through detailed
  routing, so its effect on slew, port skew and the SRAM lead after routing
  and extraction is not measured. It needs about 95 minutes alone (edits 40,
  routing 50) and then the final stage and a whole sign-off run.
- The detailed routing of the repair and ECO stages remains a full layout
  of every net, with its time and memory.
- The clock stage still builds its port register windows from the four
  data port groups without the scan ports.
