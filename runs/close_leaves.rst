Clock leaves on the clock layers
================================

``flow-close`` left the clock slew at TT (74.3 ps against 60 ps on 11
pins), the data slew at SS (55 pins over 0.32 ns), the ``clk`` skew of
the own clock report (107.8 ps at SS and 86.1 ps at TT against 80 ps) and
a shift-mode hold miss of 1.7 ps in the flow's own analysis, and its ECO
stage failed in the reroute.
Runs ``close-2`` and ``close-3`` went on from ``flow-close``'s placed and
stitched database; the clock stage was run again with the changed
balancing script and rebuilt the same tree, and global routing was run
once for both (133,267 cells after its repair).
The changes:

* global routing gives the tree's leaf nets the clock layers (M4 to M7);
* global-route repair keeps 30% of slew margin and 20% of capacitance
  margin, against 10% and 10%, and repairs hold in the shift mode too;
* the ECO stage runs in separate sessions, and its repair round with a
  reroute is off by default;
* in ``close-3``, the ECO stage swaps threshold-voltage flavours, which
  needs no reroute.

Both runs used twelve threads and left the ECO stage's repair round off
(``FLOW_ECO_REPAIR=0``).

.. table:: Stages of close-3

   ================  ========  ==========  =========  =========  ========
   stage             time      peak (GB)   WNS (ps)   hold (ps)  cells
   ================  ========  ==========  =========  =========  ========
   global route      12 min    4.4         +14.7      +10.0      133,267
   clock guides      4 s       --          --         --         --
   detailed route    64 min    44.5        -8.8       +0.3       133,267
   ECO, swaps        4 min     3.1         +7.4       +0.3       133,267
   final, GDS        30 s      1.1         --         --         --
   ================  ========  ==========  =========  =========  ========

Slacks are the flow's own (setup at SS, hold at FF, global-route or
OpenRCX parasitics).
Detailed routing converged in seven passes (26,254, 2,889, 1,707, 61, 1,
1 and 0 violations), with 914,870 um of wire and 1,352,344 vias.

Clock leaves
------------

The global router gives the clock layers only to clock nets that reach
no register clock pin, and it recognizes such a pin by its Liberty port,
so about 2,000 of the tree's 2,600 nets took the signal layers.
A global route of the same database in a session without Liberty treats
every net that the tree marked as a clock net alike, which moved the
clock guides off M2 and M3:

.. table:: Clock guides by layer (um), global route of close-2

   =====  ================  ====================
   layer  with Liberty      without Liberty
   =====  ================  ====================
   M2     28,391            16,849 (pin access)
   M3     21,133            16,844 (pin access)
   M4     15,955            40,444
   M5     8,163             22,873
   M6     1,666             1,689
   M7     66                162
   =====  ================  ====================

In ``close-2`` the session without Liberty routed every net again, the
signal nets included.
On its final database the clock slew at TT was 59.98 ps at worst
(``u_main_reset/chain[1]``), with no clock pin over 60 ps of 12,296, read
with OpenSTA on the own clock report's extraction, and the whole sign-off
run ``whole-close2`` passed every clock slew item.
The margin is 0.02 ps.

The signal nets, however, had lost the timing-driven routing of the
repair session, which gives the critical nets their routes first.
The net ``mult_out_re[92]`` took 51 um of M5 against 23, and
``u_butterfly/_00084_`` 50 um of M3 against 10.
Setup at SS fell from +14.7 ps at global route to -40.9 ps after detailed
routing, against a fall of 4.7 ps in ``flow-close``; the worst path runs
from ``u_post_mult/out_re[92]`` through an ``INVx1`` that drives 16.4 fF
with 256 ps of slew.
In ``close-3`` the guides session routes only the clock nets, and the
signal nets keep the repair session's guides.
Routed alone, the clock nets add 3.8% of M4's capacity and 3.4% of M5's
to the signal guides (39,594 and 21,989 um), with no overflow counted.
Setup then fell from +14.7 ps to -8.8 ps in detailed routing, and the
swaps below mended the rest.

Slew and hold margins
---------------------

With 30% of slew margin ``repair_design`` at global route found 139
violations on the estimate and inserted 158 buffers in 91 nets and
resized 48 cells.
The shift-mode hold repair found 121 endpoints after the mission-mode
repair had cleared 283, inserted 100 buffers, and the mission mode was
then clean again.
In ``whole-close2`` the data slew at SS was down to 5 pins over 0.32 ns
(worst 0.342 ns at ``u_cfg_regs/_7069_/A2``), and TT and FF passed.

Skew
----

