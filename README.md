# TPG: trigger-primitive generator for a liquid-argon TPC

The block finds hits in the data of 512 liquid-argon TPC wire channels
(1.953 MS/s, 14 bits each). Compressed packets arrive on four 32-bit
AXI4-Stream inputs, one per 128-channel partition. Each partition decodes the
canonical Huffman codes, tracks each channel's pedestal, runs a six-tap
matched filter and turns over-threshold runs into 64-bit trigger primitives.
The top merges the four primitive streams in window order onto one 64-bit
AXI4-Stream output, and holds the APB3 register file and the March C- memory
BIST. A partition whose source restarts its window count follows it forwards
(a resynchronization) or backwards (a rewind). The process is IHP SG13G2 and
the core clock is 133 MHz (7.5 ns) at the slow corner.

`tpg_top` holds four copies of the hardened `tpg_partition` (`u_part0` to
`u_part3`) around a horizontal spine, with 18 SRAM macros in all.

![Routed top level, build cb7](doc/images/tpg_top_routed.png)

The picture is the final routed top (`t15d`, build `cb7`): four partitions
2x2 around the spine, the output FIFO macros at its east end. Larger
pictures are in `doc/images/`, made by `make pictures` on `cb7`'s final
layouts (`pic1`).

## Targets and results

Both levels of this RTL were laid out in build `cb7`
(`runs/build_cb7.rst`), and both pass their sign-off: the partition in
`sp17` and again in `sp18` at 2c96432, the top in `st15` at 2c96432
(SIGNOFF PASS each). Every own check passes but one. The partition's
utilization is 56.8%, over its target of 53% +- 3%, so **the design is not
signed off**: that miss stands in `signoff/pending`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | at least 7.5 samples per cycle | 7.86 | sign-off `sp17` bench, 888ed1c |
| Cycles per packet and lane | at most 68 | slowest full window 4,165 cycles for a lane's 64 packets (limit 4,352) | bench `throughput`, `cf2`, b3f159c |
| Primitive latency | 20 cycles from the decode of the closing sample | 17 cycles for every counted primitive; 90 cycles from the packet's last word at the ports, within the bound of 93 | `make bench-probe` (`bp2`), e2aeefc |
| Bench, both levels | every run passes | the twelve runs and the extra bench's four (`bist_fault`, `resync_twice`, `stop_stall`, `core_reset_access`) pass | `sp18`, `st15`, 2c96432 |
| Coverage, lines and branches | at least 90% | partition 99.8% and 99.4%; top 99.7% and 99.4% | `sp16`, 73397df; `ft1`, d3b6047; coverage passes in `sp18` and `st15` |
| Mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 17 of 20; top 29 of 30 and 17 of 20 | `sp18`, `st15`, 2c96432 |
| Partition unit benches | every run passes | 91 of 91, the four fault runs among them | `make unit-partition` (`un1`), b3f159c |
| Memory BIST on the final netlists, and seen to fail | `bist` passes; `bist_fault` sees the faulty macro's `BIST_FAIL` bit and `bist_pass` 0 | both pass on both final netlists; with the force on the wrong macro the run fails | `make bist-gate` (`bist12`), `make bist-gate-bad` (`bist13`), 2c96432 |
| Setup, partition, slow corner, extracted, 5% OCV | WNS at least 0 | +0.043 ns (typical +2.710, fast +3.251) | sign-off `sp17`, 888ed1c |
| Hold, partition, every mode and corner | WNS at least 0 | +0.060 ns at fast | sign-off `sp17`, 888ed1c |
| Clock slew, partition, typical corner | at most 150 ps | 141.3 ps | sign-off `sp17`, 888ed1c |
| Partition utilization | 53% +- 3% | **56.8%, not met** | `make floorplan-final` (`fpf10`), 2c96432 |
| Static IR drop, partition | at most 0.6% | 0.114% (1.37 mV) | sign-off `sp17`, 888ed1c |
| Power at the virus workload, partition | none | 84.4 mW (44.7 mW of it clock) | sign-off `sp17`, 888ed1c |
| Partition DRC, LVS, antenna, equivalence, gate-level simulation, electrical, scan shift | pass | pass | sign-off `sp17` and `sp18`, `scan12`, 2c96432 |
| The kit's whole DRC deck, extra rules included, both levels | no marker | no marker | `fd9`, `fd10`, 2c96432 |
| Setup, top, slow corner | WNS at least 0 | +0.014 ns (typical +1.720, fast +2.530) | sign-off `st15`, 2c96432 |
| Hold, DRC, LVS, IR, power, electrical, clocks, top | pass | pass (hold +0.058 ns at fast, clock slew 33.8 ps, IR 0.617%, 392.1 mW) | sign-off `st15`, 2c96432 |
| Scan shift, top | every chain shifts | 20 chains, 0 mismatches | `scan12`, 2c96432 |
| Flat timing over both levels | setup and hold met, clk skew at most 0.7 ns | setup +0.014 ns at slow, hold +0.043 ns at fast, skew 0.637 ns at slow | `make flat-timing` (`f15`), 2c96432 |
| Flat IR drop, at the virus power and at 1.25 times it | at most 1.6% and 2% | 0.635% and 0.793% | `ir10`, 2c96432 |
| Hand-off views | every SDC reads back | all 12 read back | `make handoff` (`ho7`), 2c96432 |

Run records are in `runs/` (table `runs/runs.csv`, one `.rst` per run that
decided something). `runs/signoff.csv` holds the recorded sign-off figures
of `sp17` and `st15`; the `signoff` command writes it (`--record`).

## What is closed and what is open

