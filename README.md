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

![Routed revision A, run fix-7, on fix-5's cells and places: directory row on the north edge, buffer group south-east; grey is standard-cell density](runs/routed_fix5.png)

Revision A is signed off: the whole sign-off run of run fix-7's final
database ends SIGNOFF PASS with 28 groups passing (runs/signoff_7.rst).
Its database is run int-2's routed database after the fix stage (`make
fix`). Three passes repair setup, hold, slew and slow clock leaves on the
extraction and route the changed nets with every other net held. The
whole fixed netlist is then routed once more with no net held, which ended
with no router violation in 71 minutes, and threshold-voltage swaps that
change no wire take setup to +5.1 ps at SS and hold to +2.8 ps at FF
(runs/fix_3.rst). Run fix-7 made that last part from fix-5's passes
(`make fix-reroute`). One `make signoff` from a clean checkout has not
been run. The ECO databases are routed again as whole netlists too. On
that route ECO 1 ends SIGNOFF PASS with 29 groups passing (run eco-10,
runs/signoff_8.rst). Revision B (both ECOs) sizes its marginal drivers
ahead of the route, so that no net is routed again with others held, and
ends SIGNOFF PASS with 29 groups passing (run eco-11, runs/eco_6.rst,
runs/signoff_9.rst). Release 1.0 is declared on these three databases
(section Release 1.0).

The RTL of this commit carries mends at the ports that came after those
databases. WriteBack, WriteClean and Evict with AWDOMAIN 00 are
unsupported and answered with SLVERR. A read whose snoop passed dirty data
completes only once the controller has taken that data's write, so a
memory reset before then gives SLVERR. A write anywhere behind a request
whose snoop of the write's own agent cannot issue goes ahead of that
request, one write at a time and absorbed copybacks included. A write of a
line under eviction goes ahead of the eviction while the eviction has
issued no snoop. A WriteNoSnoop, WriteUnique or WriteLineUnique in a
port's reserved entry also goes ahead of a request or an eviction whose
snoop of its agent is issued and not yet answered, while that port's AW
skid slots are both taken. A snoop command for both agents waits for both
ports outside the tracker's output register (review rows V-4 and V-7).
No signed-off database holds these mends: every signed-off figure in this
file is of the RTL of fix-7, eco-10 and eco-11 (RTL of 6b667fb), and the
three databases are rebuilt from this commit by `make signoff`, which has
not been run on it. Run int-8 takes this RTL through the flow's stages.
It had no overflow at global route and was in detailed routing when this
commit was made (runs/mend_4.rst). Where its build area is kept, `make
reuse` followed by `make signoff` starts at the stage that it did not
finish.

The following table lists what the signed-off databases (checkouts
b278bca, 010732a and 05184ad, RTL of 6b667fb) do not hold.

| Change after 6b667fb | Commit | What those databases do instead |
|---|---|---|
| WriteBack, WriteClean and Evict with AWDOMAIN 00 answered with SLVERR | ed3ec49 | served as coherent copybacks |
| Reads that write dirty data complete after the controller takes the write; a memory reset then gives SLVERR and IRQ_STATUS[2] | ed3ec49 | complete with OKAY while the write can still be dropped |
| Writes go ahead of a request whose snoop of their agent cannot issue, and of their line's eviction | ed3ec49, 3b28c24, a62b26c, 78dabb5 | AW stops in every shape of review row V-4 |
| One write at a time ahead of a request (review row V-7) | d8300c9 | no overtaking, so the fault does not arise |
| Writes found anywhere in the request's chain, and reserved-entry writes ahead of an issued snoop or eviction their agent may hold | d8300c9 | AW stops behind two requests of a line or behind a held snoop |

[runs/congestion_fix7.png](runs/congestion_fix7.png) is the global-route
congestion of fix-7's route,
[runs/congestion_int2.png](runs/congestion_int2.png) that of int-2, and [runs/ir_vdd_feeds.png](runs/ir_vdd_feeds.png)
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
the commit. The port mends above each carry a bench case that fails on the
RTL before them: `awdomain_copyback`, `mem_reset_drain` and
`aw_reserve_hang`.

## Targets and results

Each figure names the run that made it. Runs are recorded in
[runs/index.rst](runs/index.rst). Memory models are typical-only, so every
timing figure that involves a macro is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|---|
| Core clock `clk` | 1.111 ns, setup at SS with OCV | +5.1 ps in the sign-off run of fix-7 (worst path `g_bank[1].u_bank.s2_tag[12]` to `g_bank[1].u_bank.pend_row[56]`); met. fix-6: +4.3 ps on the held wiring; int-2 before the fix stage: -77.4 ps (469 endpoints) | fix-7 on int-2 (RTL of 6b667fb, flow of aaa586a) |
| `mem_clk` / `cfg_clk` | 1.111 / 2.222 ns | +146.3 / +678.7 ps (placed) | timing-place-3 |
| Hold at FF | met | +2.8 ps at FF in the sign-off run of fix-7 (fabric input `fb_wstrb[2]`); met. int-2: -21.1 ps at FF, -23.6 ps at SS | fix-7 on int-2 |
| Outline | 1.3:1, long side west-east | 268.542 x 206.550 um die, core 1.3001:1, fixed at RTL freeze | signoff-2, 54d33f1 |
| Starting utilization | 46% | 46.01% at RTL freeze; 46.92% of the fixed outline with the current RTL, within the floorplan check's 1 point | signoff-2, 54d33f1; mend-4, 9ef3477 |
| SLVT share | at most 35% of cells | 11.45% of 101,047 cells on the final database (tests/check_vt.py) | fix-7 on int-2 |
| Cells | about 50,000 planned; planned size corrected to the measured count | 94,908 at synthesis of the current RTL, 46.92% starting utilization (run mend-4); 90,009 at synthesis and 108,127 instances at global route before the port mends | int-2, 6b667fb; port mends: mend-4, 9ef3477 |
| Macro area | 12,359.4 um2 | 12,359.4 um2 (8 + 4 macros) | signoff-2, 54d33f1 |
| Memory write bandwidth `mem_gbps` | 28.8 GB/s | 28.8 (figure bench_mem_gbps) | bench `workload`, CI run of c34f5ea |
| Requests per cycle `req_per_cycle` | 1.0 | 1.0 (figure bench_req_per_cycle) | bench `workload`, CI run of c34f5ea |
| Read miss, west input register to `mc_req` | 6 cycles | 6, asserted in every case | bench `latency`, CI run of c34f5ea |
| Mutants | 85% caught | 86.7% (26 of 30) on this RTL, control logic 80% (16 of 20, bar 14); met | function run of mend-4 (runs/mend_4.rst, section 6) |
| Coverage | 90% of lines and branches | 99.6% / 98.9% | CI run of c34f5ea |
| Scan | 16 chains, every flop | 17,715 flops on 16 chains, shift simulated through every chain on the final database (tests/scan/check_scan_shift.py: 1,702 shift cycles, chains of 132 to 1,446 flops) | fix-7 on int-2 |
| Static IR drop | 3% per rail | 1.79% worst rail in the sign-off run (VSS, 12.6 mV; VDD 1.72%; an estimate: typical-only macro power); power 121.2 mW at TT on the workload run | fix-7 on int-2 |
| Signal layers | M1-M7, power M8-M9 | held by the floorplan check | `make place` |
| Sign-off | SIGNOFF PASS for A and B | A: SIGNOFF PASS, 28 groups (runs/signoff_7.rst). ECO 1: SIGNOFF PASS, 29 groups (runs/signoff_8.rst). B: SIGNOFF PASS, 29 groups (runs/signoff_9.rst) | A: fix-7, checkout of b278bca; ECO 1: eco-10, checkout of 010732a; B: eco-11, checkout of 05184ad |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(doc/), the three Murphi models (`make model`), the RTL of revision A
(frozen at 2227523, changed since for the gate enables, the allocation
pick and B-2, each with its reason in the commit), the testbench with its
reference model (twelve runs, coverage and mutants passing in CI), the
constraints of both modes, the flow to GDS with its placement and
floorplan checks, the clock-tree, routing and finishing hooks, the IR feed
points, and the own scan shift and SLVT checks. Revision A passes every
sign-off group that applies in the whole run of fix-7 (runs/signoff_7.rst), routing
and the DRC sample among them, after the fix stage's route of the whole
netlist (runs/fix_3.rst).

Open, listed in signoff/pending or below:

- Setup and hold of revision A are met in the sign-off run of fix-7
  (+5.1 ps at SS, +2.8 ps at FF). The tracker's allocation paths still
  carry about 1,000 ps of logic, the allocation cone's depth in the RTL is
  not cut, and the last three endpoints behind the memory-command clock
  gate met only with swaps on their clock path (runs/fix_3.rst, section
  4).
- ECO 2 alone (revision B without ECO 1) is not signed off. Run eco-12
  repairs hold with delay cells ahead of its whole-netlist route
  (flow/hold_pre.tcl, runs/eco_7.rst), since that route lays the clock
  leaves anew and eco-11 lost 9.7 ps of hold on `fb_cddata[0]` that way.
  Its sign-off run passes 28 groups (runs/signoff_10.rst): setup +7.0 ps
  at SS, hold +4.0 ps at FF, frozen, routing and DRC. The `rtl` group,
  which passed on eco-11's database with the same RTL and synthesised
  netlist, fails in that run: it reports 2 outputs and 5,081 register
  next states as differing, after leaving its first course at 57 minutes
  for a second one (optimised RTL, ABC at `-C 100`) that its passing runs
  did not take. Run alone on the same database and checkout
  (`--only rtl`), the group passes 7 of 7 items in 13 minutes, with the
  same 74 random-cycle points as A's and B's passing runs, and `equiv`
  passes on the same netlist. The pending row therefore starts with
  'tool:', and these two stand in; why the whole run left the first
  course was not found.
- `make signoff` from a clean checkout has not been run or timed in one
  piece, and it does not fit in one working session. Its stages add up
  to about 13 hours. int-2's flow to the routed database takes about 3
  hours 10 minutes (synthesis to placement 19 minutes, the tree 20,
  global route 4, detailed route 98 on 11 threads, finishing 9). The fix
  stage takes about 2 hours 40 minutes (fix-5's passes 70 minutes,
  fix-7's route of the whole netlist 76, its swaps and finishing 11).
  Each ECO route takes about 1 hour 35 minutes (eco-11: B 93 minutes,
  ECO 2 alone 95; eco-12: ECO 2 alone 95; eco-10: ECO 1 92 and its slew
  step 12). The four
  sign-off runs take about an hour each (eco-11: B 62 minutes, ECO 2
  alone 59, side by side), and up to two when the `rtl` group takes its
  second course (eco-12: ECO 2 alone 118 minutes). A route and a sign-off run together exceed
  the 47 GB of memory: the kernel ended ECO 1's first run beside B's
  route in eco-10, and ECO 2 alone's route reached 39.9 GB in eco-11. So
  the ECO routes and the sign-off runs go one heavy job beside at most
  one other.
- The gated branches of the tree are balanced only by gate delay
  strings. Clock-pin slew at TT passes in fix-7 (53.3 ps at worst, 9
  pins over 60 ps in fix-4), since the fix stage moves each slow leaf's
  buffer to its registers.
- Review rows V-1 to V-3 (serious) from the review of the changed AW
  ordering rule are open. Row V-4 is partly fixed: `aw_reserve_hang`,
  `aw_write_hang`, `absorbed_overtake_hang`, `write_overtake_hang`,
  `copyback_behind_two`, `write_behind_held_snoop` and
  `write_behind_held_eviction` complete at 24 and at 48 entries, and
  `aw_reserve_hang_fabric`, `overtake_general` and `evict_after_overtake`
  pass. Open: a WriteNoSnoop in the reserve behind an eviction that has
  snooped both agents while its own agent holds the response (found by
  reasoning, no case). Blocked: writes that wait for snoops that the other
  agent holds have no bounded fix in the block while the hold rule of
  interface section 10 stands, because each agent can place up to 255 such
  writes ahead of its WriteBack (design review, row V-4). An eviction's
  snoop of both agents can wait without bound under snoop traffic that
  keeps one port busy at every cycle. Row V-7 (two writes ahead of one
  request) is fixed and held by `two_writes_ahead`. A WriteUnique that goes
  ahead of the other agent's ReadShared, ReadUnique or CleanUnique can
  snoop that agent for a line that its
  request has not yet returned (integration notes, section 6). Row B-4 is
  closed by interface section 9, which lets a read return either the
  snoop's data or a later copyback's, and the reference model accepts
  both, so `test=random` passes at seeds 1 to 80 (-O0 build of the
  bench). `aw_held_hang` sends traffic that the issue rule forbids and
  still hangs (`make -C tb expect-fail`).
- The `order` run built at 48 tracker entries fails in `aw_id_order_deep`,
  on 5193e0e as on this RTL. At 48 entries the case's repeated-ID
  WriteNoSnoops fall on lines of WriteUniques that still wait, and the
  block orders them behind those writes as interface section 9 requires.
  The case picks its lines for 24 entries, and `ar_id_full` may do the
  same (runs/mend_4.rst, section 4). CI builds the bench at 24 entries.
- The first ECO's margin. On fix-7's final database (OpenROAD, SS, its
  extraction) the worst path from the `cl_ar*` ports has +39.0 ps, and
  the worst from the cluster port's AR registers into the tracker +11.0
  ps. ECO 1's own stall paths had +281.1 ps at global route in run eco-5
  (runs/eco_4.rst).
- The timing models of the views fail their check against flat timing
  (`make views-check`, run views-5 on A's views, runs/views_1.rst,
  section 10). `write_timing_model` applies no timing derate and writes
  the FF corner's late delays, so setup at the block's inputs reads up to
  44.2 ps optimistic at SS and hold up to 21.8 ps at FF. The writer has no
  option for either, and doc/integration.rst, section 10.2, limits the
  models to budgeting with flat timing of the netlist and SPEF for the
  top's sign-off. The abstract was not read by a top-level router, and
  the netlists were not simulated or compared by LVS.
- On the RTL of this commit 4 of the 30 mutants survive (function run of
  mend-4): 6 and 21 (bit 0 of the ready counts, which make proofs shows
  change no register), 15 (an agent bit of the overtaking's second check,
  which repeats the first) and 29 (the Evict term of the presence rule,
  where no Evict is ever the overtaken request). Of the 20 control-logic
  mutants 16 are caught (bar 14). The survivors there are 93 (the
  bad-write term of the overtaking's write test, where no unsupported write
  is chained), 99 (`found` stuck at 1 for one entry's data agent), 106 (the
  pass of an eviction that waits to snoop, stuck off) and 107 (one entry's
  memory-write flag with its reset inverted). No case yet reaches 99 or
  107, and each needs a better test. `copyback_past_eviction`, in the
  `evict` run, was added for 106: with the pass stuck off, the copyback of
  the victim line waits for the eviction and AW stops.
  `unsupported_read_closed_bank` was added for survivor 7 of mend-3, the
  fabric port's unsupported reads waiting for their directory bank.
- Before the port mends four of the 30 mutants of the draw survived (86.7%, bar 85%).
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
  19 are caught in the sign-off run of fix-7. The survivor is 104 (a lost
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
  B's sign-off runs on fix-6 and fix-7 the mutant is caught (26 of 30).
- The planned cell count of the architecture plan (50,000) is exceeded by
  more than 1.8 times; the specification gives the measured count and why.
- The SRAM powers in the IR and power checks (8.55 and 8.05 mW per macro
  from the typical-only models) are above the specification's 6 and 3 mW.

## Release 1.0

Release 1.0 is declared. It is the commit whose subject begins "Release
1.0", on the databases of revision A (run fix-7), ECO 1 on it (run
eco-10) and revision B (run eco-11), each of which ends SIGNOFF PASS in
a whole sign-off run. The views of A were built on fix-7 (run views-3)
and those of B on eco-11 (run views-6). What is not closed stands in the
list above and in signoff/pending, and in short:

- The three sign-off runs are separate runs on databases that the
  committed flow made. One `make signoff` from a clean checkout has not
  been run, because its stages take about 13 hours.
- ECO 2 alone (revision B without ECO 1) is not signed off: on run
  eco-12 every group but `rtl` passes in the whole run, and `rtl` passes
  when run alone on the same database (runs/signoff_10.rst).
- The timing models of the views are nominal and serve budgeting only
  (doc/integration.rst, section 10.2).

Revisions A and B are as follows.

- Revision A is the RTL of this repository built by the flow (`make
  fix`: the flow's routed database, three fix passes, one route of the
  whole fixed netlist and the threshold-voltage swaps).
- Revision B is revision A with ECO 1 (cluster reads and prefetches held
  back while four or fewer general-pool entries are free) and ECO 2 (a
  sticky directory parity status at offset 0x014 of the register port,
  ORed into the interrupt). Each ECO is a script on the routed database
  with its RTL and test patch in eco/ (doc/revision_b.rst). The ECO's
  netlist and places are then routed again as a whole with no net held,
  and swaps and a slew step follow (runs/eco_5.rst). For B the marginal
  drivers are sized ahead of that route (runs/eco_6.rst).
- ECO 1 is not yet approved by the processor team. Without it, revision
  B is ECO 2 on revision A (doc/integration.rst, section 10.3), which is
  not signed off; its views were built on eco-12 (run views-7).

The following table gives the figures from the sign-off runs: A on
fix-7 from a checkout of commit b278bca (runs/signoff_7.rst), ECO 1 on
eco-10 from a checkout of commit 010732a (runs/signoff_8.rst) and B on
eco-11 from a checkout of commit 05184ad (runs/signoff_9.rst). The last
column is revision B without ECO 1, not signed off, on eco-12 from a
checkout of commit f6ad828 (runs/signoff_10.rst).

| Target | Revision A (fix-7) | ECO 1 on A (eco-10) | Revision B (both ECOs, eco-11) | ECO 2 alone (eco-12) |
|---|---|---|---|---|
| Setup at SS, `clk` | +5.1 ps | +1.1 ps | +1.4 ps | +7.0 ps |
| Hold at FF | +2.8 ps | +1.4 ps | +1.2 ps | +4.0 ps |
| Cells added, resized, moved | - | 3 added, 26 resized, none moved (`frozen` passes) | 61 added, 45 resized and 2 moved against ECO 1 (`frozen` passes) | 105 added, 80 resized, 1 moved against A (`frozen` passes) |
| Equivalence, RTL item | pass | pass, against the patched RTL | pass, against the patched RTL | equiv passes; `rtl` fails in the whole run, passes alone |
| LVS | passes | passes | passes | passes |
| DRC, routing rules | 0 markers in the DRC sample, 0 routing-rule markers | 0 and 0 | 0 and 0 | 0 and 0 |
| Electrical, parasitics | pass | pass | pass | pass |
| Power, IR drop | 121.2 mW, 1.79% | 119.2 mW, 1.78% | 119.2 mW, 1.78% | 121.2 mW, 1.79% |
| Mutants | 26 of 30, pass | 26 of 30, pass | 26 of 30, pass | 26 of 30, pass |
| Scan shift, SLVT share (own checks) | pass, 11.45% | pass, 11.47% | pass (ECO 2's flops in two chains), 11.48% | pass, 11.48% |
| Sign-off | SIGNOFF PASS, 28 groups | SIGNOFF PASS, 29 groups | SIGNOFF PASS, 29 groups | SIGNOFF FAIL, 28 groups pass |

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator 5, Icarus Verilog and, for `make model`, the Debian
package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage, the mutant proofs and the flow scripts' report readers (`make flow-tests`), beside the flow through placement, its placement and floorplan checks and `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS, the fix stage, both ECOs and ECO 2 alone, the sign-off runs of the four configurations (two side by side), scan shift simulation and SLVT share on each database, and the four-state check |
| `make place` | synthesis, floorplan, placement and the placement checks |
| `make reuse` | where the flow's files in this checkout (Makefile, design.json, flow, rtl) have the digest recorded with the results under build/flow, dates those files back, so that a later `make final` or `make signoff` runs only the flow stages from synthesis to the final database whose results are missing (the fix and ECO targets always run in full); it fails and changes nothing where they differ |
| `make fix` | revision A's final database: three passes of the fix stage on the routed database (flow/fix.tcl, each after an extraction in its own session and followed by up to two routes of the nets left in a violation), one route of the whole fixed netlist with no net held (flow/reroute_prep.tcl and the flow's route steps), threshold-voltage swaps for setup and hold that change no wire (flow/vt_swap.tcl, flow/vt_apply.tcl), then the finishing steps (runs/fix_2.rst, runs/fix_3.rst) |
| `make fix-reroute` | the stage again from the passes' database (5_7_passes): the route of the whole netlist, the swaps and the finishing steps |
| `make fix-vt` | the swaps and the finishing steps again from the routed database before the swaps (5_8_vt_start) |
| `make views` | the hand-off views of a finished database under build/views (runs/views_1.rst) |
| `make views-check` | the views' timing models against flat timing of the block at each corner, and the check's run on a bad FF model, which it must reject (tests/views/check_models.sh, runs/views_1.rst, section 10) |
| `make bench` | the sign-off command's design and bench checks |
| `make eco-bench` | the bench of revision A with ECO 1, with both ECOs and with ECO 2 alone, in patched copies, and the new cases against revision A's RTL |
| `make eco-synth`, `make eco-flop-names` | synthesis of the three patched copies, and the check that every register of revision A keeps its name in each |
| `make eco1-grt`, `make eco2-grt`, `make eco2-alone-grt`, `make eco-equiv` | the ECO scripts through global route, and the equivalence item of both ECO configurations (runs/eco_2.rst) |
| `make eco1-route`, `make eco2-route`, `make eco2-alone-route` | the ECO scripts through the placement and global route of their changed nets, for B and ECO 2 alone the sizing of drivers within 20% of the slew limit (flow/slew_fix.tcl, stage pre), for ECO 2 alone hold repair with delay cells to 13 ps (flow/hold_pre.tcl), one route of the whole netlist with no net held, threshold-voltage swaps that keep the clock buffers, the slew step (flow/slew_fix.tcl) and the finishing steps (runs/eco_5.rst) |
| `make eco-vt-NAME`, `make eco-slew-NAME` | an ECO again from its rerouted database (the swaps, the slew step and the finishing steps), or from its swapped database (the slew step and the finishing steps); NAME is eco1, eco2 or eco2_alone |
| `make model` | the three Murphi models, outside CI |
| `make proofs` | the yosys proofs that mutants 6 and 19 change no register, then the same proofs with bit 1 forced, which must fail |
| `make -C tb run` | the twelve bench runs in an own Verilator build; `make -C tb one TEST=NAME` runs one case, and `ENTRIES=48` builds both at 48 tracker entries (`aw_reserve_hang` and `aw_write_hang` there) |

`build/` is where every result goes; it may be a link to a cache folder.
The CI run on a clean checkout of commit b918dcd took 17.6 minutes on 15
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
| `tests/` | floorplan, scan shift and SLVT checks with their bad inputs in `tests/cases/`, the mutant proofs in `tests/proofs/`, the timing-model check in `tests/views/` and the report-reader test in `tests/flow/` |
