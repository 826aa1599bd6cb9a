include = ["signoff/tpg_partition.limits.toml", "signoff/tpg_partition.sources.toml", "signoff/tpg_partition.common.toml",
  "signoff/tpg_partition_resync.goals.toml", "signoff/tpg_partition_resync.frozen.toml"]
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

# The ECO keeps the released partition as it was except for the patch. The
# except list (generated) names the dead cells that the patch removes, the
# registers that it adds to the clock tree and the leaf clock drivers that
# they need; the goals (generated) bound the cells added and removed and
# the nets routed again by what the patch needs (runs/eco_resync.rst).
[frozen]
start = "build/flow/tpg_partition_eco/results/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.1 rewind ECO: the listed cells are the dead gates of the changed registers' released cones, which the patch removes, and the new registers with their leaf clock drivers, which it adds to the clock tree"
