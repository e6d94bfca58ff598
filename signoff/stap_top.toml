include = "signoff/stap_top.limits.toml"
design = "designs/stap_top.json"

# The kit's extra rules run too, the metal fill spacing rules (MnFil.c,
# TM1Fil.c, TM2Fil.c) among them: over 10,000 cells they are left out unless set.
# With them the top's DRC takes about twice as long, so every time-out is doubled.
patience = 2

[decks]
extra_rules = true

[files]
synth = "build/stap_top/synth.v"
odb = "build/stap_top/final.odb"
gds = "build/stap_top/final.gds"

# The partition's hand-off views, written from its routed database
[[macro]]
name = "stap_part"
lef = "build/handoff/stap_part/stap_part.lef"
gds = "build/handoff/stap_part/stap_part.gds"
lib = { slow = "build/handoff/stap_part/stap_part_slow.lib", typical = "build/handoff/stap_part/stap_part_typ.lib", fast = "build/handoff/stap_part/stap_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/stap_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stap_top.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/stap_top.sdc"]

# Test pins: the tester's budget is 40% of the period on each side.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.857]
output_ns = [0.0, 2.857]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mbist_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.857]
output_ns = [0.0, 2.857]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_2"
load_ff = 20

# In shift mode the data ports keep their functional budgets and the test
# pins get 40% of the 50 ns shift period.
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dsnap_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bf_*"
modes = ["shift"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan chains are stitched in layout. The RTL declares the scan ports with the
# outputs tied low, so functional mode is compared with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Clock domain crossings between clk and ring_clk: the two asynchronous FIFOs
# of the ring interface and the reset synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.rd_gray[*]_reg", "u_cmd_fifo.u_wr_gray_sync.d[*]_reg", "u_resp_fifo.rd_gray[*]_reg", "u_resp_fifo.u_wr_gray_sync.d[*]_reg"]
reason = "Gray-coded FIFO pointers, two stages in the reading domain"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage[*][*]_reg", "u_resp_fifo.storage[*][*]_reg"]
reason = "FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted at once in the core and seen by the ring link and the steering store through two-stage synchronisers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset, seen by the ring node and by both sides of the ring link through two-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_run_n_reg", "u_reset.ring_run_n_reg"]
reason = "each side of the ring link tells the other that it has stopped, through a two-stage synchroniser in the other clock"

# Supply taps: five for each rail on the outermost TopMetal2 straps at the
# north and south edges. flow/pdn_top.tcl writes this list from the grid
# (build/stap_top/power_sources.toml), and it is copied here. The stage stops
# when the two differ.
[power]
sources.VDD = [["TopMetal2", 254.59, 15.63], ["TopMetal2", 763.78, 15.63], ["TopMetal2", 1272.96, 15.63], ["TopMetal2", 1782.14, 15.63], ["TopMetal2", 2291.33, 15.63], ["TopMetal2", 254.59, 1916.43], ["TopMetal2", 763.78, 1916.43], ["TopMetal2", 1272.96, 1916.43], ["TopMetal2", 1782.14, 1916.43], ["TopMetal2", 2291.33, 1916.43]]
sources.VSS = [["TopMetal2", 254.59, 33.63], ["TopMetal2", 763.78, 33.63], ["TopMetal2", 1272.96, 33.63], ["TopMetal2", 1782.14, 33.63], ["TopMetal2", 2291.33, 33.63], ["TopMetal2", 254.59, 1934.43], ["TopMetal2", 763.78, 1934.43], ["TopMetal2", 1272.96, 1934.43], ["TopMetal2", 1782.14, 1934.43], ["TopMetal2", 2291.33, 1934.43]]
