# TPG: trigger-primitive generator for a liquid-argon TPC

The block finds hits in the data of 512 liquid-argon TPC wire channels
(1.953 MS/s, 14 bits each). Compressed packets arrive on four 32-bit
AXI4-Stream inputs, one per 128-channel partition. Each partition decodes the
canonical Huffman codes, tracks each channel's pedestal, runs a six-tap
matched filter and turns over-threshold runs into 64-bit trigger primitives.
The top merges the four primitive streams in window order onto one 64-bit
AXI4-Stream output, and holds the APB3 register file and the March C- memory
BIST. The process is IHP SG13G2 and the core clock is 133 MHz (7.5 ns) at the
slow corner.

`tpg_top` holds four copies of the hardened `tpg_partition` (`u_part0` to
`u_part3`) around a horizontal spine, with 18 SRAM macros in all.

![Routed top level](doc/images/tpg_top_routed.png)

The routed top (`t11c`): four partitions 2x2 around the spine, which holds
the top's cells and the two output FIFO macros at its east end. Cells are
grey, SRAMs framed in blue, Metal5 straps copper, TopMetal1 straps teal
outlines, TopMetal2 violet outlines, clock wires yellow, clock buffers and
gates magenta. The trunk from the southwest corner is drawn wide and the
partitions' own trees are dimmed. Larger pictures, the partition alone and
its clock tree by level are in `doc/images/`, made by `make pictures`.

## Outlines

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `tpg_partition` | 0 0 1700 1580 (outline goal at most 2,840,000 um2: passes) | 4.8 3.78 1695.36 1576.26 | 55.1% of the core, fill aside (run `e13`, `make floorplan-final`); 55.09% in sign-off `sp12` |
| `tpg_top` | 0 0 3550 3520 (goal at most 13,135,000 um2) | 4.8 3.78 3545.28 3515.4 | partitions and FIFO macros placed 2x2 and at the spine's east end |

## Targets and results

The design is **signed off** on the layouts of the clean build `cb1`: the
partition's run `sp12` ends SIGNOFF PASS with 28 checks passing and the
top's run `st10` ends SIGNOFF PASS with 29, the levels check included, and
`signoff run --release` passes at both levels (`rp2`, `rt2`). Every project
check passes on the same layouts: the floorplan targets (utilization
55.1%), flat timing in every mode at both corners, the flat IR analysis at
the virus power and at 1.25 times it, the supply tap currents, scan shift,
memory BIST on the final netlists, the four-state check and the TopMetal2
spacing rule. `signoff/pending` is empty and has been removed.

