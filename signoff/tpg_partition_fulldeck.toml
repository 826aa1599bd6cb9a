include = ["signoff/tpg_partition.limits.toml", "signoff/tpg_partition.sources.toml", "signoff/tpg_partition.common.toml"]
design = "designs/tpg_partition.json"

# The kit's whole deck, main and extra rules, on the released GDS. The extra
# rules alone had not ended after 45 minutes on the partition, so every tool
# gets twenty times its usual time.
patience = 20

# The layout is the timing ECO's, unless -D layout names the flow's own.
[vars]
layout = "build/flow/tpg_partition_eco/results"

[files]
synth = "build/flow/tpg_partition/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[decks]
extra_rules = true
