include = ["signoff/tpg_top.limits.toml", "signoff/tpg_top.sources.toml", "signoff/tpg_top.common.toml",
  "signoff/tpg_top_resync.goals.toml", "signoff/tpg_top_resync.frozen.toml"]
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

# The ECO keeps the released top as it was except for the patch, as the
# partition's does: the except list (generated) names the dead cells that
# the patch removes, the registers that it adds to the clock tree and their
# leaf clock drivers; the goals (generated) bound the cells added and
# removed and the nets routed again by what the patch needs.
[frozen]
start = "build/flow/tpg_top_eco2/results/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.1 rewind ECO: the listed cells are the dead gates of the changed registers' released cones, which the patch removes, and the new registers with their leaf clock drivers, which it adds to the clock tree"
