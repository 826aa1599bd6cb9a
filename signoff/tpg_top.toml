include = ["signoff/tpg_top.limits.toml", "signoff/tpg_top.sources.toml", "signoff/tpg_top.common.toml"]
design = "design.json"

# The layout is the timing ECO's; -D layout names another. partition names
# the partition's final folder, whose GDS the top's merges, and abstract its
# views, written from the sign-off's extraction of each corner
# (make partition-abstract-signoff).
[vars]
abstract = "build/flow/abstract_signoff"
layout = "build/flow/tpg_top_eco/results"
partition = "build/flow/tpg_partition_eco/results"

[files]
synth = "build/flow/tpg_top/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The kit's extra rules run once on each released GDS, in
# signoff/tpg_top_fulldeck.toml. Here only the main rules run, as at a release of
# over 10,000 cells.
[decks]
extra_rules = false
