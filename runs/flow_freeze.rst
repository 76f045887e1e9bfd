Frozen RTL to detailed routing
==============================

Run ``flow-freeze`` took the frozen RTL from synthesis through the flow at
commit 6e20cfd, whose clock stage still joined the macros' clock pins to
register leaves.
Its stages up to scan stitching equal a clean build's: the clean run
``flow-clean`` of this session produced a byte-identical synthesized
netlist, placed DEF and chain list.

.. table:: flow-freeze by stage (SS setup, FF hold)

   ==============  =========  =========  =========  =========  ==========
   stage           WNS (ps)   TNS (ps)   hold (ps)  cells      area (um2)
   ==============  =========  =========  =========  =========  ==========
   placement       +19.9      0          +10.0      125,557    17,551.5
   clock tree      +19.8      0          +10.0      135,534    18,835.1
   global route    -7.3       -65.5      -5.3       136,165    18,890.9
   ==============  =========  =========  =========  =========  ==========

Global routing ended with no overflow (1,142,240 um of wire) after extra
iterations, and 168,512 fill cells went in ahead of detailed routing.
The setup miss is the broadcast of ``butterfly_inverse`` into the
butterfly's adders (780 ps of data path); the hold misses end on bank
write data, whose macro clock pins sat 90 ps behind their leaf.

Detailed routing
----------------

Detailed routing on six threads did not converge in the time left:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 8958 violations.
       elapsed time = 00:16:57, memory = 31377.09 (MB).
       Completing 100% with 28627 violations.
       elapsed time = 01:33:26, memory = 41304.11 (MB).
   [INFO DRT-0199]   Number of violations = 39045.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
   EOL                  0      0   2408      0    351      0    213
   Metal Spacing      109      0   1028      0   2034      0    688
   Recheck             55      0   5673      0   3552      0    859
   Short                0      1   3529    102    764     22    535
   eolKeepOut           0      0  12889      0   1228      0    972
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 39045 violations.
       elapsed time = 00:32:56, memory = 41445.86 (MB).

The second pass was on course for more than two and a half hours, so the
run was stopped there; no routed database exists.
About 29,000 of the violations lie on M2, which global routing had filled
to 49% while M5 and M7 stood at 11% and 2%.
The router held 41 GB, so two detailed routers can't share this machine.

The fix keeps half of M2's and 35% of M3's capacity back in global
routing (5a316c8), so that long wires climb to M4 and above.
On ``flow-clean``'s tree it moved demand as follows, with no overflow:

.. table:: Global-route demand by layer (tracks)

   =====  ===========  ===========
   layer  flow-freeze  flow-clean
   =====  ===========  ===========
   M2     469,195      354,869
   M3     453,034      419,743
   M4     345,374      393,439
   M5     106,792      137,653
   M6     214,218      266,799
   M7     11,929       17,902
   =====  ===========  ===========

Detailed routing of ``flow-clean`` was started on six threads as a
probe and stopped for time at 30% of its first pass, where it counted
6,962 violations against ``flow-freeze``'s 8,958 at the same point
(16 minutes in, 31 GB).
Whether it converges has not been seen.

Whole sign-off run on the global-routed database
------------------------------------------------

With no routed database in reach, ``flow-freeze``'s global-routed
database (fill included) went through the final stage and the GDS stream
in a folder of its own, ``flow-grt``, and ``signoff run
signoff/cdeq_slice.toml -D flow=build/flow-grt`` ran whole on it in both
modes (run ``whole-grt``, configuration of 45d251e, 7 cores).
Every check that needs extracted parasitics stopped at the same line:

.. code-block:: text

   OPEN  parasitics   0 of 1 items passed, 25 s
           error run: extraction found no routed net
   ERROR sdc          0 of 1 items passed, 25 s
   OPEN  routing      4 of 6 items passed, 513 s
           fail opens: 141966 of 142400 signal nets open
   OPEN  lvs          6 of 7 items passed, 573 s
   OPEN  structure    6 of 7 items passed, 165 s
           fail unread_input: ... htrans[0]

