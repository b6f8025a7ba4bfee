First routed database and sign-off, s1
======================================

s1 is the first pass of ``doradito_cps`` from placement to GDS and through
every sign-off check. It took the RTL and flow of commit d86cb04: the
placement of p5's RTL, the clock stage of run c3 (the hand-placed trunk), the
committed route stage, then ``make final`` and ``make views``. Detailed
routing ran twice. The first ended with one violation after 64 iterations and
71 minutes, and was lost when filler placement stopped on DPL-0050 (RVT
cells need RVT fillers beside them). Commit d86cb04 fills with every
flavour's fillers and saves the routed database before fill. The second
routing of the same input took 93 minutes at 8 threads beside other runs.

Routing
-------

.. csv-table::
   :header: Figure, Value

   Global route overflow, 0 (peak 39.9% on M3)
   Detailed route violations, "58,741 after the first iteration, 14,239 after the second, 0 at the end"
   Wire, "1.65 m (M2 0.25, M3 0.47, M4 0.29, M5 0.29, M6 0.21, M7 0.12)"
   Vias, "1,663,785"
   Placed cells, "126,854 and 1,021,921 fillers"
   GDS, 272 MB

Timing from the flow's own final report
---------------------------------------

The final stage extracts parasitics with the kit's rules and reports each
corner in each mode::

   func slow: setup WNS -444.2 ps, TNS -360392.7 ps, hold WNS -266.0 ps
   func fast: setup WNS 38.7 ps, TNS 0.0 ps, hold WNS -234.5 ps
   shift slow: setup WNS 254.6 ps, TNS 0.0 ps, hold WNS -62.8 ps
   shift fast: setup WNS 348.4 ps, TNS 0.0 ps, hold WNS -83.7 ps

The clock tree as routed and extracted:

.. csv-table::
   :header: Clock, Corner, Min (ps), Mean (ps), Max (ps), Skew (ps), Cap (ps)

   clk, SS, 361, 526, 649, 288, 350
   clk, FF, 278, 413, 534, 256, 350
   axi_clk, SS, 399, 408, 422, 23, 420
   axi_clk, FF, 273, 282, 297, 24, 420

This is the c3 tree with the faults that :doc:`c3_hand_trunk` found at
global route: five SRAM branches on the root net, and bank 0 on the first
spine buffer. Bank 0 leads its registers by 369 ps at FF and misses hold on
its read data by 234 to 266 ps. Banks 2 and 7 and the payload SRAM lead by
less than 50 ps at FF (24, -17 and -18 ps). The worst setup paths are the
write data and write gate enables of banks 4 and 6, which are clocked late
on the overloaded quarter, and the evict and return queue enables named in
c3. The c4 stage (commit b2df1ca) mends the tree at global route, and the
evict and return queue paths are mended in the RTL of commit e5910a0.

Electrical: 2,349 pins over their slew or capacitance limit at SS. The worst
are the test enables of the leaf clock gates (7.2 ns of slew): the gates
were split after placement and hung on a scan enable net that repair could
not see under the functional case analysis. Commit b4bfdaa repairs that net
after the tree with the case analysis lifted. The rest are bank capture
registers' outputs, 2 to 10 fF over their limit.

Sign-off
--------

The checks ran on the database, GDS and netlists of this run, from a work
tree of commit d86cb04, in groups side by side, each with its own output
folder. The function checks ran first, on the same RTL.

.. csv-table::
   :header: Check, Verdict, Note
   :widths: 16, 14, 70

   lock, pass,
   design, pass, 14 of 14
   bench, pass, "14 of 14, issue_cycles_per_block 154, return_to_issue_cycles 13"
   coverage, pass, "99.7% lines, 99.5% branches, 13 of 916 points excluded with reasons"
   mutants, pass, "survivors 21, 28, 98 (594 s)"
   size, pass, "113,420 cells at synthesis"
   goals, open, "issue_cycles_per_block 154 against 128 (listed)"
   gatesim, pass, "20 of 20 on the synthesized and the final netlist (1,966 s)"
   equiv, pass, "6 of 6, final netlist against the synthesized one with scan_en at 0"
   crossings, pass, 3 of 3
   structure, fail, "89 unread reserved cmd_data bits and 11 constant outputs (cmd_rsp_data[15:9], s_axi_bresp, s_axi_rresp) not listed; listed in commit dcd8084, after which the check passes on this netlist"
   frozen, n/a, nothing is frozen
   placement, pass, 4 of 4
   grid, pass, "7 of 7 (1,890 s)"
   antenna, n/a, the kit has no antenna rules
   drc, pass, "3 of 3 on 164 of 816 windows; 70,584 markers in 17 rules that stock blocks break too, not judged (1,824 s)"
   lvs, pass, "7 of 7; metal and vias traced to every pin, SRAMs as black boxes (592 s)"
   rtl, fail, "926 of 23,350 registers' next states and one payload SRAM input (wd_in[5]) differ from the RTL; 16 RTL registers and 58 netlist registers have no partner, u_cmd.phase[3] to [6] among the latter (2,523 s). Equiv and gatesim pass, so the difference lies between the RTL and synthesis. State recoding in synthesis is suspected and not shown (listed)"
   power, pass, "4 of 4 (2,250 s); the SRAMs' power is only what power.macro_mw states, so power and IR drop are estimates"
   ir, fail, "drop 4.82% on VDD and 4.67% on VSS against 3%, worst at the payload SRAM on the north edge (99, 319 um); an estimate, since the SRAMs' power is the specification's per-macro figure (listed)"
   "macros, routing", not finished, "still running when this record was written"
   "corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions", not finished, "the timing group times one mode and corner at a time, single-threaded, about five minutes each; still running when this record was written"
   record, fail, "runs/signoff.csv does not exist yet (listed)"
   "rebuilt, levels, faults", n/a, none configured

