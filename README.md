<!-- ======================================================================== -->
<!-- README.md  rosefinch-ha block overview and results                        -->
<!-- ======================================================================== -->

# rosefinch-ha

rosefinch-ha is the coherent home agent and snoop-filter directory of the
FPGA SoC, one flat block `rosefinch_ha` in ASAP7 at 900 MHz. Two ACE ports
(cluster and fabric, 128-bit data, 64-byte lines) enter on the west edge; a
32-bit AXI4-Lite register port, the interrupt and scan are on the north
edge; a 256-bit valid/ready interface to the DRAM controller leaves on the
east edge. Requests are ordered per line in a transaction tracker, looked
up in an inclusive directory of 8,192 entries in four banks (eight 256x128
macros), snooped where the other agent may hold the line, and served from
or written to memory through a 64-line data buffer (four 128x64 two-port
macros). The SoC has two instances, one per DDR5 subchannel.

![Placed revision A, run ci-place-1: directory row on the north edge, buffer group south-east; grey is standard-cell density](runs/placed.png)

The design is **not signed off**. Revision A is placed; the clock tree,
routing, the full sign-off run and both ECOs (revision B) have not been run.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/index.rst](runs/index.rst). Memory models are typical-only, so every
timing figure that involves a macro is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` | 1.111 ns, setup at SS with OCV | WNS -590.5 ps, TNS -1,043 ns (placed, ideal clocks); not met | ci-place-1, b803a73 |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | -52.4 / +488.6 ps (placed) | trial-place-1, 656e141 (earlier RTL) |
| Hold at FF | met | not run (placed hold -12.2 ps before the tree) | ci-place-1 |
| Outline | 1.3:1, long side west-east | 1.3000 (core 261.144 x 200.880 um, die 263.952 x 203.040 um) | ci-place-1 |
| Starting utilization | 46% | 45.94% | ci-place-1 |
| SLVT share | at most 35% of cells | 6.2% after placement | trial-place-1 (earlier RTL) |
| Cells | about 50,000 planned; planned size corrected to the measured count | 86,687 at 24 entries (17,638 flip-flops, 8,600 buffers), 11,489 um2 of standard cells | synthesis of the CI run, 26f3df3 |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | ci-place-1 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload` in the sign-off bench check, 26f3df3 |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload` in the sign-off bench check, 26f3df3 |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency` |
| Static IR drop | 3% per rail | not run | |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | not run | |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(doc/), the two Murphi models (`make model`), the full RTL, the testbench
with its reference model (twelve runs, passing on the RTL in the sign-off
command's bench check), the constraints of both modes, and the flow through
detailed placement with its placement and floorplan checks.

Open, listed in signoff/pending or below:

- Timing: the hazard-check cycle misses by 600 ps after placement
  (runs/trial_place_1.rst gives the path and the planned RTL fix; ci-place-1
  repeats it at -590.5 ps).
- A deadlock found by the testbench: a held snoop response waits for a
  WriteClean stuck in the AW skid buffer behind a write whose ID is busy
  until its own snoop, which waits behind the held one in the snoop unit
  (doc/design_review.rst row B-2). The `resets` run hits it in the model
  that the mutant check builds, so the mutant check stops on its no-mutant
  run (signoff/pending); the bench check's build draws other stimulus and
  passes.
- Coverage, gate-level simulation, the clock tree, routing, GDS, the full
  sign-off run, the scan shift simulation, IR drop and the ECOs.
- A memory reset that cuts the PassDirty memory write of a read still lets
  the read answer OKAY, where the interface specification asks for SLVERR;
  the testbench tolerates it and does not flag it.
- The planned cell count of the architecture plan (50,000) is exceeded by
  more than two times; the specification gives the measured count and why.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator 5, Icarus Verilog and, for `make model`, the Debian
package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run` of lock, design, bench and mutants, beside the flow through placement, its placement and floorplan checks and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, placement and the placement checks |
| `make bench` | the sign-off command's design and bench checks |
| `make model` | both Murphi models, outside CI |
| `make -C tb run` | the twelve bench runs in an own Verilator build |

`build/` is where every result goes; it may be a link to a cache folder.
A CI run took 64 minutes on 15 cores, most of it synthesis and
timing-driven placement of the full-size netlist, which is over the
20-minute aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, macro simulation models, four-state check |
| `model/` | Murphi models of the protocol |
| `flow/` | SDC, ORFS settings and Tcl hooks, layout picture generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, microarchitecture, integration, review |
| `runs/` | run table, run records, layout picture (made by flow/layout_picture.py) |
| `tests/` | floorplan check and its bad input |