.. table:: whole-grt by check

   ===============================================  =========================================
   checks                                           result
   ===============================================  =========================================
   lock, size, design, bench, coverage, mutants     pass (mutants 29 of 30, 19 of 20)
   gatesim (synthesized and final netlists)         pass
   equiv, crossings                                 pass
   rtl                                              2,861 of 12,077 registers differ
   placement, macros, grid, antenna, drc            pass (drc on 92 of 459 windows, no wires)
   structure                                        htrans[0] unread, since listed under allow
   routing, lvs                                     141,966 nets open
   parasitics, slack, clocks, electrical, corners   not judged, no routed net to extract
   sdc, constrained, exceptions, power, ir          not judged, no routed net to extract
   ===============================================  =========================================

The comparison with the RTL found 2,861 registers whose next states
differ (``butterfly_radix``, ``pass_shift`` and more), with 218 RTL and
351 netlist registers left without a partner, among them
``u_ahb_if.phase[2]`` to ``[7]`` and the AHB FIFO's entries.
The same netlist is proved equal to the synthesized one and passes the
bench from every start, so the comparison's register matching is the
first suspect; this has not been diagnosed yet.
The kit has no antenna rules, so the antenna check had nothing to find.
``htrans[0]`` is unread by design (IDLE and BUSY get the same answer), and
is now listed with the ignored AHB-Lite inputs.
The own checks passed on ``flow-grt``'s final database and netlist: the
Vt mix (SLVT 2.15%, RVT 61.36% of 315,596 cells), the scan shift through
all eight chains (with the clock tree and hold buffers in place), and the
four-state simulation (14 of 14 outputs known), after the script learned
to map SLVT cells to the kit's R models.

flow-clean
----------

``flow-clean`` is the clean build at 70c60bf, continued at 5a316c8 for
global routing.
Its clock stage reproduced ``cts-balance`` exactly (same placement), and
global routing with more of M2 and M3 held back ended with no overflow,
setup +13.1 ps at SS and hold +7.0 ps at FF after repair (131,624 cells,
18,563.9 um2).
``make clock-report``'s script on its global-route database (estimated
parasitics) read:

.. table:: flow-clean clock tree, estimated

   =====  ===================  ===================
   clock  corner               latest / skew (ps)
   =====  ===================  ===================
   clk    SS                   414.3 / 72.3
   clk    TT                   304.8 / 54.9
   clk    FF                   245.1 / 46.4
   hclk   SS                   232.0 / 29.0
   =====  ===================  ===================

The insertion delay at SS is the one clock figure that misses.

Detailed routing of flow-clean
------------------------------

Detailed routing of ``flow-clean``'s global-route database at d81e7fa ran
on twelve threads alone on the machine.
Pin access took about 10 minutes, and the first pass 49 minutes (9 h 20
min of CPU).
``DRT-0199`` counted 30,815 violations after it.
The largest groups, from the router's table by type and layer (smaller
entries left out):

.. table:: flow-clean, first pass, largest violation groups

   ==============  =====  =====  ======================
   type            M2     M3     other layers
   ==============  =====  =====  ======================
   eolKeepOut      9,987
   Recheck         5,271  3,137
   Short           1,875         M6 461
   EOL             1,491
   Metal Spacing   657    1,481
   CutSpcTbl                     V3 345, V4 273, V5 203
   ==============  =====  =====  ======================

.. table:: First pass of detailed routing

   ===================  =============  =============
   figure               flow-freeze    flow-clean
   ===================  =============  =============
   violations           39,045         30,815
   of them on M2        about 29,000   19,281
   router memory        41.3 GB        40.7 GB
   ===================  =============  =============

The wires came to 924,347 um (M2 189k, M3 254k, M4 243k, M5 74k, M6 153k,
M7 10.6k um) with 1,355,563 vias.
The router peaked at 43.5 GB, so it runs alone on this machine, and its
memory hardly changes with the thread count (an earlier ten-thread start
stood at 39.5 GB at 90% of the first pass).
The machine was replaced during the second pass, so no routed database
came from this run; ``flow-full`` rebuilds the same stages from a clean
checkout and bounds detailed routing to the first pass
(``FLOW_ROUTE_ITERATIONS=0``) so that the rest of the flow and the whole
sign-off can run in one session.
