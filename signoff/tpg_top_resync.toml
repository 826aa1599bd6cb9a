include = ["signoff/tpg_top.limits.toml", "signoff/tpg_top.sources.toml", "signoff/tpg_top.common.toml"]
design = "build/eco/resync/designs/tpg_top.json"

# Release 1.1: the rewind ECO on the released top, put on the ECO'd
# partition's LEF, GDS and views (each corner's view from the sign-off's
# extraction of that corner).
[vars]
abstract = "build/eco/resync/flow/abstract"
layout = "build/eco/resync/flow/top/results"
partition = "build/eco/resync/flow/partition/results"

[files]
synth = "build/eco/resync/flow/top_synth/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The kit's extra rules run once on this GDS too, in
# signoff/tpg_top_fulldeck.toml with -D layout and -D partition.
[decks]
extra_rules = false
