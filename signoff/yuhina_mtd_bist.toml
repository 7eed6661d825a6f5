include = "signoff/yuhina_mtd.toml"
name = "yuhina_mtd_bist"

# static drop in BIST, the worst case, with every memory of the level under its engine
[power]
mode = "bist"
workload = "test=bist"