.. table:: clk arrivals (ps), make clock-report, OpenRCX

   ======  ======================  ======================  ======================
   corner  flow-close              close-2                 close-3
   ======  ======================  ======================  ======================
   SS      235.5 to 343.3 (107.8)  233.8 to 340.4 (106.6)  245.8 to 326.3 (80.5)
   TT      183.8 to 269.9 (86.1)   182.1 to 266.6 (84.4)   191.8 to 249.4 (57.7)
   FF      154.6 to 230.7 (76.1)   154.2 to 226.8 (72.7)   159.2 to 208.8 (49.6)
   ======  ======================  ======================  ======================

At SS in ``flow-close`` 93 of 11,806 ``clk`` flip-flops came before
263.3 ps, 90 of them on leaves 34 to 48 of the free registers' branch
(``u_block_ctrl``, ``u_out_stage``, ``u_cfg_regs``), and 954 after
315.5 ps, on gated branches of ``u_bank_xbar``, ``u_post_mult`` and
``u_butterfly``; the median was 299.3 ps.
With the clock nets routed alone on the clock layers (``close-3``) the
late end came down by 14 ps and the spread at SS to 80.5 ps.
That figure comes from one flip-flop: ``u_main_reset/chain[1]``
(245.8 ps) hangs directly on the level-3 net of
``clkbuf_3_5_0_clk_regs``, 203.7 um from its leaf neighbours, while the
next earliest flip-flop arrives at 251.2 ps (75.1 ps of spread without
it).
The same pin is the only clock pin over the slew limit (74.6 ps at TT in
``whole-close3``).
Moving that sink onto a leaf of the tree is a change to the clock stage
and needs a new route; it was not made.

ECO reroute
-----------

Split into three sessions, the ECO stage's repair round took 4 min 52 s
and 4.6 GB on ``flow-close``'s routed database and added 122 cells: 44
slew buffers and 16 resized cells from ``repair_design``, 60 hold
buffers, and 2 clock delay buffers.
The reroute of its 241 nets, in a session of its own, held 40 to 43.7 GB.
Its first pass took 20 minutes and left 4,244 markers, its second 2,368:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V5     M6
   CutSpcTbl            0      0      0      0      4      0     13      0
   EOL                  0      1      0      0      0      0      0      1
   Metal Spacing      843   1445      0      6      0      4      0      1
   Recheck              0      8      0      3      0      0      0      0
   Short                0     23      1      6      0      2      0      1
   eolKeepOut           0      3      0      0      0      0      0      3

The third stopped on DRT-1231 at the same three pins as in
``flow-close`` (``u_post_mult/product_lane[1].tree_im_lane/_1654_/A``,
``u_butterfly/slot_carry[178]/SI`` and ``u_butterfly/slot_sum[236]/SE``),
which stand 42.4, 8.7 and 13.5 um from the nearest changed cell
(Manhattan distance between the cells' origins).
The first reroute, in ``flow-close``, had fill placed ahead of it and left
nearly the same counts (4,176 and 2,366), so the fill is not the cause.
The run was stopped there, for time.
The spacing markers on M1 and M2 did not fall between the passes, and the
router ripped up nets far from any change.
A probe (``drt-base``) then took ``close-3``'s routed database unchanged
but for the fill, which it removed, and the wires of one two-pin net
(``_0000_``), and ran a single pass on ten threads: it stopped after
five minutes, at 40.5 GB, on DRT-1231 at
``u_bank_xbar/g_write[0].data[18]/SE``, a pin of a net that nobody had
touched.
The ECO stage's route script then took the same database (run
``drt-retry``): it read the pin from the attempt's log, destroyed the
wires of its net (``net22906``) and started again, and the second attempt
finished its first pass at 2,279 markers, 835 of them spacing on M1 and
1,397 on M2, the same classes and nearly the same counts as the ECO
trials with 122 changed cells.
So the markers are present in the router's reading of any routed
database of this slice, whatever the repair changes, while the
sign-off's routing check and DRC deck find no violation in the same
layout.
The second pass wrote its marker report: every one of its 2,232 markers
names a clock net, 1,945 of them against ``VDD`` or ``VSS`` (the M1 and M2
rails).
The tree's nets carry a non-default rule of double spacing, to which the
router holds their wires read back from the database, while sign-off
holds such nets to the LEF's spacing.
In a last probe (``drt-ndr``) the rule was taken off the 827 nets that
had it, on the same database with the same two nets' wires removed: the
first pass left 49 markers and no pin without an access point, and the
second none.
The probe's session then stopped on an edit of the route script made
while it ran, after the fill and before writing, so its database was
not kept.
The ECO route script now takes the rule off before a reroute; the repair
round stays off by default until a whole ECO run with it has passed
sign-off.

