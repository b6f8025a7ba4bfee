# Doradito-CPS

Doradito-CPS is the carry-propagation scheduler slice of a TFHE integer
accelerator, built as one flat ASAP7 hard macro (`doradito_cps`) for a 1.0 GHz
core clock at the SS corner. **It is not signed off.**

The last finished layout is run s10 (runs/s10_release_run.rst): the final
database of commit 8ee88e3, built from the RTL of commit f9a0ded. Its whole
sign-off run, `make signoff` in a fresh clone at commit 1cd2d44, ended with
`SIGNOFF FAIL doradito_cps (not signed off): 25 passed; failed: clocks; open:
electrical, goals`, and `signoff run signoff/doradito_cps.toml --release` on
the same database (commit decb921) with `SIGNOFF FAIL doradito_cps (not
signed off): 26 passed; failed: clocks, electrical, goals`. Release 1.0
(commit 84d3238, doc/release.rst) hands off that database's views. The
figures in the table below are s10's unless a row names another run.

The current RTL has no finished layout. It differs from s10's in one mend:
an evict whose bank still holds the last issue word under a credit hold
waits, and a result's drain passes it (commit 9a5e08d). The current grid
has M7 straps every 10.8 um, twice as many as s10's. Its layout, run s12
(runs/s12_dependency_density.rst), started from synthesis at commit 5e36835
with placement held to 65% over the part of the dependency engine where the
routing of run s11's repair stage stalled (runs/s11_evict_hold_layout.rst).
It reached the routing of its repair stage's changes, and its build folder
was then lost. Run s13 (runs/s13_rebuild.rst) builds the same inputs again
from synthesis. It matched s12 up to the clock tree and differs from the
global routes on. It has been routed in detail with no router violation,
and its repair stage left setup at -19.2 ps at SS on 5 endpoints of the
handle map in its own view, and the routing of the repair's changes ended
with no violation after 22 iterations. Its ECO stage met setup in its own
view (+5.1 ps at SS) with 340 threshold swaps and 9 cells sized up, and
the routing of its changes ended with no violation. Its final database
meets setup (+3.5 ps at SS) and hold (+8.8 ps at FF) in the functional
mode in the flow's own reports, with 3 pins over the slew limit at SS and
the latest `clk` register at 453.9 ps. Its views were written and read
back, and its build folder was lost with its machine before a whole
sign-off run. Since commit 61d22f3 the ECO's detailed routing is a stage
of its own (`make eco`), run again with the stopping instances moved when
the router stops on a pin with no access point, as the other detailed
routing stages are, so s13's final database is not what the current flow
builds. Runs s14 (runs/s14_eco_route.rst) and s15
(runs/s15_clock_insertion.rst) build the current flow again from
synthesis, each on a machine whose build folder did not outlast its
session. Both gave s13's figures to the cell through global routing, and neither
finished detailed routing.

The macro takes add, subtract, compare and multiply commands on integers of 8
to 32 radix blocks, expands them into block operations with a Sklansky carry
tree, tracks their dependencies in a backlog of 64 entries over a map of 128
handles, packs two blocks into each bootstrap input in eight linear lanes, and
streams the packed blocks to its bootstrap cluster. Results return into
sixteen ciphertext slots held in eight 256 x 256 SRAM banks, and ciphertexts
move to and from HBM over 256-bit streams. Host access is an AXI4-Lite slave
at half the core clock.

<img src="runs/runs_s10_final.png" width="240" alt="Final layout of run s10">

The RTL is frozen at the RTL of commit e5910a0, and after the freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
run record. Three changes have been made since: the handle map's slot policy
for the workload goal (runs/w1_workload_slots.rst), the removal of registers
that only held a constant or were never read, for the sign-off rtl check
(runs/r1_constant_registers.rst), and the evict hold mend for a hang under a
credit hold (runs/s11_evict_hold_layout.rst).

## Targets and results