The groups ran side by side and loaded the 15 cores to about 36, so the
times above are long. Gate-level simulation, DRC and LVS pass on the first
routed database. The project's own checks on the final database:

.. csv-table::
   :header: Check, Result

   scan_shift, "pass: all 16 chains shift in order on the final netlist (1,401 flops in the longest)"
   check_vt, "pass: SLVT 7.18% of 126,854 cells (LVT 26.72%, RVT 66.11%)"
   check_outline, "pass: die 238.464 x 334.800 um (1.404), 52.85% at the floorplan, signals on M1 to M7, supply straps on M8 and M9"
   check_clock, "not valid: it read 184 ps mean insertion on clk at SS, against 526 ps from SPEF in the final stage, because timing did not use the extraction held in the database; fixed in commit 2b48cdc and not rerun. It also stopped first on a tree cell output without a net (fixed in dcd8084)"


Whole sign-off run
------------------

``signoff run signoff/doradito_cps.toml --record -j 6`` then ran every check
in one call on the same database, from a work tree of d86cb04 carrying the
sign-off configuration and pending list of commit 28cdf1d (with the
structure entries of dcd8084). It took 2 h 38 min beside the next run's
flow and wrote runs/signoff.csv.

.. csv-table::
   :header: Check, Verdict, Note
   :widths: 16, 14, 70

   "lock, design, size, structure, bench, coverage, equiv, placement", pass, "structure passes with the listed reserved bits and constant fields"
   "lvs, grid, crossings, gatesim, macros, drc, mutants", pass, "mutants: survivors 21, 28 and 98 of this RTL"
   "parasitics, corners, power, exceptions, constrained, sdc, routing", pass, "power 134.75 mW on the workload; routing 6 of 6, 1.65 m of wire"
   rtl, open, "926 registers and payload SRAM wd_in[5] differ from the RTL, as in the group run (listed)"
   slack, open, "setup -444.2 ps at SS (4,764 endpoints, TNS -360 ns); hold -266.0 ps at SS, -242.5 ps at TT and -234.5 ps at FF, worst on bank 0's read data; output hold on ``bsi_data`` -26.6 ps at TT and -40.6 ps at FF (listed)"
   electrical, open, "2,347 slew misses at SS, worst 7.23 ns on the bank capture clock gates' test enables; two bank capture register outputs at 56 and 48 fF against 46 fF (listed)"
   clocks, fail, "skew at the port registers 156 ps at SS against 50 ps (566 of 1,230 port registers over, the lane result registers 156 ps early); clock pin slew 72.3 ps at TT against 60 ps on 19 AXI register clock pins; not listed before this run"
   ir, open, "4.82% on VDD and 4.67% on VSS (listed)"
   goals, open, "issue_cycles_per_block 154 at this RTL (listed)"
   record, fail, "the pending row for the missing runs/signoff.csv had nothing left under it once the run wrote the file; the row is removed"
   "frozen, antenna, rebuilt, levels, faults", n/a, none configured

The flow's own final report agrees with sign-off to the picosecond at each
corner: setup -444.2 ps at SS, hold -266.0 ps at SS and -234.5 ps at FF.
Earlier text gave the hold figure of -266 ps as the FF corner's, which was
wrong. It is the SS corner's.

Still open
----------

* Timing: setup -444 ps and hold -266 ps at SS in the final stage's
  report and in sign-off, with the c3 tree's faults. The c4 stage and the RTL of e5910a0
  answer the largest misses and are not yet routed.
* Clock insertion on ``clk`` at 526 ps mean and 649 ps max at SS.
* 2,349 slew and capacitance misses at SS, most on the scan enable net.
* The rtl check: 926 registers' next states differ from the RTL (listed).
* Static IR drop 4.82% on VDD against 3%, worst at the payload SRAM.
* Skew at the port registers, 156 ps at SS against 50 ps, and clock pin
  slew of 72 ps at TT on 19 AXI registers against 60 ps (check clocks).
* Output hold on ``bsi_data``, -40.6 ps at FF.
* The hand-off views were written (``make views``) but not read back.
