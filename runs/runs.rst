Runs
====

Each row is one flow run that decided something; the record named in the last
column gives the tool's lines, the diagnosis and the fix. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.2 ns of setup uncertainty, on
placement parasitics with ideal clocks, in the func mode from R09 on and in the
flow's own mode before. A routed run gives sign-off's timing instead, on
extracted parasitics with the built tree, and its hold column is the worst of
all corners. Overflow is the total of the global-route estimate after
placement, and DRC is the router's count of violations.

===== ========= ================ ========= ========= ====== ========= ===== ============= ============================
Run   Level     Stage reached    WNS (ns)  TNS (ns)  Hold   Overflow  DRC   Cell area     Record
===== ========= ================ ========= ========= ====== ========= ===== ============= ============================
R01   both      synthesis        n/a       n/a       n/a    n/a       n/a   430,340 um2   r01_first_synthesis
R02   stap_part synthesis        n/a       n/a       n/a    n/a       n/a   256,907 um2   r02_updater_shared
R03a  stap_part placement        -0.627    -8.11     n/a    n/a       n/a   345,057 um2   r03_partition_place
R03b  stap_part placement        -0.098    -0.995    n/a    1,093     n/a   337,584 um2   r03_partition_place
R04   stap_top  placement        -0.255    -0.677    n/a    31,960    n/a   832,634 um2   r04_top_place
R05a  stap_part placement        -0.155    -1.42     n/a    0         n/a   334,759 um2   r05_partition_back_end
R05b  stap_part filled GDS       -1.621    -22.9     -0.096 0         0     367,403 um2   r05_partition_back_end
R09   stap_top  placement        -0.121    -0.174    n/a    30,460    n/a   574,383 um2   r09_top_place_small_solver
R10   stap_part global route     -1.42     -97.5     n/a    0         n/a   n/a           r10_partition_closure
R11   stap_top  placement        -2.089    -60.3     n/a    35,374    n/a   582,934 um2   r11_top_back_end
R12   stap_part filled GDS       -1.621    -22.9     -0.096 0         0     367,403 um2   r12_partition_signoff_checks
R13   stap_part filled GDS       -1.007    -10.13    met    0         0     376,258 um2   r13_partition_route_repair
===== ========= ================ ========= ========= ====== ========= ===== ============= ============================

Cell area is standard cells after placement without decap and fill, except in
R01 and R02, where it is the synthesized area of the partition at one lane.
R10 gives the best of its placement trials at global route with ideal clocks.
R11's WNS is in the flow's own mode, and its changes were not kept. R12 is
R05's database taken through the remaining sign-off groups.
