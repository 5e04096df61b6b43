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

![Routed revision A, run fix-5, whose wiring fix-6 keeps: directory row on the north edge, buffer group south-east; grey is standard-cell density](runs/routed_fix5.png)

The design is **not signed off**. Revision A's database is run int-2's
routed database after the fix stage (`make fix`): three passes that
repair setup, hold, slew and slow clock leaves on the extraction and
route only the changed nets with every other net held, and one round in
which the router's rule check reads the released wiring and both nets of
each pair that it finds are routed again (runs/fix_2.rst, section 7).
Run fix-5 ran it in 70 minutes plus 7 for the finishing steps. Its whole
sign-off run (runs/signoff_5.rst) ends SIGNOFF FAIL with 23 groups
passing, the RTL item and the clock group among them (clock-pin slew
48.4 ps at worst, 114.5 ps in fix-4). Setup at SS is -31.4 ps on 13
endpoints and hold at FF -6.0 ps on 5 fabric snoop-data inputs, both
worse than fix-4's -17.3 and -1.3 ps, since each reroute loses the
repair's margin and a split clock leaf came late. The routing rules have
578 markers and the DRC sample 166, each between a net that the fix
stage routed and one that it held: the router does not check corner and
end-of-line spacing against held wiring, so the rule check's round took
the router's pairs from 851 only to 581. Revision B (both ECOs on
fix-5, run eco-7) passes equivalence, LVS and the frozen-layout check
(section Release 1.0).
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
| Core clock `clk` | 1.111 ns, setup at SS with OCV | +4.3 ps in the sign-off run of fix-6 (worst path `u_tracker.snoop_cmd_valid` to `u_tracker.mem_cmd_ptr[1]`); met. fix-5: -31.4 ps (13 endpoints); int-2 before the fix stage: -77.4 ps (469 endpoints) | fix-6 on int-2 (RTL of 6b667fb, flow of ae06804) |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | +146.3 / +678.7 ps (placed) | timing-place-3 |
| Hold at FF | met | +1.7 ps at FF in the sign-off run of fix-6 (a fabric snoop-data input); met. fix-5: -6.0 ps (5 endpoints); int-2: -21.1 ps at FF, -23.6 ps at SS | fix-6 on int-2 |
| Outline | 1.3:1, long side west-east | 268.542 x 206.550 um die, core 1.3001:1, fixed at RTL freeze | signoff-2, 54d33f1 |
| Starting utilization | 46% | 46.01% | signoff-2, 54d33f1 |
| SLVT share | at most 35% of cells | 11.39% of 101,047 cells on the final database (tests/check_vt.py) | fix-6 on int-2 |
| Cells | about 50,000 planned; planned size corrected to the measured count | 90,009 at synthesis of the current RTL; 108,127 instances at global route | int-2, 6b667fb |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | signoff-2, 54d33f1 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload`, CI run of c34f5ea |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload`, CI run of c34f5ea |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency`, CI run of c34f5ea |
| Mutants | 85% caught | 86.7% (26 of 30), control logic 95% (19 of 20) | sign-off run of int-2, bench of c7c71c1 |
| Coverage | 90% of lines and branches | 99.6% / 98.9% | CI run of c34f5ea |
| Scan | 16 chains, every flop | 17,715 flops on 16 chains, shift simulated through every chain on the final database (tests/scan/check_scan_shift.py: 1,702 shift cycles, chains of 132 to 1,446 flops) | fix-6 on int-2 |
| Static IR drop | 3% per rail | 1.79% worst rail in the sign-off run (VSS, 12.6 mV; VDD 1.72%; an estimate: typical-only macro power); power 121.2 mW at TT on the workload run | fix-6 on int-2 |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | A: fix-6's whole run SIGNOFF FAIL, 25 groups pass; DRC and routing rules open in signoff/pending, and slack failed only on the two pending rows that the run showed to be stale, now removed (runs/signoff_6.rst). B on fix-6: see section Release 1.0 | fix-6 on int-2 |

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

- Setup and hold of revision A are met in the sign-off run of fix-6
  (+4.3 ps at SS, +1.7 ps at FF). The fix stage now ends with swaps
  between a cell's RVT, LVT and SLVT twins on the extraction of its
  routing, which change no wire (runs/fix_2.rst, section 8). The tracker's
  allocation paths still carry about 1,000 ps of logic, so their margin
  is small, and the allocation cone's depth in the RTL is not cut.
- DRC (166 markers in the sample) and routing rules (578) of fix-5 and
  fix-6, which have the same wiring, 145 and 665 in fix-4, between nets
  that the fix stage routed and nets that it held: the router does not check every rule (corner and end-of-line
  spacing, some metal spacing) against held wiring (runs/signoff_4.rst,
  runs/signoff_5.rst). In fix-5 the router's rule check finds
  them after the route and a round routes both nets of each pair again:
  851 pairs before it and 581 after (runs/fix_2.rst, section 7). A route
  of the pairs with the other nets unheld and without guides, which the
  router checks against every rule (`make fix-repair`), took 45 minutes
  for its first iteration and was stopped; not concluded. A second round
  of the rule check (trial fix-5b) left 9 router violations after seven
  iterations and was ended by the kernel at 47.7 GB in the eighth, with
  nothing else of size running (runs/fix_2.rst, section 8).
- fix-3's wiring (runs/signoff_3.rst, section 3): fix.tcl extracted in
  the session that saved the database, and the reordering dropped the
  router's patches; fixed in the flow (flow/extract.tcl) and gone in
  fix-4.
- The RTL item failed in fix-3's whole sign-off run (2 outputs, 5,082
  registers reported different, 40 registers without a partner), passes
  alone on the same database (659 s) and on fix-4 (661 s), and passes in
  fix-5's whole run beside one other sign-off run. The
  item's register-matching search stops after a fixed span of wall-clock
  time, and in the whole run, three runs side by side, its first
  comparison took 54 minutes against 4 alone (runs/signoff_4.rst,
  section 4). Its pending row is removed.
- Revision B on fix-6 (runs/signoff_6.rst, section 2). ECO 2's new
  flops now carry revision A's escaped names and its event inverters are
  INVx2, which closes eco-7's partial parasitics, the power and IR stop
  and the scan-in slew pin. B passes frozen, equivalence, LVS,
  electrical, parasitics, slack, power, IR, the bench, the gate-level
  simulation, the RTL item and mutants (26 of 30, survivor 15 now caught
  by `ar_id_full`), and misses DRC (168 markers) as A. Its routing group
  did not end, because the kernel ended a tile of the rule check for
  memory. Run alone, it counts 594 markers (592 in eco-7). runs/signoff.csv now has B's row. ECO 1 on fix-6 ends with 27
  groups passing and misses routing (581), DRC and its record row (not
  run with `--record`).
- `make signoff` from a clean checkout has not been run or timed in one
  piece. Run int-2's stages add up to about 3 hours 20 minutes (synthesis
  to placement 19 minutes, the tree 20, global route 4, detailed route 98
  on 11 threads at 26.2 GB, finishing 9), the fix stage to 77 minutes
  (fix-5), each ECO route to 11 to 15 minutes, and each sign-off run to
  one or two hours (three side by side).
- The gated branches of the tree are balanced only by gate delay
  strings. Clock-pin slew at TT passes in fix-5 (48.4 ps at worst, 9
  pins over 60 ps in fix-4), since the fix stage now moves each slow
  leaf's buffer to its registers.
- Review rows V-1 to V-4 (serious) from the review of the changed AW
  ordering rule are open, V-4 a hang with every agent rule followed, and
  row B-4 (a read that returns a later WriteBack's data at random seed 3
  with the copyback rule obeyed) needs a decision in interface section 9.
  `aw_held_hang` sends traffic that the new rule forbids and still hangs
  (`make -C tb expect-fail`).
- A read that took dirty data from a snoop is answered OKAY although a
  memory reset drops its write of that data, where interface section 9
  asks for SLVERR. Bench case `mem_reset_drain` lets the full staging
  registers drain and lowers `mem_rst_n` 0 to 19 cycles later. At 1 to 8
  cycles the read has no R beat yet when the reset falls, its line never
  reaches memory, and it completes with OKAY on both ports, so the case
  fails (`make -C tb expect-fail`). At 0 cycles, and with the write still
  queued (`mem_reset_dirty`, inside the `csr_slverr` run), it gets SLVERR.
- The first ECO's margin. On fix-3's final database (OpenROAD, SS, its
  extraction) the worst path from the `cl_ar*` ports has +5.8 ps, and the
  worst from the cluster port's AR registers into the tracker -6.8 ps, one
  of the open allocation paths. ECO 1's own stall paths had +281.1 ps at
  global route in run eco-5 (runs/eco_4.rst).
- Both ECOs. Their scripts route the touched nets and the routed nets
  over their new cells with every other net held: on fix-6, ECO 1 added
  3 cells and ECO 2 61, none moved before the route, with no router
  violation (run eco-8). ECO 2 alone on revision A passed the first 18
  groups of its run on fix-6, electrical, parasitics, slack, power and IR
  among them, and the run was stopped there for memory. The views of A
  and B were built on fix-5 (run views-2, runs/views_1.rst, section 7)
  and not again on fix-6.
- Four of the 30 mutants of the current draw survive (86.7%, bar 85%).
  Mutants 6 and 19 force bit 0 of a two-bit sum that is compared with 1,
  which reads only bit 1, in the memory interface's `rd_ready_q` and the
  register port's `awready`. The proof tests/proofs/prove_ready_counts.sh
  (`make proofs`) shows with yosys that every register and output of each
  mutated module keeps the original's value, and it fails on both modules
  when bit 1 is forced instead. Mutant 7 lets the fabric port's unsupported
  reads wait for their directory bank, and mutant 20 changes the order in
  which finished tracker entries retire. Neither moves a stated figure
  (specification, section 6). Hand-made copies of both pass the twelve
  bench runs, and their `test=latency` and `test=workload` logs equal the RTL's
  to the cycle. Of the 20 control-logic mutants
  19 are caught in the sign-off run of int-2. The survivor is 104 (a lost
  reset of one entry's memory-write flag). Mutant 106 (one entry of the
  fabric port's AW ID table forgotten by the registered ID checks) is now
  caught by the deep AW ID case. Mutant 95 (the absorption search's found
  flag) changes a register that is read only while an entry waits for its
  own W data, which no searching entry does; the check set it aside in
  the last run, proved it equivalent in an earlier one and left it
  undecided in another.
- Mutant 15 of B's draw (bit 13 of the cluster port's AR ID table read
  inverted) lets a read pass an older read of its ID. Under ECO 1 the
  cluster keeps at most 14 reads, so only the fourteenth takes that entry,
  and the deep AR ID case's repeat of its ID waited for the pool until
  every snoop was answered at once. The case `ar_id_full` in `test=order`
  (also run alone as `test=ar_id_full`) answers the snoops one at a time,
  and fails on hand-made copies of the mutant on A's and on B's RTL. In
  B's sign-off run on fix-6 the mutant is caught (26 of 30).
- The planned cell count of the architecture plan (50,000) is exceeded by
  more than 1.8 times; the specification gives the measured count and why.
- The SRAM powers in the IR and power checks (8.55 and 8.05 mW per macro
  from the typical-only models) are above the specification's 6 and 3 mW.

## Release 1.0

Release 1.0 is **not declared**: neither revision is signed off. The
best databases are those of run fix-6 (revision A) and of both ECOs on
it (revision B, run eco-8). Timing, power and IR pass for both, and the
DRC and routing-rule markers between routed and held nets remain. The
views were built on fix-5 (run views-2) and not again on fix-6.

- Revision A is the RTL of this repository built by the flow (`make
  fix`: the flow's routed database, three fix passes, one round of the
  router's rule check and the threshold-voltage swaps).
- Revision B is revision A with ECO 1 (cluster reads and prefetches held
  back while four or fewer general-pool entries are free) and ECO 2 (a
  sticky directory parity status at offset 0x014 of the register port,
  ORed into the interrupt), each a script on the routed database with
  its RTL and test patch in eco/ (doc/revision_b.rst). ECO 1 is not yet
  approved by the processor team; without it, revision B is ECO 2 on
  revision A (doc/integration.rst, section 10.3), which was routed on
  fix-6.

The following table gives both revisions' figures from their sign-off
runs on fix-6, from a checkout of commit ae06804 (runs/signoff_6.rst).

| Target | Revision A (fix-6) | Revision B (both ECOs on fix-6, eco-8) |
|---|---|---|
| Setup at SS, `clk` | +4.3 ps | +4.3 ps |
| Hold at FF | +1.7 ps | +1.7 ps |
| Cells added by the ECOs, cells moved | - | 3 + 61, none moved before the route (`frozen` passes) |
| Equivalence, RTL item | pass | pass, against the patched RTL |
| LVS | passes | passes |
| DRC, routing rules | 166 DRC markers in the sample, 578 routing-rule markers | 168 DRC markers; 594 routing-rule markers (the routing group run alone, since the whole run's check was ended by the kernel) |
| Electrical, parasitics | pass | pass |
| Power, IR drop | 121.2 mW, 1.79% | 119.2 mW, 1.78% |
| Mutants | pass | 26 of 30, pass |
| Sign-off | SIGNOFF FAIL, 25 groups pass | SIGNOFF FAIL, 27 groups pass (DRC, and routing ended by the kernel; 594 markers run alone) |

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
| `make fix` | revision A's final database: three passes of the fix stage on the routed database (flow/fix.tcl, each after an extraction in its own session and followed by up to two routes of the nets left in a violation), one round of the router's rule check whose pairs are routed again, threshold-voltage swaps for setup and hold that change no wire (flow/vt_swap.tcl, flow/vt_apply.tcl), then the finishing steps (runs/fix_2.rst) |
| `make fix-vt` | the swaps and the finishing steps again from the fix stage's cleaned routing (5_8_vt_start) |
| `make fix-repair` | trial: the rule check's pairs routed with no net held (flow/route_repair.tcl), not part of `make fix` |
| `make views` | the hand-off views of a finished database under build/views (runs/views_1.rst) |
| `make bench` | the sign-off command's design and bench checks |
| `make eco-bench` | the bench of revision A with ECO 1, with both ECOs and with ECO 2 alone, in patched copies, and the new cases against revision A's RTL |
| `make eco-synth`, `make eco-flop-names` | synthesis of the three patched copies, and the check that every register of revision A keeps its name in each |
| `make eco1-grt`, `make eco2-grt`, `make eco2-alone-grt`, `make eco-equiv` | the ECO scripts through global route, and the equivalence item of both ECO configurations (runs/eco_2.rst) |
| `make eco1-route`, `make eco2-route`, `make eco2-alone-route` | the ECO scripts through the route of their changed nets, every other net held, and the finishing steps (runs/eco_4.rst) |
| `make model` | the three Murphi models, outside CI |
| `make proofs` | the yosys proofs that mutants 6 and 19 change no register, then the same proofs with bit 1 forced, which must fail |
| `make -C tb run` | the twelve bench runs in an own Verilator build |

`build/` is where every result goes; it may be a link to a cache folder.
The CI run on a clean checkout of commit e19360e took 18.0 minutes on 15
cores beside one sign-off run, most of it synthesis, floorplan repair and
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
| `tests/` | floorplan, scan shift and SLVT checks with their bad inputs in `tests/cases/`, and the mutant proofs in `tests/proofs/` |
