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

The routed top: four partitions 2x2 around the spine, which holds the top's
cells and the two output FIFO macros at its east end. The routed partition
is in `doc/images/tpg_partition_routed.png`, and the congestion map of its
global route (run `p10`) in `doc/images/tpg_partition_congestion.png`.

## Outlines

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `tpg_partition` | 0 0 1700 1580 | 4.8 3.78 1695.36 1576.26 | 56.03% of the core, fill aside (run `e3`, `make floorplan-final` and sign-off `sp6`) |
| `tpg_top` | 0 0 3550 3520 | 4.8 3.78 3545.28 3515.4 | partitions and FIFO macros placed 2x2 and at the spine's east end |

## Targets and results

The design is **not signed off**. Both levels are routed to GDS and have had
full sign-off runs on their final layouts. The partition's run (`sp6`)
ends SIGNOFF OPEN: 27 checks pass, DRC and LVS included, and only setup at
the slow corner is open, by 0.098 ns. The top's run (`st5`) ends
SIGNOFF OPEN: 26 checks pass, DRC and LVS included; setup, the electrical limits and the antenna rule are open, and so is the levels check while the partition is. The open items are in `signoff/pending` and below. The IR
maps of both rails at each level and over the flat hierarchy are in
`doc/images/ir_*.png`.

The final partition is the second ECO round `e3` (build/flow/tpg_partition_eco),
judged by run `sp6` with the configuration of commit 2abeb61, which also wrote `runs/signoff.csv`
(`--record`). The final top is run `t7` with its ECO and clock reroute
(build/flow/tpg_top_eco1), made at commit 85612a0 and judged by run
`st5` with the `e3` partition's views and GDS; `st5` ran on that layout with
this commit's pending list and wrote the top's rows of `runs/signoff.csv`. The project's own checks ran on the
same layouts at 85612a0.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | at least 7.5 samples per cycle | 7.87 | bench `throughput`, sign-off `sp6`, 2abeb61 |
| Cycles per packet and lane | at most 68 | slowest window 4,165 cycles for a lane's 64 packets (limit 4,352) | bench `throughput`, 55a8593 |
| Primitive latency | 20 cycles from the closing sample | 90 cycles from the packet's last word, within the port-visible bound of 93 | bench `latency`, 55a8593 |
| Cells, partition, synthesized, buffers and ties aside | at most 51,000 (1.5 x the locked 34,000) | 49,511 (flat synthesis) | sign-off `sp6`, 2abeb61 |
| Setup, partition, slow corner, extracted, 5% OCV | WNS at least 0 | -0.098 ns on 37 decoder endpoints (pending) | sign-off `sp6`, 2abeb61 |
| Hold, partition, every mode and corner | WNS at least 0 | +0.048 ns | sign-off `sp6`, 2abeb61 |
| Setup, top, slow corner, with the partition's views | WNS at least 0 | -0.334 ns on 3 endpoints, behind a chain of 31 rebuffer cells from the ECO (pending) | sign-off `st5`, 85612a0 |
| Hold, top, every mode and corner | WNS at least 0 | +0.017 ns | sign-off `st5`, 85612a0 |
| Flat setup and hold across the hierarchy | WNS at least 0 | setup -0.334 ns at slow on 151 endpoints (pending), hold +0.017 ns at fast | `make flat-timing`, 85612a0 |
| Clock insertion delay over every register of the hierarchy | at most 5.1 ns | 4.590 ns at slow, 2.126 ns at fast | `make flat-timing`, 85612a0 |
| Clock skew over every register of the hierarchy | at most 0.7 ns | 0.707 ns at slow (pending), 0.338 ns at fast | `make flat-timing`, 85612a0 |
| Partition utilization, final layout | 53% +- 3% | 56.03%, 0.03 points over (pending) | `make floorplan-final`, 85612a0 |
| Power at the virus workload | none | partition 74.4 mW (36.5 mW of it clock); top 349 mW with the partitions' views | sign-off `sp6`, 2abeb61; `st5`, 85612a0 |
| Static IR drop, partition, fed at the crossings | at most 0.6% | 0.078% (0.94 mV) | sign-off `sp6`, 2abeb61 |
| Static IR drop, top, fed at the ten taps | at most 1.0% | VDD 0.60% (7.2 mV), VSS 0.86% (10.4 mV); an estimate, because each partition draws only what its Liberty view states | sign-off `st5`, 85612a0 |
| Static IR drop over the hierarchy, flat | at most 1.6% at the virus power, 2% at 1.25 times it | virus power (349 mW): VDD 0.58%, VSS 0.83%; 1.25 times: VDD 0.73%, VSS 1.04% | `make ir-flat`, `make ir-flat-125`, 85612a0 |
| TopMetal2 spacing (TM2.bR) | no breach | none among 88 TopMetal2 shapes of the top; the partition has none | `make tm2-spacing`, 85612a0 |
| DRC, kit's main rules | no marker | partition 0; top 0 (the partition checked by its own run) | sign-off `sp6`, `st5` |
| LVS | clean | partition clean; top clean | sign-off `sp6`, `st5` |
| Scan shift through every chain | no mismatch | 4 partition chains, 7,204 flops; 20 top chains, 32,760 flops | `make scan-shift-partition`, `make scan-shift-top`, 85612a0 |
| Memory BIST on the final netlist | passes | passes on both final netlists | `make bist-gate`, 85612a0 |
| Coverage, lines and branches | at least 90% | partition 100% and 99.6%; top 99.9% and 99.5% | sign-off `sp6`, `st5`, and CI |
| Mutants | 26 of 30 and 14 of 20 | partition 27 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | sign-off `sp6`, `st5` |
| Four-state outputs after reset | none unknown | none | `make fourstate` in CI |

