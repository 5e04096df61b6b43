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

![Placed revision A, run timing-place-5: directory row on the north edge, buffer group south-east; grey is standard-cell density](runs/placed.png)

The design is **not signed off**. Revision A is placed within 5% of the
period at the slow corner. The clock trees and global routing ran on an
earlier netlist, detailed routing has not finished, and both ECOs
(revision B) have not been started.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/index.rst](runs/index.rst). Memory models are typical-only, so every
timing figure that involves a macro is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` | 1.111 ns, setup at SS with OCV | WNS -48.8 ps, TNS -25.3 ns (placed, ideal clocks); within 5% of the period, not met | timing-place-5; the CI run on a clean checkout of 2227523 gave the same figures |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | +146.3 / +678.7 ps (placed) | timing-place-3 |
| Hold at FF | met | -60.5 ps at global route on the earlier netlist | signoff-1, 0e8b338 |
| Outline | 1.3:1, long side west-east | 1.3 (follows the synthesized area until RTL freeze) | timing-place-5 |
| Starting utilization | 46% | 46.01% | timing-place-5 |
| SLVT share | at most 35% of cells | 7.59% after placement (tests/check_vt.py) | ci-place-2 database, 4c52a35 |
| Cells | about 50,000 planned; planned size corrected to the measured count | 91,944 at 24 entries (17,684 flip-flops), 12,380 um2 of standard cells | synthesis of timing-place-5 |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | timing-place-5 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload` in the sign-off bench check |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload` in the sign-off bench check |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency` |
| Mutants | 85% caught | 86.7% on the RTL before the hazard-check fix; the no-mutant run now fails (see below) | signoff-1, 0e8b338 |
| Coverage | 90% of lines and branches | 99.7% / 98.9% on the RTL before the hazard-check fix; now fails on the resets run | signoff-1, 0e8b338 |
| Scan | 16 chains, every flop | 17,702 flops on 16 chains, shift simulated (tests/scan/check_scan_shift.py) | ci-place-2 database, 4c52a35 |
| Static IR drop | 3% per rail | not run | |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | SIGNOFF FAIL on an unrouted database, misses in signoff/pending | signoff-1 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(doc/), the two Murphi models (`make model`), the full RTL, the testbench
with its reference model (twelve runs), the constraints of both modes, the
flow through detailed placement with its placement and floorplan checks,
the clock-tree, routing and finishing hooks, and the own scan shift and
SLVT checks.

Open, listed in signoff/pending or below:

- The `resets` bench run fails for some random stimulus: a memory write
  beat offered ahead of its request, or stale read data after a reset. It
  fails at seed 7 with this RTL and at seeds 14 and 18 with the RTL before
  the hazard-check fix, and in the coverage and mutant builds of the
  sign-off command, so coverage and mutants stand in signoff/pending.
- Placed setup misses by 48.8 ps, and the first ECO's margin of two gate
  levels on the cluster AR input of the hazard check was 70 ps short in
  timing-place-3 (runs/timing_place.rst).
- Detailed routing of the earlier netlist was stopped at 42.7 GB after its
  first iteration left 42,532 violations, so there is no routed database,
  extraction, sign-off timing, LVS or IR drop yet (runs/signoff_1.rst).
- Review row B-2 is partly fixed: AW stops when both skid slots hold writes
  that the ID check holds, and the bench case `aw_held_hang`
  (`make -C tb expect-fail`) shows the remaining hang.
- A memory reset that cuts the PassDirty memory write of a read still lets
  the read answer OKAY, where the interface specification asks for SLVERR;
  the testbench tolerates it.
- Gate-level simulation, equivalence, RTL freeze and both ECOs.
- The planned cell count of the architecture plan (50,000) is exceeded by
  more than 1.8 times; the specification gives the measured count and why.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator 5, Icarus Verilog and, for `make model`, the Debian
package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage, beside the flow through placement, its placement and floorplan checks and `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS, the whole sign-off run, scan shift simulation, SLVT share and the four-state check |
| `make place` | synthesis, floorplan, placement and the placement checks |
| `make bench` | the sign-off command's design and bench checks |
| `make model` | both Murphi models, outside CI |
| `make -C tb run` | the twelve bench runs in an own Verilator build |

`build/` is where every result goes; it may be a link to a cache folder.
A CI run took 23 minutes on 15 cores (commit 2227523), most of it
synthesis, floorplan repair and timing-driven placement of the full-size
netlist, which is over the 20-minute aim.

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
| `tests/` | floorplan, scan shift and SLVT checks, and their bad inputs in `tests/cases/` |
