include = ["signoff/tpg_partition.limits.toml", "signoff/tpg_partition.sources.toml", "signoff/tpg_partition.common.toml"]
design = "build/eco/resync/designs/tpg_partition.json"

# Release 1.1: the rewind ECO on the released partition. The sources are the
# patched copy (make eco-resync-src), and files.synth is its synthesis.
[vars]
layout = "build/eco/resync/flow/partition/results"

[files]
synth = "build/eco/resync/flow/partition_synth/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The kit's extra rules run once on this GDS too, in
# signoff/tpg_partition_fulldeck.toml with -D layout.
[decks]
extra_rules = false
