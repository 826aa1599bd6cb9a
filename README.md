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

![Routed top level of release 1.0](doc/images/tpg_top_routed.png)

The picture is the routed top of release 1.0 (`t12c`, build `cb3`), whose
floorplan this RTL keeps: four partitions 2x2 around the spine, the output
FIFO macros at its east end. Larger pictures are in `doc/images/`, made by
`make pictures`.

## Targets and results

**The design is not signed off at this commit.** The RTL now holds the
rewind and the mends of five functional faults, and its layouts are being
built afresh by one `make signoff` from a fresh clone at commit b3f159c
(build `cb4`, `runs/clean_build4.rst`). The partition was routed through its four timing rounds; its sign-off `sp14` passes every check but setup at the slow corner (-0.119 ns on 3 endpoints). The session ended before the top was routed. Release 1.0 was signed off
on the clean build `cb3` at 7d744bc (`runs/clean_build2.rst`), but its RTL
has neither the rewind nor the mends, so none of its layout figures stands
for this RTL. The function checks below ran on this RTL at b3f159c.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | at least 7.5 samples per cycle | 7.86 | bench `throughput`, `cf2` and `cf3`, b3f159c |
| Cycles per packet and lane | at most 68 | slowest full window 4,165 cycles for a lane's 64 packets (limit 4,352) | bench `throughput`, `cf2`, b3f159c |
| Bench, both levels | every run passes | the twelve runs and the extra bench's four (`bist_fault`, `resync_twice`, `stop_stall`, `core_reset_access`) pass; the twelve take 46 to 76 s together, over the 40 s aimed at | `cf2`, `cf3`, b3f159c |
| Coverage, lines and branches | at least 90% | partition 99.8% and 99.4%; top 99.7% and 99.4% | `cf3`, `cf2`, b3f159c |
| Mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 17 of 20; top 29 of 30 and 17 of 20 | `cf3`, `cf2`, b3f159c |
| Partition unit benches | every run passes | 91 of 91, the four fault runs among them | `make unit-partition` (`un1`), b3f159c |
| Memory BIST seen to fail | the faulty macro's `BIST_FAIL` bit and `bist_pass` 0 | passes on the RTL; with the force on the wrong macro it fails | `bist_fault`, b3f159c |
| Setup, partition, slow corner, extracted, 5% OCV | WNS at least 0 | **-0.119 ns** on 3 endpoints behind lane 1's decoder (typical +2.710, fast +3.251) | sign-off `sp14`, b3f159c |
| Hold, partition, every mode and corner | WNS at least 0 | +0.058 ns at fast | sign-off `sp14`, b3f159c |
| Clock slew, partition, typical corner | at most 150 ps | 141.3 ps | sign-off `sp14`, b3f159c |
| Partition utilization | 53% +- 3% | 56.8% | sign-off `sp14`, b3f159c |
| Static IR drop, partition | at most 0.6% | 0.114% (1.37 mV) | sign-off `sp14`, b3f159c |
| Power at the virus workload, partition | none | 84.4 mW (44.7 mW of it clock) | sign-off `sp14`, b3f159c |
| Partition DRC, LVS, antenna, equivalence, gate-level simulation, electrical | pass | pass | sign-off `sp14`, b3f159c |
| Top layout: setup, hold, IR, DRC, LVS, flat timing, scan shift, BIST on the final netlists | see `doc/spec.rst` and the limits | **not measured**: `cb4` had not reached the top when the session ended | |
| Memory BIST (`bist` and `bist_fault`) on the final netlists | passes | **not run**: needs both final netlists | `make bist-gate` |

Run records are in `runs/` (table `runs/runs.csv`, one `.rst` per run that
decided something). `runs/signoff.csv` holds the recorded sign-off figures;
the `signoff` command writes it (`--record`).

## What is closed and what is open

Closed at this commit: the specification and interface documents with the
rewind and the mended behaviour, the reference model, the RTL with the five
faults mended, a run for each fault that fails on the RTL before the mend
and passes on it (`tb/README.rst`), the memory fault run `bist_fault` with
the collars' fail branch back in coverage, and the function checks above.

Open:

* Partition setup at the slow corner misses by 0.119 ns (`sp14`,
  `signoff/pending`). The flow's four rounds brought it from -0.265 ns to
  this; a scripted ECO of the routed database on the three paths is the
  next step. `sp14` itself ended SIGNOFF FAIL because the row was added
  after it.
* The top of `cb4` was not routed in the session, so the top's sign-off,
  flat timing and IR, scan shift, `make bist-gate` on the final netlists
  (the `bist_fault` run included), the TopMetal2 rule and the hand-off views
  of this RTL have not run. The `bist_fault` run has passed on the RTL and,
  in a trial, on synthesized netlists of both levels only.
* At the top's pins the input port's two register slices may take the first
  word or two of a packet before the partition refuses its header, so
  `sN_axis_tready` may fall just after a header there.
* The rewind's hold of the fourth header until both lanes can take the
  restart mark can still stall that packet after its header.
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
both levels are built from it by the main flow.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog 12 (the distribution's `iverilog`), KLayout with
its Python module, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the four-state check and its negative case, the bench's probe build (`make bench-probe`), the partition's unit benches (`make unit-partition`), `signoff run --only lock,design,bench,coverage,mutants` at both levels (the extra bench included), the partition through placement with its floorplan and placed-database checks (each also seen to fail on a damaged copy), and `signoff run --early` on the placed partition and on the top's synthesized netlist. The function group runs beside the CI's layout |
| `make signoff` | both levels from a clean checkout to GDS, with the timing ECO of each level, the full sign-off of each level with `--record`, the hand-off views and the project's own checks below. It took 4 hours 11 minutes in `cb3` (release 1.0's RTL) at 12 flow threads and 8 sign-off jobs; on this RTL the partition's flow and four rounds took 4 hours 10 minutes in `cb4`, whose top was not reached in the session. It runs outside CI |
| `make model`, `make cases` | the reference model's tests, and the cases in `tests/cases/` from the model |
| `make lint` | Verilator lint of the RTL |
| `make partition-final`, `make partition-eco`, `make top-final`, `make top-eco`, `make top-relink` | the flow to GDS and the timing ECO of each level (four rounds for the partition, the fourth fixing what the sign-off's extraction shows over its slew limits; two for the top), and the top put on the partition's final LEF and GDS, in `build/flow/` |
| `make scan-shift-partition`, `make scan-shift-top`, `make scan-shift-bad` | scan shift simulation through every chain of the final netlists, and its damaged cases |
| `make bist-gate` | the bench's `bist` run and the `bist_fault` run on the final netlists of both levels |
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
