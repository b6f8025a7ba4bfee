# Doradito-CPS

Doradito-CPS is the carry-propagation scheduler slice of a TFHE integer
accelerator, built as one flat ASAP7 hard macro (`doradito_cps`) for a 1.0 GHz
core clock at the SS corner. **It is not signed off.** No whole sign-off run of the current RTL has
ended yet. The release run s10 (runs/s10_release_run.rst), built by
`make signoff` in a fresh clone, has reached its final database at commit
8ee88e3, with 0 router violations after each routing stage. On the flow's
extracted report it meets setup and hold at SS and FF in the functional and
shift modes (func: setup +1.3 ps at SS, hold +15.5 ps at SS and +9.5 ps at
FF), after the timing ECO stage
swapped 569 cells to a lower threshold on the failing paths (SLVT 7.6% of
cells). It misses the insertion delay cap on `clk` (400.1 ps at the latest
register against 350 ps), and the SRAMs of banks 4 and 6 lead their
launching registers by 48.9 and 48.2 ps at FF against DR-7's 50 ps.
Sign-off's slack check passes every timing item on it (setup +1.3 ps,
hold +9.5 ps, so its pending row is removed), its lvs check passes, and its hand-off views are built and
read back in full. The full `signoff run` and the own checks of s10 had not
ended when this was written. On earlier final databases sign-off's power
and ir checks passed (s5, 2.64% drop on VDD), and its clocks check read port
skew 58.8 ps against 50 ps (s6). The only whole sign-off run, on the earlier routed run s1 (RTL
of commit d86cb04), missed timing, the clock checks, the electrical limits,
the IR drop, the workload goal and the RTL match.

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
run record. Two changes have been made since: the handle map's slot policy for
the workload goal (runs/w1_workload_slots.rst), and the removal of registers
that only held a constant or were never read, for the sign-off rtl check
(runs/r1_constant_registers.rst).

## Targets and results

