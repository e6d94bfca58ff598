include = "signoff/stap_part.limits.toml"
design = "designs/stap_part.json"

[files]
synth = "build/stap_part/synth.v"
odb = "build/stap_part/final.odb"
gds = "build/stap_part/final.gds"
