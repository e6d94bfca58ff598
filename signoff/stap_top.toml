include = "signoff/stap_top.limits.toml"
design = "designs/stap_top.json"

[files]
synth = "build/stap_top/synth.v"
odb = "build/stap_top/final.odb"
gds = "build/stap_top/final.gds"

[[macro]]
name = "stap_part"
lef = "build/stap_part/stap_part.lef"
lib = { slow = "build/stap_part/stap_part_slow.lib", typical = "build/stap_part/stap_part_typ.lib", fast = "build/stap_part/stap_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/stap_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stap_top.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/stap_top.sdc"]