Each figure names the run and the commit that measured it. Figures that rest
on the kit's typical-only SRAM views are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | final database of the release run, extracted (flow's final report): setup +1.3 ps at SS (TNS 0), hold +15.5 ps at SS and +9.5 ps at FF in func, +39.2 and +12.2 ps in shift; sign-off's slack check: setup +1.3 ps, hold +9.5 ps, 36 of 37 items, the last asking to remove the pending row (met); first routed database in sign-off: setup -444 ps, hold -266 ps at SS | s10, 8ee88e3; s1, d86cb04 |
| AXI clock | 500 MHz, divided from clk | met on global routes | s2, 0a3864c |
| Clock insertion delay | clk 350 ps, axi_clk 420 ps | extracted at SS on the final database: clk 297.4 ps earliest, 362.8 ps mean, 400.1 ps at the latest register (missed); axi_clk 343.2 ps latest (met); s8's final database read 389.9 ps, s5's and s6's 434.7 and 406.5 ps (flow's final report) | s10, 8ee88e3 |
| Skew at the port registers | within 50 ps of the mean arrival | 58.8 ps at SS on `clk` (13 of 1,478 port registers over, the return FIFO's `capture_data` early), 46.3 ps at TT, 40.6 ps at FF, 7.9 ps on `axi_clk`; clock pin slew 51.4 ps at TT against 60 ps (sign-off clocks check on the final database) | s6, RTL de5a4ee |
| SRAM clock lead (DR-7) | at least 50 ps at FF | 48.2 ps at bank 6 and 48.9 ps at bank 4 (missed), 52.8 to 83.4 ps on the other eight macros, extracted on the final database; s8 read 51.4 to 108.1 ps | s10, 8ee88e3 |
| Completion tag to ready bit | one cycle | one cycle in every bench run (probe, 16,318 tags) | bench, 2b8df49 |
| Return to dependent issue | at most 13 cycles | 13 cycles on the frozen RTL, 12 after the slot policy change (latency run) | bench, e5910a0; 6d44e1a |
| Issue rate at full load | one block every 128 cycles | 133 cycles a block on the frozen RTL, 132 after the slot policy change (workload run) | bench, e5910a0; 6d44e1a |
| Credit stall | every lane and bank holds the next cycle, no beat lost or repeated | 308 planned stalls, 3,800 hold checks, BENCH PASS (stall run) | bench, RTL of 6d44e1a |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | sign-off, 6d44e1a |
| Vt mix | SLVT at most 25% of cells | 7.18% SLVT (check_vt) | s1, d86cb04 |
| Outline | 1.4 times as tall as wide, 53% utilization | fixed at 239.760 x 334.800 um (1.396) at RTL freeze; s1 was 238.464 x 334.800 um, 52.85% at the floorplan | cf50604; s1, d86cb04 |
| Pin edges | HBM west, bootstrap east, command and AXI north, clock, reset and scan south | held by check_floorplan, and every pin of the s1 abstract on its edge (view read-back) | CI, 6d44e1a; s1, d86cb04 |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7 with 0 router violations, no pin above M7, supply straps on M8 and M9 (check_outline) | s1, d86cb04 |
| Static IR drop | at most 3% per rail | 2.64% on VDD, 2.56% on VSS with the denser grid, worst at the payload SRAM (sign-off ir check on the final database; estimate, since the SRAM power is the specification's per-macro figure); 4.82% and 4.67% with the first grid of s1 | s5, flow b65cc98 |
| Power | reported | 136.2 mW at TT on the workload, every pin annotated (sign-off power check; estimate) | s5, flow b65cc98 |
| Size | derived by unit (doc/spec.rst, Core area), ten SRAMs; the sign-off size check allows 150,000 synthesized cells | 118,356 cells at synthesis, 121,021 placed, 129,327 after the tree and repair on the global routes | s3, RTL de5a4ee |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built on the release run's final database and read back in full: every pin of the abstract on its edge and layer and in the stream, all four timing models read, flat timing of the views equal to the flow's (setup +1.3 ps, hold +15.5 ps at SS), sampled port arcs within 0.5 ps of flat timing | s10, 8ee88e3 |
| Hand-off views of an earlier layout | as above | built and read back in full; flat timing of the views equals sign-off (-444.2 ps setup, -266.0 ps hold at SS) | v1 on s1, flow 1f509a9 |

## What is closed and what is open

Closed: the function in every bench run (including the latency, stall and
reset runs), the one-cycle tag to ready bit, coverage, the Vt mix, the pin
edges and layers, the size (derived by unit in doc/spec.rst, Core area),
the static IR drop of the denser grid (sign-off ir on s5's final database,
an estimate), setup and hold in every mode and corner (sign-off's slack
check on the release run's final database), its lvs check,
and the read-back of every hand-off view of s10 and of s1.

Open, with every miss of a check listed in `signoff/pending` with its
figure:

- the clock insertion delay on `clk`, 400.1 ps at the latest register
  against 350 ps on s10's final database (389.9 ps on s8's), after three
  trunk designs, and the skew at the port registers (58.8 ps against 50 ps
  at SS on s6's; the ECO stage now delays early port registers, 89 on s10,
  and sign-off's clocks check has not read the result);
- the SRAM clock lead of banks 4 and 6 on s10's final database, 48.9 and
  48.2 ps at FF against DR-7's 50 ps; bank 0, which led by 2.5 ps on the
  global routes of run c10g, leads by 65.3 ps after the repair stage took
  two of its delay buffers out;
- the workload figure, 132 cycles per block against 128;
- the sign-off rtl check on a layout: the synthesized netlist of the RTL
  after run r1 passes it (2 of 69,540 points on random cycles), but no
  layout of that RTL has been checked (runs/r1_constant_registers.rst);
- mutation survivors 21 and 97, both shown unobservable (runs/m1_mutants.rst);
- opens in clock trunk nets that the repair stage's router rewrote
  (`clk_quarter_2_out` in s3's final database, which fails the views'
  read-back, runs/v2_views_s3.rst, and `clk_tap_11_out` in s5's) and the
  shorts against held clock wires in s6's: the repair's routing now holds
  only the trunk, under obstructions over its wide wires, and on s8 it
  leaves no router violation and sign-off's lvs check passes; sign-off's
  lvs check has not yet run on s10's final database;
- the timing models' supply pins, listed as inputs;
- the hold buffers after the tree: 5,922 in s3 and 6,258 in s5, and 3,922
  in the release run's clock stage (run c10) once bank 0's SRAM clock no
  longer leads by 194 ps; half of the rest sit on bank read data and a
  quarter on input ports (runs/c10_sram_clock_delay.rst);
- a whole sign-off run of the current RTL (s10's had not ended);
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
as the datapath unit testbench and the tag check's failing case. Other
targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make reference` | the reference model's own tests |
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, saved under `build/doradito_cps/` |
| `make size` | cells and flops by unit, from a synthesis that keeps the hierarchy (the table in doc/spec.rst, Core area) |
| `make cts`, `route_global`, `route`, `repair`, `eco`, `final` | clock tree, global routing with repair on the global routes, detailed routing, timing repair on the routed database with detailed routing of the changed nets, the timing ECO on the repaired database's own parasitics (port registers moved or delayed towards their clock's mean arrival, threshold swaps and size-up on the failing setup paths, hold buffers, detailed routing of the changed nets), and the final database and GDS |
| `make views` | the hand-off views (GDS, LEF, late and early Liberty at SS and FF, netlists, SPEF, SDC of each mode) and their read-back |
| `make check-views`, `test-check-views` | the read-back alone, and its failing cases |
| `make signoff` | everything up to the views, then the full `signoff run` and the own checks on the final layout (hours) |
| `make own-checks` | scan shift, clock tree, Vt mix and outline checks (set `CHECKS_DATABASE`) |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |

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
| `scripts/` | own checks, the view read-back and the test suite |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, registers, commands, models, design review, integration and release notes |
| `runs/` | run table and run records |
