include = "signoff/stap_top.limits.toml"
design = "designs/stap_top.json"

[files]
synth = "build/stap_top/synth.v"
odb = "build/stap_top/final.odb"
gds = "build/stap_top/final.gds"
