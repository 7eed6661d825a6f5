include = "signoff/yuhina_mtd.toml"
name = "yuhina_mtd_bist"

# static drop in BIST, the worst case, with every memory of the level under its engine
[power]
mode = "bist"
workload = "test=bist,cases=cases"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
# each partition under BIST, from its own BIST-mode power run (28.46 mW in runs/beam-22.rst, rounded up)
macro_mw.mtd_beam = 28.5
