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

The routed top (`t10c`): four partitions 2x2 around the spine, which holds
the top's cells and the two output FIFO macros at its east end. Cells are
grey, SRAMs framed in blue, Metal5 straps copper, TopMetal1 straps teal
outlines, TopMetal2 violet outlines, clock wires yellow, clock buffers and
gates magenta. The trunk from the southwest corner is drawn wide and the
partitions' own trees are dimmed. Larger pictures, the partition alone and
its clock tree by level are in `doc/images/`, made by `make pictures`.

## Outlines

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `tpg_partition` | 0 0 1700 1580 (outline goal at most 2,840,000 um2: passes) | 4.8 3.78 1695.36 1576.26 | 56.12% of the core, fill aside (run `e9`, sign-off `sp10`, `make floorplan-final`): over the target, pending |
| `tpg_top` | 0 0 3550 3520 (goal at most 13,135,000 um2) | 4.8 3.78 3545.28 3515.4 | partitions and FIFO macros placed 2x2 and at the spine's east end |

## Targets and results

The design is **not signed off**, because one `make signoff` from a clean
checkout has not been run and one of the project's own checks fails. On the
final layouts, both levels pass their own sign-off: the partition's run
`sp10` ends SIGNOFF PASS with 29 checks passing, and the top's run `st9`
ends SIGNOFF PASS with 30, the levels check included. Flat timing over the
hierarchy passes in every mode at both corners, and so do the flat IR
analysis, scan shift, memory BIST on the final netlists, the four-state
check and the TopMetal2 spacing rule. The partition's utilization, 56.12%
against 53% +- 3%, stays open in `signoff/pending` with the clean run.

Final layouts: the partition is run `p12` (commit 6d802cf) with three ECO
rounds, `e6`, `e7` and `e9` (build/flow/tpg_partition_eco; the third round
ran at commit 3ae3b2d), and the top is run `t10` on `p12`'s views after its
clock tree with two ECO rounds, `t10a` and `t10b` (commit 008c1a2), on
`p12`'s routed views, put on the final partition's LEF and GDS by `make
top-relink` (`t10c`, build/flow/tpg_top_eco2, commit 0758ff9). Sign-off runs
`sp10` (commit 3ae3b2d) and `st9` (commit 0758ff9) ran with `--record`, and
the project's own checks ran on the same layouts from commit 0758ff9; the
commits after it change records and documents only. The stages were run one by one as the make
targets give them, with the build folders renamed by hand afterwards; one
`make signoff` from a clean checkout has not been run (see "What is closed
and what is open").

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | at least 7.5 samples per cycle | 7.87 | bench `throughput`, sign-off `sp10`, 3ae3b2d |
| Cycles per packet and lane | at most 68 | slowest window 4,165 cycles for a lane's 64 packets (limit 4,352) | bench `throughput`, 55a8593 |
| Primitive latency | 20 cycles from the decode of the closing sample | 17 cycles for every counted primitive; 90 cycles from the packet's last word at the ports, within the bound of 93 | `make bench-probe` and bench `latency`, 3c217d2 |
| Cells, partition, synthesized, buffers and ties aside | at most 76,000, the locked ceiling (the sign-off takes it as the plan and bars at 1.5 times it, 114,000) | 40,002 (flat synthesis, ABC's delay script) | sign-off `sp10`, 3ae3b2d |
| Setup, partition, slow corner, extracted, 5% OCV | WNS at least 0 | +0.043 ns | sign-off `sp10`, 3ae3b2d |
| Hold, partition, every mode and corner | WNS at least 0 | +0.018 ns at fast | sign-off `sp10`, 3ae3b2d |
| Clock slew, partition, typical corner | at most 150 ps | 138 ps | sign-off `sp10`, 3ae3b2d |
| Setup, top, slow corner, with the partition's views | WNS at least 0 | +0.218 ns | sign-off `st9`, 0758ff9 |
| Hold, top, every mode and corner | WNS at least 0 | +0.014 ns at fast | sign-off `st9`, 0758ff9 |
| Flat setup and hold across the hierarchy | WNS at least 0 | setup +0.043 ns at slow, hold +0.002 ns at fast, every mode | `make flat-timing`, 0758ff9 |
| Clock insertion delay over every register of the hierarchy | at most 5.1 ns | 4.114 ns at slow, 1.936 ns at fast | `make flat-timing`, 0758ff9 |
| Clock skew over every register of the hierarchy | at most 0.7 ns | 0.684 ns at slow, 0.349 ns at fast | `make flat-timing`, 0758ff9 |
| Partition's own register spread | aim 0.3 ns at slow | 0.310 ns at slow (latency 2.208 ns) | sign-off `sp10`, 3ae3b2d |
| Partition utilization, final layout | 53% +- 3% | 56.12%, 0.12 points over (pending) | `make floorplan-final`, 0758ff9 |
| Power at the virus workload | none | partition 71.4 mW (32.3 mW of it clock); top 338.0 mW with the partitions' views | sign-off `sp10`, `st9` |
| Static IR drop, partition, fed at the crossings | at most 0.6% | 0.036% (0.43 mV) | sign-off `sp10`, 3ae3b2d |
| Static IR drop, top, fed at the ten taps | at most 1.0% | VDD 0.50% (5.95 mV), VSS 0.69% (8.24 mV); an estimate, because each partition draws only what its Liberty view states | sign-off `st9`, 0758ff9 |
| Static IR drop over the hierarchy, flat | at most 1.6% at the virus power, 2% at 1.25 times it | virus power (338.0 mW): VDD 0.548%, VSS 0.702%; 1.25 times: VDD 0.685%, VSS 0.878%; maps in `doc/images/ir_*.png` | `make ir-flat`, `make ir-flat-125`, 0758ff9 |
| TopMetal2 spacing (TM2.bR) | no breach | none among 137 TopMetal2 shapes of the top; the partition has none | `make tm2-spacing`, 0758ff9 |
| DRC, kit's main rules | no marker | partition 0; top 0 (the partition checked by its own run) | sign-off `sp10`, `st9` |
| LVS | clean | partition clean; top clean | sign-off `sp10`, `st9` |
| Scan shift through every chain | no mismatch | 4 partition chains, 7,204 flops; 20 top chains, 32,760 flops | `make scan-shift-partition`, `make scan-shift-top`, 0758ff9 |
| Memory BIST on the final netlist | passes | passes on both final netlists | `make bist-gate`, 0758ff9 |
| Coverage, lines and branches | at least 90% | partition 100% and 99.6%; top 99.9% and 99.5% | sign-off `sp10`, `st9`, and CI |
| Mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | sign-off `sp10`, `st9` |
| Four-state outputs after reset | none unknown | none | `make fourstate`, 0758ff9, and CI |

Run records are in `runs/` (table `runs/runs.csv`, one `.rst` per run that
decided something). `runs/signoff.csv` holds the recorded sign-off figures
of both levels; the `signoff` command writes it (`--record`).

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
constraints for both levels and modes, both levels routed to GDS, the
partition's sign-off (`sp10`, SIGNOFF PASS: setup, hold, clock slew, the
electrical limits, IR, DRC, LVS and the rest), the top's sign-off (`st9`, SIGNOFF PASS: setup, hold, the electrical limits, antenna, IR, DRC, LVS and the levels check), flat timing, insertion delay and skew across the hierarchy, the flat IR analysis (with the spine's TopMetal2 jumpers, `runs/ir_hot_spots.rst`), scan shift
and memory BIST on the final netlists, the four-state check, the TopMetal2
spacing rule, the layout pictures and the hand-off views (`make handoff`).
The partition's clock tree hangs every register from a leaf clock gate of
at most four registers, with no delay chains: 0.310 ns of spread against
0.61 ns before, 624 clock buffers and 279 hold buffers where the tree
builder alone needed 2,264 and 1,247 (`runs/partition_clock_gates.rst`).

