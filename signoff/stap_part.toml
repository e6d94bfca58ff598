include = "signoff/stap_part.limits.toml"
design = "designs/stap_part.json"

# The kit's extra rules run too, the metal fill spacing rules (MnFil.c,
# TM1Fil.c, TM2Fil.c) among them: over 10,000 cells they are left out unless set.

[decks]
extra_rules = true

[files]
synth = "build/stap_part/synth.v"
odb = "build/stap_part/final.odb"
gds = "build/stap_part/final.gds"

# the top's steering memory, needed by the top-level bench that tests the
# partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/stap_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stap_part.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/stap_part.sdc"]

# Partition port budgets: every port is registered on both sides, so each side
# gets half of the period less 0.7 ns of channel wire (derived in the plan,
# Partition ports).
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 3.92]
output_ns = [0.0, 3.92]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.35]
output_ns = [0.0, 25.35]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan chains are stitched in layout. The RTL declares the scan ports with the
# outputs tied low, so functional mode is compared with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