The final layouts come from the clean build `cb1` (`runs/clean_build.rst`):
the repository cloned into a folder of its own with an empty `build/`, and
`make signoff`'s targets run there in order. A first start at commit
23afa0a stopped in placement on a tool error after the tie sharing and was
started again from nothing at d736d67. That build stopped four more times
(two RSZ-0074 stops in the third partition ECO round, a full disk, and the
third round's slew misses at sign-off); each time the cause was fixed and
committed, and the build went on with the next targets in the same folder
at the new commit. The partition is run `p13` with four ECO rounds, `e10`
to `e13` (build/flow/tpg_partition_eco), and the top is run `t11` (built and
first ECO'd on the views of the third round `e12`; its second round, the
relink and `st10` read those of `e13`, whose round changed one leaf gate
and one buffer inside the partition), with two ECO rounds, `t11a` and `t11b`, and the
relink onto the final partition LEF and GDS, `t11c`
(build/flow/tpg_top_eco2). The flow's last change for these layouts is
commit b943723; sign-off runs `sp12` and `st10` ran with `--record` from
it, and so did the project's own checks and the hand-off views. The commits
after it change records and documents only.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | at least 7.5 samples per cycle | 7.87 | bench `throughput`, sign-off `sp12`, b943723 |
| Cycles per packet and lane | at most 68 | slowest window 4,165 cycles for a lane's 64 packets (limit 4,352) | bench `throughput`, 55a8593 |
| Primitive latency | 20 cycles from the decode of the closing sample | 17 cycles for every counted primitive; 90 cycles from the packet's last word at the ports, within the bound of 93 | `make bench-probe` and bench `latency`, 3c217d2 |
| Cells, partition, synthesized, buffers and ties aside | at most 76,000, the locked ceiling (the sign-off takes it as the plan and bars at 1.5 times it, 114,000) | 40,002 (flat synthesis, ABC's delay script) | sign-off `sp12`, b943723 |
| Setup, partition, slow corner, extracted, 5% OCV | WNS at least 0 | +0.016 ns | sign-off `sp12`, b943723 |
| Hold, partition, every mode and corner | WNS at least 0 | +0.053 ns at fast | sign-off `sp12`, b943723 |
| Clock slew, partition, typical corner | at most 150 ps | 134.7 ps | sign-off `sp12`, b943723 |
| Setup, top, slow corner, with the partition's views | WNS at least 0 | +0.099 ns | sign-off `st10`, b943723 |
| Hold, top, every mode and corner | WNS at least 0 | +0.045 ns at fast | sign-off `st10`, b943723 |
| Flat setup and hold across the hierarchy | WNS at least 0 | setup +0.016 ns at slow, hold +0.045 ns at fast, every mode | `make flat-timing` (`f7`), b943723 |
| Clock insertion delay over every register of the hierarchy | at most 5.1 ns | 3.937 ns at slow, 1.855 ns at fast | `make flat-timing` (`f7`), b943723 |
| Clock skew over every register of the hierarchy | at most 0.7 ns | 0.523 ns at slow, 0.266 ns at fast | `make flat-timing` (`f7`), b943723 |
| Partition's own register spread | aim 0.3 ns at slow | 0.286 ns at slow (latency 2.200 ns) | sign-off `sp12`, b943723 |
| Partition utilization, final layout | 53% +- 3% | 55.1% (55.09% in `sp12`) | `make floorplan-final`, b943723 |
| Power at the virus workload | none | partition 69.9 mW (30.8 mW of it clock); top 331.8 mW with the partitions' views | sign-off `sp12`, `st10` |
| Static IR drop, partition, fed at the crossings | at most 0.6% | 0.062% (0.74 mV) | sign-off `sp12`, b943723 |
| Static IR drop, top, fed at the ten taps | at most 1.0% | 0.552% (6.63 mV), worse rail; an estimate, because each partition draws only what its Liberty view states | sign-off `st10`, b943723 |
| Static IR drop over the hierarchy, flat | at most 1.6% at the virus power, 2% at 1.25 times it | virus power (331.8 mW): VDD 0.491%, VSS 0.560%; 1.25 times: VDD 0.614%, VSS 0.700%; maps in `doc/images/ir_*.png` | `make ir-flat`, `make ir-flat-125` (`ir3`), b943723 |
| Supply tap currents at the virus power | each rail's five taps add up to its current within 2% | 43.1 to 67.4 mA a tap; each rail's five add up to its 276.54 mA within 0.01% | `make ir-taps`, b943723 |
| TopMetal2 spacing (TM2.bR) | no breach | none among 137 TopMetal2 shapes of the top; the partition has none | `make tm2-spacing`, b943723 |
| DRC, kit's main rules | no marker | partition 0; top 0 (the partition checked by its own run) | sign-off `sp12`, `st10` |
| LVS | clean | partition clean; top clean | sign-off `sp12`, `st10` |
| Scan shift through every chain | no mismatch | 4 partition chains, 7,204 flops; 20 top chains, 32,760 flops | `make scan-shift-partition`, `make scan-shift-top`, b943723 |
| Memory BIST on the final netlist | passes | passes on both final netlists | `make bist-gate`, b943723 |
| Coverage, lines and branches | at least 90% | partition 100% and 99.6%; top 99.9% and 99.5% | sign-off `sp12`, `st10`, and CI |
| Mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | sign-off `sp12`, `st10` |
| Four-state outputs after reset | none unknown | none | `make fourstate`, b943723, and CI |

Run records are in `runs/` (table `runs/runs.csv`, one `.rst` per run that
decided something). `runs/signoff.csv` holds the recorded sign-off figures
of both levels; the `signoff` command writes it (`--record`), and the clean
build's sign-offs wrote the one committed.

## What is closed and what is open

RTL freeze is declared at commit 7d64546, as `doc/spec.rst` says. One
change was made under it and taken back: the decoder's code comparison in
tree form (eba309d), which did not shorten the loop. The RTL is the frozen
RTL. The decoder's one-cycle loop, which missed setup by 0.098 ns on the
earlier partition `e3`, was closed in synthesis instead: ABC's area script
had left it 63 cells deep, its delay script maps it in 41, and the flow's
repairs now read RC fitted to the sign-off's extraction
(`runs/partition_abc_delay.rst`).

Closed: the specification, interface and review documents, the reference
model, the full RTL at full size (all 18 macros), the self-checking bench
(12 runs, all passing, coverage and mutants over their bars at both levels)
and its probe build for primitive latency and the code limits' two-cycle
path, the partition's size under its ceiling and both outline goals,
constraints for both levels and modes, both levels routed to GDS from an
empty build folder, the partition's sign-off (`sp12`, SIGNOFF PASS), the
top's sign-off (`st10`, SIGNOFF PASS, the levels check included), flat timing,
insertion delay and skew across the hierarchy, the flat IR analysis (with
the spine's TopMetal2 jumpers, `runs/ir_hot_spots.rst`) and each supply
tap's current, scan shift and memory BIST on the final netlists, the
four-state check, the TopMetal2 spacing rule, the partition's utilization,
the layout pictures and the hand-off views (`make handoff`). The partition's
clock tree hangs every register from a leaf clock gate of at most four
registers, with no delay chains (`runs/partition_clock_gates.rst`), and
registers that have no reset share their tie cells (`tie_share.tcl`: 1,072
ties where there were 4,122, `runs/clean_build.rst`).

Open:

* The clean build was not one uninterrupted `make signoff`: it went on
  after each of its five stops at the commit that fixed the stop, and two
  folders were moved by hand (`runs/clean_build.rst`). The fourth partition
  ECO round was run into a folder of its own and moved into the final
  folder afterwards, because the top's flow read the partition's GDS from
  there meanwhile, and the sign-off's extraction of the third round served
  as that round's parasitics.
* The third partition ECO round's second `repair_design` stops on a net
  whose global route, kept in the database from an earlier round, reaches
  only 2 of its 6 pins (RSZ-0074). The round goes on with a warning; the
  fourth round then fixes what the sign-off finds over its slew limits.
* The top's flow constraints time `scan_en` at the core clock, and the
  top's ECO rounds leave -0.565 ns there on the partitions' scan enable
  pins. The sign-off holds `scan_en` by case analysis in both modes, so
  the paths are never timed there; the ECO's effort on them is wasted.
* The kit's extra DRC rules were left out at both levels, as a release of
  over 10,000 cells leaves them out.
* A backwards jump of a partition's window numbers is recovered only by
  clearing and setting `run` (design review SR-3).
* Mutant survivors that no input can show are listed with their reasons in
  `tb/README.rst`.
* The block is about twice the size that the requirements estimate (about
  167,000 mapped cells with the area script against 80,000). `runs/synth_first.rst`
  gives the breakdown.

## Release 1.0

Release 1.0 rests on the clean build `cb1` (`runs/clean_build.rst`) and on
commit b943723, the flow's last change for its layouts: the partition
`e13` (build/flow/tpg_partition_eco) and the top `t11c`
(build/flow/tpg_top_eco2), signed off by `sp12` and `st10`. `signoff run
--release` ran on them from the same commit at both levels and ended
SIGNOFF PASS: the partition's run `rp2` with 29 checks and the top's run
`rt2` with 30, each comparing its figures with the record that `sp12` and
`st10` wrote. Both left out the kit's extra DRC rules, as a release of
over 10,000 cells does. Note that `cb1` went on after stops at the commits
that fixed them, so the release does not rest on one uninterrupted `make
signoff`; that run has not been made at b943723.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 12 (the distribution's `iverilog`), KLayout with
its Python module, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the four-state check and its negative case, the bench's probe build (`make bench-probe`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with its floorplan and placed-database checks (each also seen to fail on a damaged copy), and `signoff run --early` on the placed partition and on the top's synthesized netlist |
| `make signoff` | both levels from a clean checkout to GDS, with the timing ECO of each level, the full sign-off of each level with `--record`, the hand-off views and the project's own checks below. It takes three to four hours at 12 flow threads and runs outside CI |
| `make model`, `make cases` | the reference model's tests, and the cases in `tests/cases/` from the model |
| `make lint` | Verilator lint of the RTL |
| `make partition-final`, `make partition-eco`, `make top-final`, `make top-eco`, `make top-relink` | the flow to GDS and the timing ECO of each level (four rounds for the partition, the fourth fixing what the sign-off's extraction shows over its slew limits; two for the top), and the top put on the partition's final LEF and GDS, in `build/flow/` |
| `make scan-shift-partition`, `make scan-shift-top`, `make scan-shift-bad` | scan shift simulation through every chain of the final netlists, and its damaged cases |
| `make bist-gate` | the bench's `bist` run on the final netlists of both levels |
| `make flat-timing`, `make flat-timing-bad` | timing across the hierarchy with both levels' netlists and SPEF, and insertion delay and skew over every register, every mode at both corners |
| `make ir-flat`, `make ir-flat-125`, `make ir-maps`, `make ir-bad` | the flat IR analysis over both levels at the virus power and at 1.25 times it, the IR maps, and the damaged case |
| `make ir-taps`, `make ir-taps-bad` | each supply tap's current in the flat analysis, checked to add up to each rail's current, and its damaged cases |
| `make tm2-spacing`, `make tm2-bad` | the TopMetal2 spacing rule TM2.bR on the final GDS, and a generated breach |
| `make fourstate`, `make floorplan-final` | the four-state reset check in Icarus, and the floorplan targets on the final partition |
| `make handoff` | GDS, antenna-annotated LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and port latencies of both levels, and a SAIF of the virus run, in `build/handoff/` |
| `make bench-probe` | the bench built with its probes: primitive latency from the closing sample's decode, and the code limits' stability while a decoder is busy |
| `make pictures` | the layout pictures and the congestion map in `doc/images/` |

`build/` holds every generated result and is never committed.

## Documents

* `doc/spec.rst`: the specification, with the floorplan, clock tree, power
  grid, test and sizes
* `doc/interface.rst`: ports, packet and primitive formats, registers and
  the outcome of every request that can meet another
* `doc/design_review.rst`: the review table, with the test or run that
  covers each finding
* `doc/integration.rst`: notes for chip integration
* `tb/README.rst`: what each bench run covers, coverage, and the known
  mutant survivors