Run records are in `runs/` (table `runs/runs.csv`, one `.rst` per run that
decided something). `runs/signoff.csv` holds the partition's recorded
sign-off figures; the `signoff` command writes it (`--record`).

## What is closed and what is open

RTL freeze is declared at commit 7d64546, as `doc/spec.rst` says, and the
RTL has not changed since. The partition's netlist was synthesized from the
working copy just before that commit, which differed only by a textual move
in `rtl/lane_decoder.sv` (`runs/partition_clock_route.rst`), and the
sign-off's `rtl` and `equiv` checks pass against the committed RTL.

Closed: the specification, interface and review documents, the reference
model, the full RTL at full size (all 18 macros), the self-checking bench
(12 runs, all passing, coverage and mutants over their bars at both levels),
the partition's size under its ceiling, constraints for both levels and
modes, both levels routed, the top's clock trunk and balanced tap, the
partition's timing ECO and its clock trim, the partition's routing, LVS,
parasitics, electrical limits, DRC, IR drop and hold, the top's macros and
its DRC on the kit's main rules, scan shift and memory BIST on the final
netlists, and the TopMetal2 spacing rule.

Open, each with its figure in `signoff/pending`:

* Setup at the slow corner. The partition misses by 0.098 ns on 37
  endpoints of the decoder's one-cycle loop, from its bit window through
  the code match to its count. Repair after placement, two ECO rounds
  against the sign-off's extraction, a clock trim that took the code-limit
  registers' launch 0.4 ns earlier (from -0.357 ns) and a sizing-only third
  round (-0.181 ns) have not closed it. The top misses by 0.334 ns on 3
  endpoints in the merge, behind a chain of 31 rebuffer cells that the
  ECO's setup repair strung on the path; the ECO does not yet remove such
  chains as the post-CTS step does. Flat timing reads the same -0.334 ns.
* The top's electrical limits: 6 drivers over their load (worst 659.7 fF
  against 600) and one buffer with a fanout of 9 against 8. The top's
  antenna check: 2 nets over the ratio at buffers that the ECO put beside
  macro pins.
* Clock skew over the whole hierarchy is 0.707 ns at slow against 0.7 ns.
  The top's registers now sit inside the partitions' range; what is left is
  each partition's own spread (2.62 to 3.26 ns inside), whose latest
  registers are settings words behind ten delay buffers, and 0.07 ns
  between the partition pins. The same trim as for the code-limit
  registers would take it in.
* The partition's final utilization is 56.03%, 0.03 points over the target
  of 53% +- 3%, after the tree, hold repair and the ECO's buffers.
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
| `make ci` | the test command: the model's tests, the four-state check and its negative case, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with its floorplan and placed-database checks (each also seen to fail on a damaged copy), and `signoff run --early` on the placed partition and on the top's synthesized netlist |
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
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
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
