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

The design is **not signed off**. Revision A was taken to a GDS once (run
signoff-2), with detailed routing stopped after two iterations, and the
complete sign-off run on that database ended with every miss in
signoff/pending. Since then the clock-gate enables come from registers,
the B-2 hang is fixed for agents that follow a new issue rule, the ports'
ID checks are registered a cycle ahead, and setup is repaired after the
tree. Run int-2 took the current RTL and flow to -0.5 ps of setup after
the tree and -88.0 ps at global route (-169.8 ps in int-1, -263.1 ps in
signoff-2), with no overflow, and is in detailed routing
(runs/int_2.rst). With the feeds moved onto the strap crossings, the IR
check passes at 1.72% (VDD) on the signoff-2 database. Both ECOs
(revision B) pass equivalence on a copy of int-2's global route
(runs/eco_2.rst) and are not yet routed in detail.
[runs/congestion_int1.png](runs/congestion_int1.png) is the global-route
congestion of int-1, and [runs/ir_vdd_feeds.png](runs/ir_vdd_feeds.png)
the VDD drop with the feeds and straps drawn over it.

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
| Core clock `clk` | 1.111 ns, setup at SS with OCV | placed -3.9 ps, TNS -8 ps (ideal clocks); -0.5 ps after the tree and its repair, -88.0 ps (TNS -15.4 ns) at global route, led by the SRAM write-mask inputs; not met. Sign-off run of signoff-2: -251.4 ps | int-2, 6b667fb; signoff-2, 3071372 |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | +146.3 / +678.7 ps (placed) | timing-place-3 |
| Hold at FF | met | -25.1 ps at global route (2 endpoints, `fb_awid` into its input register) with 4,090 delay cells; -42.5 ps in the sign-off run of signoff-2 with 12,339 | int-2, 6b667fb; signoff-2, 3071372 |
| Outline | 1.3:1, long side west-east | 268.542 x 206.550 um die, core 1.3001:1, fixed at RTL freeze | signoff-2, 54d33f1 |
| Starting utilization | 46% | 46.01% | signoff-2, 54d33f1 |
| SLVT share | at most 35% of cells | 9.67% of 114,680 cells at global route (tests/check_vt.py) | signoff-2, 54d33f1 |
| Cells | about 50,000 planned; planned size corrected to the measured count | 90,009 at synthesis of the current RTL; 108,127 instances at global route | int-2, 6b667fb |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | signoff-2, 54d33f1 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload`, CI run of c34f5ea |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload`, CI run of c34f5ea |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency`, CI run of c34f5ea |
| Mutants | 85% caught | 86.7% (26 of 30), control logic 85% (17 of 20) | `signoff run --only mutants` on the working tree of this commit |
| Coverage | 90% of lines and branches | 99.6% / 98.9% | CI run of c34f5ea |
| Scan | 16 chains, every flop | 17,684 flops on 16 chains (placement check); shift simulated on the ci-place-2 database (tests/scan/check_scan_shift.py) | signoff-2 placement; ci-place-2, 4c52a35 |
| Static IR drop | 3% per rail | VDD 1.72%, VSS 1.79% with the feeds on the M8-M9 crossings, on the signoff-2 database with the current grid (an estimate, typical-only macro power); 5.12% and 3.01% in the sign-off run of signoff-2 | ir-1, 5087b40; signoff-2, 3071372 |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | SIGNOFF FAIL on the routed database, every miss in signoff/pending, figures in runs/signoff.csv | signoff-2, 3071372 |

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

- Setup. After the tree and its repair the worst path is -0.5 ps, and at
  global route -88.0 ps over the SRAM write-mask inputs and the tracker's
  state, which the flow does not repair there (run int-2,
  runs/int_2.rst). The fix stage on the routed database now repairs setup
  as well, and has not run on int-2 yet. The gated branches are still
  balanced only by gate delay strings (115 ps of setup skew in `clk`).
- Hold at FF needs 4,090 delay cells after the tree (12,339 in
  signoff-2), not the tenth that was aimed at, and two fabric ID pins miss
  by 21.5 ps.
- Detailed routing has not run on the current flow. Its memory is halved
  by coarser routing windows (runs/drt_memory.rst), and it now runs to the
  router's own end, but no route has converged yet, so routing, LVS and
  DRC of a GDS cannot pass yet. The fix round on the routed database
  (`make eco`, runs/eco_1.rst) is not part of `make signoff`.
- Clock-pin slew at TT on the leaves of small gated branches (65 pins over
  60 ps in run cts-3); the scan-enable tree sized by load has been checked
  on a placed database only.
- IR drop passes the ir check at 1.72% and 1.79% on the database of
  signoff-2 with the current grid (runs/ir_1.rst); the pending row stays
  until a full run confirms it.
- Review rows V-1 to V-4 (serious) from the review of the changed AW
  ordering rule are open, V-4 a hang with every agent rule followed, and
  row B-4 (a read that returns a later WriteBack's data at random seed 3
  with the copyback rule obeyed) needs a decision in interface section 9.
  `aw_held_hang` sends traffic that the new rule forbids and still hangs
  (`make -C tb expect-fail`).
- The first ECO's margin on the cluster AR input of the hazard check has
  not been measured since timing-place-3.
- Both ECOs. Their specification (doc/revision_b.rst), RTL and test
  patches and scripts exist, and `make eco-bench` passes. On a copy of
  int-2's global route (run eco-2, runs/eco_2.rst) ECO 1 adds 3 cells and
  ECO 2 61, none moved, and `signoff run --only equiv` passes for both
  against the patched RTL synthesised again with `-nordff`, as do `rtl`
  and `frozen`. Detailed routing of the changed nets, and so the final
  databases and the full sign-off runs of both, are not written yet.
- Four of the 30 mutants of the current draw survive (86.7%, bar 85%):
  7 and 20 change only timing that the ports do not show (specification,
  section 6), 19 changes no logic (bit 0 of a two-bit count that only bit
  1 decides), and 6 (a bit of the memory interface's read count) has
  neither a test nor a proof in the tree. Of the 20 control-logic mutants
  17 are caught (bar 14) in the check run on commit e9a6df0's tree. The
  survivors are 104 (a lost reset of one entry's memory-write flag), 106
  (one entry of the fabric port's AW ID table forgotten by the registered
  ID checks), which the deep AW ID case added since catches at every
  entry of both ports in hand-made copies, and 95 (the absorption
  search's found flag). 95 changes a register that is read only while an
  entry waits for its own W data, which no search entry does; the check
  proved it equivalent in one run and left the proof undecided in the
  next.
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
