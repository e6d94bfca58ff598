R21: top with the top macros in the middle of the spine (not kept)
==================================================================

R19 and R20 left the partition ports behind the two top macros reachable only
through the gap between macro and partition. This trial stood both macros on
the spine's centre line instead, with R20's flow otherwise unchanged, and
judged the placement by the global-route estimate (``flow/congestion_top.tcl``
on a copy of the floorplan script in the build folder, outside the Makefile).

::

  Metal3          206752        145502           70.38%             2 /  1 / 1442
  Metal4          233996        151453           64.72%             1 /  3 / 489
  Metal5          359307        152167           42.35%             8 /  2 / 1585
  Total           933201        533141           57.13%            12 / 10 / 3732

The overflow rose to 3,732, against 73 for R16 at the same stage. The
workspace macro now splits the north half of the spine into two columns of
about 280 um, the spine's vertical overflow gathers at its south end
(y = 1,200 to 1,500 um, 611), and the router again sends wires east across
the north-east partition (2,447). A macro against a spine side costs its
gap; a macro in the middle costs the spine's vertical tracks.

================================ ============== ==============
Figure                           R16            R21
================================ ============== ==============
top macros                       against the    on the spine's
                                 spine sides    centre line
setup WNS / TNS, flow mode       -0.739 /       -0.757 /
                                 -3.53 ns       -2.85 ns
global-route estimate overflow   73             3,732
================================ ============== ==============

The flow keeps the macros against the spine sides with 40 um gaps (R20).
Moving a macro's pins or the partition ports behind it, so that fewer wires
need the gap, is left for the next floorplan.
