include = "signoff/stap_part.limits.toml"
design = "designs/stap_part.json"

[files]
synth = "build/stap_part/synth.v"
odb = "build/stap_part/final.odb"
gds = "build/stap_part/final.gds"

# the top's steering memory, needed by the top-level bench that tests the
# partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
