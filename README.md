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

The routed top (`t8e`): four partitions 2x2 around the spine, which holds
the top's cells and the two output FIFO macros at its east end. Cells are
grey, SRAMs framed in blue, Metal5 straps copper, TopMetal1 straps teal
outlines, TopMetal2 violet outlines, clock wires yellow, clock buffers and
gates magenta. The trunk from the southwest corner is drawn wide and the
partitions' own trees are dimmed. Larger pictures, the partition alone and
its clock tree by level are in `doc/images/`, made by `make pictures`.

## Outlines

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `tpg_partition` | 0 0 1700 1580 (outline goal at most 2,840,000 um2: passes) | 4.8 3.78 1695.36 1576.26 | 56.03% of the core, fill aside (run `e3`, sign-off `sp7`, `make floorplan-final`) |
| `tpg_top` | 0 0 3550 3520 (goal at most 13,135,000 um2) | 4.8 3.78 3545.28 3515.4 | partitions and FIFO macros placed 2x2 and at the spine's east end |

## Targets and results

The design is **not signed off**. The partition's sign-off run `sp7` ends
SIGNOFF OPEN: 28 checks pass, DRC and LVS included, and only setup at the
slow corner is open, by 0.098 ns on the decoder's one-cycle loop. The top's
run `st7` on its second ECO round (`t8e`) ends SIGNOFF OPEN: 29 checks pass, DRC, LVS, setup (+0.005 ns), hold, the electrical limits and the antenna rule included, and only the levels check is open, because the partition's own run is. The open
items are in `signoff/pending` and below.

