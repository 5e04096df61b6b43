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

![Routed revision A, run signoff-2: directory row on the north edge, buffer group south-east; grey is standard-cell density](runs/routed.png)

The design is **not signed off**. The frozen RTL of revision A has been
taken to a GDS (run signoff-2), with detailed routing stopped after two
iterations, and the complete sign-off run on that database ended SIGNOFF
FAIL with every miss in signoff/pending: setup 251.4 ps short at SS, hold
42.5 ps short at FF, IR drop 5.12% on VDD, and the unfinished route. Both
ECOs (revision B) have not been started.
[runs/congestion_grt.png](runs/congestion_grt.png) is the global-route
congestion and [runs/ir_vdd.png](runs/ir_vdd.png) the VDD drop map of
that run.

## RTL freeze

The RTL is frozen at commit 2227523. Synthesis gives 91,944 cells, twelve
macros included (17,684 flops), and 24,739.1 um2: 12,379.7 um2 of standard
cells and 12,359.4 um2 of macros. The floorplan step reads 12,630.8 um2 of
standard cells, so the core at 46% and 1.3:1 is
(12,630.8 + 12,359.4) / 0.46 = 54,326 um2, 757 rows (204.390 um) by 4,921
sites (265.734 um), and the die is 268.542 x 206.550 um with the core at
(1.404, 1.080). The outline is fixed in flow/config.mk from here on, and
the derivation is in the specification, section 13.1. Later RTL changes
need a reason from a report, a review finding or a failing test, named in
the commit.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/index.rst](runs/index.rst). Memory models are typical-only, so every
timing figure that involves a macro is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` | 1.111 ns, setup at SS with OCV | placed -13.4 ps, TNS -185.4 ps (ideal clocks); -251.4 ps (TNS -179.7 ns, 3,416 endpoints) in the sign-off run, led by the tracker's clock-gate enables; +114.1 ps at TT; not met | signoff-2, 3071372; the CI run of 10801c8 gave the same placed figures |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | +146.3 / +678.7 ps (placed) | timing-place-3 |
| Hold at FF | met | -42.5 ps in both modes (107 endpoints, scan-in pins behind early gated clocks) in the sign-off run; -40.0 ps at global route | signoff-2, 3071372 |
| Outline | 1.3:1, long side west-east | 268.542 x 206.550 um die, core 1.3001:1, fixed at RTL freeze | signoff-2, 54d33f1 |
| Starting utilization | 46% | 46.01% | signoff-2, 54d33f1 |
| SLVT share | at most 35% of cells | 9.67% of 114,680 cells at global route (tests/check_vt.py) | signoff-2, 54d33f1 |
| Cells | about 50,000 planned; planned size corrected to the measured count | 91,944 at 24 entries (17,684 flip-flops), 12,380 um2 of standard cells; 122,156 instances after the tree | signoff-2, 54d33f1 |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | signoff-2, 54d33f1 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload`, CI run of 10801c8 |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload`, CI run of 10801c8 |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency`, CI run of 10801c8 |
| Mutants | 85% caught | 86.7% (26 of 30) | CI run of 10801c8 |
| Coverage | 90% of lines and branches | 99.8% / 99.2% | CI run of 10801c8 |
| Scan | 16 chains, every flop | 17,684 flops on 16 chains (placement check); shift simulated on the ci-place-2 database (tests/scan/check_scan_shift.py) | signoff-2 placement; ci-place-2, 4c52a35 |
| Static IR drop | 3% per rail | VDD 5.12%, VSS 3.01% at the 30 and 35 feed points of the plan, worst in the south-east (an estimate, typical-only macro power); M8 and M9 are widened for the next run | signoff-2, 3071372 |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | SIGNOFF FAIL on the routed database, every miss in signoff/pending, figures in runs/signoff.csv | signoff-2, 3071372 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(doc/), the two Murphi models (`make model`), the full RTL, frozen at
2227523, the testbench with its reference model (twelve runs, coverage and
mutants passing in CI), the constraints of both modes, the flow to GDS with
its placement and floorplan checks, the clock-tree, routing and finishing
hooks, the IR feed points, and the own scan shift and SLVT checks. In the
sign-off run on the routed database, structure, crossings, equivalence
with the synthesised netlist and the RTL, power, corners, parasitics and
the constraint checks pass, and the gate-level simulation passes on both
netlists since the core-reset test fix.

Open, listed in signoff/pending or below:

- Setup after the tree: -251.4 ps at SS in the sign-off run (TNS
  -179.7 ns, 3,416 endpoints), led by clock-gate enables and the tracker
  entries' allocation paths; hold -42.5 ps at FF (107 endpoints). See
  runs/signoff_2.rst, section 6.
- Detailed routing stops after two iterations with 4,778 violations, most
  on M2, so routing, LVS and DRC of the GDS cannot pass yet. The fix round
  on the routed database (`make eco`, runs/eco_1.rst) ran its fixes, but
  its reroute ran out of memory and it is not yet part of `make signoff`.
- IR drop, clock-pin slew at TT, the scan-enable slew at the clock gates,
  and the port skew of the `mem_clk` reset synchronizer. M8 and M9 are
  widened in the flow for the next run; that grid has not yet been through
  a drop analysis.
- A trial RTL with clock-gate enables from registers (run gates-1,
  runs/gates_1.rst) cleared the gate enables from the failing endpoints,
  but the registers behind the gates lost 35 to 60 ps with a deeper tree,
  so it is not merged.
- The first ECO's margin of two gate levels on the cluster AR input of the
  hazard check was 70 ps short in timing-place-3 (runs/timing_place.rst)
  and has not been measured since.
- Review row B-2 is partly fixed: AW stops when both skid slots hold writes
  that the ID check holds, and the bench case `aw_held_hang`
  (`make -C tb expect-fail`) shows the remaining hang.
- A memory reset that cuts the PassDirty memory write of a read was seen
  to answer OKAY in an earlier trace, where the interface specification
  asks for SLVERR; later traces answered SLVERR, and the case has no test
  of its own.
- Mutants 7 and 21 change only timing that the interface leaves free, and
  6 and 20 were proved equivalent by an own induction proof that the
  sign-off check's proof did not settle in its time limit.
- Both ECOs.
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
| `make eco` | the fix round on the routed database in its own flow variant (runs/eco_1.rst), outside `make signoff` |
| `make bench` | the sign-off command's design and bench checks |
| `make model` | both Murphi models, outside CI |
| `make -C tb run` | the twelve bench runs in an own Verilator build |

`build/` is where every result goes; it may be a link to a cache folder.
A CI run took 27 minutes on 15 cores (commit 10801c8), most of it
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
| `runs/` | run table, run records, layout and congestion pictures (made by flow/layout_picture.py) |
| `tests/` | floorplan, scan shift and SLVT checks, and their bad inputs in `tests/cases/` |