Closed at this commit: the specification and interface documents with the
rewind and the mended behaviour, the reference model, the RTL with the five
faults and the APB bridge's reset view mended, a run for each fault that
fails on the RTL before its mend and passes on it (`tb/README.rst`), the
memory fault run `bist_fault` with the collars' fail branch back in
coverage and its play on both final netlists with its wrong-macro case,
the layout of both levels with SIGNOFF PASS at each (`sp18`, `st15`), flat
timing, flat IR drop, scan shift, memory BIST on the final netlists, the
hand-off views and the four-state check.

Open:

* The partition's utilization is 56.8%, over the target of 53% +- 3%
  (`make floorplan-final` fails, `signoff/pending`). A taller outline
  within the architecture's ceiling would give about 53.7%, but needs a new
  floorplan and layout of both levels, which has not been tried.
* The top's slowest path has 14 ps to spare at the slow corner (the top
  merge, `st15`), so a small change at the top will need the timing ECO
  again.
* The bench's twelve runs take 46 to 76 s together, over the 40 s aimed at.
* A partition enabled by `PART_EN` during a run is not modelled.
* Mutant survivors that no input can show are listed in `tb/README.rst`.

## History

Release 1.0 was signed off on the clean build `cb3` at 7d744bc
(`runs/clean_build2.rst`), without the rewind. The rewind was then built as
a functional ECO on those layouts (`runs/eco_resync.rst`), and its
sign-offs `sr8` and `srt7` ended open on setup at the slow corner (-0.152
and -4.275 ns). That ECO's patches, make files and sign-off configurations
are kept in `eco/resync/` and run at commit bdd6712. The rewind is now part
of the RTL (b3e7a3c), with five functional faults mended (513198a), and
both levels are built from it by the main flow: `cb4` at b3f159c
(`runs/clean_build4.rst`), carried on in `cb5` (`runs/build_cb5.rst`). The
APB bridge was mended once more (8e70a25), and `cb6` laid its top out again
(`runs/build_cb6.rst`) on a machine that was then replaced with every
database on it. `cb7` laid both levels out again from a clean checkout
(`runs/build_cb7.rst`), with the top's flow beside the partition's rounds;
its top missed setup by 0.115 ns after three rounds (`st14`), and a fourth
round on the partition's sign-off views (c381554) closed it.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 12 (the distribution's `iverilog`), KLayout with
its Python module, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the four-state check and its negative case, the bench's probe build (`make bench-probe`), the partition's unit benches (`make unit-partition`), `signoff run --only lock,design,bench,coverage,mutants` at both levels (the extra bench included), the partition through placement with its floorplan and placed-database checks (each also seen to fail on a damaged copy), and `signoff run --early` on the placed partition and on the top's synthesized netlist. The function group runs beside the CI's layout |
| `make signoff` | both levels from a clean checkout to GDS, with the timing ECO of each level, the full sign-off of each level with `--record`, the hand-off views and the project's own checks below. The top's flow to detailed routing runs on the partition's clock-tree views beside the partition's rounds (6 threads), the partition's sign-off beside the top's rounds. In `cb7` the partition's flow took 45 minutes and each of its rounds about 26, at 12 threads. It runs outside CI |
| `make model`, `make cases` | the reference model's tests, and the cases in `tests/cases/` from the model |
| `make lint` | Verilator lint of the RTL |
| `make partition-final`, `make partition-eco`, `make top-final`, `make top-eco`, `make top-relink`, `make top-eco-fourth` | the flow to GDS and the timing ECO of each level (five rounds for the partition, the fourth fixing what the sign-off's extraction shows over its slew limits and the fifth moving buffers beside the weak gates that drive them from afar; four for the top, the third moving and sizing such buffers and the fourth sizing on the partition's sign-off views), and the top put on the partition's final LEF and GDS ahead of the fourth, in `build/flow/` |
| `make scan-shift-partition`, `make scan-shift-top`, `make scan-shift-bad` | scan shift simulation through every chain of the final netlists, and its damaged cases |
| `make bist-gate` | the bench's `bist` run and the `bist_fault` run on the final netlists of both levels |
| `make bist-gate-bad` | `bist_fault` with the force on the wrong macro on the final netlists, which must fail on the bench's BIST check |
| `make unit-partition` | the partition's unit benches: collars, merge, intake, and the partition against the model's cases, the fault runs `resync_twice`, `room`, `idle_beat` and `abandon_edge` among them |
| `make flat-timing`, `make flat-timing-bad` | timing across the hierarchy with both levels' netlists and SPEF, and insertion delay and skew over every register, every mode at both corners |
| `make ir-flat`, `make ir-flat-125`, `make ir-maps`, `make ir-bad` | the flat IR analysis over both levels at the virus power and at 1.25 times it, the IR maps, and the damaged case |
| `make ir-taps`, `make ir-taps-bad` | each supply tap's current in the flat analysis, checked to add up to each rail's current, and its damaged cases |
| `make tm2-spacing`, `make tm2-bad` | the TopMetal2 spacing rule TM2.bR on the final GDS, and a generated breach |
| `make fourstate`, `make floorplan-final` | the four-state reset check in Icarus, and the floorplan targets on the final partition |
| `make handoff` | GDS, antenna-annotated LEF, Liberty and SPEF for each corner, netlist, a self-contained SDC for each mode and corner (read back in plain `sta`) and port latencies of both levels, and a SAIF of the virus run, in `build/handoff/` |
| `make bench-probe` | the bench built with its probes: primitive latency from the closing sample's decode, and the code limits' stability while a decoder is busy |
| `make pictures` | the layout pictures and the congestion map in `doc/images/` |
| `make partition-abstract-signoff` | the partition's timing views for the top's sign-off, each corner from the sign-off's extraction of that corner, in `build/flow/abstract_signoff/` |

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
