include = ["signoff/tle_top_1200.limits.toml", "flow/top/power_sources.toml", "signoff/tle_top_body.toml"]
design = "designs/tle_top_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/tle_top.sdc"]
vars = { SDC_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tle_top.sdc"]
vars = { SDC_CLK_PERIOD = "833" }

# the partition's verdict at this grade comes from its own run
[[macro]]
name = "tle_part"
lef = "build/part/tle_part.lef"
gds = "build/part/final.gds"
lib = { slow = "build/part/tle_part_ss.lib", typical = "build/part/tle_part_tt.lib", fast = "build/part/tle_part_ff.lib" }
report = "build/signoff/tle_part_1200/report.json"