Each figure names the run and the commit that measured it. Figures that rest
on the kit's typical-only SRAM views are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | sign-off slack check in s10's whole run: 36 of 36 items, setup +1.3 ps at SS, hold +9.5 ps at FF, every mode and corner (met); flow's final report: hold +15.5 ps at SS in func, +39.2 and +12.2 ps in shift; first routed database in sign-off: setup -444 ps, hold -266 ps at SS | s10, 1cd2d44 (database of 8ee88e3); s1, d86cb04 |
| AXI clock | 500 MHz, divided from clk | met on global routes | s2, 0a3864c |
| Clock insertion delay | clk 350 ps, axi_clk 420 ps | current RTL, extracted at SS on s13's final database (flow's final report): clk 305.0 ps earliest, 378.4 ps mean, 453.9 ps at the latest register (missed); axi_clk 377.8 ps latest (met); no sign-off clocks check on it. Last finished layout (s10, RTL of f9a0ded): clk 297.4, 362.8 and 400.1 ps, axi_clk 343.2 ps | s13, 875aac1; s10, 8ee88e3 |
| Skew at the port registers | within 50 ps of the mean arrival | 53.3 ps at SS on `clk` (1 of 1,478 port registers over: lane 0's `product_carry[20]` at 309.5 ps against a mean of 362.8 ps), the other 15 items of sign-off's clocks check met (TT, FF, `axi_clk`, clock pin slew), after the ECO stage delayed 89 early port registers (missed); s6 read 58.8 ps with 13 over | s10, 8ee88e3 (sign-off clocks check, 8,080 s, run on its own) |
| Electrical limits | slew, capacitance and fanout within Liberty's and the SDC's limits | 83 pins over the slew limit at SS and 26 at TT and FF in each mode, on 20 nets, worst 0.428 ns against 0.32 ns; no capacitance miss (missed; sign-off electrical check); s5 read 227 pins at SS | s10, 8ee88e3 |
| Hold buffers after the tree | no limit; reported | 6,209 cells named `hold*` in the final netlist (4.7% of 130,870 cells); s1 7,133 | s10, 8ee88e3 |
| SRAM clock lead (DR-7) | at least 50 ps at FF | 48.2 ps at bank 6 and 48.9 ps at bank 4 (missed), 52.8 to 83.4 ps on the other eight macros, extracted on the final database; s8 read 51.4 to 108.1 ps | s10, 8ee88e3 |
| Completion tag to ready bit | one cycle | one cycle in every bench run (probe, 16,318 tags) | bench, 2b8df49 |
| Return to dependent issue | at most 13 cycles | 13 cycles on the frozen RTL, 12 after the slot policy change (latency run) | bench, e5910a0; 6d44e1a |
| Issue rate at full load | one block every 128 cycles | 133 cycles a block on the frozen RTL, 132 after the slot policy change (workload run) | bench, e5910a0; 6d44e1a |
| Credit stall | every lane and bank holds the next cycle, no beat lost or repeated | 308 planned stalls, 3,800 hold checks, BENCH PASS (stall run) | bench, RTL of 6d44e1a |
| Backlog use | entries that hide bootstrap latency, depth 64 (legal 64 to 112) | 47 of 64 entries can hold an operation, at any depth (ADD or SUB of 32 blocks; CMP 33, MUL 31), so entries 47 to 63 serve nothing (missed) | w4, tb/backlog_peak.py |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | sign-off, 6d44e1a |
| Vt mix | SLVT at most 25% of cells | 7.64% SLVT of 130,860 cells (check_vt on the final database) | s10, 8ee88e3 |
| Outline | 1.4 times as tall as wide, 53% utilization | 239.760 x 334.800 um (1.396), die 80,271.6 um2 against the locked 80,300 um2 (check_outline and sign-off figures) | s10, 8ee88e3 |
| Pin edges | HBM west, bootstrap east, command and AXI north, clock, reset and scan south | held by check_floorplan, and every pin of the s1 abstract on its edge (view read-back) | CI, 6d44e1a; s1, d86cb04 |
| Layers | signals M1 to M7, power M8 and M9 | routed with 0 router violations, no pin above M7, supply straps on M8 and M9 (check_outline); sign-off routing check 6 of 6 | s10, 8ee88e3 |
| Static IR drop | at most 3% per rail, 18.9 mV at 0.63 V | at the SS corner on s13's final database: 15.7 mV on VDD (2.50% of 0.63 V) and 14.9 mV on VSS (2.37%), worst at the payload SRAM, with M7 straps every 10.8 um (sign-off power and ir checks alone, 1,363 s; estimate, since the SRAM power is the specification's per-macro figure); s10 read 18.4 mV on VDD at the typical corner | s13, final database (flow of 875aac1) |
| Power | reported | 136.2 mW at TT on the workload, 82.7 mW of it in the SRAMs, every pin annotated (sign-off power check in the whole run; estimate) | s10, 1cd2d44 |
| Size | derived by unit (doc/spec.rst, Core area), ten SRAMs; the sign-off size check allows 150,000 synthesized cells | 118,346 cells at synthesis (sign-off size check), 130,870 in the final netlist | s10, 8ee88e3 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built on the release run's final database and read back in full: every pin of the abstract on its edge and layer and in the stream, all four timing models read, flat timing of the views equal to the flow's (setup +1.3 ps, hold +15.5 ps at SS), sampled port arcs within 0.5 ps of flat timing | s10, 8ee88e3 |
| Hand-off views of an earlier layout | as above | built and read back in full; flat timing of the views equals sign-off (-444.2 ps setup, -266.0 ps hold at SS) | v1 on s1, flow 1f509a9 |

