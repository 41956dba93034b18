include = ["signoff/tle_part.limits.toml", "signoff/tle_part_body.toml"]
design = "designs/tle_part.json"

[[mode]]
name = "func"
sdc = ["constraints/tle_part.sdc"]
vars = { SDC_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/tle_part.sdc"]
vars = { SDC_CLK_PERIOD = "943" }
