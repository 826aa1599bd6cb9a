include = ["signoff/tpg_partition.limits.toml", "signoff/tpg_partition.sources.toml", "signoff/tpg_partition.common.toml"]
design = "designs/tpg_partition.json"

# The layout is the timing ECO's, unless -D layout names the flow's own.
[vars]
layout = "build/flow/tpg_partition_eco/results"

[files]
synth = "build/flow/tpg_partition/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The kit's extra rules run once on each released GDS, in
# signoff/tpg_partition_fulldeck.toml. Here only the main rules run, as at a release of
# over 10,000 cells.
[decks]
extra_rules = false
