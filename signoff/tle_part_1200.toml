include = ["signoff/tle_part_1200.limits.toml", "signoff/tle_part_body.toml"]
design = "designs/tle_part_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/tle_part.sdc"]
vars = { SDC_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tle_part.sdc"]
vars = { SDC_CLK_PERIOD = "833" }
