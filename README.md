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

<img src="runs/runs_p5_place.png" width="240" alt="Placed layout of run p5">

The design is **not signed off**. It is placed, and an older netlist has been
globally routed with a first clock tree. Placement timing misses 1.0 GHz by
32 ps in the scheduler, and the clock tree misses its insertion caps and the
SRAM clock lead. The table below gives
each target of the specification against what has been measured, with the
run and the commit that measured it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | WNS -32 ps, TNS -0.89 ns at placement, ideal clocks; -593 ps at global route on an older netlist with no setup repair after the tree | p5, ec71d17; c1, ca9ca6d |
| AXI clock | 500 MHz, divided from clk | met at placement | p5, ec71d17 |
| Clock insertion delay | clk 350 ps, axi_clk 420 ps | clk 419 ps mean, 553 ps max at SS; axi_clk 464 ps mean (missed) | c2, ee889d1 |
| SRAM clock lead (DR-7) | at least 50 ps at FF | met on 1 of 10 macros; hold at FF -177 ps after 20,569 hold buffers | c2, ee889d1 |
| Completion tag to ready bit | one cycle | not isolated by a check yet (listed) | |
| Return to dependent issue | at most 13 cycles | 13 cycles (latency run) | bench, 00e667b |
| Issue rate at full load | one block every 128 cycles | 154 cycles per block (workload run) | bench, 00e667b |
| Credit stall | every lane and bank holds the next cycle, no beat lost or repeated | passes (stall run) | bench, 00e667b |
| Vt mix | SLVT at most 25% of cells | 9.7% SLVT | p2, ca9ca6d |
| Outline | 1.4 times as tall as wide, 53% utilization | die 238.464 x 334.800 um (1.404), 0.528 | p5, ec71d17 |
| Pin edges | HBM west, bootstrap east, command and AXI north, clock, reset and scan south | held by check_floorplan | p5, ec71d17 |
| Layers | signals M1 to M7, power M8 and M9 | grid on M1 to M9; global route on M1 to M7 with no overflow | c1, ca9ca6d |
| Static IR drop | at most 3% per rail | not measured yet | |
| Size | about 50,000 placed cells, ten SRAMs | 115,861 placed cells, ten SRAMs | p5, ec71d17 |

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
database, and `signoff run --only lock,design,bench,mutants`. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, saved under `build/doradito_cps/` |
| `make cts`, `route`, `final`, `views` | clock tree, routing, GDS and hand-off views (being written) |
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
sign-off check exists yet for a target, the project's own key stands there
too. The main open items are:

- setup at placement, 32 ps short in the scheduler (run p5), and setup
  after the tree, which needs a repair step that runs at this size;
- the clock tree's insertion delay and SRAM lead (run c1), detailed
  routing, GDS and the first full sign-off run;
- the workload figure, 154 cycles per block against 128, whose causes are
  write-after-read stalls on reused temporaries, sources in one bank, and
  fill and return writes (doc/spec.rst, Performance);
- the size, about 112,000 placed cells against the planned 50,000;
- the payload SRAM's inputs, which do not yet come from registers;
- mutation survivors 22 and 29, which still need better tests
  (runs/m1_mutants.rst);
- RTL freeze and coverage.
