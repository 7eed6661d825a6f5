include = "signoff/mtd_beam.toml"
name = "mtd_beam_bist"

# static drop in BIST, the worst case, with every memory of the level under its engine
[power]
mode = "bist"
workload = "test=bist,cases=cases"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