## What is closed and what is open

Closed on s10's layout (RTL of f9a0ded), by sign-off's checks in its whole
run: setup and hold in every mode and corner, the rtl match of the final
netlist, lvs, drc, the Vt mix, the pin edges and layers, and the read-back of
every hand-off view. Closed on the current RTL in CI (`make test`): the
function in every bench run (including the latency, stall, credit hold and
reset runs), the one-cycle tag to ready bit, mutants and coverage. The size
is derived by unit in doc/spec.rst, Core area.

Open, with every miss of a check listed in `signoff/pending` with its
figure:

- a finished layout of the current RTL, and with it every layout and
  sign-off figure of the evict hold mend: run s11 stopped in the
  detailed routing of its repair stage's changes; run s12 was routed again
  after its repair stage with no violation and then lost with its build
  folder; run s13, the same inputs built again, left setup at -19.2 ps at SS
  on 5 endpoints after its repair stage, which its ECO stage met in its own
  view (+5.1 ps) before routing its changes with no violation; run s14,
  the current flow built again, reached detailed routing; the
  mend's new path from `issue_capture_done` to the map's request logic was
  met only in s11's repair stage's own view (every endpoint at +0.03 ps or
  better at SS);
- the ECO's detailed routing as a stage of its own with retries after a
  stop on a pin with no access point (DRT-1231): it has routed no
  database yet; only its part before the router has run, on a copy of
  s14's global-routed database with two listed instances, and the stop
  reported from other machines was not reproduced here;
- the skew at the port registers, 53.3 ps against 50 ps at SS on one
  register of lane 0, the last of scan chain 13 (s10); the ECO stage counts
  the scan chains' first and last registers as port registers since commit
  497722c, which no final database has yet run;
- the slew limit on 83 pins of 20 nets at SS (s10), long nets that detailed
  routing left; the ECO stage runs repair_design on its extracted parasitics
  since commit 3b867d1, which no final database has yet run;
- the clock insertion delay on `clk`, 453.9 ps at the latest register
  against 350 ps on s13's final database (s10: 400.1 ps); on s15's clock
  tree (placement estimates, `make clock-paths`) the trunk reaches its taps
  at 260 to 292 ps, because its first stage is one 217 um wire over the
  banks from a buffer legalized 32 um west of the pin, the SRAM twins load
  the trunk's long nets (16 to 20 ps on every register), and the gated
  registers of the taps over the banks take the clock gate's stage on top of
  their leaf tree (the latest, bank 4's write data registers, at 445.4 ps);
  five trial edits of the tree did not lower the latest register, and one
  that took 19.6 ps off every register left the SRAMs short of their lead
  (runs/s15_clock_insertion.rst);
- the clock spine's repeater count drops the remainder of its division, so
  the AXI spine has one repeater fewer than its 200 um step implies (the
  core spine, 173 um, has one stage either way);
- the SRAM clock lead of banks 4 and 6, 48.9 and 48.2 ps at FF against
  DR-7's 50 ps (s10); the ECO stage puts launching registers under 55 ps of
  lead at FF behind a delay buffer since commit cd93264, which no final
  database has yet run;
- the workload figure, 132 cycles per block against 128;
- the backlog's use: no command keeps more than 47 operations waiting, so 17
  of the 64 entries never serve the function (runs/w4_backlog_use.rst); a
  writer let past its destination's readers would reach 63 entries for ADD
  and SUB, and renaming every write the whole depth, both changes to the
  architecture that have not been made;
- mutation survivors 21 and 97, both shown unobservable (runs/m1_mutants.rst);
- the protocol models' counterexample runs (`stale_tag`, `early_victim`,
  `starved_entry`) are weaker than the models: removing the RTL's guard for
  M-1 (an insert waits for an empty tag queue) fails no run, so the failing
  case of `stale_tag` reproduces the counterexample's outcome instead;
  `early_victim` reaches its full-slot case through a fixed seed, not by
  steering; the three runs are in the probed bench only, since the
  sign-off bench allows twelve runs; and the model's bound of `BEATS + 3`
  accepting cycles for the oldest ready entry holds in `starved_entry` but
  not in general in the RTL (141 to 463 cycles in the arith8, arith32,
  stall, reset_axi, partner, slots and hbm runs, where an evict had claimed
  the bank first); doc/models.rst also says that stale set tags are dropped,
  while the specification has inserts wait for an empty tag queue;
