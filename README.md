# Doradito-CPS

Doradito-CPS is the carry-propagation scheduler slice of a TFHE integer
accelerator, built as one flat ASAP7 hard macro (`doradito_cps`) for a 1.0 GHz
core clock at the SS corner. It takes add, subtract, compare and multiply
commands on integers of 8 to 32 radix blocks, expands them into block
operations with a Sklansky carry tree, tracks their dependencies in a backlog
of 64 entries over a map of 128 handles, packs two blocks into each bootstrap
input in eight linear lanes, and streams the packed blocks to its bootstrap
cluster. Results return into sixteen ciphertext slots held in eight
256 x 256 SRAM banks, and ciphertexts move to and from HBM over 256-bit
streams. Host access is an AXI4-Lite slave at half the core clock.

<img src="runs/runs_s1_final.png" width="240" alt="Routed layout of run s1">

The design is **not signed off**. The RTL is frozen at the RTL of commit
e5910a0, and after the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its run record. The frozen RTL is placed,
clock-treed and globally routed in run s2 (flow of commit 0a3864c), whose
detailed routing did not end clean. The earlier
routed run s1 (RTL of d86cb04) went through one whole sign-off run, whose
figures are in runs/signoff.csv (runs/s1_first_signoff.rst). Two changes
have been made since the freeze, neither of them placed: the handle map's
slot policy for the workload goal (runs/w1_workload_slots.rst), and the
removal of registers that only held a constant or were never read, for the
sign-off rtl check (runs/r1_constant_registers.rst). The
table below gives each target of the specification against what has been
measured, with the run and the commit that measured it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | placement of the current RTL: -14.0 ps (TNS -0.11 ns, ideal clocks, p6, c462312); frozen RTL on global routes after repair: setup -27 ps at SS (TNS -0.34 ns), hold +3.9 ps at FF (estimate, not yet extracted); first routed database, sign-off: setup -444 ps, hold -266 ps at SS | s2, 0a3864c; s1, d86cb04 |
| AXI clock | 500 MHz, divided from clk | met on global routes | s2, 0a3864c |
| Clock insertion delay | clk 350 ps, axi_clk 420 ps | on global routes at SS: clk 343 ps mean, 367 ps at the latest register (missed by 17 ps), axi_clk 390 ps mean (estimate) | s2, 0a3864c |
| Skew at the port registers | within 50 ps of the mean arrival | 156 ps at SS (sign-off clocks check, missed) | s1, d86cb04 |
| SRAM clock lead (DR-7) | at least 50 ps at FF | 55 to 103 ps on all ten macros on global routes | s2, 0a3864c |
| Hold buffers (DR-7) | | 7,133 after the tree and 261 on the global routes, 130,665 cells in all | s2, 0a3864c |
| Completion tag to ready bit | one cycle | one cycle in every bench run (probe, 16,318 tags) | bench, 2b8df49 |
| Return to dependent issue | at most 13 cycles | 13 cycles (latency run) on the frozen RTL, 12 after the slot policy change | bench, e5910a0; 6d44e1a |
| Issue rate at full load | one block every 128 cycles | 133 cycles per block on the frozen RTL, 132 after the slot policy change (workload run, missed) | bench, e5910a0; 6d44e1a |
| Credit stall | every lane and bank holds the next cycle, no beat lost or repeated | passes (stall run) | bench, 6d44e1a |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | sign-off, 6d44e1a |
| Vt mix | SLVT at most 25% of cells | 7.18% SLVT (check_vt on the final database) | s1, d86cb04 |
| Outline | 1.4 times as tall as wide, 53% utilization | die 238.464 x 334.800 um (1.404), 0.528 at the floorplan | p5, ec71d17 |
| Pin edges | HBM west, bootstrap east, command and AXI north, clock, reset and scan south | held by check_floorplan | CI, 6d44e1a |
| Layers | signals M1 to M7, power M8 and M9 | routed on M2 to M7 with 0 router violations, no pin above M7, supply straps on M8 and M9 (check_outline) | s1, d86cb04 |
| Static IR drop | at most 3% per rail | 4.82% on VDD, 4.67% on VSS with the first grid (missed, estimate); the denser grid of s2 is estimated at 2.4% and not yet judged | s1, d86cb04; g1 |
| Size | derived by unit (doc/spec.rst, Core area), ten SRAMs; the sign-off size check allows 150,000 synthesized cells | 118,089 cells at synthesis (cf50604), 121,012 placed (p6), 130,665 after repair on the global routes (s2) | synthesis, cf50604; p6, c462312; s2, 0a3864c |

SRAM timing rests on the kit's abstract fakeram views, which have a typical
corner only, so every figure that involves an SRAM pin is an estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from `signoff run signoff/doradito_cps.toml` signs the
block off. It also uses Yosys 0.69 (with `read_slang`), OpenROAD, Verilator
5.046, Icarus Verilog 13, KLayout, Python 3 and, for `make model` only, the
Debian package `rumur`.

## Use

Run the test suite that CI runs:

    make test

It runs the reference model's tests, the four-state simulation, the flow
through placement with its floorplan, scan and flow checks and their failing
cases, the scan shift simulation, `signoff run --early` on the placed
database, and `signoff run --only lock,design,bench,mutants,coverage`, as well
as the datapath unit testbench and the tag check's failing case. Other
targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, saved under `build/doradito_cps/` |
| `make size` | cells and flops by unit, from a synthesis that keeps the hierarchy (the table in doc/spec.rst, Core area) |
| `make cts`, `route`, `repair`, `final`, `views` | clock tree, routing, timing repair on the routed database, the final database and GDS, and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC) |
| `make signoff` | everything up to the views, then the full `signoff run` and the own checks on the final layout (hours) |
| `make own-checks` | scan shift, clock tree, Vt mix and outline checks (set `CHECKS_DATABASE`) |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make lint` | Verilator lint of the RTL |

A stage reruns only when the content of its inputs changes. Make `build/` a
link to a folder of your own outside the checkout before you start.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the project's simulation models of the three SRAM macros |
| `tb/` | self-checking testbench with HBM, bootstrap cluster and AXI models |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | own checks and the test suite |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, registers, commands, models and design review |
| `runs/` | run table and run records |

## Open items

Every check that fails stands in `signoff/pending` with its figure. Where no
sign-off check exists for a target, the project's own key stands there too.
The main open items are:

- timing of the frozen RTL: setup -27 ps at SS on the global routes of run s2
  after repair; its detailed routing left violations on the clock trunk,
  whose double-width rule broke the kit's width table (runs/s2_frozen_rtl.rst),
  so no extracted figure of it exists yet; the first routed database (s1)
  read -444 ps setup and -266 ps hold at SS in sign-off;
- the clock insertion delay, 367 ps on the latest `clk` register at SS on
  the global routes of s2 against 350 ps, and the skew at the port
  registers (156 ps against 50 ps in s1);
- the workload figure, 132 cycles per block against 128 (doc/spec.rst,
  Performance);
- the sign-off rtl check on a layout: the synthesized netlist of the RTL
  after run r1 passes it (2 of 69,540 points on random cycles), but no
  layout of that RTL has been made (runs/r1_constant_registers.rst);
- the static IR drop, 4.8% against 3% with the first grid; the denser grid
  is not yet judged;
- mutation survivors 21 and 97, both shown unobservable
  (runs/m1_mutants.rst); survivor 28 is caught by the `partner` run's cases
  with no free bank pair since run m9;
- the hand-off views and a whole sign-off run of the frozen RTL.
