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

![Routed revision A, run fix-3: directory row on the north edge, buffer group south-east; grey is standard-cell density](runs/routed_fix3.png)

The design is **not signed off**. Revision A's database is run int-2's
routed database after two passes of the fix stage (run fix-3,
runs/fix_2.rst), which repair setup, hold, slew and slow clock leaves on
the extraction and route only the changed nets, every other net held.
Its sign-off run (runs/signoff_3.rst) ends SIGNOFF FAIL. Setup improved
from -77.4 to -28.6 ps (60 endpoints, the tracker's allocation paths),
hold from -23.6 to -2.1 ps (two scan-shift endpoints at FF), and the slew
and capacitance items now pass; equivalence with the synthesized
netlist, gate-level simulation, IR drop, power and the function checks
pass. The RTL item failed on this netlist (two outputs and 5,082
registers reported different, 40 registers without a partner), though
the equivalence item passes and the same synthesized netlist matched the
RTL in int-2's run; it has not been traced. But fix-3's wiring is
damaged: the fix stage extracted the database in the session that saved
it, and the extractor's reordering of the wires dropped the router's
patches (25,350 enclosures of V1 by M2 broken) and left ten wires 6 nm
short in the GDS; the routing rules also count 7,823 corner-spacing
markers, not traced one by one. The flow now extracts in a session of its own;
run fix-4 repeats the two passes with it and is not yet recorded.
Revision B (both ECOs on fix-3, run eco-5) has routed databases whose
sign-off runs pass equivalence and the frozen-layout check and carry the
same wiring errors (section Release 1.0).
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
| Core clock `clk` | 1.111 ns, setup at SS with OCV | -28.6 ps (60 endpoints, TNS -0.553 ns) in the sign-off run, the tracker's allocation paths (cluster AW skid and snoop agents into the entry state); not met. int-2 before the fix stage: -77.4 ps (469 endpoints) | fix-3 on int-2 (RTL of 6b667fb) |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | +146.3 / +678.7 ps (placed) | timing-place-3 |
| Hold at FF | met | -2.1 ps at FF (2 scan-shift endpoints, `u_tracker.snoop_cmd_agents[1]` into the next flop's SI) in the sign-off run; not met. int-2: -21.1 ps at FF, -23.6 ps at SS | fix-3 on int-2 |
| Outline | 1.3:1, long side west-east | 268.542 x 206.550 um die, core 1.3001:1, fixed at RTL freeze | signoff-2, 54d33f1 |
| Starting utilization | 46% | 46.01% | signoff-2, 54d33f1 |
| SLVT share | at most 35% of cells | 11.32% of 101,036 cells on the final database (tests/check_vt.py) | fix-3 on int-2 |
| Cells | about 50,000 planned; planned size corrected to the measured count | 90,009 at synthesis of the current RTL; 108,127 instances at global route | int-2, 6b667fb |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | signoff-2, 54d33f1 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload`, CI run of c34f5ea |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload`, CI run of c34f5ea |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency`, CI run of c34f5ea |
| Mutants | 85% caught | 86.7% (26 of 30), control logic 95% (19 of 20) | sign-off run of int-2, bench of c7c71c1 |
| Coverage | 90% of lines and branches | 99.6% / 98.9% | CI run of c34f5ea |
| Scan | 16 chains, every flop | 17,715 flops on 16 chains, shift simulated through every chain on the final database (tests/scan/check_scan_shift.py: 1,702 shift cycles, chains of 132 to 1,446 flops) | fix-3 on int-2 |
| Static IR drop | 3% per rail | 1.79% worst rail in the sign-off run (12.6 mV; an estimate: typical-only macro power); power 121.2 mW, 100.7 mW of it the macros | fix-3 on int-2 |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | A: SIGNOFF FAIL (setup and hold, clock-pin slew at TT and one port-skew register, the wiring: lvs gds/wires, drc rules, routing rules, and the RTL item), each in signoff/pending; figures in runs/signoff.csv. ECO 1 and B: runs stopped after equivalence, frozen layout and the drawing items had failed as for A (runs/signoff_3.rst) | fix-3 on int-2; eco-5 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(doc/), the three Murphi models (`make model`), the RTL of revision A
(frozen at 2227523, changed since for the gate enables, the allocation
pick and B-2, each with its reason in the commit), the testbench with its
reference model (twelve runs, coverage and mutants passing in CI), the
constraints of both modes, the flow to GDS with its placement and
floorplan checks, the clock-tree, routing and finishing hooks, the IR feed
points, and the own scan shift and SLVT checks. In the sign-off run of
fix-3 on the current RTL, size, structure, placement, grid, design,
crossings, equivalence with the synthesized netlist, macros, parasitics,
corners, power, IR drop, the constraint checks, the gate-level
simulation, the bench, coverage, mutants and the goals pass
(runs/signoff_3.rst).

Open, listed in signoff/pending or below:

- Setup of revision A, -28.6 ps on 60 endpoints after the fix stage: the
  tracker's allocation paths carry about 1,000 ps of logic (the AW ID
  compare as an OR tree, then the allocation pick), and the tracker
  entries' clock arrives 90 ps before the cluster port's skid registers.
  Each fix pass repairs to zero on estimated wires and loses 20 to 30 ps
  when its changed nets are routed around the held ones (runs/fix_2.rst).
  Next: repair to a margin of that size, cut the allocation cone's depth
  in the RTL, and balance the gated branches in the tree.
- Hold of revision A, -2.1 ps at FF on two scan-shift endpoints.
- The wiring of fix-3 (runs/signoff_3.rst, section 3): fix.tcl extracted
  in the session that saved the database, and the extractor's reordering
  of the wires dropped the router's patches and shortened ten wire ends
  (lvs gds/wires, drc rules, routing rules). The flow now extracts in a
  session of its own (flow/extract.tcl); run fix-4 repeats the fix stage
  with it and has no sign-off run yet.
- The held-net route leaves wires that the router does not check against
  cells placed under them (two shorts of ECO 2 in run eco-5) nor for
  corner spacing (two violations of ECO 1 in run eco-4). Nets over new,
  moved or resized cells are now routed with the changed ones, and
  flow/route_again.tcl takes a sign-off routing check's list; neither has
  a complete run yet.
- `make signoff` from a clean checkout has not been run or timed in one
  piece. Run int-2's stages add up to about 3 hours 20 minutes (synthesis
  to placement 19 minutes, the tree 20, global route 4, detailed route 98
  on 11 threads at 26.2 GB, finishing 9), the two fix passes to about 70
  minutes with their finishing steps, each ECO route to 12 to 15 minutes,
  and each sign-off run to about an hour (three side by side).
- Clock-pin slew at TT (14 register clock pins over 60 ps in fix-3, worst 146.4 ps, against 111 in int-2; and `u_mem_reset.second_stage` 58.6 ps after the mean of the `mem_clk` port registers, against 55.6 ps): the fix stage splits the slow
  leaves of small gated branches (31 and 9 leaves in fix-3's passes). The
  gated branches are balanced only by gate delay strings.
- Review rows V-1 to V-4 (serious) from the review of the changed AW
  ordering rule are open, V-4 a hang with every agent rule followed, and
  row B-4 (a read that returns a later WriteBack's data at random seed 3
  with the copyback rule obeyed) needs a decision in interface section 9.
  `aw_held_hang` sends traffic that the new rule forbids and still hangs
  (`make -C tb expect-fail`).
- The first ECO's margin. On fix-3's final database (OpenROAD, SS, its
  extraction) the worst path from the `cl_ar*` ports has +5.8 ps, and the
  worst from the cluster port's AR registers into the tracker -6.8 ps, one
  of the open allocation paths. ECO 1's own stall paths had +281.1 ps at
  global route in run eco-5 (runs/eco_4.rst).
- Both ECOs. Their scripts now route the touched nets with every other
  net held: on fix-3, ECO 1 added 3 cells and routed 12 nets in 46
  seconds of detailed routing, ECO 2 61 cells and 104 nets, none moved,
  with no router violation (run eco-5, runs/eco_4.rst). Their sign-off
  runs pass `equiv` and `frozen`, and were stopped once the drawing items
  had failed as for A; ECO 2 also had two shorts into or across its new
  cells and seven nets with open parasitics. ECO 2 alone on revision A
  (configuration `rosefinch_ha_eco2_alone`) has not been routed to the
  end. No view of revision B has been built; those of revision A were
  built on fix-3 (`make views`, all nine files).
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

## Release 1.0

Release 1.0 is **not declared**: neither revision is signed off, and the
databases of this commit carry the drawing errors above.

- Revision A is the RTL of this repository built by the flow (`make
  fix`: the flow's routed database and the two fix passes).
- Revision B is revision A with ECO 1 (cluster reads and prefetches held
  back while four or fewer general-pool entries are free) and ECO 2 (a
  sticky directory parity status at offset 0x014 of the register port,
  ORed into the interrupt), each a script on the routed database with
  its RTL and test patch in eco/ (doc/revision_b.rst). ECO 1 is not yet
  approved by the processor team; without it, revision B is ECO 2 on
  revision A (doc/integration.rst, section 10.3).

| Target | Revision A (fix-3) | Revision B (eco-5) |
|---|---|---|
| Setup at SS, `clk` | -28.6 ps, 60 endpoints | -28.8 ps, 61 endpoints |
| Hold at FF | -2.1 ps, 2 endpoints | -2.1 ps, 2 endpoints |
| Cells added by the ECOs, cells moved | - | 3 + 61, none moved (`frozen` passes) |
| Equivalence | with the synthesized netlist passes; the RTL item fails, not traced | passes for ECO 1 and for B against their patched RTL; RTL item not reached |
| Wiring (LVS gds/wires, DRC, routing rules) | fails: the reordered wires lost the router's patches, 25,350 enclosures of V1 by M2 and 1,579 other DRC markers, 7,823 corner-spacing markers, ten wires 6 nm short | LVS gds/wires fails as A (DRC and routing not reached); B also two shorts |
| Sign-off | SIGNOFF FAIL | runs stopped after the items above |

The figures are from the sign-off runs of runs/signoff_3.rst, on this
commit's scripts as recorded there.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator 5, Icarus Verilog and, for `make model`, the Debian
package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage, beside the flow through placement, its placement and floorplan checks and `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS, the fix stage, both ECOs and ECO 2 alone, the sign-off runs of the four configurations (three side by side), scan shift simulation and SLVT share on each database, and the four-state check |
| `make place` | synthesis, floorplan, placement and the placement checks |
| `make fix` | revision A's final database: two passes of the fix stage on the routed database (flow/fix.tcl, each after an extraction in its own session and followed by up to two routes of the nets left in a violation), then the finishing steps (runs/fix_2.rst) |
| `make views` | the hand-off views of a finished database under build/views (runs/views_1.rst) |
| `make bench` | the sign-off command's design and bench checks |
| `make eco-bench` | the bench of revision A with ECO 1, with both ECOs and with ECO 2 alone, in patched copies, and the new cases against revision A's RTL |
| `make eco-synth`, `make eco-flop-names` | synthesis of the three patched copies, and the check that every register of revision A keeps its name in each |
| `make eco1-grt`, `make eco2-grt`, `make eco2-alone-grt`, `make eco-equiv` | the ECO scripts through global route, and the equivalence item of both ECO configurations (runs/eco_2.rst) |
| `make eco1-route`, `make eco2-route`, `make eco2-alone-route` | the ECO scripts through the route of their changed nets, every other net held, and the finishing steps (runs/eco_4.rst) |
| `make model` | the three Murphi models, outside CI |
| `make -C tb run` | the twelve bench runs in an own Verilator build |

`build/` is where every result goes; it may be a link to a cache folder.
The CI run on a clean checkout of commit 7b32cb7 took 19.5 minutes on 15
cores beside a sign-off run, most of it synthesis, floorplan repair and
timing-driven placement of the full-size netlist.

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