- the evict hold mend: under a long credit hold an evict on the held bank
  still waits for the hold to end before its HBM request goes out (only the
  drain behind it does not wait); the pipeline model counts starvation only
  over cycles without a hold, holds 1,344,349 states (890 s on four
  threads) and does not run within `make model`'s five-minute limit; the
  bench runs take about 48 s in all, and 62 s on s14's slower machine,
  over the 40 s that keeps gatesim and mutants quick;
- the return slot choice's wait of up to 6 cycles for a result that follows
  another rests on a reading of the RTL, and the 9-cycle wait of a fill's
  beat for its slot is the longest measured, not a bound;
- the timing models' supply pins, listed as inputs;
- the hold buffers after the tree, 6,209 in s10's final netlist (s1 7,133);
  where they sit was not broken down for s10;
- the ECO stage's detailed routing keeps the wires of the nets that kept
  them, but its iterations cover the whole die, so each takes about as long
  as the first routing (s10);
- commands in flight (run w2), held on a branch since they gain only about
  two cycles a block on a sustained stream; placed on the branch in run p7
  (130,372 cells, setup -45.4 ps at placement against p6's -14.0 ps, worst
  on the flush's paths into the handle states), which is not on main.

The release notes (doc/release.rst) say what the release run must fill in,
and the integration notes (doc/integration.rst) give what the engineer who
places the macro needs.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from `signoff run signoff/doradito_cps.toml` signs the
block off. It also uses Yosys 0.69 (with `read_slang`), OpenROAD with its
OpenSTA (`sta`), Verilator 5.046, Icarus Verilog 13, KLayout, Python 3 and,
for `make model` only, the Debian package `rumur`.

## Use

Make `build/` a link to a folder of your own outside the checkout, and set
`FLOW_HOME` to the OpenROAD flow's folder (`/opt/orfs/flow` here). Then run
the test suite that CI runs:

    make test

It runs the reference model's tests, the four-state simulation, the flow
through placement with its floorplan, scan and flow checks and their failing
cases, the scan shift simulation, `signoff run --early` on the placed
database, and `signoff run --only lock,design,bench,mutants,coverage`, as well
as the datapath unit testbench, the failing cases of the tag check, of the
three protocol model counterexample runs and of the pool scan, and the retries
of a detailed routing stage after the router stops on a pin with no access
point. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make reference` | the reference model's own tests |
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, saved under `build/doradito_cps/` |
| `make size` | cells and flops by unit, from a synthesis that keeps the hierarchy (the table in doc/spec.rst, Core area) |
| `make cts`, `route_global`, `route`, `repair`, `eco_global`, `eco`, `final` | clock tree, global routing with repair on the global routes, detailed routing, timing repair on the routed database with detailed routing of every net again (the clock trunk held), the timing ECO on the repaired database's own parasitics (port registers moved or delayed towards their clock's mean arrival, threshold swaps and size-up on the failing setup paths, hold buffers), detailed routing of the ECO's changed nets, and the final database and GDS |
| `make clock-paths` | the core clock's latency at SS by tap, and the clock paths of its earliest, median and latest registers, in placement estimates (`CLOCK_STAGE`, `cts` by default; `cts_tree` is the tree before the SRAM clocks and hold repair) |
| `make views` | the hand-off views (GDS, LEF, late and early Liberty at SS and FF, netlists, SPEF, SDC of each mode) and their read-back |
| `make check-views`, `test-check-views` | the read-back alone, and its failing cases |
| `make signoff` | everything up to the views, then the full `signoff run` and the own checks on the final layout (hours) |
| `make own-checks` | scan shift, clock tree, Vt mix and outline checks (set `CHECKS_DATABASE`) |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make test-model-cases` | the `stale_tag`, `early_victim` and `starved_entry` bench runs, each on a copy of the RTL with a deliberate bug that it must refuse |
| `make test-pool-scan-check` | the `arith8` bench run on a copy of the RTL whose pool scan reads only the first sixteen entries, which it must refuse |
| `make test-route-attempts` | the retries of a detailed routing stage after DRT-1231, on a stand-in router, and their failing case |

A stage reruns only when the content of its inputs changes. To build the
views of a final database copied from another build, without remaking it,
mark it as old:

    make views -o build/doradito_cps/final.odb -o build/doradito_cps/final.gds

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the project's simulation models of the three SRAM macros |
| `tb/` | self-checking testbench with HBM, bootstrap cluster and AXI models |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage, and the hand-off views |
| `scripts/` | own checks, the view read-back, the test suite and a cell density probe by box |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, registers, commands, models, design review, integration and release notes |
| `runs/` | run table and run records |
