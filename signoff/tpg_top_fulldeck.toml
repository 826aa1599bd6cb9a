include = ["signoff/tpg_top.limits.toml", "signoff/tpg_top.sources.toml", "signoff/tpg_top.common.toml"]
design = "design.json"

# The kit's whole deck, main and extra rules, on the released GDS. The extra
# rules alone had not ended after 45 minutes on the partition, so every tool
# gets twenty times its usual time.
patience = 20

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

[decks]
extra_rules = true
