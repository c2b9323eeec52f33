# Parasitics of the routed block

include = ["signoff/atu.limits.toml"]
design = "design.json"

# The timing ECO stage reads the SPEF that this configuration extracts from the routed database, before fill.
# Only its parasitics group is run. An include cannot override [files], so this file does not include
# signoff/atu.toml and repeats its macros instead.
[vars]
route_odb = "build/flow/detail_route.odb"

[files]
odb = "$route_odb"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]