Threshold-voltage swaps
-----------------------

The flavours of a cell share its footprint and metal, so the ECO stage
now swaps flavours on the routed database without a reroute
(``flow/eco_swap.tcl``).
On ``close-2``'s routed database one session gave 377 cells of the paths
with less than 3 ps of setup slack, and the drivers of two nets over
310 ps of slew, a faster flavour; after extraction setup at SS read
+0.1 ps against -40.9 ps.
On ``close-3`` it swapped 20 cells for setup and none for slew, and setup
at SS read +7.4 ps.
A step that gave a cell of each failing hold path a slower flavour
stopped the timer (signal 6) in its path queries at FF, on the swapped
database and on the unchanged routed one alike, and was left out; after
some 650 swaps in one session, timing queries stopped it the same way,
so the swaps come after every query.

Sign-off of close-3
-------------------

``signoff run signoff/cdeq_slice.toml -j 12 --record`` on ``close-3``'s
final database and GDS (run ``whole-close3``, 24 minutes):

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 25 passed; failed: electrical;
   open: rtl, clocks; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. table:: whole-close3 against whole-close2

   =====================  ===============================  ===============================
   item                   whole-close2                     whole-close3
   =====================  ===============================  ===============================
   setup at SS            -40.9 ps, 62 endpoints           +7.4 ps (func), +43.5 ps (shift)
   hold at FF             -0.06 ps, 1 endpoint             +2.3 ps, both modes
   data slew at SS        5 pins over, 0.342 ns            none over
   clock slew at TT       none over (59.98 ps)             1 pin, 74.6 ps
   crossings              fails on a stale name            passes
   DRC, LVS, routing      pass                             pass
   static drop            2.59% VDD, 2.03% VSS             2.58% VDD, 2.03% VSS
   power, workload        124.9 mW                         124.9 mW
   rtl                    22 of 12,197 differ              22 of 12,197 differ
   =====================  ===============================  ===============================

The ``electrical`` failure of ``whole-close3`` is its pending row, which
no longer had a miss under it; the row is gone, and the partial run
``close3-pending`` (``--only electrical,clocks``) read the two checks
again with the new list: ``electrical`` passed 13 of 13 items and
``clocks`` stayed open on the one pin.
The own checks on the same database: ``make vt-mix`` passes (3.81% SLVT
and 58.63% RVT of the logic cells), ``make scan-shift`` passes 8 of 8
chains, ``make four-state-final`` passes, and ``make clock-report``
fails only on the ``clk`` skew at SS (80.5 ps).
Not run on ``close-3``: the ECO stage's repair round with its reroute.

close-4: registers moved off inner nets
---------------------------------------

``close-4`` went on from ``flow-close``'s stitched database, like
``close-3``, with the scripts of 5999d54, whose clock stage moves every
register that the tree builder hangs on an inner net of the tree to the
nearest leaf of that net (flow document, "Clock tree").
Two registers moved: ``u_main_reset/chain[1]`` from
``clknet_3_5_0_clk_regs`` to ``clknet_leaf_67_clk_regs`` and
``u_bank_xbar/read_enable_q[7]`` from ``clknet_3_7_0_clk_regs`` to
``clknet_leaf_49_clk_regs``.
A first version of the move (29b759a) also moved clock gates, three of
them onto a delay buffer's net or another leaf together with their gated
trees, and was stopped at the clock stage.

.. table:: Stages of close-4

   ================  ========  ==========
   stage             time      peak (GB)
   ================  ========  ==========
   clock tree        5 min     --
   global route      12 min    4.4
   detailed route    73 min    46.2
   ECO, swaps        4 min     --
   final, GDS        1 min     --
   ================  ========  ==========

The own checks on its final database all passed: ``make vt-mix``,
``make clock-report`` (so the ``clk`` skew at SS came under 80 ps),
``make scan-shift`` and ``make four-state-final``.
Its whole sign-off run (``signoff run signoff/cdeq_slice.toml -j 12
--record``) ended in SIGNOFF FAIL with 25 checks passed, ``clocks`` and
``electrical`` failed and ``rtl`` open, at +4.1 ps of setup slack, +5.2 ps
of hold slack, 18,851 um2 of cells, 914,770 um of wire and 124.88 mW.
The machine was replaced before the failed items were read, and the build
folder with the reports and the recorded figures went with it, so the
cause of the two failures is not known.
The pending list of 5999d54 still held the row for the clock slew of
``u_main_reset/chain[1]``, which ``clocks`` fails when nothing fails
under it; that would explain ``clocks`` but not ``electrical``, which had
no row.
The figures above are the ones printed at the end of that run; the
release run (run record "Release 1.0") is the clean build that followed.
