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

![Routed revision A, run int-2: directory row on the north edge, buffer group south-east; grey is standard-cell density](runs/routed_int2.png)

The design is **not signed off**. Run int-2 took the current RTL and flow
from a clean build folder to GDS, with the detailed route at zero
violations, and the whole sign-off run on it ended SIGNOFF FAIL with five
items open, each in signoff/pending: setup -77.4 ps (469 endpoints), hold
-23.6 ps (two fabric ID pins), 111 clock pins over 60 ps of slew at TT,
45 scan-in pins over the slew limit and one reset flop over its
capacitance. Routing, LVS, DRC, IR drop (1.72%), equivalence, gate-level
simulation and the function checks pass (runs/int_2.rst). The fix stage
on the routed database repaired setup to +0.1 ps and hold to +16.4 ps,
but its reroute failed, so those repairs are not in a GDS yet. Both ECOs
(revision B) pass equivalence on a copy of int-2's global route
(runs/eco_2.rst) and are not yet routed in detail.
[runs/congestion_int2.png](runs/congestion_int2.png) is the global-route
congestion of int-2, and [runs/ir_vdd_feeds.png](runs/ir_vdd_feeds.png)
the VDD drop of run ir-1 with the feeds and straps drawn over it.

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
| Core clock `clk` | 1.111 ns, setup at SS with OCV | -77.4 ps (469 endpoints, TNS -5.74 ns) in the sign-off run, led by the tracker state into its lookup register and the SRAM write-mask inputs; not met. Placed -3.9 ps (ideal clocks), -0.5 ps after the tree and its repair, +0.1 ps after the fix stage's repairs on the routed database (not rerouted) | int-2, 6b667fb |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | +146.3 / +678.7 ps (placed) | timing-place-3 |
| Hold at FF | met | -21.1 ps at FF, -23.6 ps at SS (2 endpoints, `fb_awid[3]` and `fb_awid[5]` into their input register) in the sign-off run, with 4,090 delay cells (12,339 in signoff-2); not met | int-2, 6b667fb |
| Outline | 1.3:1, long side west-east | 268.542 x 206.550 um die, core 1.3001:1, fixed at RTL freeze | signoff-2, 54d33f1 |
| Starting utilization | 46% | 46.01% | signoff-2, 54d33f1 |
| SLVT share | at most 35% of cells | 11.19% of 100,651 cells, 8.7% of cell area, on the final database (tests/check_vt.py) | int-2, 6b667fb |
| Cells | about 50,000 planned; planned size corrected to the measured count | 90,009 at synthesis of the current RTL; 108,127 instances at global route | int-2, 6b667fb |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | signoff-2, 54d33f1 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload`, CI run of c34f5ea |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload`, CI run of c34f5ea |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency`, CI run of c34f5ea |
| Mutants | 85% caught | 86.7% (26 of 30), control logic 95% (19 of 20) | sign-off run of int-2, bench of c7c71c1 |
| Coverage | 90% of lines and branches | 99.6% / 98.9% | CI run of c34f5ea |
| Scan | 16 chains, every flop | 17,715 flops on 16 chains, shift simulated through every chain on the final database (tests/scan/check_scan_shift.py: 1,702 shift cycles, chains of 132 to 1,446 flops) | int-2, 6b667fb |
| Static IR drop | 3% per rail | VDD 1.72%, VSS 1.79% in the sign-off run (an estimate: typical-only macro power) | int-2, 6b667fb |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | A: SIGNOFF FAIL, open items slack, clocks (slew at TT) and electrical (slew, capacitance), each in signoff/pending; figures in runs/signoff.csv. B: equivalence only | int-2, 6b667fb; eco-2 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(doc/), the three Murphi models (`make model`), the RTL of revision A
(frozen at 2227523, changed since for the gate enables, the allocation
pick and B-2, each with its reason in the commit), the testbench with its
reference model (twelve runs, coverage and mutants passing in CI), the
constraints of both modes, the flow to GDS with its placement and
floorplan checks, the clock-tree, routing and finishing hooks, the IR feed
points, and the own scan shift and SLVT checks. In the sign-off run of
signoff-2, structure, crossings, equivalence with the synthesised netlist
and the RTL, power, corners, parasitics and the constraint checks pass,
and the gate-level simulation passes on both netlists since the
core-reset test fix. These have not been run again on the current RTL
beyond CI.

Open, listed in signoff/pending or below:

- Setup, hold and slew of revision A (signoff/pending). The fix stage on
  the routed database (flow/eco.tcl) repairs setup to +0.1 ps and hold to
  +16.4 ps at SS, but its reroute of the 1,477 changed nets failed: the
  detailed router counted 1.28 million violations with the other nets
  still wired and ran out of memory at 29.8 GB (runs/int_2.rst, section
  5). The reroute must become incremental. Until then `make eco` is not
  part of `make signoff`.
- Clock-pin slew at TT on the leaves of small gated branches (111 pins
  over 60 ps, worst 145.9 ps), which the fix stage splits, and scan-in
  wires and a moved reset flop made after placement repair, which
  cts_post.tcl now repairs (0 slew and capacitance violations after the
  tree in run int-2c, at placement estimates only). The
  gated branches are balanced only by gate delay strings (115 ps of setup
  skew in `clk`), and hold needs 4,090 delay cells, not the tenth aimed at.
- `make signoff` from a clean checkout has not been timed in one piece.
  Run int-2's stages add up to about 3 hours 20 minutes on this machine:
  synthesis to placement 19 minutes, the tree 20, global route 4, the
  detailed route 98 on 11 threads (26.2 GB), finishing 9 and the sign-off
  run 61.
- Review rows V-1 to V-4 (serious) from the review of the changed AW
  ordering rule are open, V-4 a hang with every agent rule followed, and
  row B-4 (a read that returns a later WriteBack's data at random seed 3
  with the copyback rule obeyed) needs a decision in interface section 9.
  `aw_held_hang` sends traffic that the new rule forbids and still hangs
  (`make -C tb expect-fail`).
- The first ECO's margin: its new stall paths into the hazard check have
  +72.6 ps at global route in run eco-2; not yet measured on a routed ECO
  database.
- Both ECOs. Their specification (doc/revision_b.rst), RTL and test
  patches and scripts exist, and `make eco-bench` passes. On a copy of
  int-2's global route (run eco-2, runs/eco_2.rst) ECO 1 adds 3 cells and
  ECO 2 61, none moved, and `signoff run --only equiv` passes for both
  against the patched RTL synthesised again with `-nordff`, as do `rtl`
  and `frozen`. The scripts now go on to a detailed route (`make
  eco1-route`), but on int-2's routed database the router reworked the
  whole die and still had 1,663 violations after two iterations and an
  hour on 6 threads (run eco-3, runs/eco_3.rst), so no ECO has a final
  database or a full sign-off run yet.
- Four of the 30 mutants of the current draw survive (86.7%, bar 85%):
  7 and 20 change only timing that the ports do not show (specification,
  section 6), 19 changes no logic (bit 0 of a two-bit count that only bit
  1 decides), and 6 (a bit of the memory interface's read count) has
  neither a test nor a proof in the tree. Of the 20 control-logic mutants
  19 are caught in the sign-off run of int-2. The survivor is 104 (a lost
  reset of one entry's memory-write flag). Mutant 106 (one entry of the
  fabric port's AW ID table forgotten by the registered ID checks) is now
  caught by the deep AW ID case. Mutant 95 (the absorption search's found
  flag) changes a register that is read only while an entry waits for its
  own W data, which no searching entry does; the check set it aside in
  the last run, proved it equivalent in an earlier one and left it
  undecided in another.
- The planned cell count of the architecture plan (50,000) is exceeded by
  more than 1.8 times; the specification gives the measured count and why.
- The SRAM powers in the IR and power checks (8.55 and 8.05 mW per macro
  from the typical-only models) are above the specification's 6 and 3 mW.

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
| `make views` | the hand-off views of a finished database under build/views (runs/views_1.rst) |
| `make bench` | the sign-off command's design and bench checks |
| `make eco-bench` | the bench of revision A with ECO 1, with both ECOs and with ECO 2 alone, in patched copies, and the new cases against revision A's RTL |
| `make eco-synth`, `make eco-flop-names` | synthesis of the three patched copies, and the check that every register of revision A keeps its name in each |
| `make eco1-grt`, `make eco2-grt`, `make eco2-alone-grt`, `make eco-equiv` | the ECO scripts through global route, and the equivalence item of both ECO configurations (runs/eco_2.rst) |
| `make model` | the three Murphi models, outside CI |
| `make -C tb run` | the twelve bench runs in an own Verilator build |

`build/` is where every result goes; it may be a link to a cache folder.
A CI run took 24 minutes on 15 cores (commit c34f5ea), most of it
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
