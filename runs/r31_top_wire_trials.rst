R31: two trials against the top's long detoured nets (not kept)
===============================================================

R30's ECO found nets at the top whose slew at the global route read 6 to
9 ns against Liberty's 2.507 ns. One of them, ``net14364`` (a placement
buffer ``place14364``, sg13g2_buf_4, driving eight loads), spans 510 x 688 um
between its pins, and its global-route guides add up to 8,479 um, read from
R30's ``5_0_global_route.odb``. The driver stands at the spine's east edge
near y = 690 um and its loads near y = 1,330 to 1,380 um, so the net crosses
the spine's crowded centre. R29's sign-off run found the same kind of miss
after the detailed route (``part_diode_896/A`` at 7.884 ns).

At placement these nets are long but legal. Among the top's nets, 472 have
their pins more than 1,000 um apart at placement (``3_place.odb``, read by a
script in ``/tmp``, not kept), and ``repair_design`` found only 3 slew
violations there (``place.log``), since Liberty's limit is loose.

Both trials ran outside the Makefile, with copies of the stage scripts in
``/tmp``, in build folders of their own with eight threads. The results come
from the stage logs of those folders.

Trial 1: buffering long wires at placement
------------------------------------------

The placement stage and both repairs of the tree stage ran
``repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20`` in
place of ``repair_design``, from R29's global placement.

=================================== ================== ==================
Figure                              R29 (as built)     trial 1
=================================== ================== ==================
placement: buffers from repair      53 in 49 nets      2,298 in 1,103 nets
spine utilization after placement   46.8%              50.4%
tree stage after repair, setup      +0.026 ns          -0.148 ns
global route, wirelength            4,779,964 um       5,184,259 um
global route, overflow              64                 849
=================================== ================== ==================

The stage stopped on the overflow limit of 200. The buffers of a long wire
are placed on its Steiner tree, much of which lies over the partitions, where
the top has no rows, so the legal placement moves them into the spine and
the channels. The wirelength grew by 8.5% and the spine's centre could not
take it. The change was not kept.

The first try of this trial stopped earlier, in the global route stage's
legal placement of the partition antenna diodes (DPL-0033, region check).
Two hold cells of the tree stage (``hold19830``, ``hold19855``) stood in the
east channel 99 um west of the output bank's fence and were wired to the
bank. The fence's adoption pass took them into the bank's group while they
were locked, so the legal placement could not move them in. Cells that the
legal placement may not move now join the group only from inside the fence
(``flow/fence_top.tcl``). This fix is kept.

Trial 2: critical nets first in the global route
------------------------------------------------

The global route stage ran ``global_route -critical_nets_percentage 10``
after a placement estimate, from R29's tree stage database. The router then
reported 64 overflows and the same setup (-2.400 ns) and hold (-0.635 ns,
-0.457 ns) as without the option. That suggests the option changed nothing
here, but why was not looked into. The run was stopped after that report,
and the option was not kept.