Final layouts: the partition is the second ECO round `e3`
(build/flow/tpg_partition_eco, made at commit 1283f09), and the top is run
`t7` with two ECO rounds and its clock reroute (`t8e`,
build/flow/tpg_top_eco2, made at commit 2056790 with the platform's RC for
the nets that the round changed), built on the `e3` partition's views.
Sign-off runs `sp7` and `st7` ran from commit 42ee71f with `--record`
(`runs/signoff.csv`), and the project's own checks ran on the same layouts
from that commit; the commit after it only adds these results and the pending list. The flow in this commit has moved on (leaf clock gates in
the partition, calibrated RC, the spine's IR jumpers), and `make signoff`
from a clean checkout has not been run with it: see "What is closed and
what is open".

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | at least 7.5 samples per cycle | 7.87 | bench `throughput`, sign-off `sp7`, 42ee71f |
| Cycles per packet and lane | at most 68 | slowest window 4,165 cycles for a lane's 64 packets (limit 4,352) | bench `throughput`, 55a8593 |
| Primitive latency | 20 cycles from the decode of the closing sample | 17 cycles for every counted primitive; 90 cycles from the packet's last word at the ports, within the bound of 93 | `make bench-probe` and bench `latency`, 3c217d2 |
| Cells, partition, synthesized, buffers and ties aside | at most 76,000, the locked ceiling (the sign-off takes it as the plan and bars at 1.5 times it, 114,000) | 49,511 (flat synthesis) | sign-off `sp7`, 42ee71f |
| Setup, partition, slow corner, extracted, 5% OCV | WNS at least 0 | -0.098 ns on 37 decoder endpoints (pending) | sign-off `sp7`, 42ee71f |
| Hold, partition, every mode and corner | WNS at least 0 | +0.048 ns | sign-off `sp7`, 42ee71f |
| Setup, top, slow corner, with the partition's views | WNS at least 0 | +0.005 ns | sign-off `st7`, 42ee71f |
| Hold, top, every mode and corner | WNS at least 0 | +0.029 ns at fast | sign-off `st7`, 42ee71f |
| Flat setup and hold across the hierarchy | WNS at least 0 | setup -0.098 ns at slow on 148 endpoints, the partitions' decoder loop (pending); hold +0.029 ns at fast | `make flat-timing`, 42ee71f |
| Clock insertion delay over every register of the hierarchy | at most 5.1 ns | 4.591 ns at slow, 2.129 ns at fast | `make flat-timing`, 42ee71f |
| Clock skew over every register of the hierarchy | at most 0.7 ns | 0.691 ns at slow, 0.330 ns at fast | `make flat-timing`, 42ee71f |
| Partition's own register spread | aim 0.3 ns at slow | 0.61 ns on `e3` (sign-off `sp7`); 0.398 ns slow and 0.182 ns fast with the leaf clock gates on the routed trial `p11` | sign-off `sp7`; `runs/partition_clock_gates.rst`, eba309d |
| Partition utilization, final layout | 53% +- 3% | 56.03%, 0.03 points over (pending); 54.42% on `p11` | `make floorplan-final`, 42ee71f |
| Power at the virus workload | none | partition 74.4 mW (36.5 mW of it clock); top 349 mW with the partitions' views | sign-off `sp7`, `st7` |
| Static IR drop, partition, fed at the crossings | at most 0.6% | 0.078% (0.94 mV) | sign-off `sp7`, 42ee71f |
| Static IR drop, top, fed at the ten taps | at most 1.0% | VDD 0.60% (7.2 mV), VSS 0.87% (10.4 mV); an estimate, because each partition draws only what its Liberty view states | sign-off `st7`, 42ee71f |
| Static IR drop over the hierarchy, flat | at most 1.6% at the virus power, 2% at 1.25 times it | virus power (349 mW): VDD 0.58%, VSS 0.83%; 1.25 times: VDD 0.73%, VSS 1.04%; maps in `doc/images/ir_*.png` | `make ir-flat`, `make ir-flat-125`, 42ee71f |
| TopMetal2 spacing (TM2.bR) | no breach | none among 88 TopMetal2 shapes of the top; the partition has none | `make tm2-spacing`, 42ee71f |
| DRC, kit's main rules | no marker | partition 0; top 0 (the partition checked by its own run) | sign-off `sp7`, `st7` |
| LVS | clean | partition clean; top clean | sign-off `sp7`, `st7` |
| Scan shift through every chain | no mismatch | 4 partition chains, 7,204 flops; 20 top chains, 32,760 flops | `make scan-shift-partition`, `make scan-shift-top`, 42ee71f |
| Memory BIST on the final netlist | passes | passes on both final netlists | `make bist-gate`, 42ee71f |
| Coverage, lines and branches | at least 90% | partition 100% and 99.6%; top 99.9% and 99.5% | sign-off `sp7`, `st7`, and CI |
| Mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | sign-off `sp7`, `st7` |
| Four-state outputs after reset | none unknown | none | `make fourstate` in CI |

Run records are in `runs/` (table `runs/runs.csv`, one `.rst` per run that
decided something). `runs/signoff.csv` holds the recorded sign-off figures
of both levels; the `signoff` command writes it (`--record`).

## What is closed and what is open

RTL freeze is declared at commit 7d64546, as `doc/spec.rst` says. One
change was made under it and taken back: the decoder's code comparison in
tree form (eba309d, proved equal to the frozen module), which did not
shorten the loop on the routed partition (42a42e2). The RTL is again the
frozen RTL.

Closed: the specification, interface and review documents, the reference
model, the full RTL at full size (all 18 macros), the self-checking bench
(12 runs, all passing, coverage and mutants over their bars at both levels)
and its probe build for primitive latency and the code limits' two-cycle
path, the partition's size under its ceiling and both outline goals,
constraints for both levels and modes, both levels routed, the top's clock
trunk and balanced tap, the partition's routing, LVS, parasitics,
electrical limits, DRC, IR drop and hold, the top's setup, hold, electrical limits, antenna rule, macros, DRC and LVS, scan shift and memory
BIST on the final netlists, the TopMetal2 spacing rule, the layout
pictures, and the hand-off views (`make handoff`).

Open, each with its figure in `signoff/pending`:

* Setup at the slow corner in the partition: -0.098 ns on 37 endpoints of
  the decoder's one-cycle loop, from its bit window through the code match
  to its count (34 cell stages, 6.5 ns in place). Flat timing reads the
  same figure in each partition. Repair after placement, ECO rounds on the
  sign-off's extraction, the clock trim of the code-limit registers, a
  sizing-only round, the comparison in tree form with the leaf clock gates
  and a two-cycle path from the code limits have not closed it
  (`runs/partition_eco.rst`, `runs/partition_clock_gates.rst`). The top's
  `levels` check stays open while the partition's run is.
* The leaf clock gates are in the flow but not in the final partition. On
  the routed trial `p11` they gave 0.40 ns of spread (0.61 ns on `e3`),
  532 clock buffers instead of 2,264 and 54.42% utilization. Its first ECO
  rounds made setup worse (-0.74 to -0.95 ns), because OpenROAD counts
  antenna diodes as fanout and repair_design split those nets with weak
  buffers. With the diodes taken out first (`e5c`) the round gains instead,
  from -0.443 to -0.318 ns, with 7 SRAM BIST inputs 11 ps over their slew
  limit. `make signoff` from a clean checkout builds this partition and not
  `e3`, and it has not been run end to end.
* The partition's final utilization is 56.03%, 0.03 points over the target
  of 53% +- 3% (`e3`, with the old tree and its 1,247 hold buffers).
* The spine's IR jumpers (`flow/tpg_top/ir_straps.tcl`) took the flat drop
  at the virus power from 0.83% to 0.56% (VSS) on a modified copy of the
  routed top, not yet in a flow run (`runs/ir_hot_spots.rst`). The final
  top does not contain them.
* The kit's extra DRC rules were left out at both levels, as a release of
  over 10,000 cells leaves them out.
* A backwards jump of a partition's window numbers is recovered only by
  clearing and setting `run` (design review SR-3).
* Mutant survivors that no input can show are listed with their reasons in
  `tb/README.rst`.
* The block is about twice the size that the requirements estimate (about
  167,000 mapped cells against 80,000). `runs/synth_first.rst` gives the
  breakdown.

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
| `make partition-final`, `make partition-eco`, `make top-final`, `make top-eco` | the flow to GDS and the timing ECO of each level, in `build/flow/` |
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