Open (the first with its figure in `signoff/pending`):

* The partition's final utilization is 56.12%, 0.12 points over the target
  of 53% +- 3%. The leaf clock gates take 2.99% of the core and the tie
  cells 1.13%.
* `make signoff` from a clean checkout has not been run end to end. The
  final layouts were made by its stages run one at a time, with three
  differences from what it would run now: the partition's tree was built
  with leaves of eight registers and split to four in its third ECO round
  (the flow now builds leaves of four at the tree), the top was placed and
  its tree built on the partition's views after the partition's tree rather
  than its final views, and its ECO rounds read the partition's routed
  views before the partition's ECO (`make top-relink` then put the top on
  the final LEF and GDS). A clean run would therefore build other layouts,
  which no run has yet signed off.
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

Release 1.0 is not declared. It is to rest on one `make signoff` from a
clean checkout, and that run has not been made (see above). What stands
towards it: `signoff run --release` on the final layouts, with the figures
of `sp10` and `st9` in `runs/signoff.csv` as the record to compare with,
ran from commit 0758ff9 at both levels: the partition's run `rp1` ended
SIGNOFF PASS (30 checks, the record's 20 figures within 2%), and the top's
run `rt1` ended SIGNOFF PASS (31 checks, the record's 19 figures within 2%). Both left out the kit's extra DRC rules, as a release of
over 10,000 cells does.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 12 (the distribution's `iverilog`), KLayout with
its Python module, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the four-state check and its negative case, the bench's probe build (`make bench-probe`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with its floorplan and placed-database checks (each also seen to fail on a damaged copy), and `signoff run --early` on the placed partition and on the top's synthesized netlist |
| `make signoff` | both levels from a clean checkout to GDS, with the partition's timing ECO, the full sign-off of each level, the project's own checks below and the hand-off views. It takes hours and runs outside CI |
| `make model`, `make cases` | the reference model's tests, and the cases in `tests/cases/` from the model |
| `make lint` | Verilator lint of the RTL |
| `make partition-final`, `make partition-eco`, `make top-final`, `make top-eco`, `make top-relink` | the flow to GDS and the timing ECO of each level (three rounds for the partition, the third splitting leaf clock gates; two for the top), and the top put on the partition's final LEF and GDS, in `build/flow/` |
| `make scan-shift-partition`, `make scan-shift-top`, `make scan-shift-bad` | scan shift simulation through every chain of the final netlists, and its damaged cases |
| `make bist-gate` | the bench's `bist` run on the final netlists of both levels |
| `make flat-timing`, `make flat-timing-bad` | timing across the hierarchy with both levels' netlists and SPEF, and insertion delay and skew over every register, every mode at both corners |
| `make ir-flat`, `make ir-flat-125`, `make ir-maps`, `make ir-bad` | the flat IR analysis over both levels at the virus power and at 1.25 times it, the IR maps, and the damaged case |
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
